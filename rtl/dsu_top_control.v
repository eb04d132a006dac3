// Core-side registers: handshake responder, control, slot commit, counters and partition status.
module dsu_top_control (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        request,          // from hclk, four-phase
  input  wire [3:0]  request_offset,   // word offset within the first 64 bytes
  input  wire        request_write,
  input  wire [2:0]  request_data,
  input  wire [77:0] request_state,
  output reg         acknowledge,
  output reg         response_error,
  output reg  [31:0] response_data,

  output reg         in_reset,
  output reg         flush_active,
  output reg         core_idle,

  output wire        commit_valid,
  output wire [2:0]  commit_slot,
  output wire [77:0] commit_state,
  output reg         open,
  output reg         parts_ready,
  output reg         bist_allowed,
  input  wire        bist_busy,

  input  wire [1:0]  accepted,
  input  wire [1:0]  taken,
  input  wire        distributor_empty,
  input  wire        collector_empty,
  input  wire        link_empty,
  input  wire [1:0]  stage_empty,      // west and east spine stages
  input  wire        flush_owed,       // an evict message granted before its partition's flush ended, still on its way out

  output reg         flush_start,
  output reg  [7:0]  flush_tracking,   // partition's part of the flush not yet seen to end
  input  wire [7:0]  flush_busy,
  input  wire [7:0]  idle,
  input  wire [7:0]  ready,
  input  wire [7:0]  stat_miss,
  input  wire [7:0]  stat_spill
);

  localparam OFFSET_CTRL = 4'd1;
  localparam OFFSET_COMMIT = 4'd9;
  localparam OFFSET_BLOCKS = 4'd12;
  localparam OFFSET_RESULTS = 4'd13;
  localparam OFFSET_MISSES = 4'd14;
  localparam OFFSET_SPILLS = 4'd15;

  function [3:0] count_ones;
    input [7:0] bits;
    integer     k;
    begin
      count_ones = 4'd0;
      for (k = 0; k < 8; k = k + 1) begin
        count_ones = count_ones + {3'd0, bits[k]};
      end
    end
  endfunction

  // PARTITION STATUS
  reg [7:0] flush_busy_seen;
  reg [7:0] idle_seen;
  reg [7:0] ready_seen;
  reg [7:0] miss_seen;
  reg [7:0] spill_seen;
  reg       parts_idle;

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_busy_seen <= 8'd0;
      idle_seen <= 8'd0;
      ready_seen <= 8'd0;
      miss_seen <= 8'd0;
      spill_seen <= 8'd0;
      parts_ready <= 1'b0;
      parts_idle <= 1'b0;
    end else begin
      flush_busy_seen <= flush_busy;
      idle_seen <= idle;
      ready_seen <= ready;
      miss_seen <= stat_miss;
      spill_seen <= stat_spill;
      parts_ready <= &ready_seen;
      parts_idle <= &idle_seen;
    end
  end

  // HANDSHAKE
  // The acknowledge follows the request even in core reset, and an access first seen in reset ends with an error.
  wire        request_seen;
  wire        start;
  reg  [31:0] read_value;

  dsu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign start = request_seen & ~acknowledge;

  always @(posedge clk) begin
    acknowledge <= request_seen;
    if (start) begin
      response_error <= ~rst_n;
      response_data <= rst_n & ~request_write ? read_value : 32'd0;
    end
  end

  // CONTROL
  reg        enable;
  reg  [3:0] flush_guard;      // covers the trip to the partitions and back, through the spine stages
  reg  [1:0] enable_history;   // enable one and two cycles back
  reg        flush_again;      // flush written while one runs
  wire       flush_request;
  wire       flush_finished;
  wire       flush_begin;
  wire [31:0] blocks;
  wire [31:0] results;
  wire [31:0] misses;
  wire [31:0] spills;
  wire       write_ctrl;

  assign write_ctrl = start & rst_n & request_write & (request_offset == OFFSET_CTRL);
  assign commit_valid = start & rst_n & request_write & (request_offset == OFFSET_COMMIT);
  assign commit_slot = request_data[2:0];
  assign commit_state = request_state;

  // A flush written while one runs gets a whole pass of its own once the current one has finished, since a
  // partition part way through its pass would miss tiles made dirty behind its index.
  assign flush_request = write_ctrl & request_data[1];
  assign flush_finished = flush_active & (flush_guard == 4'd0) & (flush_busy_seen == 8'd0) & ~flush_owed;
  assign flush_begin = (flush_request | flush_again) & (~flush_active | flush_finished);

  always @* begin
    case (request_offset)
      OFFSET_CTRL: read_value = {30'd0, flush_active, enable};
      OFFSET_BLOCKS: read_value = blocks;
      OFFSET_RESULTS: read_value = results;
      OFFSET_MISSES: read_value = misses;
      OFFSET_SPILLS: read_value = spills;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      flush_start <= 1'b0;
      flush_active <= 1'b0;
      flush_again <= 1'b0;
      flush_tracking <= 8'd0;
      flush_guard <= 4'd0;
      open <= 1'b0;
      core_idle <= 1'b0;
      bist_allowed <= 1'b0;
      enable_history <= 2'd0;
    end else begin
      enable_history <= {enable_history[0], enable};
      if (write_ctrl) begin
        enable <= request_data[0];
      end

      // FLUSH
      flush_start <= flush_begin;
      flush_again <= (flush_again | flush_request) & ~flush_begin;
      flush_active <= flush_begin | (flush_active & ~flush_finished);
      if (flush_begin) begin
        flush_guard <= 4'd9;
      end else if (flush_guard != 4'd0) begin
        flush_guard <= flush_guard - 4'd1;
      end

      // A partition's write-backs are all granted before its flush_busy drops. The link counts what was granted
      // up to then, and later messages of the partition never hold the flush.
      if (flush_begin) begin
        flush_tracking <= 8'hFF;
      end else if (flush_guard == 4'd0) begin
        flush_tracking <= flush_tracking & flush_busy_seen;
      end

      open <= enable & parts_ready & ~bist_busy;
      core_idle <= parts_ready & parts_idle & distributor_empty & collector_empty & link_empty & (&stage_empty)
                 & ~flush_active;
      // The inputs still take blocks on the two edges after enable clears, and the
      // distributor shows a block only on the edge after it takes it.
      bist_allowed <= ~enable & ~|enable_history & ~|accepted & parts_ready & parts_idle & distributor_empty
                    & collector_empty & link_empty & (&stage_empty) & ~flush_active;
    end
  end

  always @(posedge clk) begin
    in_reset <= ~rst_n;
  end

  // COUNTERS
  dsu_top_counter u_blocks (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({2'd0, accepted[1] & accepted[0], accepted[1] ^ accepted[0]}),
    .value     (blocks)
  );

  dsu_top_counter u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({2'd0, taken[1] & taken[0], taken[1] ^ taken[0]}),
    .value     (results)
  );

  dsu_top_counter u_misses (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_ones(miss_seen)),
    .value     (misses)
  );

  dsu_top_counter u_spills (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_ones(spill_seen)),
    .value     (spills)
  );

endmodule
