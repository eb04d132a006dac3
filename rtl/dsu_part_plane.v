// Depth-plane evaluator front half: the plane at the start of each quadrant row, in carry-save form.
module dsu_part_plane (
  input  wire [63:0]  plane,
  input  wire [1:0]   quad,
  output wire [103:0] row_sums,
  output wire [103:0] row_carries,
  output wire [25:0]  step
);

  // Sums are kept in 26 bits. The exact result of z0 + x dzdx + y dzdy with
  // x and y up to 7 lies within 26-bit two's complement, so wrapping carries
  // out of the top bit give the exact value. No carry is propagated here:
  // the macro output leaves little of P3, and the lanes add at P4.
  wire [25:0] z0 = {2'b00, plane[23:0]};
  wire [25:0] dzdx = {{6{plane[43]}}, plane[43:24]};
  wire [25:0] dzdy = {{6{plane[63]}}, plane[63:44]};

  wire [25:0] origin_x = quad[0] ? {dzdx[23:0], 2'b00} : 26'd0;
  wire [25:0] origin_y = quad[1] ? {dzdy[23:0], 2'b00} : 26'd0;
  wire [25:0] dzdy2 = {dzdy[24:0], 1'b0};
  wire [25:0] row3_y = quad[1] ? {dzdy[22:0], 3'b000} : {dzdy[23:0], 2'b00};

  // CARRY-SAVE ROWS
  // Every row is at most two carry-save levels deep. Row 3 takes 3 dzdy or
  // 7 dzdy as 4 dzdy or 8 dzdy less dzdy, with the one of the negation in
  // the free low bit of a carry word.
  wire [25:0] base_sum = z0 ^ origin_x ^ origin_y;
  wire [25:0] base_carry = {(z0[24:0] & origin_x[24:0]) | (z0[24:0] & origin_y[24:0]) | (origin_x[24:0] & origin_y[24:0]), 1'b0};

  wire [25:0] row1_sum = base_sum ^ base_carry ^ dzdy;
  wire [25:0] row1_carry = {(base_sum[24:0] & base_carry[24:0]) | (base_sum[24:0] & dzdy[24:0]) | (base_carry[24:0] & dzdy[24:0]), 1'b0};

  wire [25:0] row2_sum = base_sum ^ base_carry ^ dzdy2;
  wire [25:0] row2_carry = {(base_sum[24:0] & base_carry[24:0]) | (base_sum[24:0] & dzdy2[24:0]) | (base_carry[24:0] & dzdy2[24:0]), 1'b0};

  wire [25:0] dzdy_inverse = ~dzdy;
  wire [25:0] upper_sum = z0 ^ origin_x ^ row3_y;
  wire [25:0] upper_carry = {(z0[24:0] & origin_x[24:0]) | (z0[24:0] & row3_y[24:0]) | (origin_x[24:0] & row3_y[24:0]), 1'b1};

  wire [25:0] row3_sum = upper_sum ^ upper_carry ^ dzdy_inverse;
  wire [25:0] row3_carry = {(upper_sum[24:0] & upper_carry[24:0]) | (upper_sum[24:0] & dzdy_inverse[24:0]) | (upper_carry[24:0] & dzdy_inverse[24:0]), 1'b0};

  assign row_sums = {row3_sum, row2_sum, row1_sum, base_sum};
  assign row_carries = {row3_carry, row2_carry, row1_carry, base_carry};
  assign step = dzdx;

endmodule
