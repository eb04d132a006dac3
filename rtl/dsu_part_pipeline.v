// Block pipeline from issue to the tile writes, P1 to P7.
module dsu_part_pipeline #(
  parameter LANES = 16               // 16 is the supported value
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         even,

  input  wire         issue,
  input  wire [1:0]   issue_buffer,
  input  wire [19:0]  issue_tile,
  input  wire [1:0]   issue_quad,
  input  wire [15:0]  issue_tag,
  input  wire         issue_input,
  input  wire [15:0]  issue_coverage,
  input  wire [41:0]  issue_state,

  input  wire         ahead1,
  input  wire         ahead2,
  output reg          s2_valid,
  output reg  [19:0]  s2_tile,
  output reg          s4_valid,
  output reg  [19:0]  s4_tile,
  output reg          s4_forward,
  output reg          s6_valid,
  output reg  [19:0]  s6_tile,
  output reg          s6_forward,

  output wire         p2_hit,
  output wire         p2_miss,
  output reg  [1:0]   s2_buffer,

  input  wire [383:0] p3_depth,
  output wire         spill,
  output wire [15:0]  spill_mask,
  output wire [1:0]   spill_buffer,

  output wire         result_push,
  output wire [64:0]  result_data,

  input  wire [6:0]   free_slot,
  output wire         slot_take,
  output wire         slot_put,
  output wire [6:0]   put_slot,
  output wire         buffer_done,
  output reg  [1:0]   s6_buffer,
  output wire         message_push,
  output wire         message_spill,

  output wire         tag_ce,
  output wire         tag_we,
  output wire [7:0]   tag_addr,
  output wire [63:0]  tag_wd,
  input  wire [44:0]  tag_rd,
  output wire         mask_ce,
  output wire         mask_we,
  output wire [7:0]   mask_addr,
  output wire [127:0] mask_wd,
  input  wire [127:0] mask_rd,
  output wire         raw0_ce,
  output wire         raw1_ce,
  output wire         raw_we,
  output wire [7:0]   raw_addr,
  output wire [127:0] raw_wd,
  input  wire [127:0] raw0_rd,
  input  wire [127:0] raw1_rd,

  output wire         empty
);

  // S2: LOADED AT THE END OF P1
  reg [1:0]  s2_quad;
  reg [15:0] s2_tag;
  reg        s2_input;
  reg [15:0] s2_coverage;
  reg [41:0] s2_state;
  wire       s2_clk;

  // T3: LOADED AT THE END OF P2
  reg [44:0] t3_word;
  reg        t3_hit;
  wire       t3_clk;

  // S4: LOADED AT THE END OF P3
  reg [1:0]   s4_buffer;
  reg [1:0]   s4_quad;
  reg [15:0]  s4_tag;
  reg         s4_input;
  reg [15:0]  s4_coverage;
  reg [383:0] s4_depth;
  reg [41:0]  s4_state;
  reg [127:0] s4_values;
  reg [103:0] s4_row_sums;
  reg [103:0] s4_row_carries;
  reg [25:0]  s4_step;
  reg [44:0]  s4_word;
  reg [63:0]  s4_mask;
  reg [63:0]  s4_plane;
  reg         s4_bypass;
  reg         s4_chain;
  wire        s4_clk;

  // S6: LOADED AT THE END OF P5
  reg [1:0]   s6_quad;
  reg [127:0] s6_values;
  reg         s6_modifies;
  reg [63:0]  s6_plane;
  reg         s6_spill;
  wire        s6_clk;

  // R7: LOADED AT THE END OF P6
  reg         r7_valid;
  reg [7:0]   r7_index;
  reg [1:0]   r7_quad;
  reg [44:0]  r7_word;
  reg [63:0]  r7_mask;
  reg [63:0]  r7_plane;
  reg [127:0] r7_raw;
  reg         r7_raw_write;
  reg [6:0]   r7_slot;
  wire        r7_clk;

  // P1 ISSUE
  dsu_icg u_s2_icg (
    .clk         (clk),
    .enable      (even & issue),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_buffer <= issue_buffer;
    s2_tile <= issue_tile;
    s2_quad <= issue_quad;
    s2_tag <= issue_tag;
    s2_input <= issue_input;
    s2_coverage <= issue_coverage;
    s2_state <= issue_state;
  end

  // P2 TAG COMPARE
  wire p2_valid = s2_valid & ~even;
  wire tag_match = tag_rd[0] & (tag_rd[11:3] == s2_tile[19:11]);

  assign p2_hit = p2_valid & tag_match;
  assign p2_miss = p2_valid & ~tag_match;

  dsu_icg u_t3_icg (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (t3_clk)
  );

  always @(posedge t3_clk) begin
    t3_word <= tag_rd;
  end

  // P3 DECODE
  // The block two issues ahead is in P7 and its writes land after this
  // block's reads, so its tile words replace the macro outputs.
  wire         p3_valid = s2_valid & t3_hit & even;
  wire [44:0]  p3_word = ahead2 ? r7_word : t3_word;
  wire [63:0]  p3_mask = ahead2 ? r7_mask : mask_rd[63:0];
  wire [127:0] p3_raw = (ahead2 && r7_quad == s2_quad) ? r7_raw : (s2_quad[0] ? raw1_rd : raw0_rd);
  wire         p5_spill;
  wire         p3_forward = t3_word[2] | (p5_spill & ahead1) | (s6_spill & ahead2);
  wire [127:0] p3_values;
  wire [103:0] p3_row_sums;
  wire [103:0] p3_row_carries;
  wire [25:0]  p3_step;

  dsu_part_decoder u_decoder (
    .encoding (p3_word[13:12]),
    .value_a  (p3_word[21:14]),
    .value_b  (p3_word[29:22]),
    .classes  (p3_word[44:37]),
    .mask     (p3_mask),
    .raw_word (p3_raw),
    .quad     (s2_quad),
    .values   (p3_values)
  );

  dsu_part_plane u_plane (
    .plane       (mask_rd[127:64]),
    .quad        (s2_quad),
    .row_sums    (p3_row_sums),
    .row_carries (p3_row_carries),
    .step        (p3_step)
  );

  dsu_icg u_s4_icg (
    .clk         (clk),
    .enable      (p3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  // The block one issue ahead is in P5 now: its new values reach this block
  // at P4 from s6, and its re-encoded tile at P5 from r7.
  always @(posedge s4_clk) begin
    s4_buffer <= s2_buffer;
    s4_tile <= s2_tile;
    s4_quad <= s2_quad;
    s4_tag <= s2_tag;
    s4_input <= s2_input;
    s4_coverage <= s2_coverage;
    s4_depth <= p3_depth;
    s4_state <= s2_state;
    s4_forward <= p3_forward;
    s4_values <= p3_values;
    s4_row_sums <= p3_row_sums;
    s4_row_carries <= p3_row_carries;
    s4_step <= p3_step;
    s4_word <= p3_word;
    s4_mask <= p3_mask;
    s4_plane <= mask_rd[127:64];
    s4_bypass <= ahead1 && s4_quad == s2_quad;
    s4_chain <= ahead1;
  end

  // P4 AND P5 LANES
  wire [127:0]     p5_values;
  wire [LANES-1:0] p5_pass;
  wire [31:0]      p5_categories;
  wire             p5_modifies;
  wire             p5_off_plane;
  wire [LANES-1:0] p5_written;

  dsu_part_stencil_array #(
    .LANES (LANES)
  ) u_array (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (s4_valid & ~even),
    .values        (s4_values),
    .bypass_values (s6_values),
    .bypass        (s4_bypass),
    .row_sums      (s4_row_sums),
    .row_carries   (s4_row_carries),
    .step          (s4_step),
    .depths        (s4_depth),
    .coverage      (s4_coverage),
    .state         (s4_state),
    .written_mask  (p5_written),
    .off_plane     (p5_off_plane),
    .new_values    (p5_values),
    .pass_mask     (p5_pass),
    .categories    (p5_categories),
    .modifies      (p5_modifies)
  );

  wire p5_valid = s4_valid & even;

  // P5 PLANARITY
  // The lanes compare at P4 and the tile-wide reduction is made here. The
  // younger block of the tile now in P3 and one issued in this cycle become
  // forwards at their P3, through p5_spill and s6_spill.
  assign p5_spill = p5_valid & ~s4_forward & p5_off_plane;

  assign spill = p5_spill;
  assign spill_mask = p5_written;
  assign spill_buffer = s4_buffer;

  // P5 RESULT
  assign result_push = p5_valid;
  assign result_data = {s4_input, 9'd0, s4_forward, s4_quad, s4_tile, s4_tag, s4_forward ? 16'd0 : p5_pass};

  // The block one issue ahead left P6 on the previous cycle, so its
  // re-encoded tile is already in r7 and the P6 chain is resolved here.
  wire [44:0] p5_word = s4_chain ? r7_word : s4_word;
  wire [63:0] p5_mask = s4_chain ? r7_mask : s4_mask;

  dsu_icg u_s6_icg (
    .clk         (clk),
    .enable      (p5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always @(posedge s6_clk) begin
    s6_buffer <= s4_buffer;
    s6_tile <= s4_tile;
    s6_quad <= s4_quad;
    s6_forward <= s4_forward;
    s6_values <= p5_values;
    s6_modifies <= p5_modifies;
    s6_plane <= s4_plane;
    s6_spill <= p5_spill;
  end

  // P6 RE-ENCODE
  wire         p6_valid = s6_valid & ~even;
  wire         p6_writer = p6_valid & ~s6_forward;
  wire [63:0]  p6_new_word;
  wire [63:0]  p6_new_mask;
  wire         p6_raw_write;
  wire [6:0]   p6_slot;
  wire         p6_take;
  wire         p6_put;

  dsu_part_reencoder u_reencoder (
    .clk            (clk),
    .scan_en        (scan_en),
    .load_p5        (s4_valid & ~even),
    .load_p6        (p5_valid),
    .constant_value (s4_bypass ? s6_values[7:0] : s4_values[7:0]),
    .stencil_test   (s4_state[5]),
    .reference      (s4_state[16:9]),
    .write_mask     (s4_state[32:25]),
    .operations     (s4_state[41:33]),
    .categories     (p5_categories),
    .base_word      (p5_word),
    .base_mask      (p5_mask),
    .quad           (s4_quad),
    .values         (s6_values),
    .modifies       (s6_modifies),
    .free_slot      (free_slot),
    .new_tag_word   (p6_new_word),
    .new_mask       (p6_new_mask),
    .raw_write      (p6_raw_write),
    .raw_slot       (p6_slot),
    .slot_take      (p6_take),
    .slot_put       (p6_put),
    .put_slot       (put_slot)
  );

  assign slot_take = p6_writer & p6_take;
  assign slot_put = p6_writer & p6_put;
  assign buffer_done = p6_writer & ~s6_spill;
  assign message_push = p6_valid & (s6_forward | s6_spill);
  assign message_spill = s6_spill;

  dsu_icg u_r7_icg (
    .clk         (clk),
    .enable      (p6_writer),
    .test_enable (scan_en),
    .gated_clk   (r7_clk)
  );

  always @(posedge r7_clk) begin
    r7_index <= s6_tile[10:3];
    r7_quad <= s6_quad;
    r7_word <= p6_new_word[44:0];
    r7_mask <= p6_new_mask;
    r7_plane <= s6_plane;
    r7_raw <= s6_values;
    r7_raw_write <= p6_raw_write;
    r7_slot <= p6_slot;
  end

  // P7 WRITES
  wire p7_write = r7_valid & even;

  // STAGE VALIDS
  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      t3_hit <= 1'b0;
      s4_valid <= 1'b0;
      s6_valid <= 1'b0;
      r7_valid <= 1'b0;
    end
    else if (even) begin
      s2_valid <= issue;
      s4_valid <= p3_valid;
      s6_valid <= s4_valid;
    end
    else begin
      t3_hit <= tag_match;
      r7_valid <= p6_writer;
    end
  end

  // MACRO PORTS
  // Reads and writes of one macro fall on opposite cycle parities: the tag
  // RAM reads at P1 and writes at P6, the others read at P2 and write at P7.
  assign tag_ce = issue | p6_writer;
  assign tag_we = ~even;
  assign tag_addr = even ? issue_tile[10:3] : s6_tile[10:3];
  assign tag_wd = p6_new_word;

  assign mask_ce = p2_valid | p7_write;
  assign mask_we = even;
  assign mask_addr = even ? r7_index : s2_tile[10:3];
  assign mask_wd = {r7_plane, r7_mask};

  wire raw_write_now = p7_write & r7_raw_write;

  assign raw0_ce = even ? (raw_write_now & ~r7_quad[0]) : (p2_valid & ~s2_quad[0]);
  assign raw1_ce = even ? (raw_write_now & r7_quad[0]) : (p2_valid & s2_quad[0]);
  assign raw_we = even;
  assign raw_addr = even ? {r7_slot, r7_quad[1]} : {tag_rd[36:30], s2_quad[1]};
  assign raw_wd = r7_raw;

  assign empty = ~s2_valid & ~s4_valid & ~s6_valid;

endmodule
