// Two-flop synchronizer for an active-low reset pin.
module dsu_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  output wire reset_out_n
);

  reg first;    // may go metastable
  reg second;

  always @(posedge clk) begin
    first <= reset_in_n;
    second <= first;
  end

  assign reset_out_n = second;

endmodule
