// Issue control on even cycles and the same-tile tracker of blocks in flight.
module dsu_part_issue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        head_ready,
  input  wire        hold,
  input  wire [2:0]  result_count,
  input  wire        buffer_room,
  input  wire [7:0]  raw_free,
  input  wire        raw_take_pending,
  input  wire        raw_put_pending,
  input  wire        s2_valid,
  input  wire [19:0] s2_tile,
  input  wire        s4_valid,
  input  wire [19:0] s4_tile,
  input  wire        s4_forward,
  input  wire        s6_valid,
  input  wire [19:0] s6_tile,
  input  wire        s6_forward,
  output wire        even,
  output wire        issue,
  output wire        raw_short,
  output reg         ahead1,
  output reg         ahead2
);

  reg phase;

  // STAGE COUNTER
  always @(posedge clk) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  assign even = ~phase;

  // ISSUE CONDITIONS
  // On an even cycle the blocks in flight sit in P3 (s2) and P5 (s4); P5
  // writes its result at the end of this cycle, so it is counted as well.
  wire [1:0] in_flight = {1'b0, s2_valid} + {1'b0, s4_valid};
  wire [3:0] result_need = {1'b0, result_count} + {2'b00, in_flight};
  wire       result_room = result_need <= 4'd3;
  wire [8:0] raw_need = 9'd2 + {7'd0, in_flight} + {8'd0, raw_take_pending};
  wire       raw_room = {1'b0, raw_free} >= raw_need;

  assign issue = even & head_ready & ~hold & result_room & buffer_room & raw_room;
  assign raw_short = {1'b0, raw_free} + {8'd0, raw_put_pending} < 9'd2 + {8'd0, raw_take_pending};

  // ORDERING TRACKER
  // At P2 the block one issue ahead is in P4 and the one two ahead in P6.
  always @(posedge clk) begin
    if (!rst_n) begin
      ahead1 <= 1'b0;
      ahead2 <= 1'b0;
    end
    else if (!even) begin
      ahead1 <= s2_valid & s4_valid & ~s4_forward & (s4_tile == s2_tile);
      ahead2 <= s2_valid & s6_valid & ~s6_forward & (s6_tile == s2_tile);
    end
  end

endmodule
