// Wrapping 32-bit event counter, split in halves with a registered carry.
module dsu_top_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  increment,
  output wire [31:0] value
);

  reg  [3:0]  step;
  reg  [15:0] low;
  reg  [15:0] high;
  reg         carry;       // owed to the upper half
  wire [16:0] low_sum;

  assign low_sum = {1'b0, low} + {13'd0, step};

  always @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd0;
      low <= 16'd0;
      high <= 16'd0;
      carry <= 1'b0;
    end else begin
      step <= increment;
      low <= low_sum[15:0];
      carry <= low_sum[16];
      high <= high + {15'd0, carry};
    end
  end

  // The carry still owed is added on read, so the value is exact in every cycle.
  assign value = {high + {15'd0, carry}, low};

endmodule
