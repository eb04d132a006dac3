// Register bank on its own gated clock, for wide data loaded on an enable.
module dsu_top_gated_register #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             enable,
  input  wire             test_enable,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  wire             gated_clk;
  reg  [WIDTH-1:0] value;

  dsu_icg u_icg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    value <= d;
  end

  assign q = value;

endmodule
