// Core reset synchronizer and its equal-depth pipeline to the partitions and spine units.
module dsu_top_reset (
  input  wire       clk,
  input  wire       rst_n,
  output wire       seen_n,            // synchronized pin, two edges after it
  output wire       stage_rst_n,       // to the spine stages, which hold the outer partitions' last stage
  output wire [3:0] inner_rst_n,       // u_part1, u_part2, u_part5, u_part6
  output wire [5:0] unit_rst_n         // spine units, then the result ports at the east edge
);

  wire synchronized_n;
  reg  centre_n;
  wire [3:0] partition_stage_n;   // one copy placed beside each inner partition
  wire [5:0] unit_stage_n;        // one copy for each spine unit and one for the result ports
  genvar c;

  dsu_reset_sync u_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (synchronized_n)
  );

  always @(posedge clk) begin
    centre_n <= synchronized_n;
  end

  // Each copy is a cell of its own, since synthesis would merge them.
  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_partition_stage
      dsu_reset_stage u_stage (.clk(clk), .d_n(centre_n), .q_n(partition_stage_n[c]));
    end
    for (c = 0; c < 6; c = c + 1) begin : gen_unit_stage
      dsu_reset_stage u_stage (.clk(clk), .d_n(centre_n), .q_n(unit_stage_n[c]));
    end
  endgenerate

  assign seen_n = synchronized_n;
  assign stage_rst_n = centre_n;
  assign inner_rst_n = partition_stage_n;
  assign unit_rst_n = unit_stage_n;

endmodule
