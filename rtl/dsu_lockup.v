// Scan lockup latch, transparent while its clock is low.
module dsu_lockup (
  input  wire clk,
  input  wire d,
  output wire q
);

  DLLx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
