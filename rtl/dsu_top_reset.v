// Core reset synchronizer and its equal-depth pipeline to the partitions and spine units.
module dsu_top_reset (
  input  wire       clk,
  input  wire       rst_n,
  output wire       seen_n,            // synchronized pin, two edges after it
  output wire [7:0] partition_rst_n,
  output wire [4:0] unit_rst_n
);

  wire synchronized_n;
  reg  centre_n;
  reg  [7:0] partition_stage_n;   // one copy placed beside each partition
  reg  [4:0] unit_stage_n;        // one copy for each spine unit

  dsu_reset_sync u_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (synchronized_n)
  );

  always @(posedge clk) begin
    centre_n <= synchronized_n;
    partition_stage_n <= {8{centre_n}};
    unit_stage_n <= {5{centre_n}};
  end

  assign seen_n = synchronized_n;
  assign partition_rst_n = partition_stage_n;
  assign unit_rst_n = unit_stage_n;

endmodule
