// One register of the core reset pipeline, on the kit's flip-flop cell.
// Synthesis merges registers that load the same signal, so the copies of one
// pipeline stage would leave one flop for all their loads, placed beside
// whichever load pulls hardest. As a cell instance, each copy stays, and the
// placer puts it beside the unit that it resets.
module dsu_reset_stage (
  input  wire clk,
  input  wire d_n,
  output wire q_n
);

  wire d;

  // The cell has only an inverted output, so it stores the inverted input.
  assign d = ~d_n;

  DFFHQNx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .D   (d),
    .QN  (q_n)
  );

endmodule
