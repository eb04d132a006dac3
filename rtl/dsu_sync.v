// Two-flop synchronizer for levels crossing into the domain of its clock.
module dsu_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] first;    // may go metastable
  reg [WIDTH-1:0] second;

  always @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule
