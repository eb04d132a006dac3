// One lane of the stencil operation array: compare at P4, operation at P5.
module dsu_part_lane #(
  parameter COLUMN = 0                // sample column within the quadrant
) (
  input  wire        clk,             // gated, loads at the end of P4
  input  wire [7:0]  value,
  input  wire [7:0]  bypass_value,
  input  wire        bypass,
  input  wire [25:0] row_sum,
  input  wire [25:0] row_carry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [25:0] step,            // not used in column 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [23:0] depth,
  input  wire        covered,
  input  wire [41:0] state,
  output reg         written,
  output reg         off_plane,
  output wire [7:0]  new_value,
  output wire        pass,
  output wire [1:0]  category,
  output wire        modifies
);

  wire       depth_test = state[0];
  wire [2:0] depth_func = state[3:1];
  wire       depth_write = state[4];
  wire       stencil_test = state[5];
  wire [2:0] stencil_func = state[8:6];
  wire [7:0] reference = state[16:9];
  wire [7:0] read_mask = state[24:17];
  wire [7:0] write_mask = state[32:25];
  wire [2:0] sfail_op = state[35:33];
  wire [2:0] zfail_op = state[38:36];
  wire [2:0] zpass_op = state[41:39];

  reg [7:0] value_p5;
  reg       stencil_pass_p5;
  reg       depth_pass_p5;
  reg [7:0] op_result;

  function compare;
    input [2:0] func;
    input       less;
    input       equal;
    begin
      case (func)
        3'd0:    compare = 1'b0;
        3'd1:    compare = less;
        3'd2:    compare = equal;
        3'd3:    compare = less | equal;
        3'd4:    compare = ~less & ~equal;
        3'd5:    compare = ~equal;
        3'd6:    compare = ~less;
        default: compare = 1'b1;
      endcase
    end
  endfunction

  // P4 STENCIL COMPARE
  wire [7:0] current = bypass ? bypass_value : value;
  wire [7:0] masked_reference = reference & read_mask;
  wire [7:0] masked_value = current & read_mask;
  wire       stencil_result = compare(stencil_func, masked_reference < masked_value, masked_reference == masked_value);
  wire       stencil_pass = ~stencil_test | stencil_result;

  // P4 PLANE VALUE
  // The plane value z = row + column * dzdx is kept in carry-save form.
  // Every value here fits in 26-bit two's complement, so the sums wrap.
  wire [25:0] plane_sum_part;
  wire [25:0] plane_carry_part;

  function [24:0] majority;
    input [24:0] a;
    input [24:0] b;
    input [24:0] c;
    begin
      majority = (a & b) | (a & c) | (b & c);
    end
  endfunction

  generate
    if (COLUMN == 0) begin : g_column0
      assign plane_sum_part = row_sum;
      assign plane_carry_part = row_carry;
    end
    else if (COLUMN == 1 || COLUMN == 2) begin : g_column12
      wire [25:0] offset = (COLUMN == 1) ? step : {step[24:0], 1'b0};
      wire [24:0] carry = majority(row_sum[24:0], row_carry[24:0], offset[24:0]);
      assign plane_sum_part = row_sum ^ row_carry ^ offset;
      assign plane_carry_part = {carry, 1'b0};
    end
    else begin : g_column3
      // 3 dzdx is taken as 4 dzdx less dzdx, the one of the negation going
      // into the free low bit of the first carry word.
      wire [25:0] offset = {step[23:0], 2'b00};
      wire [25:0] inverse = ~step;
      wire [25:0] first_sum = row_sum ^ row_carry ^ offset;
      wire [24:0] first_majority = majority(row_sum[24:0], row_carry[24:0], offset[24:0]);
      wire [25:0] first_carry = {first_majority, 1'b1};
      wire [24:0] carry = majority(first_sum[24:0], first_carry[24:0], inverse[24:0]);
      assign plane_sum_part = first_sum ^ first_carry ^ inverse;
      assign plane_carry_part = {carry, 1'b0};
    end
  endgenerate

  // P4 DEPTH COMPARE
  // The plane value is compared without forming it first: d < z holds when
  // z + ~d is not negative, and d == z is checked on the carries of the
  // carry-save pair. Clamping z to the depth range then changes the result
  // only for a depth of 0 or 0xffffff, so no range test of z is needed.
  wire [25:0] depth_wide = {2'b00, depth};
  wire [25:0] depth_inverse = ~depth_wide;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [25:0] less_total;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [24:0] less_majority = majority(plane_sum_part[24:0], plane_carry_part[24:0], depth_inverse[24:0]);
  wire [25:0] less_sum = plane_sum_part ^ plane_carry_part ^ depth_inverse;
  wire [25:0] less_carry = {less_majority, 1'b0};
  wire        less_unclamped = ~less_total[25];

  assign less_total = less_sum + less_carry;

  wire [25:0] carry_needed = plane_sum_part ^ plane_carry_part ^ depth_wide;
  wire [24:0] carry_generated = (plane_sum_part[24:0] & plane_carry_part[24:0]) | ((plane_sum_part[24:0] ^ plane_carry_part[24:0]) & ~depth_wide[24:0]);
  wire        equal_unclamped = carry_needed == {carry_generated, 1'b0};

  wire depth_max = &depth;
  wire depth_zero = ~|depth;
  wire depth_less = less_unclamped & ~depth_max;
  wire depth_equal = equal_unclamped | (depth_zero & ~less_unclamped) | (depth_max & (less_unclamped | equal_unclamped));
  wire depth_result = compare(depth_func, depth_less, depth_equal);
  wire depth_pass = ~depth_test | depth_result;

  wire sample_written = covered & stencil_pass & depth_pass & depth_write;

  always @(posedge clk) begin
    value_p5 <= current;
    stencil_pass_p5 <= stencil_pass;
    depth_pass_p5 <= depth_pass;
    written <= sample_written;
    off_plane <= sample_written & ~depth_equal;
  end

  // P5 STENCIL OPERATION
  wire [2:0] operation = ~stencil_pass_p5 ? sfail_op : (~depth_pass_p5 ? zfail_op : zpass_op);
  wire [7:0] increment = value_p5 + 8'd1;
  wire [7:0] decrement = value_p5 - 8'd1;

  always @(*) begin
    case (operation)
      3'd0:    op_result = value_p5;
      3'd1:    op_result = 8'd0;
      3'd2:    op_result = reference;
      3'd3:    op_result = (value_p5 == 8'hff) ? 8'hff : increment;
      3'd4:    op_result = (value_p5 == 8'h00) ? 8'h00 : decrement;
      3'd5:    op_result = ~value_p5;
      3'd6:    op_result = increment;
      default: op_result = decrement;
    endcase
  end

  wire [7:0] merged = (value_p5 & ~write_mask) | (op_result & write_mask);

  assign new_value = (stencil_test & covered) ? merged : value_p5;
  assign pass = covered & stencil_pass_p5 & depth_pass_p5;

  // P5 SUMMARY FOR THE RE-ENCODER
  // The tile is marked dirty when any lane applies an operation other than
  // keep through a nonzero write mask, whether or not the value changes.
  wire operating = stencil_test & covered;

  assign category = ~operating ? 2'd0 : (~stencil_pass_p5 ? 2'd1 : (~depth_pass_p5 ? 2'd2 : 2'd3));
  assign modifies = operating & (operation != 3'd0) & (write_mask != 8'd0);

endmodule
