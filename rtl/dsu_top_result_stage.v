// Result stage between the collector and its result port, halfway to the east edge.
module dsu_top_result_stage (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        push,
  input  wire [54:0] push_data,
  output reg         stage_valid,
  output reg  [54:0] stage_data
);

  // The data loads on every edge, so no clock-gate enable crosses from the collector.
  always @(posedge clk) begin
    stage_data <= push_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push;
    end
  end

endmodule
