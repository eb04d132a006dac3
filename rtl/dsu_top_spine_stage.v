// Spine stage: one register on every line between the centre units and two outer partitions.
module dsu_top_spine_stage (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         centre_rst_n,       // root of the core reset pipeline

  // CENTRE SIDE
  // Two-bit buses carry the south partition in bit 0 and the north partition in bit 1.
  input  wire [1:0]   blk0_valid,
  input  wire [484:0] blk0_data,
  input  wire [1:0]   blk1_valid,
  input  wire [484:0] blk1_data,
  output wire [1:0]   blk_credit,
  output wire [1:0]   res_valid,
  output wire [129:0] res_data,
  input  wire [1:0]   res_credit,
  output wire [1:0]   req_valid,
  output wire [39:0]  req_tile,
  input  wire [1:0]   req_grant,
  output wire [1:0]   evict_req,
  output wire [5:0]   evict_beats,
  input  wire [1:0]   evict_grant,
  input  wire         fill_valid,
  input  wire         fill_last,
  input  wire [255:0] fill_data,
  input  wire         flush_start,
  output wire [1:0]   flush_busy,
  output wire [1:0]   idle,
  output wire [1:0]   ready,
  output wire [1:0]   stat_miss,
  output wire [1:0]   stat_spill,
  input  wire         mbist_active,
  input  wire         mbist_clear,
  input  wire         mbist_cmd_valid,
  input  wire         mbist_cmd_write,
  input  wire [7:0]   mbist_cmd_addr,
  input  wire         mbist_cmd_data,
  output wire [7:0]   mbist_fail,
  output reg          empty,

  // PARTITION SIDE
  output wire         part_rst_n,
  output wire [1:0]   part_blk0_valid,
  output wire [484:0] part_blk0_data,
  output wire [1:0]   part_blk1_valid,
  output wire [484:0] part_blk1_data,
  input  wire [1:0]   part_blk_credit,
  input  wire [1:0]   part_res_valid,
  input  wire [129:0] part_res_data,
  output wire [1:0]   part_res_credit,
  input  wire [1:0]   part_req_valid,
  input  wire [39:0]  part_req_tile,
  output wire [1:0]   part_req_grant,
  input  wire [1:0]   part_evict_req,
  input  wire [5:0]   part_evict_beats,
  output wire [1:0]   part_evict_grant,
  output wire         part_fill_valid,
  output wire         part_fill_last,
  output wire [255:0] part_fill_data,
  output wire         part_flush_start,
  input  wire [1:0]   part_flush_busy,
  input  wire [1:0]   part_idle,
  input  wire [1:0]   part_ready,
  input  wire [1:0]   part_stat_miss,
  input  wire [1:0]   part_stat_spill,
  output wire         part_mbist_active,
  output wire         part_mbist_clear,
  output wire         part_mbist_cmd_valid,
  output wire         part_mbist_cmd_write,
  output wire [7:0]   part_mbist_cmd_addr,
  output wire         part_mbist_cmd_data,
  input  wire [7:0]   part_mbist_fail
);

  // CORE RESET
  // This is the last stage of the outer partitions' reset pipeline, so their depth matches the inner ones'.
  // A cell of its own, since synthesis would merge it with the centre's copies.
  wire reset_n;

  dsu_reset_stage u_reset_stage (
    .clk (clk),
    .d_n (centre_rst_n),
    .q_n (reset_n)
  );

  // BLOCK STREAMS
  // One copy of each bus serves both partitions, loaded when either of them takes a block.
  reg  [1:0]   stream0_valid;
  reg  [1:0]   stream1_valid;
  wire [484:0] stream0_data;
  wire [484:0] stream1_data;

  dsu_gated_register #(.WIDTH(485)) u_stream0 (
    .clk         (clk),
    .enable      (|blk0_valid),
    .test_enable (scan_en),
    .d           (blk0_data),
    .q           (stream0_data)
  );

  dsu_gated_register #(.WIDTH(485)) u_stream1 (
    .clk         (clk),
    .enable      (|blk1_valid),
    .test_enable (scan_en),
    .d           (blk1_data),
    .q           (stream1_data)
  );

  // FILL BROADCAST
  reg          fill_beat_valid;
  reg          fill_beat_last;
  wire [255:0] fill_beat_data;

  dsu_gated_register #(.WIDTH(256)) u_fill_beat (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .d           (fill_data),
    .q           (fill_beat_data)
  );

  // RETURN SIDE
  // These registers are not clock-gated, so the paths from the partition pins end at a plain flop.
  reg  [1:0]   block_credit;
  reg  [1:0]   result_valid;
  reg  [129:0] result_data;
  reg  [1:0]   fill_request_valid;
  reg  [39:0]  fill_request_tile;
  reg  [1:0]   evict_request;
  reg  [5:0]   evict_request_beats;
  reg  [1:0]   flush_running;
  reg  [1:0]   partition_idle;
  reg  [1:0]   partition_ready;
  reg  [1:0]   miss_event;
  reg  [1:0]   spill_event;
  reg  [7:0]   bist_fail;

  always @(posedge clk) begin
    result_data <= part_res_data;
    fill_request_tile <= part_req_tile;
    evict_request_beats <= part_evict_beats;
  end

  // COMMANDS
  reg  [1:0]   result_credit_pulse;
  reg  [1:0]   fill_request_grant;
  reg  [1:0]   evict_request_grant;
  reg          flush_begin;
  reg          bist_active;
  reg          bist_clear;
  reg          bist_valid;
  reg          bist_write;
  reg  [7:0]   bist_address;
  reg          bist_data;

  always @(posedge clk) begin
    bist_address <= mbist_cmd_addr;
    bist_data <= mbist_cmd_data;
  end

  // CONTROL REGISTERS
  always @(posedge clk) begin
    if (!reset_n) begin
      stream0_valid <= 2'd0;
      stream1_valid <= 2'd0;
      fill_beat_valid <= 1'b0;
      fill_beat_last <= 1'b0;
      block_credit <= 2'd0;
      result_valid <= 2'd0;
      result_credit_pulse <= 2'd0;
      fill_request_valid <= 2'd0;
      fill_request_grant <= 2'd0;
      evict_request <= 2'd0;
      evict_request_grant <= 2'd0;
      flush_begin <= 1'b0;
      flush_running <= 2'd0;
      partition_idle <= 2'd0;
      partition_ready <= 2'd0;
      miss_event <= 2'd0;
      spill_event <= 2'd0;
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_fail <= 8'd0;
      empty <= 1'b0;
    end else begin
      stream0_valid <= blk0_valid;
      stream1_valid <= blk1_valid;
      fill_beat_valid <= fill_valid;
      fill_beat_last <= fill_last;
      block_credit <= part_blk_credit;
      result_valid <= part_res_valid;
      result_credit_pulse <= res_credit;
      fill_request_valid <= part_req_valid;
      fill_request_grant <= req_grant;
      evict_request <= part_evict_req;
      evict_request_grant <= evict_grant;
      flush_begin <= flush_start;
      flush_running <= part_flush_busy;
      partition_idle <= part_idle;
      partition_ready <= part_ready;
      miss_event <= part_stat_miss;
      spill_event <= part_stat_spill;
      bist_active <= mbist_active;
      bist_clear <= mbist_clear;
      bist_valid <= mbist_cmd_valid;
      bist_write <= mbist_cmd_write;
      bist_fail <= part_mbist_fail;
      empty <= ~|stream0_valid & ~|stream1_valid & ~fill_beat_valid & ~|block_credit & ~|result_valid
             & ~|result_credit_pulse & ~|fill_request_valid & ~|fill_request_grant & ~|evict_request
             & ~|evict_request_grant;
    end
  end

  // OUTPUTS
  assign part_rst_n = reset_n;
  assign part_blk0_valid = stream0_valid;
  assign part_blk0_data = stream0_data;
  assign part_blk1_valid = stream1_valid;
  assign part_blk1_data = stream1_data;
  assign part_res_credit = result_credit_pulse;
  assign part_req_grant = fill_request_grant;
  assign part_evict_grant = evict_request_grant;
  assign part_fill_valid = fill_beat_valid;
  assign part_fill_last = fill_beat_last;
  assign part_fill_data = fill_beat_data;
  assign part_flush_start = flush_begin;
  assign part_mbist_active = bist_active;
  assign part_mbist_clear = bist_clear;
  assign part_mbist_cmd_valid = bist_valid;
  assign part_mbist_cmd_write = bist_write;
  assign part_mbist_cmd_addr = bist_address;
  assign part_mbist_cmd_data = bist_data;

  assign blk_credit = block_credit;
  assign res_valid = result_valid;
  assign res_data = result_data;
  assign req_valid = fill_request_valid;
  assign req_tile = fill_request_tile;
  assign evict_req = evict_request;
  assign evict_beats = evict_request_beats;
  assign flush_busy = flush_running;
  assign idle = partition_idle;
  assign ready = partition_ready;
  assign stat_miss = miss_event;
  assign stat_spill = spill_event;
  assign mbist_fail = bist_fail;

endmodule
