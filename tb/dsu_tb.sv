`timescale 1ns / 1ps

module dsu_tb;

  import dsu_ref::*;

  // CLOCKS AND RESETS

  real  period_ns = 0.909;
  real  clk_period_ns = 0.909;      // as generated, in whole picoseconds
  real  hclk_period_ns = 2.5;
  realtime hclk_rise_ns = 0.0;      // latest rising edge of hclk
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic tck_running = 1'b1;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic tap_trst_n = 1'b1;

  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    // The tester shifts at 200 MHz, whatever the run's core period.
    if ($test$plusargs("test=shift"))
      period_ns = 5.0;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk_period_ns = (high_ps + low_ps) / 1000.0;
    #0.31;
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #(low_ps / 1000.0);
    end
  end

  // hclk is no faster than clk in shift.
  initial begin
    real hclk_half_ns;
    hclk_half_ns = $test$plusargs("test=shift") ? 2.5 : 1.25;
    hclk_period_ns = 2.0 * hclk_half_ns;
    #0.77;
    forever begin
      hclk = 1'b1;
      hclk_rise_ns = $realtime;
      #(hclk_half_ns);
      hclk = 1'b0;
      #(hclk_half_ns);
    end
  end

  // A stopped tck stays low; it restarts in its old phase. A test may
  // instead stretch the next low phase, which moves every later edge.
  real tck_stretch_ns = 0.0;

  initial begin
    real stretch_ns;
    #3.3;
    forever begin
      if (tck_running)
        tck = 1'b1;
      #10.0;
      tck = 1'b0;
      stretch_ns = tck_stretch_ns;
      tck_stretch_ns = 0.0;
      #(10.0 + stretch_ns);
    end
  end

  // DESIGN

  logic [1:0]   smp_valid = '0;
  logic [447:0] smp_data [2];
  logic [1:0]   res_ready = '0;
  wire          smp0_ready;
  wire          smp1_ready;
  wire          res0_valid;
  wire          res1_valid;
  wire [63:0]   res0_data;
  wire [63:0]   res1_data;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;

  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  wire          tap_tdo;

  wire          l2_link_active;
  wire          l2_req_valid;
  wire [19:0]   l2_req_tile;
  logic         l2_req_credit = 1'b0;
  logic         l2_fill_valid = 1'b0;
  logic         l2_fill_last = 1'b0;
  logic [255:0] l2_fill_data = '0;
  wire          l2_evict_valid;
  wire          l2_evict_last;
  wire [255:0]  l2_evict_data;
  logic         l2_evict_credit = 1'b0;

  logic         scan_en = 1'b0;
  logic [103:0] scan_in = '0;
  wire  [103:0] scan_out;

  // Single-slave bus, so HREADY is the slave's own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  dsu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .tck             (tck),
    .tap_trst_n      (tap_trst_n),
    .smp0_valid      (smp_valid[0]),
    .smp0_ready      (smp0_ready),
    .smp0_data       (smp_data[0]),
    .smp1_valid      (smp_valid[1]),
    .smp1_ready      (smp1_ready),
    .smp1_data       (smp_data[1]),
    .res0_valid      (res0_valid),
    .res0_ready      (res_ready[0]),
    .res0_data       (res0_data),
    .res1_valid      (res1_valid),
    .res1_ready      (res_ready[1]),
    .res1_data       (res1_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .l2_link_active  (l2_link_active),
    .l2_req_valid    (l2_req_valid),
    .l2_req_tile     (l2_req_tile),
    .l2_req_credit   (l2_req_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_last    (l2_fill_last),
    .l2_fill_data    (l2_fill_data),
    .l2_evict_valid  (l2_evict_valid),
    .l2_evict_last   (l2_evict_last),
    .l2_evict_data   (l2_evict_data),
    .l2_evict_credit (l2_evict_credit),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // REGISTER MAP

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_STAGE_DEPTH = 12'h010;
  localparam logic [11:0] REG_STAGE_FRONT = 12'h014;
  localparam logic [11:0] REG_STAGE_FRONT_OPS = 12'h018;
  localparam logic [11:0] REG_STAGE_BACK = 12'h01C;
  localparam logic [11:0] REG_STAGE_BACK_OPS = 12'h020;
  localparam logic [11:0] REG_COMMIT = 12'h024;
  localparam logic [11:0] REG_BLOCKS = 12'h030;
  localparam logic [11:0] REG_RESULTS = 12'h034;
  localparam logic [11:0] REG_MISSES = 12'h038;
  localparam logic [11:0] REG_SPILLS = 12'h03C;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_SCAN_CONFIG = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam logic [31:0] ID_VALUE = 32'h44535530;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D5A0001;

  localparam int TAGS = 65536;
  localparam int CYCLE_LIMIT = 200000;

  // RUN STATE

  string test_name = "";
  int    seed = 1;
  longint cycle = 0;
  int    errors = 0;
  logic  checks_on = 1'b0;
  logic  scan_shifting = 1'b0;
  logic  finished = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Expected figures from the reference model; a plusarg may name another,
  // so that a run with a wrong figure can be seen to fail.
  int  expect_credits = CREDITS;
  int  expect_outer_latency = OUTER_LATENCY;
  int  expect_inner_latency = INNER_LATENCY;
  int  latency_limit = LATENCY_LIMIT;
  int  ready_cycles_max = READY_CYCLES_MAX;
  real rate_floor = 0.5;

  // +wrong=NAME sets one directed case's expectation wrong on purpose.
  string wrong = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("errors %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  always @(posedge clk)
    if (cycle > CYCLE_LIMIT && !finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end

  // RANDOM NUMBERS

  logic [63:0] prng = 64'h2545F4914F6CDD1D;

  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[63:32] ^ prng[31:0];
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic logic chance(int percent);
    return below(100) < percent;
  endfunction

  // BLOCK RECORDS

  localparam byte FREE = 0;
  localparam byte QUEUED = 1;
  localparam byte ACCEPTED = 2;
  localparam byte DONE = 3;
  localparam byte LOST = 4;

  logic [447:0] block_data [TAGS];
  byte          block_status [TAGS];
  byte          block_input [TAGS];
  longint       block_seq [TAGS];
  longint       block_cycle [TAGS];
  longint       block_result_cycle [TAGS];
  logic [41:0]  block_old [TAGS];
  logic [41:0]  block_new [TAGS];
  int           block_commit [TAGS];
  int           block_prev [TAGS];
  logic [15:0]  block_mask [TAGS];
  logic         block_forwarded [TAGS];
  logic         block_forward_sent [TAGS];

  int     next_tag = 0;
  longint accept_count = 0;
  int     outstanding = 0;
  int     blocks_since_reset = 0;
  int     results_since_reset = 0;
  int     requests_since_reset = 0;
  int     spills_since_reset = 0;
  int     results_taken = 0;
  longint last_progress = 0;

  int    input_queue [2][$];
  logic  input_hold [2];
  int    input_gap_percent = 0;
  int    ready_percent [2];
  logic  ready_stall [2];

  // Tile state after the block that spilled it, from the model and from the
  // spill message, compared once both are known.
  tile_t spill_model [int];
  tile_t spill_message [int];
  code_t spill_code_model [int];
  code_t spill_code_message [int];
  longint last_forward [int];

  int    tile_last [int];
  int    tile_pending [int];
  tile_t model_tile [int];
  code_t model_code [int];
  logic  touched [int];

  initial begin
    for (int tag = 0; tag < TAGS; tag++) begin
      block_data[tag] = '0;
      block_status[tag] = FREE;
      block_input[tag] = 0;
      block_seq[tag] = 0;
      block_cycle[tag] = 0;
      block_result_cycle[tag] = 0;
      block_old[tag] = '0;
      block_new[tag] = '0;
      block_commit[tag] = -1;
      block_prev[tag] = -1;
      block_mask[tag] = '0;
      block_forwarded[tag] = 1'b0;
      block_forward_sent[tag] = 1'b0;
    end
    for (int n = 0; n < 2; n++) begin
      smp_data[n] = '0;
      input_hold[n] = 1'b0;
      ready_percent[n] = 100;
      ready_stall[n] = 1'b0;
    end
  end

  // Pure functions are kept out of line to keep the test processes small.
  // A function that touches module state cannot be.
  function automatic logic [19:0] tile_address(int partition, int index, int tag);
    /*verilator no_inline_task*/
    logic [19:0] address;
    address[2:0] = partition[2:0];
    address[10:3] = index[7:0];
    address[19:11] = tag[8:0];
    return address;
  endfunction

  function automatic int queue_block(int port, logic [19:0] tile, logic [1:0] quad, logic facing, logic [2:0] slot,
                                     logic [15:0] coverage, logic [15:0][23:0] depths);
    int tag;
    tag = next_tag;
    if (next_tag >= TAGS - 1) begin
      fail("block tags exhausted");
      return 0;
    end
    next_tag++;
    block_data[tag] = make_block(tile, quad, facing, slot, coverage, depths, tag[15:0]);
    block_status[tag] = QUEUED;
    input_queue[port].push_back(tag);
    return tag;
  endfunction

  // DRAW-STATE SLOTS

  // A commit may land anywhere in its handshake, and blocks accepted up to
  // three cycles either side may see either contents, so those blocks carry
  // both candidates and the result decides.
  slot_t  slot_now [8];
  slot_t  staged;
  int     commit_id = 0;
  logic   commit_running = 1'b0;
  int     commit_slot = 0;
  slot_t  commit_old;
  slot_t  commit_new;
  longint commit_end = 0;
  longint commit_last_old [int];
  longint commit_ended [int];
  longint commit_first_new [int];
  int     recent_tags [$];

  initial begin
    for (int s = 0; s < 8; s++)
      slot_now[s] = '0;
    staged = '0;
    commit_old = '0;
    commit_new = '0;
  end

  function automatic logic commit_window(int slot);
    return commit_id > 0 && slot == commit_slot && (commit_running || cycle <= commit_end + 3);
  endfunction

  function automatic slot_t make_slot(logic depth_test, int depth_func, logic depth_write, logic stencil_test,
                                      int stencil_func, int ref_value, int read_mask, int write_mask,
                                      int sfail, int zfail, int zpass);
    /*verilator no_inline_task*/
    slot_t slot;
    slot.depth_reg = {26'd0, stencil_test, depth_write, depth_func[2:0], depth_test};
    slot.front = {5'd0, stencil_func[2:0], write_mask[7:0], read_mask[7:0], ref_value[7:0]};
    slot.front_ops = {23'd0, zpass[2:0], zfail[2:0], sfail[2:0]};
    slot.back = slot.front;
    slot.back_ops = slot.front_ops;
    return slot;
  endfunction

  function automatic slot_t random_slot();
    slot_t slot;
    slot.depth_reg = {26'd0, random32() & 32'h3F};
    slot.front = random32() & 32'h07FFFFFF;
    slot.front_ops = random32() & 32'h1FF;
    slot.back = random32() & 32'h07FFFFFF;
    slot.back_ops = random32() & 32'h1FF;
    return slot;
  endfunction

  // ACCEPTANCE

  function automatic void accept_block(int port, logic [447:0] block);
    int tag;
    int tile;
    int slot;
    logic facing;
    tag = block_tag(block);
    if (block_status[tag] != QUEUED || block_data[tag] != block) begin
      fail($sformatf("input %0d took a block with tag %04h that the bench did not offer (state %0d)", port, tag,
                     block_status[tag]));
      return;
    end
    tile = block_tile(block);
    slot = block_slot(block);
    facing = block_facing(block);
    block_status[tag] = ACCEPTED;
    block_input[tag] = port;
    block_seq[tag] = accept_count;
    block_cycle[tag] = cycle;
    accept_count++;
    outstanding++;
    blocks_since_reset++;
    last_progress = cycle;
    if (commit_window(slot)) begin
      block_old[tag] = resolve(commit_old, facing);
      block_new[tag] = resolve(commit_new, facing);
      block_commit[tag] = commit_id;
    end
    else begin
      block_old[tag] = resolve(slot_now[slot], facing);
      block_new[tag] = block_old[tag];
      block_commit[tag] = -1;
    end
    block_prev[tag] = tile_last.exists(tile) ? tile_last[tile] : -1;
    tile_last[tile] = tag;
    tile_pending[tile] = tile_pending.exists(tile) ? tile_pending[tile] + 1 : 1;
    if (!model_tile.exists(tile)) begin
      model_tile[tile] = memory_tile(tile);
      model_code[tile] = memory_code(tile);
    end
    touched[tile] = 1'b1;
    recent_tags.push_back(tag);
    if (recent_tags.size() > 8)
      void'(recent_tags.pop_front());
  endfunction

  // SCOREBOARD

  function automatic void compare_spill(int tile);
    string why;
    if (!spill_model.exists(tile) || !spill_message.exists(tile))
      return;
    why = difference(spill_message[tile], spill_model[tile]);
    if (why != "")
      fail($sformatf("spill of %05h: %s", tile, why));
    why = code_difference(spill_code_message[tile], spill_code_model[tile]);
    if (why != "")
      fail($sformatf("spill of %05h: %s", tile, why));
    spill_model.delete(tile);
    spill_message.delete(tile);
  endfunction

  function automatic void record_choice(int tag, logic saw_new);
    int id;
    id = block_commit[tag];
    if (saw_new) begin
      if (!commit_first_new.exists(id) || block_seq[tag] < commit_first_new[id])
        commit_first_new[id] = block_seq[tag];
    end
    else if (!commit_last_old.exists(id) || block_seq[tag] > commit_last_old[id])
      commit_last_old[id] = block_seq[tag];
    if (commit_first_new.exists(id) && commit_last_old.exists(id) && commit_last_old[id] > commit_first_new[id])
      fail($sformatf("commit %0d: block %0d saw the old slot after block %0d saw the new one", id,
                     commit_last_old[id], commit_first_new[id]));
  endfunction

  function automatic void take_result(int port, logic [63:0] data);
    int tag;
    int tile;
    logic [447:0] block;
    tile_t old_try;
    tile_t new_try;
    logic [15:0] old_mask;
    logic [15:0] new_mask;
    logic old_forwarded;
    logic new_forwarded;
    logic old_match;
    logic new_match;
    int previous;

    tag = data[31:16];
    results_taken++;
    results_since_reset++;
    last_progress = cycle;
    if (block_status[tag] != ACCEPTED) begin
      fail($sformatf("result %016h on port %0d for tag %04h, which is %s", data, port, tag,
                     block_status[tag] == DONE ? "already done" : block_status[tag] == LOST ? "lost in a reset" : "not accepted"));
      return;
    end
    block = block_data[tag];
    tile = block_tile(block);
    block_status[tag] = DONE;
    block_result_cycle[tag] = cycle;
    block_mask[tag] = data[15:0];
    block_forwarded[tag] = data[54];
    outstanding--;
    tile_pending[tile] = tile_pending[tile] - 1;

    if (block_input[tag] != port)
      fail($sformatf("tag %04h taken on input %0d left on result %0d", tag, block_input[tag], port));
    if (data[51:32] != block_tile(block) || data[53:52] != block_quad(block))
      fail($sformatf("tag %04h: result names tile %05h quadrant %0d, block has %05h %0d", tag, data[51:32],
                     data[53:52], block_tile(block), block_quad(block)));
    if (data[63:55] != 0)
      fail($sformatf("tag %04h: reserved result bits %03h", tag, data[63:55]));
    previous = block_prev[tag];
    if (previous >= 0 && block_status[previous] == ACCEPTED)
      fail($sformatf("tile %05h: result of tag %04h (block %0d) left before that of older tag %04h (block %0d)",
                     tile, tag, block_seq[tag], previous, block_seq[previous]));

    old_try = model_tile[tile];
    new_try = model_tile[tile];
    process(old_try, block, block_old[tag], old_mask, old_forwarded);
    process(new_try, block, block_new[tag], new_mask, new_forwarded);
    old_match = old_mask == data[15:0] && old_forwarded == data[54];
    new_match = new_mask == data[15:0] && new_forwarded == data[54];

    if (block_commit[tag] < 0 || (old_match && new_match && old_try == new_try)) begin
      if (!old_match)
        fail($sformatf("tile %05h quadrant %0d tag %04h (block %0d): mask %04h forwarded %0d, expected %04h %0d",
                       tile, block_quad(block), tag, block_seq[tag], data[15:0], data[54], old_mask, old_forwarded));
      model_tile[tile] = old_try;
    end
    else if (old_match && !new_match) begin
      record_choice(tag, 1'b0);
      model_tile[tile] = old_try;
    end
    else if (new_match && !old_match) begin
      record_choice(tag, 1'b1);
      model_tile[tile] = new_try;
    end
    else if (old_match && new_match) begin
      // Same result from both slot contents, as for a forward. The commit has
      // landed once an older block saw the new slot or its transfer ended.
      if (commit_first_new.exists(block_commit[tag]) && commit_first_new[block_commit[tag]] < block_seq[tag]
          || block_cycle[tag] > commit_ended[block_commit[tag]])
        model_tile[tile] = new_try;
      else
        model_tile[tile] = old_try;
    end
    else begin
      fail($sformatf("tile %05h tag %04h (block %0d, in a commit window): mask %04h forwarded %0d, expected %04h %0d (old slot) or %04h %0d (new slot)",
                     tile, tag, block_seq[tag], data[15:0], data[54], old_mask, old_forwarded, new_mask, new_forwarded));
      model_tile[tile] = old_try;
    end

    // A block that the partition resolves is written back re-encoded, the
    // one that spills its tile included.
    if (!data[54])
      model_code[tile] = reencode(model_code[tile], model_tile[tile], block_quad(block));
    if (!data[54] && model_tile[tile].owned) begin
      spill_model[tile] = model_tile[tile];
      spill_code_model[tile] = model_code[tile];
      compare_spill(tile);
    end
  endfunction

  // A core reset loses the unit's tile state; the model restarts from what L2
  // and the depth cache hold. A forward still queued is lost as well, though
  // its result may have left.
  function automatic void core_reset_model();
    for (int tag = 0; tag < TAGS; tag++)
      if (block_status[tag] == ACCEPTED) begin
        block_status[tag] = LOST;
        outstanding--;
      end
      else if (block_status[tag] == DONE && block_forwarded[tag] && !block_forward_sent[tag])
        block_status[tag] = LOST;
    tile_pending.delete();
    spill_model.delete();
    spill_message.delete();
    spill_code_model.delete();
    spill_code_message.delete();
    foreach (model_tile[tile]) begin
      model_tile[tile] = memory_tile(tile);
      model_code[tile] = memory_code(tile);
    end
    blocks_since_reset = 0;
    results_since_reset = 0;
    requests_since_reset = 0;
    spills_since_reset = 0;
  endfunction

  // L2 AND DEPTH CACHE

  tile_words_t l2_words [int];
  logic        dc_owned [int];
  tile_t       dc_tile [int];

  // Shadow of the unit's cache, keyed by partition and index, as the link
  // shows it: a tile is held from its fill until an eviction, a request at
  // its index, a flush or a core reset. A clean raw tile may leave silently
  // under raw-slot pressure.
  int   shadow_tile [int];
  logic shadow_raw [int];
  int   shadow_epoch [int];
  int   flush_epoch = 0;
  logic flush_running = 1'b0;

  logic  link_up = 1'b0;
  int    link_down_edges = 0;
  int    req_credits = 0;
  logic  req_credit_sent = 1'b0;
  int    evict_credits = 0;
  logic  evict_credit_sent = 1'b0;
  logic  hold_req_credits = 1'b0;
  logic  hold_evict_credits = 1'b0;
  int    credit_withhold_percent = 0;
  longint credit_gap_until = 0;
  int    req_credit_cap = 15;
  int    evict_credit_cap = 31;
  int    evict_return_min = 0;      // with evict_return_max set, each beat's credit returns this late
  int    evict_return_max = 0;
  longint evict_return_due [$];
  int    fill_delay_min = 4;
  int    fill_delay_max = 12;
  logic [7:0] hold_fills = '0;
  logic  randomize_fill_fields = 1'b0;
  int    fill_gap_percent = 0;
  logic  owner_fill_noise = 1'b0;

  int     fill_wait_tile [$];
  longint fill_wait_ready [$];
  logic   fill_wait_requested [$];
  logic [7:0] miss_open = '0;

  logic         fill_active = 1'b0;
  logic [255:0] fill_beats [3];
  int           fill_total = 0;
  int           fill_count = 0;
  int           fill_tile = 0;
  logic         fill_requested = 1'b0;
  logic         fill_raw = 1'b0;

  logic         message_active = 1'b0;
  int           message_kind = 0;
  int           message_total = 0;
  int           message_count = 0;
  int           message_tile = 0;
  logic [255:0] message_beats [5];
  realtime      message_first_ns = 0.0;   // first beat of the newest message taken by L2
  realtime      message_last_ns = 0.0;    // last beat of the newest message to end

  // Evict-channel messages in the order of their first beat at the pins
  int     log_partition [$];
  int     log_kind [$];
  int     log_tile [$];
  longint log_first [$];
  longint log_last [$];
  int     log_at_reset = 0;
  int     cut_messages = 0;
  int     cut_beats = 0;

  // A request for order_request must not reach the pins before the first
  // beat of the eviction of order_victim from the same partition.
  int   order_victim = -1;
  int   order_request = -1;
  logic order_victim_started = 1'b0;

  int   requests_seen = 0;
  int   evicts_seen = 0;
  int   spills_seen = 0;
  int   forwards_seen = 0;
  int   last_spill_beats = 0;
  int   fills_sent = 0;
  logic requested_since_reset [int];

  function automatic tile_t memory_tile(int tile);
    tile_t state;
    string why;
    if (dc_owned.exists(tile) && dc_owned[tile])
      return dc_tile[tile];
    if (!l2_words.exists(tile))
      return default_tile();
    why = decode(l2_words[tile], state);
    return state;
  endfunction

  function automatic code_t memory_code(int tile);
    if (l2_words.exists(tile))
      return words_code(l2_words[tile]);
    return words_code(encode(tile[19:0], default_tile()));
  endfunction

  function automatic void preload(int tile, tile_t state);
    l2_words[tile] = encode(tile[19:0], state);
  endfunction

  // The depth cache owns the tile, with every sample on the plane.
  function automatic void preload_owned(int tile, tile_t state);
    state.owned = 1'b1;
    for (int index = 0; index < 64; index++)
      state.depth[index] = plane_at(state.z0, state.dzdx, state.dzdy, sample_x(index), sample_y(index));
    dc_owned[tile] = 1'b1;
    dc_tile[tile] = state;
  endfunction

  function automatic int shadow_key(int tile);
    return tile[2:0] * 256 + tile[10:3];
  endfunction

  function automatic logic shadow_holds(int tile);
    int key;
    key = shadow_key(tile);
    return shadow_tile.exists(key) && shadow_tile[key] == tile;
  endfunction

  function automatic void link_down();
    if (message_active) begin
      cut_messages++;
      cut_beats = message_count;
    end
    link_up = 1'b0;
    req_credits = 0;
    evict_credits = 0;
    req_credit_sent = 1'b0;
    evict_credit_sent = 1'b0;
    evict_return_due.delete();
    message_active = 1'b0;
    fill_active = 1'b0;
    fill_wait_tile.delete();
    fill_wait_ready.delete();
    fill_wait_requested.delete();
    miss_open = '0;
    shadow_tile.delete();
    shadow_raw.delete();
    shadow_epoch.delete();
  endfunction

  function automatic void l2_request(logic [19:0] tile);
    int partition;
    int key;
    partition = tile[2:0];
    key = shadow_key(tile);
    requests_seen++;
    requests_since_reset++;
    requested_since_reset[tile] = 1'b1;
    if (!link_up)
      fail($sformatf("fill request for %05h while the link is down", tile));
    if (req_credits <= 0)
      fail($sformatf("fill request for %05h without a request credit", tile));
    else
      req_credits--;
    if (miss_open[partition])
      fail($sformatf("fill request for %05h while partition %0d has a miss outstanding", tile, partition));
    if (message_active && message_tile[2:0] == partition)
      fail($sformatf("fill request for %05h during an evict-channel message of tile %05h of its partition", tile, message_tile));
    if (int'(tile) == order_request && !order_victim_started)
      fail($sformatf("fill request for %05h reached the L2 pins ahead of the eviction of %05h from its partition", tile,
                     order_victim));
    if (shadow_holds(tile) && shadow_epoch[key] == flush_epoch && !shadow_raw[key])
      fail($sformatf("fill request for %05h, which the unit holds", tile));
    shadow_tile.delete(key);
    miss_open[partition] = 1'b1;
    fill_wait_tile.push_back(tile);
    fill_wait_ready.push_back(cycle + fill_delay_min + below(fill_delay_max - fill_delay_min + 1));
    fill_wait_requested.push_back(1'b1);
  endfunction

  function automatic tile_words_t message_words(logic raw);
    tile_words_t words;
    words = '0;
    words.tag_word = message_beats[0][255:192];
    words.mask_word = message_beats[0][191:64];
    if (raw) begin
      int first;
      first = (message_kind == 1) ? 3 : 1;
      words.raw[1:0] = message_beats[first];
      words.raw[3:2] = message_beats[first + 1];
    end
    return words;
  endfunction

  function automatic void apply_message();
    int tile;
    tile_words_t words;
    tile_t state;
    string why;
    logic raw;
    tile = message_tile;
    raw = message_beats[0][205:204] == 2'd2;

    case (message_kind)
      0: begin
        evicts_seen++;
        words = message_words(raw);
        if (words.tag_word[11:3] != tile[19:11])
          fail($sformatf("evict of %05h carries tag %03h", tile, words.tag_word[11:3]));
        if (words.tag_word[2])
          fail($sformatf("evict of %05h has owner set", tile));
        if (dc_owned.exists(tile) && dc_owned[tile])
          fail($sformatf("evict of %05h, which the depth cache owns", tile));
        if (!shadow_holds(tile))
          fail($sformatf("evict of %05h, which the unit does not hold", tile));
        why = decode(words, state);
        if (why != "")
          fail($sformatf("evict of %05h: %s", tile, why));
        if (model_tile.exists(tile) && (!tile_pending.exists(tile) || tile_pending[tile] == 0)) begin
          why = difference(state, model_tile[tile]);
          if (why != "")
            fail($sformatf("evict of %05h: %s", tile, why));
          why = code_difference(words_code(words), model_code[tile]);
          if (why != "")
            fail($sformatf("evict of %05h: %s", tile, why));
        end
        l2_words[tile] = words;
        shadow_tile.delete(shadow_key(tile));
      end
      1: begin
        logic [1:0] quad;
        logic [15:0] write_mask;
        logic [383:0] depths;
        spills_seen++;
        spills_since_reset++;
        last_spill_beats = message_total;
        words = message_words(raw);
        quad = message_beats[0][26:25];
        write_mask = message_beats[0][42:27];
        depths = {message_beats[2][127:0], message_beats[1]};
        if (words.tag_word[11:3] != tile[19:11])
          fail($sformatf("spill of %05h carries tag %03h", tile, words.tag_word[11:3]));
        if (dc_owned.exists(tile) && dc_owned[tile])
          fail($sformatf("second spill of %05h", tile));
        if (!shadow_holds(tile))
          fail($sformatf("spill of %05h, which the unit does not hold", tile));
        if (write_mask == 0)
          fail($sformatf("spill of %05h with an empty depth write mask", tile));
        spill_code_message[tile] = words_code(words);
        words.tag_word[2] = 1'b0;
        why = decode(words, state);
        if (why != "")
          fail($sformatf("spill of %05h: %s", tile, why));
        state.owned = 1'b1;
        for (int index = 0; index < 64; index++)
          state.depth[index] = plane_at(state.z0, state.dzdx, state.dzdy, sample_x(index), sample_y(index));
        for (int i = 0; i < 16; i++)
          if (write_mask[i])
            state.depth[16 * quad + i] = depths[24 * i +: 24];
        dc_owned[tile] = 1'b1;
        dc_tile[tile] = state;
        spill_message[tile] = state;
        compare_spill(tile);
      end
      2: begin
        logic [441:0] bits;
        logic [41:0] state_bits;
        tile_t owned_state;
        logic [15:0] mask;
        logic forwarded;
        int tag;
        forwards_seen++;
        state_bits = message_beats[0][66:25];
        bits = {message_beats[1][252:0], message_beats[0][255:67]};
        tag = bits[441:426];
        if (!(dc_owned.exists(tile) && dc_owned[tile]))
          fail($sformatf("forward of %05h before its spill", tile));
        else if (block_tile({6'd0, bits}) != tile)
          fail($sformatf("forward header names %05h, its block %05h", tile, block_tile({6'd0, bits})));
        else begin
          if (block_status[tag] != ACCEPTED && block_status[tag] != DONE)
            fail($sformatf("forward of tile %05h for tag %04h, which is not in flight", tile, tag));
          else if (block_data[tag][441:0] != bits)
            fail($sformatf("forward of tag %04h carries other block bits", tag));
          else if (state_bits != block_old[tag] && state_bits != block_new[tag])
            fail($sformatf("forward of tag %04h carries state %011h, expected %011h", tag, state_bits, block_old[tag]));
          else if (block_forward_sent[tag])
            fail($sformatf("second forward of tag %04h", tag));
          else if (last_forward.exists(tile) && last_forward[tile] > block_seq[tag])
            fail($sformatf("forward of tile %05h for block %0d after the forward of younger block %0d", tile,
                           block_seq[tag], last_forward[tile]));
          block_forward_sent[tag] = 1'b1;
          last_forward[tile] = block_seq[tag];
          owned_state = dc_tile[tile];
          process(owned_state, {6'd0, bits}, state_bits, mask, forwarded);
          dc_tile[tile] = owned_state;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void evict_beat(logic last, logic [255:0] data, logic [19:0] request_tile, logic request_seen);
    if (evict_credits <= 0)
      fail("evict-channel beat without a credit");
    else
      evict_credits--;

    if (!message_active) begin
      int kind;
      int total;
      logic raw;
      kind = data[1:0];
      total = data[4:2] + 1;
      raw = data[205:204] == 2'd2;
      message_active = 1'b1;
      message_kind = kind;
      message_total = total;
      message_count = 0;
      message_tile = data[24:5];
      message_first_ns = $realtime;
      log_partition.push_back(data[7:5]);
      log_kind.push_back(kind);
      log_tile.push_back(data[24:5]);
      log_first.push_back(cycle);
      log_last.push_back(-1);
      if (int'(data[24:5]) == order_victim && kind == 0)
        order_victim_started = 1'b1;
      if (evict_credits + 1 < total)
        fail($sformatf("message of %0d beats started with %0d credits", total, evict_credits + 1));
      case (kind)
        0: if (total != (raw ? 3 : 1))
             fail($sformatf("evict of %05h with %0d beats", message_tile, total));
        1: if (total != (raw ? 5 : 3))
             fail($sformatf("spill of %05h with %0d beats", message_tile, total));
        2: if (total != 2)
             fail($sformatf("forward of %05h with %0d beats", message_tile, total));
        default: fail($sformatf("message kind %0d on the evict channel, header %07h", kind, data[24:0]));
      endcase
      if (request_seen && request_tile == data[24:5])
        fail($sformatf("request and message of %05h reach the pins on one edge", message_tile));
    end

    message_beats[message_count] = data;
    message_count++;
    if (last != (message_count == message_total)) begin
      fail($sformatf("message of %05h: last flag %0d on beat %0d of %0d", message_tile, last, message_count, message_total));
      message_active = 1'b0;
      return;
    end
    if (last) begin
      message_active = 1'b0;
      message_last_ns = $realtime;
      log_last[log_last.size() - 1] = cycle;
      if (message_kind <= 2)
        apply_message();
    end
  endfunction

  function automatic void start_fill(int tile, logic requested, tile_words_t seeded, logic use_seeded);
    tile_words_t words;
    logic owner;
    owner = dc_owned.exists(tile) && dc_owned[tile];
    if (use_seeded)
      words = seeded;
    else if (owner) begin
      words = '0;
      if (owner_fill_noise) begin
        words.tag_word = '1;
        words.mask_word = '1;
      end
      words.tag_word[0] = 1'b1;
      words.tag_word[2] = 1'b1;
      words.tag_word[11:3] = tile[19:11];
    end
    else if (l2_words.exists(tile))
      words = l2_words[tile];
    else
      words = encode(tile[19:0], default_tile());
    // The dirty bit and raw slot of a fill are ignored, so they are noise here.
    words.tag_word[1] = randomize_fill_fields ? random32() : 1'b0;
    if (!owner)
      words.tag_word[36:30] = randomize_fill_fields ? random32() : 7'd0;
    fill_raw = words_raw(words);
    fill_total = fill_raw ? 3 : 1;
    fill_beats[0] = {words.tag_word, words.mask_word, 39'd0, tile[19:0], 3'(fill_total - 1), 2'd3};
    fill_beats[1] = words.raw[1:0];
    fill_beats[2] = words.raw[3:2];
    fill_count = 0;
    fill_tile = tile;
    fill_requested = requested;
    fill_active = 1'b1;
  endfunction

  tile_words_t injected_words [$];
  int          injected_tile [$];

  // Each edge: link state, requests, evict-channel beats, credits, fills.
  function automatic void l2_edge();
    logic request_seen;
    logic [19:0] request_tile;

    // Nothing is judged before the reset has acted: a netlist starts from
    // random state.
    if (scan_shifting || !checks_on) begin
      l2_req_credit <= 1'b0;
      l2_evict_credit <= 1'b0;
      l2_fill_valid <= 1'b0;
      l2_fill_last <= 1'b0;
      return;
    end
    if (!l2_link_active) begin
      if (link_up)
        link_down();
      link_down_edges++;
      if (l2_req_valid)
        fail($sformatf("fill request on edge %0d with l2_link_active low", link_down_edges));
      if (l2_evict_valid)
        fail($sformatf("evict-channel beat on edge %0d with l2_link_active low", link_down_edges));
      l2_req_credit <= 1'b0;
      l2_evict_credit <= 1'b0;
      l2_fill_valid <= 1'b0;
      l2_fill_last <= 1'b0;
      return;
    end
    link_up = 1'b1;
    link_down_edges = 0;

    request_seen = l2_req_valid;
    request_tile = l2_req_tile;
    if (l2_req_valid)
      l2_request(l2_req_tile);
    if (l2_evict_valid)
      evict_beat(l2_evict_last, l2_evict_data, request_tile, request_seen);

    // One pulse returns one credit, so dues are kept apart and in order.
    // Beats come at most one a cycle, which keeps every due in its window.
    if (l2_evict_valid && evict_return_max > 0) begin
      longint due;
      due = cycle + evict_return_min + below(evict_return_max - evict_return_min + 1);
      if (evict_return_due.size() > 0 && due <= evict_return_due[$])
        due = evict_return_due[$] + 1;
      evict_return_due.push_back(due);
    end

    // Credits count from the edge after the pulse, when the unit has seen it.
    req_credits += req_credit_sent;
    evict_credits += evict_credit_sent;
    req_credit_sent = 1'b0;
    evict_credit_sent = 1'b0;
    if (credit_withhold_percent > 0 && cycle >= credit_gap_until && chance(credit_withhold_percent))
      credit_gap_until = cycle + 20 + below(100);
    if (!hold_req_credits && cycle >= credit_gap_until && req_credits < req_credit_cap)
      req_credit_sent = 1'b1;
    if (evict_return_max > 0) begin
      if (!hold_evict_credits && evict_credits + evict_return_due.size() < evict_credit_cap)
        evict_credit_sent = 1'b1;
      else if (!hold_evict_credits && evict_return_due.size() > 0 && evict_return_due[0] <= cycle) begin
        void'(evict_return_due.pop_front());
        evict_credit_sent = 1'b1;
      end
    end
    else if (!hold_evict_credits && cycle >= credit_gap_until && evict_credits < evict_credit_cap)
      evict_credit_sent = 1'b1;
    l2_req_credit <= req_credit_sent;
    l2_evict_credit <= evict_credit_sent;

    if (!fill_active) begin
      if (injected_tile.size() > 0)
        start_fill(injected_tile.pop_front(), 1'b0, injected_words.pop_front(), 1'b1);
      else
        for (int n = 0; n < fill_wait_tile.size(); n++) begin
          int tile;
          tile = fill_wait_tile[n];
          if (fill_wait_ready[n] <= cycle && !hold_fills[tile[2:0]]) begin
            start_fill(tile, fill_wait_requested[n], '0, 1'b0);
            fill_wait_tile.delete(n);
            fill_wait_ready.delete(n);
            fill_wait_requested.delete(n);
            break;
          end
        end
    end

    // Beats of one fill may come with idle cycles between them.
    if (fill_active && !(fill_count > 0 && fill_gap_percent > 0 && chance(fill_gap_percent))) begin
      l2_fill_valid <= 1'b1;
      l2_fill_data <= fill_beats[fill_count];
      l2_fill_last <= fill_count == fill_total - 1;
      fill_count++;
      if (fill_count == fill_total) begin
        fill_active = 1'b0;
        fills_sent++;
        if (fill_requested) begin
          int key;
          key = shadow_key(fill_tile);
          shadow_tile[key] = fill_tile;
          shadow_raw[key] = fill_raw;
          shadow_epoch[key] = flush_running ? -1 : flush_epoch;
          miss_open[fill_tile[2:0]] = 1'b0;
        end
      end
    end
    else begin
      l2_fill_valid <= 1'b0;
      l2_fill_last <= 1'b0;
      l2_fill_data <= {8{random32()}};
    end
  endfunction

  // CORE-CLOCK MONITORS AND DRIVERS

  logic       rst_previous = 1'b0;
  longint     rst_fall_cycle = 0;
  longint     rst_rise_cycle = 0;
  logic       link_seen = 1'b0;
  longint     link_rise = 0;
  logic       enable_requested = 1'b0;
  logic       core_held = 1'b0;

  wire [1:0]  input_ready = {smp1_ready, smp0_ready};
  wire [1:0]  input_taken = input_ready & smp_valid & {2{checks_on}};
  wire [1:0]  result_taken = {res1_valid, res0_valid} & res_ready & {2{checks_on}};
  wire [63:0] result_data [2];

  assign result_data[0] = res0_data;
  assign result_data[1] = res1_data;

  // The blocks below read only the pins and their own state, so their order
  // at an edge does not matter. A temporary that carried acceptance to the
  // input driver within one block was lost at build (seen with Verilator
  // 5.046), and the bench then offered one block twice.
  always @(posedge clk) begin
    rst_previous <= rst_n;

    // Reset and ready rules
    if (checks_on && core_held && !rst_n) begin
      if (input_ready != 0)
        fail("smpN_ready high during a core reset");
      if ({res1_valid, res0_valid} != 0)
        fail("resN_valid high during a core reset");
      if (l2_link_active)
        fail("l2_link_active high during a core reset");
    end
    if (checks_on && !enable_requested && input_ready != 0)
      fail("smpN_ready high while CTRL.enable is clear");
    if (checks_on && !l2_link_active && rst_previous && input_ready != 0)
      fail("smpN_ready high before the partitions are ready");
    if (l2_link_active && !link_seen && checks_on) begin
      link_rise = cycle - rst_rise_cycle;
      $display("l2_link_active rose %0d cycles after rst_n, cycle %0d", link_rise, cycle);
      if (link_rise < READY_CYCLES_MIN)
        fail($sformatf("l2_link_active rose %0d cycles after the core reset, before tag invalidation", link_rise));
      if (link_rise > ready_cycles_max)
        fail($sformatf("l2_link_active rose %0d cycles after the core reset, later than %0d", link_rise, ready_cycles_max));
    end
    link_seen = l2_link_active;

    // Acceptance, input 0 first
    if (input_taken[0])
      accept_block(0, smp_data[0]);
    if (input_taken[1])
      accept_block(1, smp_data[1]);

    // Results, in acceptance order where both ports carry one tile
    if (result_taken == 2'b11 && result_data[0][51:32] == result_data[1][51:32]
        && block_seq[result_data[1][31:16]] < block_seq[result_data[0][31:16]]) begin
      take_result(1, result_data[1]);
      take_result(0, result_data[0]);
    end
    else begin
      if (result_taken[0])
        take_result(0, result_data[0]);
      if (result_taken[1])
        take_result(1, result_data[1]);
    end

    l2_edge();

    if (checks_on && outstanding > 0 && cycle - last_progress > 4000 && !finished) begin
      fail($sformatf("no progress for 4000 cycles with %0d blocks outstanding", outstanding));
      finish_run();
    end
  end

  // Inputs hold a block until it is taken.
  for (genvar n = 0; n < 2; n++) begin : input_driver
    always @(posedge clk)
      if (!smp_valid[n] || input_taken[n]) begin
        if (input_queue[n].size() > 0 && !input_hold[n] && !chance(input_gap_percent)) begin
          smp_valid[n] <= 1'b1;
          smp_data[n] <= block_data[input_queue[n].pop_front()];
        end
        else
          smp_valid[n] <= 1'b0;
      end

    always @(posedge clk)
      res_ready[n] <= !ready_stall[n] && chance(ready_percent[n]);
  end

  // AHB MASTER

  logic ahb_busy = 1'b0;

  // AHB-Lite has every slave drive HREADYOUT high during reset. hresetn
  // reaches the block through a two-flop synchronizer, so the check starts on
  // the fourth edge with the pin low.
  int hresetn_low_edges = 0;

  always @(posedge hclk)
    if (hresetn || scan_shifting)
      hresetn_low_edges <= 0;
    else begin
      if (hresetn_low_edges >= 3 && !ahb_hreadyout)
        fail("ahb_hreadyout low while hresetn is held low");
      hresetn_low_edges <= hresetn_low_edges + 1;
    end

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error,
                            output logic aborted);
    int waited;
    logic error_first;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
    aborted = 1'b0;
    error_first = 1'b0;
    rdata = '0;
    error = 1'b0;
    waited = 0;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    do begin
      @(posedge hclk);
      waited++;
      aborted = !hresetn;
    end while (!ahb_hreadyout && !aborted && waited < 4000);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    if (!aborted)
      do begin
        @(posedge hclk);
        waited++;
        aborted = !hresetn;
        if (ahb_hresp && !ahb_hreadyout)
          error_first = 1'b1;
      end while (!ahb_hreadyout && !aborted && waited < 4000);
    if (waited >= 4000)
      fail($sformatf("AHB access to %03h does not complete", address));
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (!aborted && error && !error_first)
      fail($sformatf("AHB ERROR at %03h without its first cycle", address));
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    logic aborted;
    ahb_access(1'b1, address, wdata, 3'd2, rdata, error, aborted);
    if (error)
      fail($sformatf("AHB write of %03h ended with ERROR", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    logic aborted;
    ahb_access(1'b0, address, 32'd0, 3'd2, rdata, error, aborted);
    if (error)
      fail($sformatf("AHB read of %03h ended with ERROR", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] rdata;
    ahb_read(address, rdata);
    if ((rdata & mask) != (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h", address, rdata, value & mask));
  endtask

  task automatic set_enable(input logic enable);
    if (enable)
      enable_requested = 1'b1;
    ahb_write(REG_CTRL, {31'd0, enable});
    if (!enable)
      enable_requested = 1'b0;
  endtask

  // One write call in a loop, for the same reason as tap_walk.
  task automatic stage_slot(input slot_t slot);
    logic [11:0] address [5];
    logic [31:0] value [5];
    address = '{REG_STAGE_DEPTH, REG_STAGE_FRONT, REG_STAGE_FRONT_OPS, REG_STAGE_BACK, REG_STAGE_BACK_OPS};
    value = '{slot.depth_reg, slot.front, slot.front_ops, slot.back, slot.back_ops};
    for (int i = 0; i < 5; i++)
      ahb_write(address[i], value[i]);
    staged = slot;
  endtask

  task automatic open_commit(input int slot);
    commit_id++;
    commit_ended[commit_id] = 64'h7FFFFFFFFFFFFFFF;
    commit_slot = slot;
    commit_old = slot_now[slot];
    commit_new = staged;
    commit_running = 1'b1;
    foreach (recent_tags[n]) begin
      int tag;
      tag = recent_tags[n];
      if (block_status[tag] == ACCEPTED && block_cycle[tag] + 3 >= cycle && block_slot(block_data[tag]) == slot
          && block_commit[tag] < 0) begin
        block_new[tag] = resolve(commit_new, block_facing(block_data[tag]));
        block_commit[tag] = commit_id;
      end
    end
  endtask

  task automatic close_commit(input logic applied);
    commit_end = cycle;
    commit_ended[commit_id] = cycle;
    commit_running = 1'b0;
    slot_now[commit_slot] = applied ? commit_new : commit_old;
  endtask

  task automatic commit_slot_state(input int slot, input slot_t value);
    stage_slot(value);
    open_commit(slot);
    ahb_write(REG_COMMIT, slot);
    close_commit(1'b1);
  endtask

  // TAP MASTER

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int count);
    logic tdo;
    repeat (count)
      tap_step(1'b0, 1'b0, tdo);
  endtask

  // TMS from bit 0 up, TDI low. Fixed walks go through this one call,
  // since each call of a timed task is inlined as a copy of its own.
  task automatic tap_walk(input logic [7:0] tms, input int count);
    logic tdo;
    for (int i = 0; i < count; i++)
      tap_step(tms[i], 1'b0, tdo);
  endtask

  task automatic tap_logic_reset();
    tap_walk(8'b0001_1111, 6);
  endtask

  task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_walk(8'b01, 2);
  endtask

  // From Run-Test/Idle through Shift-IR and back.
  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_walk(8'b0011, 4);
    tap_shift(4, {60'd0, code}, captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("Capture-IR shifted out %04b", captured[3:0]));
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_walk(8'b001, 3);
    tap_shift(length, data_in, data_out);
  endtask

  // Shift-IR or Shift-DR in two parts, held in Pause between them, then
  // resumed through Exit2. From Run-Test/Idle and back.
  task automatic tap_paused(input logic ir, input int length, input int first, input int pause,
                            input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_walk(ir ? 8'b0011 : 8'b001, ir ? 4 : 3);
    for (int i = 0; i < length; i++) begin
      tap_step(i == first - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == first - 1) begin
        repeat (pause)
          tap_step(1'b0, 1'b0, tdo);
        tap_walk(8'b01, 2);
      end
    end
    tap_walk(8'b01, 2);
  endtask

  // From Run-Test/Idle through Capture-IR or Capture-DR straight to Exit1,
  // with nothing shifted, and back.
  task automatic tap_no_shift(input logic ir);
    tap_walk(ir ? 8'b01_1011 : 8'b0_1101, ir ? 6 : 5);
  endtask

  // TAP state mirror: tdo must be 0 outside the shift states.
  localparam int TAP_RESET = 0;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_SHIFT_IR = 11;
  int   tap_state = TAP_RESET;
  logic tap_checks_on = 1'b0;

  function automatic int tap_next(int state, logic tms);
    case (state)
      0: return tms ? 0 : 1;
      1: return tms ? 2 : 1;
      2: return tms ? 9 : 3;
      3: return tms ? 5 : 4;
      4: return tms ? 5 : 4;
      5: return tms ? 8 : 6;
      6: return tms ? 7 : 6;
      7: return tms ? 8 : 4;
      8: return tms ? 2 : 1;
      9: return tms ? 0 : 10;
      10: return tms ? 12 : 11;
      11: return tms ? 12 : 11;
      12: return tms ? 15 : 13;
      13: return tms ? 14 : 13;
      14: return tms ? 15 : 11;
      default: return tms ? 2 : 1;
    endcase
  endfunction

  always @(posedge tck or negedge tap_trst_n)
    if (!tap_trst_n)
      tap_state <= TAP_RESET;
    else begin
      if (tap_checks_on && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tap_tdo !== 1'b0)
        fail($sformatf("tap_tdo is %b outside the shift states (state %0d)", tap_tdo, tap_state));
      tap_state <= tap_next(tap_state, tap_tms);
    end

  task automatic tap_expect_idcode();
    logic [63:0] value;
    tap_data(32, 64'd0, value);
    if (value[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h", value[31:0]));
  endtask

  // The shift also updates the register, so a read writes back the value
  // that the caller expects to find.
  task automatic tap_scan_config(input logic write_value, output logic captured);
    logic [63:0] value;
    tap_instruction(IR_SCAN_CONFIG);
    tap_data(1, {63'd0, write_value}, value);
    captured = value[0];
  endtask

  task automatic tap_mbist_status(output logic [35:0] status);
    logic [63:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(36, 64'd0, value);
    status = value[35:0];
  endtask

  task automatic mbist_expect_refused(input string what);
    logic [63:0] value;
    logic [35:0] status;
    tap_instruction(IR_MBIST_START);
    tap_data(1, 64'd1, value);
    tap_mbist_status(status);
    if (!status[2] || status[3])
      fail($sformatf("MBIST start %s not refused, status %09h", what, status));
  endtask

  task automatic mbist_poll(output logic [35:0] status);
    int polls;
    polls = 0;
    do begin
      tap_idle(20);
      tap_mbist_status(status);
      polls++;
    end while (!status[0] && polls < 30);
    $display("MBIST status %09h after %0d polls, cycle %0d", status, polls, cycle);
    if (!status[0])
      fail("MBIST run does not finish");
  endtask

  task automatic mbist_wait_done(output logic [35:0] status);
    mbist_poll(status);
    if (!status[1] || status[35:4] != 0)
      fail($sformatf("MBIST run fails, map %08h", status[35:4]));
    if (status[2] || status[3])
      fail($sformatf("MBIST status %09h after a run", status));
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  int mbist_enable_delay = 0;

  // Clears CTRL.enable so that it lands on the edge landing cycles after
  // base, and returns the first edge after base that shows smpN_ready low.
  task automatic enable_off_at(input longint base, input int landing, input int enable_delay, output int fall);
    wait_until(base + landing + 1 - enable_delay);
    fork
      set_enable(1'b0);
    join_none
    while (input_ready != 0)
      @(posedge clk);
    fall = int'(cycle - base);
  endtask

  // A BIST request that the core side took starts a run, which must end
  // and be followed by a core reset before traffic resumes.
  task automatic mbist_recover();
    logic [35:0] status;
    mbist_poll(status);
    core_reset(20);
    requested_since_reset.delete();
    wait_link();
    commit_slot_state(1, counting_slot());
  endtask

  // The edge on which the core side judges a BIST request, counted from the
  // falling tck edge that starts its data scan. The request crosses from tck
  // through its synchronizer, so the edge is found by racing CTRL.enable
  // against it on the idle core: the request is taken once enable is low.
  task automatic mbist_request_edge(output int judged);
    logic [63:0] value;
    logic [35:0] status;
    longint base;
    int low;
    int high;
    int taken_fall;
    int refused_fall;

    low = 0;
    high = 256;
    taken_fall = -1;
    refused_fall = 1000;
    while (high - low > 1) begin
      int middle;
      int fall;
      middle = (low + high) / 2;
      set_enable(1'b1);
      tap_instruction(IR_MBIST_START);
      wait_drained(2000);
      @(negedge tck);
      base = cycle;
      fork
        tap_data(1, 64'd1, value);
        enable_off_at(base, middle, mbist_enable_delay, fall);
      join
      while (ahb_busy)
        @(posedge hclk);
      tap_mbist_status(status);
      if (status[3] || status[0]) begin
        low = middle;
        if (fall > taken_fall)
          taken_fall = fall;
        mbist_recover();
      end
      else begin
        high = middle;
        if (fall < refused_fall)
          refused_fall = fall;
      end
    end
    judged = taken_fall;
    $display("BIST request judged %0d to %0d cycles after the falling tck edge that starts its scan", taken_fall,
             refused_fall - 1);
    if (taken_fall < 0 || refused_fall == 1000 || refused_fall - 1 < taken_fall)
      fail($sformatf("BIST request edge not found: taken with smpN_ready low from %0d, refused from %0d", taken_fall,
                     refused_fall));
  endtask

  // BIST requests judged in the cycles after a lone block for an outer
  // partition has been taken, with CTRL.enable cleared just behind the block:
  // while the block is in the centre units, while it has just left its
  // spine stage and the partition's idle does not show it at the centre yet,
  // and while its credit is still out. Every request must be refused. The
  // block moves one cycle a trial, from one cycle ahead of the judging edge
  // to nine, well before its result, with enable falling a cycle behind it;
  // then, with the block up to two cycles ahead, enable falls on the edge
  // that takes the block or up to two before it. With report set, the
  // status is read after every trial.
  task automatic mbist_after_block(input logic [19:0] tile, input int judged, input logic report);
    logic [63:0] value;
    logic [35:0] status;
    longint base;
    logic judged_since_run;

    set_enable(1'b1);
    void'(simple_block(0, tile, 0, 1));
    wait_drained(2000);
    judged_since_run = 1'b0;
    for (int trial = 0; trial < 18; trial++) begin
      int lead;
      int early;
      int tag;
      int fall;
      lead = trial < 9 ? 1 + trial : (trial - 9) % 3;
      early = trial < 9 ? 0 : 1 + (trial - 9) / 3;
      if (wrong == "bist" && trial == 17)
        lead = 40;
      set_enable(1'b1);
      tap_instruction(IR_MBIST_START);
      wait_drained(2000);
      @(negedge tck);
      base = cycle;
      tag = -1;
      fork
        tap_data(1, 64'd1, value);
        enable_off_at(base, judged - lead + 1 - early, mbist_enable_delay, fall);
        begin
          // A block is taken on the edge after it is offered.
          wait_until(base + judged - lead - 1);
          tag = simple_block(0, tile, trial % 4, 1);
        end
      join
      while (ahb_busy)
        @(posedge hclk);

      // Enable fell before the block was offered: the request met an idle
      // core and may have been taken, and the block waits for enable.
      if (block_status[tag] == QUEUED) begin
        tap_mbist_status(status);
        $display("BIST request trial %0d: smpN_ready low %0d cycles before block %0d was offered, status %09h", trial,
                 base + judged - lead - 1 - (base + fall), tag, status);
        if (status[3] || status[0]) begin
          mbist_recover();
          judged_since_run = 1'b0;
        end
        continue;
      end
      wait_drained(2000);
      judged_since_run = 1'b1;
      if (report) begin
        tap_mbist_status(status);
        $display("BIST request judged %0d cycles after block %0d for partition %0d was taken at cycle %0d, smpN_ready low %0d cycles after it, result %0d cycles after it: status %09h",
                 base + judged - block_cycle[tag], tag, tile[2:0], block_cycle[tag],
                 base + fall - block_cycle[tag], block_result_cycle[tag] - block_cycle[tag], status);
        if (!status[2] || status[3] || status[0]) begin
          fail($sformatf("BIST request judged %0d cycles after block %0d for partition %0d was taken, %0d cycles before its result: status %09h",
                         base + judged - block_cycle[tag], tag, tile[2:0],
                         block_result_cycle[tag] - (base + judged), status));
          if (status[3] || status[0]) begin
            mbist_recover();
            set_enable(1'b1);
            void'(simple_block(0, tile, 0, 1));
            wait_drained(2000);
          end
        end
      end
    end
    if (!report && judged_since_run) begin
      tap_mbist_status(status);
      if (!status[2] || status[3] || status[0])
        fail($sformatf("BIST requests around lone blocks for partition %0d: status %09h, not refused", tile[2:0], status));
    end
    set_enable(1'b1);
  endtask

  // From the start of a CTRL write to the first edge that shows smpN_ready low
  task automatic measure_enable_delay();
    longint start;
    mbist_enable_delay = 1000;
    for (int n = 0; n < 3; n++) begin
      set_enable(1'b1);
      wait_cycles(5 + n);
      start = cycle;
      fork
        set_enable(1'b0);
      join_none
      while (input_ready != 0)
        @(posedge clk);
      if (cycle - start < mbist_enable_delay)
        mbist_enable_delay = int'(cycle - start);
      while (ahb_busy)
        @(posedge hclk);
    end
  endtask

  // SEQUENCES

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_link();
    int waited;
    waited = 0;
    while (!l2_link_active && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!l2_link_active)
      fail("l2_link_active does not rise after a core reset");
    log_at_reset = log_partition.size();
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((input_queue[0].size() > 0 || input_queue[1].size() > 0 || smp_valid != 0 || outstanding > 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic does not drain: %0d blocks queued, %0d outstanding",
                     input_queue[0].size() + input_queue[1].size(), outstanding));
  endtask

  task automatic wait_link_idle();
    int waited;
    waited = 0;
    while ((message_active || fill_active || fill_wait_tile.size() > 0 || miss_open != 0) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000)
      fail("the L2 link does not go idle");
  endtask

  // The unit must show the reset at its ports from the fourth edge after the
  // pin, where l2_link_active is first seen low. Blocks taken before then
  // count as in flight, and are lost.
  localparam int RESET_PORT_EDGE = 4;
  logic reset_met_message = 1'b0;   // an evict-channel beat on the last edge before the link fell

  task automatic core_reset(input int length);
    int link_edge;
    int ready_edge;
    int valid_edge;
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    link_edge = 0;
    ready_edge = 0;
    valid_edge = 0;
    reset_met_message = 1'b0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(posedge clk);
      if (edge_count == RESET_PORT_EDGE - 1)
        reset_met_message = l2_evict_valid && l2_link_active;
      link_edge = l2_link_active ? 0 : link_edge == 0 ? edge_count : link_edge;
      ready_edge = (smp0_ready || smp1_ready) ? 0 : ready_edge == 0 ? edge_count : ready_edge;
      valid_edge = (res0_valid || res1_valid) ? 0 : valid_edge == 0 ? edge_count : valid_edge;
      if (edge_count == length) begin
        @(negedge clk);
        rst_n = 1'b1;
        rst_rise_cycle = cycle;
      end
    end
    $display("core reset at cycle %0d: l2_link_active low from edge %0d, smpN_ready from edge %0d, resN_valid from edge %0d",
             rst_fall_cycle, link_edge, ready_edge, valid_edge);
    if (link_edge != RESET_PORT_EDGE)
      fail($sformatf("l2_link_active first low at edge %0d after rst_n fell, not after the third edge", link_edge));
    if (ready_edge == 0 || ready_edge > RESET_PORT_EDGE)
      fail($sformatf("smpN_ready still high at edge %0d after rst_n fell, after the third edge", ready_edge == 0 ? 8 : ready_edge - 1));
    if (valid_edge == 0 || valid_edge > RESET_PORT_EDGE)
      fail($sformatf("resN_valid still high at edge %0d after rst_n fell, after the third edge", valid_edge == 0 ? 8 : valid_edge - 1));
    #0.01;
    core_reset_model();
    enable_requested = 1'b0;
    for (int s = 0; s < 8; s++)
      slot_now[s] = '0;
    if (length > 8) begin
      core_held = 1'b1;
      repeat (length - 8)
        @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      core_held = 1'b0;
      rst_rise_cycle = cycle;
    end
  endtask

  task automatic flush_unit(input logic wait_idle);
    logic [31:0] value;
    int polls;
    flush_epoch++;
    flush_running = 1'b1;
    ahb_write(REG_CTRL, {30'd0, 1'b1, enable_requested});
    polls = 0;
    do begin
      ahb_read(REG_CTRL, value);
      polls++;
    end while (value[1] && polls < 400);
    if (value[1])
      fail("CTRL.flush does not clear");
    flush_running = 1'b0;
    if (wait_idle)
      wait_link_idle();
  endtask

  // tap_trst_n falls after time zero, so that the TAP sees its edge.
  task automatic bring_up();
    checks_on = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #0.1;
    tap_trst_n = 1'b0;
    repeat (10)
      @(posedge hclk);
    hresetn = 1'b1;
    repeat (16)
      @(posedge clk);
    checks_on = 1'b1;
    tap_checks_on = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    repeat (8)
      @(posedge tck);
    tap_trst_n = 1'b1;
    wait_link();
  endtask

  task automatic check_counters();
    ahb_expect(REG_BLOCKS, blocks_since_reset, 32'hFFFFFFFF);
    ahb_expect(REG_RESULTS, results_since_reset, 32'hFFFFFFFF);
    ahb_expect(REG_MISSES, requests_since_reset, 32'hFFFFFFFF);
    ahb_expect(REG_SPILLS, spills_since_reset, 32'hFFFFFFFF);
  endtask

  task automatic final_check();
    int compared;
    string why;
    wait_drained(20000);
    flush_unit(1'b1);
    compared = 0;
    foreach (touched[tile]) begin
      tile_t seen;
      seen = memory_tile(tile);
      why = difference(seen, model_tile[tile]);
      if (why != "")
        fail($sformatf("tile %05h after the final flush: %s", tile, why));
      compared++;
    end
    if (outstanding != 0)
      fail($sformatf("%0d blocks without a result", outstanding));
    for (int tag = 0; tag < next_tag; tag++)
      if (block_status[tag] == DONE && block_forwarded[tag] && !block_forward_sent[tag])
        fail($sformatf("tag %04h of tile %05h returned forwarded, but no forward reached the depth cache", tag,
                       block_tile(block_data[tag])));
    $display("cycle %0d: blocks %0d, results %0d, requests %0d, fills %0d, evicts %0d, spills %0d, forwards %0d, tiles compared %0d",
             cycle, accept_count, results_taken, requests_seen, fills_sent, evicts_seen, spills_seen, forwards_seen, compared);
    finish_run();
  endtask

  // STIMULUS HELPERS

  function automatic logic [15:0][23:0] plane_depths(int tile, logic [1:0] quad, int spread);
    logic [15:0][23:0] depths;
    tile_t state;
    state = memory_tile(tile);
    for (int i = 0; i < 16; i++) begin
      longint value;
      value = plane_at(state.z0, state.dzdx, state.dzdy, sample_x(16 * quad + i), sample_y(16 * quad + i));
      if (spread > 0)
        value = value + below(2 * spread + 1) - spread;
      if (value < 0)
        value = 0;
      if (value > longint'(DEPTH_MAX))
        value = DEPTH_MAX;
      depths[i] = value[23:0];
    end
    return depths;
  endfunction

  function automatic tile_t raw_tile(int salt, logic [23:0] z0, logic [19:0] dzdx, logic [19:0] dzdy);
    /*verilator no_inline_task*/
    tile_t state;
    state = default_tile();
    state.z0 = z0;
    state.dzdx = dzdx;
    state.dzdy = dzdy;
    for (int index = 0; index < 64; index++)
      state.stencil[index] = 8'(17 * index + 3 * salt);
    return state;
  endfunction

  function automatic tile_t two_value_tile(logic [7:0] value_a, logic [7:0] value_b, logic [63:0] mask);
    /*verilator no_inline_task*/
    tile_t state;
    state = default_tile();
    state.z0 = 24'h400000;
    state.dzdx = 20'h00040;
    state.dzdy = 20'hFFFC0;
    for (int index = 0; index < 64; index++)
      state.stencil[index] = mask[index] ? value_b : value_a;
    return state;
  endfunction

  function automatic void expect_result(int tag, logic [15:0] mask, logic forwarded, string what);
    if (block_status[tag] != DONE)
      fail($sformatf("%s: tag %04h has no result", what, tag));
    else if (block_mask[tag] != mask || block_forwarded[tag] != forwarded)
      fail($sformatf("%s: tag %04h returned mask %04h forwarded %0d, expected %04h %0d", what, tag, block_mask[tag],
                     block_forwarded[tag], mask, forwarded));
  endfunction

  function automatic logic [15:0][23:0] far_depths(logic [23:0] first);
    /*verilator no_inline_task*/
    logic [15:0][23:0] depths;
    for (int i = 0; i < 16; i++)
      depths[i] = i == 0 ? first : DEPTH_MAX;
    return depths;
  endfunction

  // STANDARD SLOTS

  localparam int NEVER = 0;
  localparam int LESS = 1;
  localparam int EQUAL = 2;
  localparam int LEQUAL = 3;
  localparam int GREATER = 4;
  localparam int NOTEQUAL = 5;
  localparam int ALWAYS = 7;
  localparam int KEEP = 0;
  localparam int ZERO = 1;
  localparam int REPLACE = 2;
  localparam int INCR_SAT = 3;
  localparam int DECR_SAT = 4;
  localparam int INVERT = 5;
  localparam int INCR_WRAP = 6;
  localparam int DECR_WRAP = 7;

  function automatic slot_t increment_slot();
    return make_slot(1'b0, 0, 1'b0, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, KEEP, KEEP, INCR_WRAP);
  endfunction

  function automatic slot_t equal_slot(int ref_value);
    return make_slot(1'b0, 0, 1'b0, 1'b1, EQUAL, ref_value, 8'hFF, 8'hFF, KEEP, KEEP, KEEP);
  endfunction

  function automatic slot_t replace_slot(int ref_value);
    return make_slot(1'b0, 0, 1'b0, 1'b1, ALWAYS, ref_value, 8'hFF, 8'hFF, KEEP, KEEP, REPLACE);
  endfunction

  // Every covered sample passes and is written, so one depth off the plane
  // spills the tile.
  function automatic slot_t spilling_slot();
    return make_slot(1'b1, ALWAYS, 1'b1, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, KEEP, KEEP, INCR_WRAP);
  endfunction

  // Counts every covered sample up by one, so a raw quadrant stays raw.
  function automatic slot_t counting_slot();
    return make_slot(1'b1, LESS, 1'b0, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, KEEP, INCR_WRAP, INCR_WRAP);
  endfunction

  // One block turns a constant tile raw: passing samples count up, failing
  // ones count down and uncovered ones keep their value.
  function automatic slot_t raw_making_slot();
    return make_slot(1'b1, LESS, 1'b0, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, KEEP, DECR_WRAP, INCR_WRAP);
  endfunction

  function automatic logic [15:0][23:0] raw_making_depths(int tile, logic [1:0] quad);
    logic [15:0][23:0] depths;
    depths = plane_depths(tile, quad, 0);
    for (int i = 0; i < 16; i++)
      if (i % 3 == 0)
        depths[i] = DEPTH_MAX;
      else
        depths[i] = depths[i] > 24'h10 ? depths[i] - 24'h10 : 24'h0;
    return depths;
  endfunction

  // A partition stopped on a miss whose fill is withheld keeps every block
  // that it has been sent. The distributor sends one block per credit, and
  // each input's skid buffer then takes two more, so the blocks taken at the
  // pins count the partition's credits. A credit pulse that survives a core
  // reset stays in the counter, so the unit is drained first.
  task automatic check_credits(input logic [19:0] tile, input int inputs, input string what);
    int first;
    int taken;
    int expected;
    int partition;
    partition = tile[2:0];
    wait_drained(4000);
    hold_fills[partition] = 1'b1;
    first = next_tag;
    for (int n = 0; n < 16; n++)
      void'(simple_block(inputs == 2 ? n % 2 : 0, tile, n % 4, 1));
    wait_cycles(100);
    taken = 0;
    for (int tag = first; tag < next_tag; tag++)
      if (block_status[tag] == ACCEPTED)
        taken++;
    expected = expect_credits + SKID_ENTRIES * inputs;
    $display("partition %0d stopped on a miss %s: %0d blocks taken on %0d input%s, expected %0d", partition, what,
             taken, inputs, inputs == 2 ? "s" : "", expected);
    if (taken != expected)
      fail($sformatf("partition %0d stopped on a miss %s took %0d blocks, expected %0d credits and %0d skid entries",
                     partition, what, taken, expect_credits, SKID_ENTRIES * inputs));
    hold_fills[partition] = 1'b0;
    wait_drained(4000);
  endtask

  // RUNS

  function automatic int simple_block(int port, logic [19:0] tile, logic [1:0] quad, logic [2:0] slot);
    return queue_block(port, tile, quad, 1'b0, slot, 16'hFFFF, plane_depths(tile, quad, 1024));
  endfunction

  function automatic tile_t random_tile_state(int kind);
    tile_t state;
    state = default_tile();
    state.z0 = 24'h100000 + (random32() % 24'hD00000);
    state.dzdx = 20'(int'(random32() % 4096) - 2048);
    state.dzdy = 20'(int'(random32() % 4096) - 2048);
    case (kind)
      0: for (int index = 0; index < 64; index++)
           state.stencil[index] = 8'(17 * index + random32() % 8);
      1: for (int index = 0; index < 64; index++)
           state.stencil[index] = random32() % 2 ? 8'd200 : 8'd3;
      default: for (int index = 0; index < 64; index++)
           state.stencil[index] = 8'd77;
    endcase
    return state;
  endfunction

  // Tiles for general traffic: kind 3 is left unsent, so L2 answers with the
  // default tile.
  function automatic void make_pool(ref logic [19:0] pool [$], input int per_partition, input int tags, input int first_index);
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < per_partition; n++)
        for (int tag = 0; tag < tags; tag++) begin
          logic [19:0] tile;
          int kind;
          tile = tile_address(p, first_index + n, tag);
          kind = below(4);
          if (kind < 3)
            preload(tile, random_tile_state(kind));
          pool.push_back(tile);
        end
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while ((smp_valid != 0 || outstanding > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic does not stop: %0d blocks outstanding", outstanding));
  endtask

  task automatic wait_queues_below(input int count);
    while (input_queue[0].size() + input_queue[1].size() > count)
      @(posedge clk);
  endtask

  // Sustained raw re-encoding on all eight partitions: the throughput run and
  // the power workload (review finding 10). Each input runs in raster order,
  // four blocks of a tile in a row (finding 4); input 1 works four tiles ahead.
  task automatic test_workload();
    int start_tag [2];
    real samples;

    for (int t = 0; t < 64; t++)
      preload(tile_address(t % 8, t / 8, 1), raw_tile(t, 24'h800000, 20'h00100, 20'h00200));
    commit_slot_state(1, counting_slot());
    set_enable(1'b1);

    for (int pass = 0; pass < 6; pass++)
      for (int t = 0; t < 64; t++)
        for (int q = 0; q < 4; q++) begin
          int tag;
          int ahead;
          ahead = (t + 4) % 64;
          tag = simple_block(0, tile_address(t % 8, t / 8, 1), q, 1);
          if (pass == 3 && t == 0 && q == 0)
            start_tag[0] = tag;
          tag = simple_block(1, tile_address(ahead % 8, ahead / 8, 1), q, 1);
          if (pass == 3 && t == 0 && q == 0)
            start_tag[1] = tag;
        end
    wait_drained(20000);

    // Steady window of each input: from its fourth pass on. Every tile is
    // cached after the first pass, and two more let the queues settle.
    samples = 0.0;
    for (int n = 0; n < 2; n++) begin
      longint window_start;
      longint window_end;
      int window_blocks;
      window_start = block_cycle[start_tag[n]];
      window_end = window_start;
      window_blocks = 0;
      for (int tag = start_tag[n]; tag < next_tag; tag++)
        if (block_input[tag] == n) begin
          window_blocks++;
          if (block_cycle[tag] > window_end)
            window_end = block_cycle[tag];
        end
      $display("input %0d steady window: cycles %0d to %0d, %0d blocks", n, window_start, window_end, window_blocks);
      samples += 16.0 * window_blocks / real'(window_end - window_start + 1);
    end
    $display("fill requests %0d", requests_seen);
    $display("FIGURE samples_per_cycle %.3f", samples);
  endtask

  // One raw tile, blocks back to back, quadrants alternating and repeating.
  // Review finding 1: reads and writes of blocks issued two cycles apart
  // never meet, so the partition keeps one block every two cycles. An outer
  // partition's credit loop passes its spine stage twice, so it is measured
  // with the stream on one input and split over both, in each half, and an
  // inner partition beside it. The figure is the worst of them.
  task automatic test_partition_peak();
    logic [19:0] tiles [3];
    int partitions [3];
    real rate;
    real worst;

    partitions = '{0, 7, 2};
    for (int k = 0; k < 3; k++) begin
      tiles[k] = tile_address(partitions[k], 5, 3);
      preload(tiles[k], raw_tile(7 + k, 24'h300000, 20'hFFF80, 20'h00080));
    end
    commit_slot_state(1, counting_slot());
    set_enable(1'b1);
    for (int k = 0; k < 3; k++)
      void'(simple_block(k % 2, tiles[k], 0, 1));
    wait_drained(2000);

    worst = 1.0;
    for (int k = 0; k < 3; k++)
      for (int both = 0; both < 2; both++) begin
        peak_rate(tiles[k], both, rate);
        $display("partition %0d (%0s), stream on %0s: %.3f blocks per cycle", partitions[k],
                 outer_partition(partitions[k]) ? "outer" : "inner", both ? "both inputs" : "input 0", rate);
        if (rate < rate_floor)
          fail($sformatf("partition %0d takes %.3f blocks per cycle with the stream on %0s, below %.3f", partitions[k],
                         rate, both ? "both inputs" : "input 0", rate_floor));
        if (rate < worst)
          worst = rate;
      end
    $display("FIGURE partition_blocks_per_cycle %.3f", worst);
  endtask

  function automatic real measured_rate(int first);
    longint taken [$];
    for (int tag = first; tag < next_tag; tag++)
      taken.push_back(block_cycle[tag]);
    taken.sort();
    $display("blocks %0d taken from cycle %0d to %0d", taken.size(), taken[0], taken[taken.size() - 1]);
    return real'(taken.size() - 41) / real'(taken[taken.size() - 1] - taken[40]);
  endfunction

  task automatic peak_rate(input logic [19:0] tile, input logic both, output real rate);
    int first;
    int quad;
    first = next_tag;
    quad = 0;
    for (int n = 0; n < 240; n++) begin
      int choice;
      choice = below(10);
      if (choice < 4)
        quad = quad ^ 1;
      else if (choice >= 8)
        quad = below(4);
      void'(simple_block(both ? n % 2 : 0, tile, quad, 1));
    end
    wait_drained(4000);
    rate = measured_rate(first);
  endtask

  // Single blocks on an idle unit, every tile cached, until every partition
  // has taken blocks from both inputs on both cycle parities. A block that
  // reaches P0 on an odd cycle takes one cycle more. Every partition leaves
  // reset on the same edge, so the parity that sends an outer partition's
  // block to P0 on an odd cycle sends an inner one's there on an even cycle,
  // the inner path being one register shorter on the way in.
  task automatic test_latency();
    logic [19:0] tiles [8];
    int measured [8][2];
    int samples [8][2][2];
    int late_parity [8];
    int worst;
    int missing;
    int blocks;

    worst = 0;
    for (int p = 0; p < 8; p++) begin
      tiles[p] = tile_address(p, 17 + p, 2);
      if (p % 3 != 2)
        preload(tiles[p], random_tile_state(p % 3));
      for (int parity = 0; parity < 2; parity++) begin
        measured[p][parity] = -1;
        samples[p][parity][0] = 0;
        samples[p][parity][1] = 0;
      end
    end
    commit_slot_state(1, counting_slot());
    set_enable(1'b1);
    for (int p = 0; p < 8; p++)
      void'(simple_block(p % 2, tiles[p], 0, 1));
    wait_drained(2000);

    blocks = 0;
    do begin
      int tag;
      int p;
      int port;
      int parity;
      int latency;
      p = blocks % 8;
      port = (blocks / 8) % 2;
      tag = simple_block(port, tiles[p], blocks % 4, (blocks % 5 == 0) ? 0 : 1);
      wait_drained(500);
      blocks++;
      latency = int'(block_result_cycle[tag] - block_cycle[tag]);
      parity = int'(block_cycle[tag] % 2);
      samples[p][parity][port]++;
      if (measured[p][parity] < 0)
        measured[p][parity] = latency;
      else if (measured[p][parity] != latency)
        fail($sformatf("partition %0d: latency %0d and %0d for blocks taken on cycles of one parity", p,
                       measured[p][parity], latency));
      if (latency > worst)
        worst = latency;
      wait_cycles(3 + below(4));
      missing = 0;
      for (int q = 0; q < 8; q++)
        for (int r = 0; r < 2; r++)
          for (int n = 0; n < 2; n++)
            if (samples[q][r][n] == 0)
              missing++;
    end while (missing > 0 && blocks < 400);
    if (missing > 0)
      fail($sformatf("latency: %0d partition, parity and input cases not reached in %0d blocks", missing, blocks));

    for (int p = 0; p < 8; p++) begin
      int expected;
      expected = outer_partition(p) ? expect_outer_latency : expect_inner_latency;
      late_parity[p] = measured[p][1] > measured[p][0];
      $display("latency of partition %0d (%s): %0d cycles taken on even cycles, %0d on odd, expected %0d and %0d", p,
               outer_partition(p) ? "outer" : "inner", measured[p][0], measured[p][1], expected, expected + 1);
      if (!(measured[p][0] == expected && measured[p][1] == expected + 1)
          && !(measured[p][1] == expected && measured[p][0] == expected + 1))
        fail($sformatf("partition %0d: latency %0d and %0d cycles, expected %0d and %0d", p, measured[p][0],
                       measured[p][1], expected, expected + 1));
      if (outer_partition(p) ? late_parity[p] != late_parity[0] : late_parity[p] == late_parity[0])
        fail($sformatf("partition %0d takes its extra cycle on the wrong cycle parity against partition 0", p));
    end
    $display("latency: %0d blocks", blocks);
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > latency_limit)
      fail($sformatf("latency %0d cycles, over the %0d allowed", worst, latency_limit));
  endtask

  // RANDOM TRAFFIC

  logic [19:0] random_pool [$];
  int          exhaustion_tiles [$];
  int          exhaustion_next = 0;
  logic        exhaustion_on = 1'b0;
  logic [19:0] last_tile [2];
  logic [1:0]  last_quad [2];
  logic        stalls_running = 1'b0;
  logic [19:0] churn_pool [$];
  logic        churn_on = 1'b0;

  function automatic void queue_random(int count);
    for (int k = 0; k < count; k++) begin
      int port;
      int weight;
      logic [19:0] tile;
      logic [1:0] quad;
      logic [2:0] slot;
      logic [15:0] coverage;
      logic [15:0][23:0] depths;
      port = below(2);
      if (churn_on && k % 3 != 2) begin
        tile = churn_pool[below(churn_pool.size())];
        void'(simple_block(port, tile, below(4), 1));
        continue;
      end
      if (exhaustion_on && exhaustion_next < exhaustion_tiles.size() && k % 4 == 0) begin
        tile = exhaustion_tiles[exhaustion_next];
        exhaustion_next++;
        void'(queue_block(port, tile, 2'd0, 1'b0, 3'd7, ~16'h0024, raw_making_depths(tile, 2'd0)));
        continue;
      end
      if (chance(50)) begin
        tile = last_tile[port];
        quad = last_quad[port] + 1;
      end
      else begin
        tile = random_pool[below(random_pool.size())];
        quad = below(4);
      end
      last_tile[port] = tile;
      last_quad[port] = quad;
      weight = below(100);
      slot = weight < 30 ? 1 : weight < 45 ? 2 : weight < 55 ? 3 : weight < 58 ? 4 : weight < 72 ? 5 : weight < 86 ? 6 : 0;
      coverage = chance(70) ? 16'hFFFF : 16'(random32());
      depths = plane_depths(tile, quad, slot == 3 ? 0 : slot == 4 ? 8192 : 2048);
      void'(queue_block(port, tile, quad, random32() % 2, slot, coverage, depths));
    end
  endfunction

  task automatic random_stalls();
    while (stalls_running) begin
      int port;
      wait_cycles(40 + below(160));
      port = below(2);
      ready_stall[port] = 1'b1;
      wait_cycles(16 + below(48));
      ready_stall[port] = 1'b0;
    end
  endtask

  function automatic slot_t random_slot_no_write();
    slot_t slot;
    slot = random_slot();
    slot.depth_reg[4] = 1'b0;
    return slot;
  endfunction

  // Mixed traffic over conflicting tiles: misses, evictions, spills and
  // forwards, backpressure on both result ports (review finding 5), withheld
  // credits, a flush under traffic, and more than 128 tiles of partition 7
  // turned raw (finding 6).
  task automatic test_random();
    fill_delay_min = 2;
    fill_delay_max = 24;
    credit_withhold_percent = 2;
    randomize_fill_fields = 1'b1;
    input_gap_percent = 10;
    ready_percent[0] = 75;
    ready_percent[1] = 75;

    make_pool(random_pool, 4, 3, 0);
    for (int n = 0; n < 135; n++)
      exhaustion_tiles.push_back(tile_address(7, 64 + n, 6));
    for (int n = 0; n < 2; n++) begin
      last_tile[n] = random_pool[0];
      last_quad[n] = 0;
    end

    commit_slot_state(1, counting_slot());
    commit_slot_state(2, make_slot(1'b1, LEQUAL, 1'b0, 1'b1, EQUAL, below(4), 8'h03, 8'hFF, ZERO, INVERT, REPLACE));
    commit_slot_state(3, make_slot(1'b1, LEQUAL, 1'b1, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, KEEP, DECR_SAT, INCR_SAT));
    commit_slot_state(4, make_slot(1'b1, LESS, 1'b1, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, KEEP, KEEP, INCR_WRAP));
    commit_slot_state(5, random_slot_no_write());
    commit_slot_state(6, random_slot_no_write());
    commit_slot_state(7, raw_making_slot());
    set_enable(1'b1);

    stalls_running = 1'b1;
    fork
      random_stalls();
    join_none

    queue_random(800);
    wait_queues_below(200);
    flush_unit(1'b0);

    // Partition 7 takes its raw tiles only after the flush, so that more
    // than 128 of them are cached at once.
    exhaustion_on = 1'b1;
    queue_random(800);
    wait_queues_below(100);

    // New draw state at an exact boundary: the older blocks finish first.
    input_hold[0] = 1'b1;
    input_hold[1] = 1'b1;
    wait_quiet(8000);
    commit_slot_state(5, random_slot_no_write());
    commit_slot_state(6, random_slot_no_write());
    wait_cycles(4);
    input_hold[0] = 1'b0;
    input_hold[1] = 1'b0;

    queue_random(500);
    while (exhaustion_next < exhaustion_tiles.size()) begin
      wait_queues_below(100);
      queue_random(100);
    end

    // Partition 1 raw-slot churn: 320 raw tiles on 160 indices, so that
    // conflicts and raw-slot pressure free slots in random order.
    for (int n = 0; n < 160; n++)
      for (int t = 0; t < 2; t++) begin
        logic [19:0] tile;
        tile = tile_address(1, 96 + n, 7 + t);
        preload(tile, raw_tile(2 * n + t, 24'h380000, 20'h00004, 20'h00004));
        churn_pool.push_back(tile);
      end
    fill_delay_min = 1;
    fill_delay_max = 6;
    churn_on = 1'b1;
    for (int n = 0; n < 6; n++) begin
      wait_queues_below(100);
      queue_random(150);
    end
    churn_on = 1'b0;
    wait_drained(20000);
    stalls_running = 1'b0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    credit_withhold_percent = 0;
    wait_cycles(300);
  endtask

  // RESETS

  // Core reset in mid-traffic with dirty raw tiles cached, which must be
  // fetched again, and review finding 7: results in flight are lost, the link
  // drops, credits restart at zero, core-side AHB accesses end with ERROR.
  task automatic test_reset_core();
    logic [19:0] dirty [6];
    logic [19:0] pool [$];
    logic [31:0] value;
    logic error;
    logic aborted;
    longint results_before;

    for (int n = 0; n < 6; n++) begin
      dirty[n] = tile_address(n, 30 + n, 4);
      preload(dirty[n], raw_tile(40 + n, 24'h500000, 20'h00010, 20'hFFFF0));
    end
    make_pool(pool, 3, 1, 100);
    for (int n = 0; n < 6; n++)
      pool.push_back(dirty[n]);
    commit_slot_state(1, counting_slot());
    set_enable(1'b1);

    for (int n = 0; n < 6; n++)
      for (int q = 0; q < 4; q++)
        void'(simple_block(n % 2, dirty[n], q, 1));
    wait_drained(2000);

    ready_percent[0] = 60;
    ready_percent[1] = 60;
    for (int n = 0; n < 500; n++)
      void'(simple_block(below(2), pool[below(pool.size())], below(4), 1));
    wait_cycles(150);
    if (outstanding == 0)
      fail("no blocks in flight when the core reset starts");

    fork
      core_reset(80);
      begin
        wait_cycles(16);
        ahb_access(1'b0, REG_STATUS, 32'd0, 3'd2, value, error, aborted);
        if (error || !value[0])
          fail($sformatf("STATUS reads %08h (error %0d) during a core reset", value, error));
        ahb_access(1'b0, REG_BLOCKS, 32'd0, 3'd2, value, error, aborted);
        if (!error)
          fail("core-side read during a core reset did not end with ERROR");
        ahb_access(1'b1, REG_CTRL, 32'd1, 3'd2, value, error, aborted);
        if (!error)
          fail("core-side write during a core reset did not end with ERROR");
      end
    join
    requested_since_reset.delete();

    // First cycle after the reset: both inputs still offer blocks, and a
    // core-side read starts. It may end with ERROR while the synchronizer
    // still holds the core in reset, but must complete.
    ahb_access(1'b0, REG_BLOCKS, 32'd0, 3'd2, value, error, aborted);
    if (!error && value != 0)
      fail($sformatf("BLOCKS reads %0d right after a core reset", value));
    if (smp_valid != 2'b11)
      fail("inputs were not offering blocks when the core reset ended");
    wait_link();

    commit_slot_state(1, counting_slot());
    set_enable(1'b1);
    for (int n = 0; n < 6; n++)
      void'(simple_block(n % 2, dirty[n], 1, 1));
    wait_drained(20000);
    for (int n = 0; n < 6; n++)
      if (!requested_since_reset.exists(dirty[n]))
        fail($sformatf("tile %05h was not fetched again after the core reset", dirty[n]));
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    wait_cycles(20);
    check_counters();

    // Core reset while an outer partition returns credits through its stage,
    // at four phases, in both halves, with rst_n low for the shortest time
    // allowed and longer; then the partition stopped on a miss with blocks
    // back to back on both inputs, which a credit left from before the reset
    // would push past its queue.
    for (int phase = 0; phase < 4; phase++) begin
      logic [19:0] hot;
      int partition;
      partition = phase == 0 ? 0 : phase == 1 ? 3 : phase == 2 ? 4 : 7;
      hot = tile_address(partition, 40 + phase, 4);
      preload(hot, raw_tile(50 + phase, 24'h500000, 20'h00010, 20'hFFFF0));
      void'(simple_block(0, hot, 0, 1));
      wait_drained(2000);
      for (int n = 0; n < 40; n++)
        void'(simple_block(n % 2, hot, n % 4, 1));
      wait_cycles(24 + phase % 2);
      core_reset(phase < 2 ? 4 : 40);
      requested_since_reset.delete();
      wait_link();
      commit_slot_state(1, counting_slot());
      set_enable(1'b1);
      check_credits(tile_address(partition, 48 + phase, 4), 2, "after a core reset");
      check_counters();
    end

    reset_stages_busy();
    reset_during_eviction();
    reset_during_forwards();
  endtask

  // Core reset with blocks, results, credit pulses, fill beats, requests and
  // grants in both spine stages: the four outer partitions take blocks at
  // full rate from both inputs, and misses at one index of each keep fills,
  // evictions and requests going. After the reset, every outer partition
  // must show the credits of an empty queue, and results backed up into the
  // collector from both halves must all arrive.
  task automatic reset_stages_busy();
    logic [19:0] hot [4];
    int outer [4];
    int lost;
    int lost_outer;

    outer = '{0, 4, 3, 7};
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++) begin
        hot[k] = tile_address(outer[k], 60 + round, 4);
        preload(hot[k], raw_tile(70 + 4 * round + k, 24'h500000, 20'h00010, 20'hFFFF0));
      end
      fill_delay_min = 1;
      fill_delay_max = 3;
      for (int k = 0; k < 4; k++)
        void'(simple_block(k % 2, hot[k], 0, 1));
      wait_drained(2000);

      for (int n = 0; n < 200; n++) begin
        int k;
        k = (n / 2) % 4;
        if (n % 7 == 6)
          void'(simple_block(n % 2, tile_address(outer[k], 62 + round, 4 + (n / 7) % 3), n % 4, 1));
        else
          void'(simple_block(n % 2, hot[k], n % 4, 1));
      end
      wait_cycles(70 + round);
      lost = outstanding;
      lost_outer = 0;
      for (int tag = 0; tag < next_tag; tag++)
        if (block_status[tag] == ACCEPTED && outer_partition(block_tile(block_data[tag]) % 8))
          lost_outer++;
      core_reset(round == 0 ? 4 : 12);
      $display("core reset with both stages busy: %0d blocks in flight, %0d of them for outer partitions", lost,
               lost_outer);
      if (lost_outer < (wrong == "busy" ? 1000 : 8))
        fail($sformatf("only %0d blocks in flight for outer partitions at the core reset", lost_outer));
      requested_since_reset.delete();
      fill_delay_min = 4;
      fill_delay_max = 12;
      wait_link();
      commit_slot_state(1, counting_slot());
      set_enable(1'b1);
      wait_drained(4000);
      for (int k = 0; k < 4; k++)
        check_credits(tile_address(outer[k], 64 + round, 4), 2, "after a reset with its stage busy");
      check_credits(tile_address(1, 64 + round, 4), 1, "after a reset with the stages busy");

      ready_stall[0] = 1'b1;
      ready_stall[1] = 1'b1;
      for (int n = 0; n < 40; n++)
        void'(simple_block(n % 2, hot[(n / 2) % 4], n % 4, 1));
      wait_cycles(160);
      ready_stall[0] = 1'b0;
      ready_stall[1] = 1'b0;
      wait_drained(4000);
      check_counters();
    end
  endtask

  // Core reset while partition 0 evicts a raw tile on the west chain, one
  // cycle later each time, so that some resets fall between its beats. The first message after the reset then
  // comes from partition 1, downstream on the chain, and must carry none of
  // the old beats.
  task automatic reset_during_eviction();
    for (int k = 0; k < 10; k++) begin
      logic [19:0] old_tile;
      logic [19:0] old_conflict;
      logic [19:0] first_tile;
      logic [19:0] first_conflict;
      int cut_before;
      int waited;

      old_tile = tile_address(0, 50 + k, 4);
      old_conflict = tile_address(0, 50 + k, 5);
      first_tile = tile_address(1, 50 + k, 4);
      first_conflict = tile_address(1, 50 + k, 5);
      preload(old_tile, raw_tile(80 + k, 24'h500000, 20'h00010, 20'hFFFF0));
      preload(first_tile, raw_tile(90 + k, 24'h500000, 20'h00010, 20'hFFFF0));
      void'(simple_block(0, old_tile, 0, 1));
      wait_drained(2000);
      wait_link_idle();
      cut_before = cut_messages;
      void'(simple_block(0, old_conflict, 1, 1));
      wait_cycles(15 + k);
      core_reset(4);
      $display("core reset %0d cycles after the conflict block of %05h: %0s", 15 + k, old_tile,
               cut_messages > cut_before ? $sformatf("its eviction cut with %0d of its beats at the pins", cut_beats)
               : log_partition.size() > log_at_reset && log_tile[log_tile.size() - 1] == old_tile
               ? "its eviction had left" : "its eviction had not reached the pins");
      requested_since_reset.delete();
      wait_link();
      commit_slot_state(1, counting_slot());
      set_enable(1'b1);
      void'(simple_block(1, first_tile, 2, 1));
      wait_drained(2000);
      void'(simple_block(1, first_conflict, 3, 1));
      wait_drained(2000);
      waited = 0;
      while (log_partition.size() == log_at_reset && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      wait_link_idle();
      if (log_partition.size() == log_at_reset)
        fail($sformatf("no evict-channel message after the core reset, where %05h was evicted", first_tile));
      else if (log_tile[log_at_reset] != (wrong == "first" ? old_tile : first_tile) || log_kind[log_at_reset] != 0)
        fail($sformatf("first message after the core reset is kind %0d of %05h, expected the eviction of %05h",
                       log_kind[log_at_reset], log_tile[log_at_reset], wrong == "first" ? old_tile : first_tile));
      else if (log_last[log_at_reset] < 0)
        fail($sformatf("eviction of %05h after the core reset did not end", first_tile));
    end
  endtask

  // Core reset with forwards queued at every partition: blocks on both
  // inputs, three tiles in five owned by the depth cache and the others raw
  // tiles that one block of each spills. rst_n falls behind the first beat
  // of a five-beat spill, so beats are still on the evict pins when
  // l2_link_active drops, and every edge from the one that sees it low must
  // see both valids low.
  task automatic reset_during_forwards();
    logic [19:0] owned [$];
    int met;

    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 3; n++) begin
        logic [19:0] tile;
        tile = tile_address(p, 230 + n, 4);
        preload_owned(tile, random_tile_state(below(3)));
        owned.push_back(tile);
      end
    evict_return_min = 1;
    evict_return_max = 2;

    met = 0;
    for (int round = 0; round < 4 && met < 2; round++) begin
      logic [19:0] spilled [16];
      logic in_message;
      int waited;

      commit_slot_state(1, counting_slot());
      commit_slot_state(2, spilling_slot());
      set_enable(1'b1);
      foreach (owned[k])
        void'(simple_block(k % 2, owned[k], 0, 1));
      wait_drained(4000);

      foreach (spilled[k]) begin
        spilled[k] = tile_address(k % 8, 236 + 2 * round + k / 8, 4);
        preload(spilled[k], raw_tile(k, 24'h500000, 20'h00010, 20'hFFFF0));
      end
      for (int n = 0; n < 240; n++)
        if (n % 15 == 7)
          void'(queue_block(n % 2, spilled[n / 15], 1, 1'b0, 2, 16'hFFFF, far_depths(24'h000100)));
        else
          void'(simple_block(n % 2, owned[below(owned.size())], below(4), 1));

      in_message = 1'b0;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (l2_evict_valid && !in_message && l2_evict_data[1:0] == 2'd1 && l2_evict_data[4:2] == 3'd4)
          break;
        if (l2_evict_valid)
          in_message = !l2_evict_last;
      end while (waited < 2000);
      core_reset(9);
      met += reset_met_message;
      $display("core reset behind the first beat of a raw spill, %0d cycles into the traffic: %0s", waited,
               reset_met_message ? "a beat on the evict pins on the last edge before the link fell"
               : "the evict pins idle on the last edge before the link fell");
      input_queue[0].delete();
      input_queue[1].delete();
      requested_since_reset.delete();
      wait_link();
    end
    if (met < 2)
      fail($sformatf("%0d core resets met an evict-channel message on the pins, expected two", met));
    commit_slot_state(1, counting_slot());
    set_enable(1'b1);
    wait_drained(4000);
    evict_return_max = 0;
  endtask

  // AHB reset in mid-traffic, during the handshake of a COMMIT, which must
  // land whole or not at all. The core keeps running meanwhile.
  task automatic test_reset_ahb();
    logic [19:0] pool [$];
    logic [31:0] value;
    logic error;
    logic aborted;
    int results_before;
    logic applied;

    make_pool(pool, 2, 1, 120);
    commit_slot_state(1, counting_slot());
    commit_slot_state(3, make_slot(1'b0, 0, 1'b0, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, KEEP, INCR_WRAP, INCR_WRAP));
    set_enable(1'b1);
    ready_percent[0] = 85;
    ready_percent[1] = 85;
    for (int n = 0; n < 900; n++)
      void'(queue_block(below(2), pool[below(pool.size())], below(4), random32() % 2, chance(50) ? 3 : 1,
                        16'hFFFF, plane_depths(pool[0], 0, 0)));
    wait_cycles(120);

    stage_slot(make_slot(1'b0, 0, 1'b0, 1'b1, NEVER, 0, 8'hFF, 8'h0F, DECR_WRAP, KEEP, KEEP));
    open_commit(3);
    fork
      ahb_access(1'b1, REG_COMMIT, 32'd3, 3'd2, value, error, aborted);
      begin
        int waited;
        waited = 0;
        @(posedge hclk);
        while (!(ahb_htrans == 2'b00 && !ahb_hreadyout) && waited < 40) begin
          @(posedge hclk);
          waited++;
        end
        if (waited >= 40)
          $display("NOTE the COMMIT completed before hresetn could meet its handshake");
        @(negedge hclk);
        hresetn = 1'b0;
        results_before = results_taken;
        repeat (10)
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    if (!aborted)
      $display("NOTE the COMMIT transfer completed before hresetn");

    // First cycle after the reset
    ahb_access(1'b0, REG_ID, 32'd0, 3'd2, value, error, aborted);
    if (error || value != ID_VALUE)
      fail($sformatf("ID reads %08h (error %0d) in the first cycle after hresetn", value, error));
    if (results_taken == results_before)
      fail("no results while hresetn was low");
    ahb_expect(REG_STATUS, 32'd0, 32'h1);
    ahb_expect(REG_STAGE_DEPTH, 32'd0, 32'hFFFFFFFF);
    ahb_expect(REG_STAGE_FRONT, 32'd0, 32'hFFFFFFFF);
    ahb_read(REG_BLOCKS, value);

    wait_drained(20000);
    applied = commit_first_new.exists(commit_id);
    $display("the COMMIT cut by hresetn was %s", applied ? "applied" : "dropped");
    close_commit(applied);

    commit_slot_state(5, counting_slot());
    for (int n = 0; n < 40; n++)
      void'(simple_block(below(2), pool[below(pool.size())], below(4), 5));
    wait_drained(4000);
  endtask

  // TAP reset in mid-traffic with tck running, then with tck stopped.
  task automatic test_reset_tap();
    logic [19:0] pool [$];
    logic captured;
    int results_before;

    make_pool(pool, 2, 1, 140);
    commit_slot_state(1, counting_slot());
    set_enable(1'b1);
    ready_percent[0] = 90;
    ready_percent[1] = 90;
    for (int n = 0; n < 1200; n++)
      void'(simple_block(below(2), pool[below(pool.size())], below(4), 1));

    tap_logic_reset();
    tap_scan_config(1'b1, captured);
    if (captured)
      fail("scan configuration not parallel after the first TAP reset");
    repeat (20) begin
      @(posedge clk);
      if (scan_out[103:8] != 0)
        fail("scan_out[103:8] not held at 0 in the concatenated configuration");
    end
    tap_instruction(IR_BYPASS);

    results_before = results_taken;
    @(posedge tck);
    #2.0;
    tap_trst_n = 1'b0;
    repeat (8)
      @(posedge tck);
    #1.0;
    tap_trst_n = 1'b1;
    // First cycle after the reset: leave Test-Logic-Reset and read IDCODE.
    tap_idle(1);
    tap_expect_idcode();
    tap_scan_config(1'b0, captured);
    if (captured)
      fail("scan configuration not parallel after tap_trst_n");

    // tap_trst_n with tck stopped
    tap_scan_config(1'b1, captured);
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    tck_running = 1'b0;
    #45.0;
    tap_trst_n = 1'b0;
    #200.0;
    tap_trst_n = 1'b1;
    #30.0;
    tck_running = 1'b1;
    tap_idle(1);
    tap_expect_idcode();
    tap_scan_config(1'b0, captured);
    if (captured)
      fail("scan configuration not parallel after tap_trst_n with tck stopped");
    if (results_taken == results_before)
      fail("no results during the TAP resets");
    wait_drained(20000);

    set_enable(1'b0);
    wait_link_idle();
    core_reset(9);
    requested_since_reset.delete();
    wait_link();
    bist_status_order();
    core_reset(9);
    requested_since_reset.delete();
    wait_link();
  endtask

  // BIST STATUS ORDER

  // A status capture takes the bits that the synchronizers sampled on the
  // rising tck edge two ahead of Capture-DR. Each trial starts a run with
  // tck on a fixed phase of clk, so every run ends on the same clk edge
  // counted from the start scan. One low phase of tck is then stretched so
  // that the sampling edge falls shift_ps after clk edge number edges. One
  // capture is taken per run, so a capture that shows done is the first.
  longint clk_rise_ps = 0;

  // $realtime is read into a real first, because inside a wider expression
  // the build (Verilator 5.046) rounds it to whole nanoseconds.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk)
    clk_rise_ps = now_ps();

  task automatic bist_trial(input int edges, input int shift_ps, output logic [35:0] status);
    logic [63:0] value;
    longint period_ps;
    longint rise_ps;
    longint sample_ps;

    period_ps = longint'(period_ns * 1000.0);
    tap_idle(1);
    rise_ps = clk_rise_ps + 300;
    while (rise_ps < now_ps() + 20000)
      rise_ps += period_ps;
    tck_stretch_ns = real'(rise_ps - now_ps() - 20000) / 1000.0;

    tap_instruction(IR_MBIST_START);
    tap_data(1, 64'd1, value);
    sample_ps = clk_rise_ps + (edges + 1) * period_ps + shift_ps;
    tap_instruction(IR_MBIST_STATUS);
    while (now_ps() + 40000 <= sample_ps)
      tap_idle(1);
    tck_stretch_ns = real'(sample_ps - now_ps() - 20000) / 1000.0;
    tap_data(36, 64'd0, value);
    status = value[35:0];

    if (status[0] && (status[3] || !status[1] || status[2] || status[35:4] != 0))
      fail($sformatf("first MBIST status capture to show done, sampled %0d ps after clk edge %0d from the start scan, reads %09h: busy %0d, pass %0d, refused %0d, fail map %08h",
                     shift_ps, edges, status, status[3], status[1], status[2], status[35:4]));
  endtask

  // The clk edge after which done first shows, found between two samples a
  // cycle apart, then steps through that cycle and to three cycles after.
  // A run takes about 2,560 cycles.
  task automatic bist_status_order();
    logic [35:0] status;
    int early;
    int late;
    int steps [4][2];

    early = 2516;
    late = 2644;
    while (late - early > 1) begin
      int middle;
      middle = (early + late) / 2;
      bist_trial(middle, 100, status);
      if (status[0])
        late = middle;
      else
        early = middle;
    end
    $display("MBIST done first sampled after clk edge %0d from the start scan", late);
    if (late == 2644 || early == 2516)
      fail($sformatf("MBIST done first sampled after clk edge %0d from the start scan, outside the search", late));

    steps = '{'{late, 450}, '{late, 800}, '{late + 1, 100}, '{late + 3, 100}};
    foreach (steps[k]) begin
      bist_trial(steps[k][0], steps[k][1], status);
      $display("MBIST status sampled %0d ps after clk edge %0d from the start scan: %09h", steps[k][1], steps[k][0],
               status);
    end
  endtask

  // DRAW STATE

  // Commits during traffic (review finding 8). Each pair of contents gives
  // different masks, so every block in a window shows which slot it saw.
  task automatic test_commit();
    logic [19:0] pool [$];
    slot_t versions [4];
    int landed;

    versions[0] = make_slot(1'b0, 0, 1'b0, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, KEEP, INCR_WRAP, INCR_WRAP);
    versions[1] = make_slot(1'b0, 0, 1'b0, 1'b1, NEVER, 0, 8'hFF, 8'h0F, DECR_WRAP, KEEP, KEEP);
    versions[2] = make_slot(1'b0, 0, 1'b0, 1'b1, EQUAL, 0, 8'h00, 8'hFF, KEEP, KEEP, INVERT);
    versions[3] = make_slot(1'b0, 0, 1'b0, 1'b1, NEVER, 0, 8'hFF, 8'hF0, ZERO, KEEP, KEEP);
    versions[2].back = versions[2].front;
    make_pool(pool, 3, 1, 160);
    commit_slot_state(2, versions[0]);
    commit_slot_state(5, versions[2]);
    commit_slot_state(1, counting_slot());
    set_enable(1'b1);
    ready_percent[0] = 90;
    ready_percent[1] = 90;
    for (int n = 0; n < 1500; n++) begin
      int weight;
      weight = below(10);
      void'(queue_block(below(2), pool[below(pool.size())], below(4), random32() % 2,
                        weight < 6 ? 2 : weight < 9 ? 5 : 1, 16'hFFFF, plane_depths(pool[0], 0, 0) + 24'(4)));
    end
    wait_cycles(60);
    for (int n = 0; n < 12; n++) begin
      if (n % 3 == 2)
        commit_slot_state(5, versions[(n / 3) % 2 == 0 ? 3 : 2]);
      else
        commit_slot_state(2, versions[(n / 3 + n) % 2 == 0 ? 1 : 0]);
      wait_cycles(20 + below(60));
    end
    wait_drained(20000);
    landed = 0;
    for (int id = 1; id <= commit_id; id++)
      if (commit_first_new.exists(id))
        landed++;
    $display("commits %0d, seen landing in traffic %0d", commit_id, landed);
    flush_again();
  endtask

  // A second CTRL.flush write while the first still runs. Partition q holds
  // eight dirty raw tiles, and L2 stops returning evict-beat credits after
  // granting five, so its write-backs wait. A block then dirties tile U of
  // partition p, whose part of the flush is over. The second write must
  // write U back before CTRL.flush reads 0.
  task automatic flush_again();
    slot_t slot;

    slot = make_slot(1'b0, 0, 1'b0, 1'b1, ALWAYS, 8'hFF, 8'hFF, 8'hFF, KEEP, KEEP, INCR_WRAP);
    set_enable(1'b0);
    wait_link_idle();
    evict_credit_cap = 5;
    core_reset(9);
    requested_since_reset.delete();
    wait_link();
    for (int s = 0; s < 8; s++)
      commit_slot_state(s, slot);
    set_enable(1'b1);

    for (int round = 0; round < 2; round++) begin
      logic [19:0] dirty [8];
      logic [19:0] late;
      logic [31:0] value;
      int q;
      int p;
      int waited;
      string why;

      q = below(8);
      p = (q + 1 + below(7)) % 8;
      for (int n = 0; n < 8; n++) begin
        dirty[n] = tile_address(q, 200 + 8 * round + n, 6);
        preload(dirty[n], raw_tile(200 + n, 24'h480000, 20'h00008, 20'hFFFF8));
        void'(simple_block(n % 2, dirty[n], n % 4, n));
      end
      wait_drained(4000);
      wait_link_idle();
      waited = 0;
      while (evict_credits < evict_credit_cap && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      hold_evict_credits = 1'b1;

      flush_epoch++;
      flush_running = 1'b1;
      ahb_write(REG_CTRL, 32'h3);
      late = tile_address(p, 216 + round, 6);
      void'(simple_block(round, late, below(4), below(8)));
      wait_drained(4000);
      ahb_read(REG_CTRL, value);
      if (value[1:0] != 2'b11)
        fail($sformatf("CTRL reads %08h once the block for %05h has its result, with the write-backs of partition %0d waiting for credits",
                       value, late, q));

      flush_epoch++;
      ahb_write(REG_CTRL, 32'h3);
      hold_evict_credits = 1'b0;
      waited = 0;
      do begin
        wait_cycles(10);
        ahb_read(REG_CTRL, value);
        waited++;
      end while (value[1] && waited < 400);
      flush_running = 1'b0;
      if (value[1])
        fail("CTRL.flush does not clear after a second flush write");
      why = l2_words.exists(late) ? difference(memory_tile(late), model_tile[late]) : "L2 never received it";
      $display("second flush write with partition %0d waiting for credits: tile %05h of partition %0d %0s", q, late, p,
               why == "" ? "written back" : "not written back");
      if (why != "")
        fail($sformatf("tile %05h, dirtied in partition %0d during a flush and flushed again, when CTRL.flush reads 0: %s",
                       late, p, why));
      wait_link_idle();
    end
  endtask

  // MEMORY TEST

  // TAP instructions, a BIST start refused during traffic (review finding 8),
  // then a full run on the idle core and a core reset after it.
  task automatic test_mbist();
    logic [19:0] pool [$];
    logic [63:0] value;
    logic [35:0] status;
    logic captured;
    int judged;

    tap_logic_reset();
    tap_expect_idcode();
    tap_mbist_status(status);
    if (status != 0)
      fail($sformatf("MBIST status %09h before any run", status));

    // Update-IR with nothing shifted loads the captured 0001, IDCODE.
    tap_instruction(IR_BYPASS);
    tap_no_shift(1'b1);
    tap_no_shift(1'b0);
    tap_expect_idcode();
    tap_instruction(IR_IDCODE);
    tap_expect_idcode();

    // Shifts resumed from Pause-IR and Pause-DR: IDCODE in two halves, then
    // BYPASS. Expected values hold Capture-IR's 0001 for the IR shifts.
    for (int n = 0; n < 4; n++) begin
      logic [63:0] shift_in;
      logic [31:0] expected;
      shift_in = n == 0 ? {60'd0, IR_IDCODE} : n == 2 ? {60'd0, IR_BYPASS} : n == 3 ? 64'hA5 : 64'd0;
      expected = n == 1 ? IDCODE_VALUE : n == 3 ? 32'h4A : 32'h1;
      tap_paused(n % 2 == 0, n == 1 ? 32 : n == 3 ? 8 : 4, n == 1 ? 16 : n == 3 ? 3 : 2, 1 + n, shift_in, value);
      if ((value[31:0] & (n == 1 ? 32'hFFFFFFFF : n == 3 ? 32'hFF : 32'hF)) != expected)
        fail($sformatf("shift %0d resumed after Pause reads %08h, expected %08h", n, value[31:0], expected));
    end
    tap_instruction(IR_BYPASS);
    tap_data(16, 64'hA5C3, value);
    if (value[15:0] != 16'h4B86)
      fail($sformatf("BYPASS shifted out %04h", value[15:0]));
    tap_instruction(4'b1010);
    tap_data(8, 64'h81, value);
    if (value[7:0] != 8'h02)
      fail($sformatf("unassigned instruction shifted out %02h, not as BYPASS", value[7:0]));

    tap_scan_config(1'b1, captured);
    if (captured)
      fail("scan configuration not parallel after reset");
    repeat (20) begin
      @(posedge clk);
      if (scan_out[103:8] != 0)
        fail("scan_out[103:8] not held at 0 in the concatenated configuration");
    end
    tap_scan_config(1'b0, captured);
    if (!captured)
      fail("SCAN_CONFIG does not read back 1");
    tap_scan_config(1'b0, captured);
    if (captured)
      fail("SCAN_CONFIG does not read back 0");

    make_pool(pool, 2, 1, 180);
    commit_slot_state(1, counting_slot());
    set_enable(1'b1);
    for (int n = 0; n < 400; n++)
      void'(simple_block(below(2), pool[below(pool.size())], below(4), 1));
    wait_cycles(40);
    tap_instruction(IR_MBIST_START);
    tap_data(1, 64'd1, value);
    tap_mbist_status(status);
    if (!status[2])
      fail($sformatf("MBIST start during traffic not refused, status %09h", status));
    if (status[3])
      fail("MBIST busy after a refused start");

    wait_drained(20000);

    // CTRL.enable clear, results held at both ports
    ready_stall[0] = 1'b1;
    ready_stall[1] = 1'b1;
    for (int n = 0; n < 8; n++)
      void'(simple_block(n % 2, pool[n], n % 4, 1));
    wait_cycles(60);
    set_enable(1'b0);
    if (outstanding == 0)
      fail("no results held for the BIST start");
    ahb_expect(REG_STATUS, 32'h0, 32'h4);
    mbist_expect_refused("with results held");
    ready_stall[0] = 1'b0;
    ready_stall[1] = 1'b0;
    wait_drained(4000);

    // CTRL.enable clear, a fill withheld
    set_enable(1'b1);
    hold_fills[5] = 1'b1;
    void'(simple_block(0, tile_address(5, 190, 3), 0, 1));
    wait_cycles(60);
    set_enable(1'b0);
    if (!miss_open[5])
      fail("no miss open for the BIST start");
    ahb_expect(REG_STATUS, 32'h0, 32'h4);
    mbist_expect_refused("with a fill outstanding");
    hold_fills[5] = 1'b0;
    wait_drained(4000);

    measure_enable_delay();
    mbist_request_edge(judged);
    mbist_after_block(tile_address(0, 180, 0), judged, 1'b1);
    mbist_after_block(tile_address(7, 180, 0), judged, 1'b0);

    flush_unit(1'b1);
    set_enable(1'b0);
    wait_link_idle();
    wait_cycles(30);
    ahb_expect(REG_STATUS, 32'h4, 32'h6);

    // tap_trst_n during the run leaves it to finish.
    tap_instruction(IR_MBIST_START);
    tap_data(1, 64'd1, value);
    tap_mbist_status(status);
    if (!status[3])
      fail($sformatf("MBIST not busy after a start on the idle core, status %09h", status));
    @(negedge tck);
    tap_trst_n = 1'b0;
    repeat (8)
      @(posedge tck);
    #1.0;
    tap_trst_n = 1'b1;
    tap_idle(1);
    mbist_wait_done(status);

    // Second run, no core reset between
    tap_instruction(IR_MBIST_START);
    tap_data(1, 64'd1, value);
    tap_mbist_status(status);
    if (!status[3] || status[0])
      fail($sformatf("second MBIST run not started, status %09h", status));
    mbist_wait_done(status);

    core_reset(20);
    requested_since_reset.delete();
    wait_link();
    tap_mbist_status(status);
    if (status != 0)
      fail($sformatf("MBIST status %09h after a core reset", status));
    commit_slot_state(1, counting_slot());
    set_enable(1'b1);
    for (int n = 0; n < 60; n++)
      void'(simple_block(below(2), pool[below(pool.size())], below(4), 1));
    wait_drained(8000);

    set_enable(1'b0);
    wait_link_idle();
    core_reset(9);
    requested_since_reset.delete();
    wait_link();
    bist_start_stopped();
  endtask

  // BIST START WITH TCK STOPPED

  // The request of a BIST start is loaded on the falling tck edge in
  // Update-DR, so it must act with tck stopped after it. A run takes about
  // 2,560 cycles, so a capture this many cycles after the scan shows it
  // done only if it started while tck was stopped.
  localparam int BIST_DONE_CYCLES = 2560 + 240;
  localparam int TCK_STOP_CYCLES = 400;

  // The status scan whose Capture-DR samples the status at target or up to
  // one tck period later.
  task automatic tap_status_at(input longint target, output logic [35:0] status);
    logic [63:0] value;
    tap_instruction(IR_MBIST_STATUS);
    while (real'(target - cycle) * period_ns > 20.0)
      tap_idle(1);
    tap_data(36, 64'd0, value);
    status = value[35:0];
  endtask

  // A start scan followed by tck stopped low in Run-Test/Idle (run 0), the
  // same with a core reset while tck stays stopped (run 1), and tck stopped
  // in Update-DR after its falling edge (run 2).
  task automatic bist_start_stopped();
    for (int run = 0; run < 3; run++) begin
      logic [63:0] value;
      logic [35:0] status;
      longint stopped;
      logic tdo;
      string where;

      where = run == 2 ? "Update-DR" : "Run-Test/Idle";
      tap_instruction(IR_MBIST_START);
      if (run == 2) begin
        tap_walk(8'b001, 3);
        tap_step(1'b1, 1'b1, tdo);
        tap_walk(8'b1, 1);
      end
      else
        tap_data(1, 64'd1, value);
      tck_running = 1'b0;
      stopped = cycle;

      if (run == 1) begin
        int delay;
        delay = 200 + below(4301);
        wait_cycles(delay);
        core_reset(9);
        requested_since_reset.delete();
        wait_link();
        tck_running = 1'b1;
        tap_instruction(IR_MBIST_STATUS);
        for (int scan = 0; scan < 5; scan++) begin
          tap_data(36, 64'd0, value);
          status = value[35:0];
          if (status != 0)
            fail($sformatf("status scan %0d after a core reset %0d cycles after a BIST start with tck stopped reads %09h, expected no run",
                           scan, delay, status));
          tap_idle(int'(600.0 * period_ns / 20.0));
        end
        $display("BIST start with tck stopped, core reset %0d cycles later: status %09h after the reset", delay, status);
        if (status != 0) begin
          mbist_poll(status);
          core_reset(9);
          wait_link();
        end
        continue;
      end

      // TMS is low before tck restarts, so its first edge leaves Update-DR
      // for Run-Test/Idle.
      wait_cycles(TCK_STOP_CYCLES);
      tap_tms = 1'b0;
      tck_running = 1'b1;
      tap_status_at(stopped + BIST_DONE_CYCLES, status);
      $display("BIST start with tck stopped %0d cycles in %0s: status %09h %0d cycles after the scan", TCK_STOP_CYCLES,
               where, status, cycle - stopped);
      if (!status[0] || !status[1] || status[3])
        fail($sformatf("BIST start with tck stopped low %0d cycles in %0s: status %09h %0d cycles after the scan, expected the run done",
                       TCK_STOP_CYCLES, where, status, BIST_DONE_CYCLES));
      if (!status[0])
        mbist_poll(status);
    end
    core_reset(20);
    requested_since_reset.delete();
    wait_link();
  endtask

  // DIRECTED: PIPELINE

  task automatic test_pipeline();
    logic [19:0] tile;
    logic [19:0] other;
    logic [19:0] missing;
    logic [15:0][23:0] depths;
    tile_t state;
    int tag_b;
    int tag_c;
    int waited;

    commit_slot_state(1, counting_slot());
    commit_slot_state(6, make_slot(1'b0, 0, 1'b0, 1'b1, ALWAYS, 9, 8'hFF, 8'hFF, KEEP, REPLACE, REPLACE));
    commit_slot_state(7, make_slot(1'b0, 0, 1'b0, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, KEEP, INCR_SAT, INCR_SAT));
    set_enable(1'b1);

    // Review finding 1: one raw tile at issue spacings of two to five cycles
    tile = tile_address(0, 60, 0);
    preload(tile, raw_tile(60, 24'h200000, 20'h00100, 20'h00100));
    for (int gap = 2; gap <= 5; gap++)
      for (int n = 0; n < 8; n++) begin
        void'(simple_block(0, tile, n % 4, 1));
        wait_cycles(gap);
      end
    wait_drained(4000);

    // Review finding 2: A (q0), B (q1), C (q0) back to back with INCR_SAT on
    // values close to 255, first on one input, then alternating inputs.
    tile = tile_address(1, 61, 0);
    state = raw_tile(61, 24'h200000, 20'h00000, 20'h00000);
    for (int i = 0; i < 16; i++)
      state.stencil[i] = 8'(250 + i % 6 - (i / 6));
    preload(tile, state);
    void'(simple_block(0, tile, 3, 0));
    wait_drained(2000);
    for (int round = 0; round < 4; round++) begin
      void'(simple_block(0, tile, 0, 7));
      void'(simple_block(round < 2 ? 0 : 1, tile, 1, 7));
      void'(simple_block(0, tile, 0, 7));
      wait_drained(2000);
    end

    // Review finding 3: two overlapping depth-writing triangles on a planar
    // tile; the first breaks the plane, the blocks behind it become forwards.
    commit_slot_state(7, make_slot(1'b1, LESS, 1'b1, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, KEEP, KEEP, INCR_WRAP));
    tile = tile_address(2, 62, 0);
    state = two_value_tile(5, 6, 64'h00FF_0F0F_3333_5555);
    preload(tile, state);
    void'(simple_block(0, tile, 0, 0));
    wait_drained(2000);
    depths = plane_depths(tile, 0, 0);
    for (int i = 0; i < 16; i++)
      depths[i] = depths[i] - 24'h100;
    void'(queue_block(0, tile, 0, 1'b0, 7, 16'b0001_0011_0111_1111, depths));
    for (int i = 0; i < 16; i++)
      depths[i] = depths[i] - 24'h80;
    void'(queue_block(0, tile, 0, 1'b0, 7, 16'b1111_1110_1100_1000, depths));
    void'(queue_block(0, tile, 1, 1'b0, 7, 16'hFFFF, plane_depths(tile, 1, 512)));
    void'(queue_block(0, tile, 2, 1'b0, 1, 16'hFFFF, plane_depths(tile, 2, 0)));
    wait_drained(2000);
    void'(queue_block(1, tile, 0, 1'b0, 7, 16'hFFFF, depths));
    void'(queue_block(0, tile, 3, 1'b1, 1, 16'h0F0F, depths));
    // A depth write that lands exactly on the plane keeps the tile here.
    other = tile_address(3, 62, 0);
    preload(other, two_value_tile(5, 6, 64'h1234_5678_9ABC_DEF0));
    commit_slot_state(4, make_slot(1'b1, ALWAYS, 1'b1, 1'b0, 0, 0, 0, 0, 0, 0, 0));
    for (int q = 0; q < 4; q++)
      void'(queue_block(1, other, q, 1'b0, 4, 16'hFFFF, plane_depths(other, q, 0)));
    wait_drained(2000);
    if (spills_seen != 1)
      fail($sformatf("%0d depth spills, expected one", spills_seen));

    // Review finding 4: the four quadrants of a missing tile in four cycles,
    // and more blocks for the partition while the miss is open.
    fill_delay_min = 40;
    fill_delay_max = 40;
    tile = tile_address(4, 63, 0);
    other = tile_address(4, 64, 0);
    for (int q = 0; q < 4; q++)
      void'(simple_block(0, tile, q, 1));
    for (int n = 0; n < 8; n++)
      void'(simple_block(n % 2, n < 4 ? tile : other, n % 4, 1));
    wait_drained(4000);
    fill_delay_min = 4;
    fill_delay_max = 12;

    // Review finding 5: result port 0 stalled while port 1 runs; results of
    // one tile on both ports must keep their order.
    tile = tile_address(1, 65, 0);
    preload(tile, raw_tile(65, 24'h300000, 20'h00020, 20'h00020));
    other = tile_address(2, 65, 0);
    void'(simple_block(0, tile, 0, 1));
    void'(simple_block(1, other, 0, 1));
    wait_drained(2000);
    ready_stall[0] = 1'b1;
    for (int n = 0; n < 24; n++) begin
      void'(simple_block(0, n % 3 == 0 ? tile : tile_address(n % 8, 66, 0), n % 4, 1));
      void'(simple_block(1, n % 2 == 0 ? tile : other, n % 4, 1));
    end
    waited = results_taken;
    wait_cycles(80);
    if (results_taken == waited)
      fail("no results left on port 1 while port 0 was stalled");
    ready_stall[0] = 1'b0;
    wait_drained(4000);

    // Result ports, one tile on both
    ports_alternating();
    ports_take_at_arrival();
    ports_meeting();

    // Both result ports stalled with blocks for partition 7 on both inputs:
    // its collector buffer fills behind the stage, and no result is lost.
    tile = tile_address(7, 65, 0);
    preload(tile, raw_tile(66, 24'h300000, 20'h00020, 20'h00020));
    void'(simple_block(0, tile, 0, 1));
    wait_drained(2000);
    ready_stall[0] = 1'b1;
    ready_stall[1] = 1'b1;
    for (int n = 0; n < 28; n++)
      void'(simple_block(n % 2, tile, n % 4, 1));
    wait_cycles(120);
    ready_stall[0] = 1'b0;
    ready_stall[1] = 1'b0;
    wait_drained(4000);

    // Partition 3 without credit: its fill is withheld, so its queue fills
    // and blocks for it wait in input 0's buffer. C, for the same tile on
    // input 1, must wait behind them; C replaces, the others count up.
    missing = tile_address(3, 67, 0);
    tile = tile_address(5, 67, 0);
    preload(tile, two_value_tile(1, 2, 64'hF0F0_0F0F_FF00_00FF));
    hold_fills[3] = 1'b1;
    for (int n = 0; n < 12; n++)
      tag_b = simple_block(0, missing, 0, 1);
    wait_cycles(80);
    waited = 0;
    for (int tag = tag_b - 11; tag <= tag_b; tag++)
      if (block_status[tag] == ACCEPTED)
        waited++;
    tag_c = simple_block(1, missing, 0, 6);
    void'(simple_block(1, tile, 1, 1));
    wait_cycles(40);
    $display("partition 3 without credit: %0d of 12 blocks taken on input 0, C %0s", waited,
             block_status[tag_c] == ACCEPTED ? "taken" : "not taken");
    if (waited >= 12 || block_status[tag_c] != ACCEPTED)
      fail("partition 3 without credit: C not taken while input 0 held blocks for partition 3");
    if (waited != expect_credits + SKID_ENTRIES)
      fail($sformatf("partition 3 without credit took %0d blocks on input 0, expected %0d credits and %0d skid entries",
                     waited, expect_credits, SKID_ENTRIES));
    hold_fills[3] = 1'b0;
    wait_drained(4000);

    // A two-value tile of 1 and 2, mixed in every quadrant, gets a 3
    // in one sample of quadrant 0; later blocks read every quadrant.
    tile = tile_address(6, 68, 0);
    preload(tile, two_value_tile(1, 2, 64'h5A5A_3C3C_0FF0_6996));
    commit_slot_state(6, make_slot(1'b0, 0, 1'b0, 1'b1, ALWAYS, 3, 8'hFF, 8'hFF, KEEP, REPLACE, REPLACE));
    commit_slot_state(2, make_slot(1'b0, 0, 1'b0, 1'b1, EQUAL, 1, 8'hFF, 8'hFF, KEEP, KEEP, KEEP));
    commit_slot_state(3, make_slot(1'b0, 0, 1'b0, 1'b1, EQUAL, 2, 8'hFF, 8'hFF, KEEP, KEEP, KEEP));
    commit_slot_state(5, make_slot(1'b0, 0, 1'b0, 1'b1, EQUAL, 3, 8'hFF, 8'hFF, KEEP, KEEP, KEEP));
    void'(queue_block(0, tile, 0, 1'b0, 6, 16'h0020, plane_depths(tile, 0, 0)));
    wait_drained(2000);
    for (int q = 0; q < 4; q++)
      for (int s = 0; s < 3; s++)
        void'(queue_block(q % 2, tile, q, 1'b0, s == 0 ? 2 : s == 1 ? 3 : 5, 16'hFFFF, plane_depths(tile, q, 0)));
    wait_drained(2000);

    // Review finding 9: evictions from every partition of both halves of the
    // spine at once, on the chained evict buses.
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 2; n++) begin
        tile = tile_address(p, 69 + n, 0);
        preload(tile, raw_tile(p * 2 + n, 24'h700000, 20'h00008, 20'h00008));
        void'(simple_block(p % 2, tile, n, 1));
      end
    wait_drained(4000);
    hold_evict_credits = 1'b1;
    fork
      flush_unit(1'b1);
      begin
        wait_cycles(60);
        hold_evict_credits = 1'b0;
      end
    join

    model_cases_pipeline();
  endtask

  // Counterexamples of the pipeline model, one tile each, in partition 0.
  task automatic model_cases_pipeline();
    logic [19:0] tile;
    logic [19:0] other;
    int tag;
    int spill_tag;
    int miss_tag;

    commit_slot_state(0, increment_slot());
    commit_slot_state(1, equal_slot(1));
    commit_slot_state(2, spilling_slot());
    commit_slot_state(3, equal_slot(2));

    // Mask bits after a tile turns constant and then two-value again
    tile = tile_address(0, 100, 0);
    for (int n = 0; n < 5; n++)
      void'(queue_block(0, tile, n % 4, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_drained(2000);
    tag = queue_block(0, tile, 1, 1'b0, 1, 16'hFFFF, far_depths(DEPTH_MAX));
    wait_drained(2000);
    expect_result(tag, 16'hFFFF, 1'b0, "mask bits after constant and two-value again");

    // P6 chain: two quadrants of one two-value tile back to back
    tile = tile_address(0, 101, 0);
    void'(queue_block(0, tile, 3, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_drained(2000);
    void'(queue_block(0, tile, 0, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    void'(queue_block(0, tile, 1, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_drained(2000);
    tag = queue_block(0, tile, 0, 1'b0, 1, 16'hFFFF, far_depths(DEPTH_MAX));
    wait_drained(2000);
    expect_result(tag, 16'hFFFF, 1'b0, "P6 chain on two quadrants");

    // P3 forward: three blocks of one tile at full rate
    tile = tile_address(0, 102, 0);
    void'(queue_block(0, tile, 3, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_drained(2000);
    for (int n = 0; n < 3; n++)
      void'(queue_block(0, tile, n == 1 ? 1 : 0, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_drained(2000);
    tag = queue_block(0, tile, 0, 1'b0, 3, 16'hFFFF, far_depths(DEPTH_MAX));
    wait_drained(2000);
    expect_result(tag, 16'hFFFF, 1'b0, "P3 forward at full rate");

    // P4 bypass: two blocks of one quadrant back to back
    tile = tile_address(0, 103, 0);
    void'(queue_block(0, tile, 3, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_drained(2000);
    void'(queue_block(0, tile, 0, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    void'(queue_block(0, tile, 0, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_drained(2000);
    tag = queue_block(0, tile, 0, 1'b0, 3, 16'hFFFF, far_depths(DEPTH_MAX));
    wait_drained(2000);
    expect_result(tag, 16'hFFFF, 1'b0, "P4 bypass on one quadrant");

    // Result queue with result port 0 stalled: twelve blocks offered, none lost
    tile = tile_address(0, 104, 0);
    other = tile_address(0, 105, 0);
    void'(queue_block(0, tile, 0, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    void'(queue_block(0, other, 0, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_drained(2000);
    ready_stall[0] = 1'b1;
    for (int n = 0; n < 12; n++)
      void'(queue_block(0, n % 2 == 0 ? tile : other, 0, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_cycles(60);
    ready_stall[0] = 1'b0;
    wait_drained(2000);
    commit_slot_state(1, equal_slot(7));
    tag = queue_block(0, tile, 0, 1'b0, 1, 16'hFFFF, far_depths(DEPTH_MAX));
    wait_drained(2000);
    expect_result(tag, 16'hFFFF, 1'b0, "count after the stalled result queue");

    // Depth spill and a conflict miss on the same index two cycles behind it
    tile = tile_address(0, 106, 0);
    other = tile_address(0, 106, 1);
    void'(queue_block(0, tile, 3, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_drained(2000);
    spill_tag = queue_block(0, tile, 0, 1'b0, 2, 16'hFFFF, far_depths(24'h000100));
    miss_tag = queue_block(0, other, 0, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX));
    wait_drained(2000);
    tag = queue_block(0, tile, 1, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX));
    wait_drained(2000);
    expect_result(spill_tag, 16'hFFFF, 1'b0, "spilling block");
    expect_result(miss_tag, 16'hFFFF, 1'b0, "conflict miss behind a spill");
    expect_result(tag, 16'h0000, 1'b1, "block after the spill");
  endtask

  // DIRECTED: RESULT PORTS

  // Blocks offered at a negedge with cycle even are taken on an odd edge, on
  // an idle unit, so that pairs offered this way meet the same P0 parity.
  task automatic even_negedge();
    do
      @(negedge clk);
    while (cycle % 2 != 0);
  endtask

  // Releases a stalled result port so that its ready is first high on the
  // edge that reads cycle take_edge.
  task automatic ready_from(input int port, input longint take_edge);
    do
      @(negedge clk);
    while (cycle < take_edge - 1);
    ready_stall[port] = 1'b0;
  endtask

  // One tile alternating between the inputs, both result ports ready: its
  // results leave in acceptance order, one every two cycles once the
  // partition's pipeline is full.
  task automatic ports_alternating();
    logic [19:0] tile;
    int by_seq [longint];
    int previous;
    int earlier;
    int later;
    int count;
    int crossed;
    int spacing;

    tile = tile_address(7, 72, 0);
    preload(tile, raw_tile(72, 24'h300000, 20'h00020, 20'h00020));
    void'(simple_block(0, tile, 0, 1));
    wait_drained(2000);

    // Twenty blocks, inputs alternating
    for (int n = 0; n < 20; n++)
      void'(simple_block(n % 2, tile, n % 4, 1));
    wait_drained(2000);
    for (int tag = next_tag - 20; tag < next_tag; tag++)
      by_seq[block_seq[tag]] = tag;

    // Neighbours in acceptance order
    spacing = wrong == "alternate" ? 3 : 2;
    previous = -1;
    count = 0;
    crossed = 0;
    foreach (by_seq[seq]) begin
      int tag;
      tag = by_seq[seq];
      if (previous >= 0) begin
        earlier = wrong == "alternate" ? tag : previous;
        later = wrong == "alternate" ? previous : tag;
        crossed += block_input[tag] != block_input[previous];
        if ((block_input[tag] == block_input[previous]) != (wrong == "alternate"))
          fail($sformatf("ports alternating: blocks %0d and %0d on port %0d and %0d, neighbours in acceptance order",
                         block_seq[previous], block_seq[tag], block_input[previous], block_input[tag]));
        if (block_result_cycle[later] <= block_result_cycle[earlier])
          fail($sformatf("ports alternating: result of block %0d left on edge %0d, not after that of block %0d on edge %0d",
                         block_seq[later], block_result_cycle[later], block_seq[earlier], block_result_cycle[earlier]));
        if (count >= 6 && block_result_cycle[tag] - block_result_cycle[previous] != spacing)
          fail($sformatf("ports alternating: results of blocks %0d and %0d of tile %05h left %0d cycles apart, expected %0d",
                         block_seq[previous], block_seq[tag], tile, block_result_cycle[tag] - block_result_cycle[previous],
                         spacing));
      end
      previous = tag;
      count++;
    end
    $display("ports alternating: %0d results of tile %05h, %0d of %0d neighbours on the other port, last taken on cycle %0d",
             count, tile, crossed, count - 1, block_result_cycle[previous]);
  endtask

  // The older result of a tile waits on its stalled port and is taken one
  // edge before the younger result of the other port reaches the east edge,
  // on that edge, or one to three edges after it. A first pair with both
  // ports ready finds the arrival, since the younger then loads its output
  // register as it arrives and is taken on the next edge.
  task automatic ports_take_at_arrival();
    logic [19:0] tile;
    int older;
    int younger;
    longint offset;
    longint arrival;
    longint relative;
    logic [2:0] reached;

    tile = tile_address(2, 73, 0);
    preload(tile, raw_tile(73, 24'h500000, 20'h00040, 20'hFFFC0));
    void'(simple_block(0, tile, 0, 1));
    wait_drained(2000);

    // Older on each port in turn
    for (int port = 0; port < 2; port++) begin
      reached = '0;
      offset = 0;
      for (int shift = -2; shift <= 3; shift++) begin
        even_negedge();
        ready_stall[port] = shift > -2;
        older = simple_block(port, tile, 0, 1);
        @(negedge clk);
        younger = simple_block(1 - port, tile, 1, 1);
        while (block_status[younger] == QUEUED)
          @(negedge clk);
        if (shift == -2) begin
          wait_drained(500);
          offset = block_result_cycle[younger] - 1 - block_cycle[younger];
          $display("younger result of a pair reaches port %0d %0d cycles after its block is taken", 1 - port, offset);
          continue;
        end

        // Release around the arrival
        arrival = block_cycle[younger] + offset;
        ready_from(port, arrival + shift + (wrong == "arrival" ? 2 : 0));
        wait_drained(500);
        relative = block_result_cycle[older] - arrival;
        reached[relative < 0 ? 0 : relative == 0 ? 1 : 2] = 1'b1;
        $display("older result on port %0d taken %0d cycles after the younger reached port %0d, younger taken %0d after it",
                 port, relative, 1 - port, block_result_cycle[younger] - block_result_cycle[older]);
        if ((block_result_cycle[younger] > block_result_cycle[older]) == (wrong == "arrival"))
          fail($sformatf("tile %05h: result of block %0d left port %0d on edge %0d, that of older block %0d port %0d on edge %0d",
                         tile, block_seq[younger], 1 - port, block_result_cycle[younger], block_seq[older], port,
                         block_result_cycle[older]));
      end
      if (reached != 3'b111)
        fail($sformatf("older result on port %0d: takes before, on and after the younger's arrival reached as %03b",
                       port, reached));
    end
  endtask

  // Meeting case of the interface: port 0 stalled while port 1 runs. A
  // result waits aside on port 1 behind its tile's older result on port 0,
  // and results of other partitions' tiles taken after it still leave on
  // port 1. A second result of the tile then waits on port 1, and the
  // interface lets the results behind it wait too.
  task automatic ports_meeting();
    logic [19:0] tile;
    logic [19:0] others [6];
    int held;
    int aside;
    int second;
    int passing [6];
    int behind [6];
    int waited;
    int passed;
    int left;

    // One tile of partition 1, six of other partitions
    tile = tile_address(1, 74, 0);
    preload(tile, raw_tile(74, 24'h380000, 20'h00010, 20'h00030));
    void'(simple_block(0, tile, 0, 1));
    for (int k = 0; k < 6; k++) begin
      others[k] = tile_address(k == 0 ? 0 : k + 1, 74, 0);
      preload(others[k], raw_tile(75 + k, 24'h380000, 20'h00010, 20'h00030));
      void'(simple_block(1, others[k], 0, 1));
    end
    wait_drained(2000);

    // Held on port 0, aside on port 1
    ready_stall[0] = 1'b1;
    if (wrong == "meeting")
      ready_stall[1] = 1'b1;
    held = simple_block(0, tile, 0, 1);
    aside = simple_block(1, tile, 1, 1);
    wait_cycles(4);

    // Other tiles pass on port 1
    for (int k = 0; k < 6; k++)
      passing[k] = simple_block(1, others[k], k % 4, 1);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      passed = 0;
      for (int k = 0; k < 6; k++)
        passed += block_status[passing[k]] == DONE;
    end while (passed < 6 && waited < 80);
    for (int k = 0; k < 6; k++)
      if (block_status[passing[k]] != DONE)
        fail($sformatf("result of tile %05h (block %0d) did not leave port 1 while block %0d of tile %05h waited aside",
                       others[k], block_seq[passing[k]], block_seq[aside], tile));
    ready_stall[1] = 1'b0;

    // Second waiting result and the results behind it
    second = simple_block(1, tile, 2, 1);
    wait_cycles(4);
    for (int k = 0; k < 6; k++)
      behind[k] = simple_block(1, others[k], (k + 1) % 4, 1);
    wait_cycles(40);
    left = 0;
    for (int k = 0; k < 6; k++)
      left += block_status[behind[k]] == DONE;
    $display("meeting case: %0d of 6 other results passed in %0d cycles, %0d of 6 behind the second waiting result left",
             passed, waited, left);
    if (wrong == "meeting" && left < 6)
      fail($sformatf("%0d results of other tiles behind block %0d of tile %05h did not leave port 1", 6 - left,
                     block_seq[second], tile));

    // Release, then the tile's order
    ready_stall[0] = 1'b0;
    wait_drained(2000);
    if (!(block_result_cycle[held] < block_result_cycle[aside]
          && (wrong == "meeting" ? block_result_cycle[second] < block_result_cycle[aside]
                                 : block_result_cycle[aside] < block_result_cycle[second])))
      fail($sformatf("tile %05h: results of blocks %0d, %0d and %0d left on edges %0d, %0d and %0d", tile,
                     block_seq[held], block_seq[aside], block_seq[second], block_result_cycle[held],
                     block_result_cycle[aside], block_result_cycle[second]));
  endtask

  // DIRECTED: LINK AND REGISTERS

  task automatic test_link();
    logic [19:0] tile;
    logic [19:0] victim;
    logic [19:0] filler;
    logic [19:0] stale;
    logic [19:0] quiet;
    logic [19:0] conflict;
    logic [19:0] constants [3];
    tile_t state;
    tile_words_t words;
    logic [31:0] value;
    logic error;
    logic aborted;
    int waited;
    int evicts_before;

    // Register block responses
    ahb_access(1'b0, 12'h0FC, 32'd0, 3'd2, value, error, aborted);
    if (!error)
      fail("unmapped offset 0FC did not end with ERROR");
    ahb_access(1'b1, 12'h028, 32'd0, 3'd2, value, error, aborted);
    if (!error)
      fail("unmapped offset 028 did not end with ERROR");
    ahb_access(1'b0, REG_ID, 32'd0, 3'd1, value, error, aborted);
    if (!error)
      fail("a 16-bit access did not end with ERROR");
    ahb_write(REG_ID, 32'h12345678);
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF);
    ahb_write(REG_STAGE_DEPTH, 32'hFFFFFFFF);
    ahb_expect(REG_STAGE_DEPTH, 32'h3F, 32'hFFFFFFFF);
    ahb_write(REG_STAGE_FRONT, 32'hFFFFFFFF);
    ahb_expect(REG_STAGE_FRONT, 32'h07FFFFFF, 32'hFFFFFFFF);
    ahb_write(REG_STAGE_BACK_OPS, 32'hFFFFFFFF);
    ahb_expect(REG_STAGE_BACK_OPS, 32'h1FF, 32'hFFFFFFFF);
    ahb_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF);
    ahb_expect(REG_STATUS, 32'h4, 32'hFFFFFFFF);

    commit_slot_state(1, counting_slot());
    commit_slot_state(7, raw_making_slot());
    set_enable(1'b1);
    ahb_expect(REG_CTRL, 32'h1, 32'hFFFFFFFF);

    // Review finding 7: fills that match no outstanding miss are dropped.
    tile = tile_address(3, 80, 0);
    stale = tile_address(3, 81, 0);
    quiet = tile_address(3, 82, 0);
    filler = tile_address(4, 80, 0);
    preload(stale, two_value_tile(8, 9, 64'h0123_4567_89AB_CDEF));
    void'(simple_block(0, quiet, 0, 1));
    wait_drained(2000);
    hold_fills[3] = 1'b1;
    void'(simple_block(0, tile, 0, 1));
    waited = 0;
    while (!miss_open[3] && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    state = raw_tile(99, 24'h000001, 20'h00001, 20'h00001);
    words = encode(stale, state);
    injected_tile.push_back(stale);
    injected_words.push_back(words);
    words = encode(quiet, state);
    injected_tile.push_back(quiet);
    injected_words.push_back(words);
    words = encode(filler, state);
    injected_tile.push_back(filler);
    injected_words.push_back(words);
    wait_cycles(30);
    hold_fills[3] = 1'b0;
    wait_drained(2000);
    for (int q = 0; q < 4; q++) begin
      void'(simple_block(0, stale, q, 1));
      void'(simple_block(1, quiet, q, 1));
      void'(simple_block(q % 2, filler, q, 1));
    end
    wait_drained(2000);

    // X dirty; a miss on Y at X's index evicts X while evict credits
    // are withheld; Y is filled; X is asked for again. L2 must see X's
    // eviction before X's request. The L2 here grants at most five evict
    // credits, so one raw eviction elsewhere leaves two, too few for X.
    tile = tile_address(1, 90, 0);
    conflict = tile_address(1, 90, 1);
    victim = tile_address(2, 91, 0);
    filler = tile_address(2, 91, 1);
    preload(tile, raw_tile(90, 24'h600000, 20'h00004, 20'h00004));
    preload(conflict, raw_tile(91, 24'h600000, 20'h00004, 20'h00004));
    preload(victim, raw_tile(92, 24'h600000, 20'h00004, 20'h00004));
    void'(simple_block(0, tile, 0, 1));
    void'(simple_block(1, victim, 0, 1));
    wait_drained(2000);
    wait_cycles(10);
    hold_evict_credits = 1'b1;
    void'(simple_block(1, filler, 0, 1));
    wait_drained(2000);
    evicts_before = evicts_seen;
    void'(simple_block(0, conflict, 0, 1));
    wait_cycles(80);
    if (evicts_seen != evicts_before)
      fail("an eviction left without evict credits");
    hold_evict_credits = 1'b0;
    wait_drained(2000);
    void'(simple_block(0, tile, 1, 1));
    wait_drained(2000);

    // Review finding 6: more raw tiles than raw slots in partition
    // 6, with evict credits withheld while it is at its limit; then three
    // blocks for three constant tiles, back to back, each turning its tile
    // raw; then a raw fill with no free slot and no credit.
    fill_delay_min = 2;
    fill_delay_max = 4;
    for (int k = 0; k < 3; k++) begin
      constants[k] = tile_address(6, 200 + k, 0);
      void'(simple_block(0, constants[k], 0, 0));
    end
    wait_drained(2000);
    for (int n = 0; n < 132; n++) begin
      tile = tile_address(6, n, 1);
      preload(tile, raw_tile(n, 24'h280000, 20'h00002, 20'h00002));
      void'(simple_block(n % 2, tile, n % 4, 1));
    end
    evicts_before = evicts_seen;
    fork
      begin
        waited = 0;
        while (evicts_seen == evicts_before && waited < 6000) begin
          @(posedge clk);
          waited++;
        end
        hold_evict_credits = 1'b1;
        wait_cycles(100);
        hold_evict_credits = 1'b0;
      end
    join_none
    wait_drained(12000);
    if (evicts_seen == evicts_before)
      fail("no raw-slot evictions with 132 raw tiles in one partition");
    wait_cycles(120);

    hold_evict_credits = 1'b1;
    for (int k = 0; k < 3; k++)
      void'(queue_block(0, constants[k], 0, 1'b0, 7, ~16'h0024, raw_making_depths(constants[k], 0)));
    wait_cycles(100);
    hold_evict_credits = 1'b0;
    wait_drained(4000);

    hold_evict_credits = 1'b1;
    tile = tile_address(6, 140, 1);
    preload(tile, raw_tile(140, 24'h280000, 20'h00002, 20'h00002));
    void'(simple_block(0, tile, 0, 1));
    void'(simple_block(1, tile_address(6, 0, 1), 1, 1));
    wait_cycles(100);
    hold_evict_credits = 1'b0;
    wait_drained(4000);

    // Every raw tile that partition 6 still holds is written back and
    // compared with the model. A slot handed to two tiles shows here.
    flush_unit(1'b1);
    fill_delay_min = 4;
    fill_delay_max = 12;

    stage_cases_link();
    model_cases_link();
    wait_cycles(20);
    check_counters();
    flush_with_forwards();
    flush_end_cases();
  endtask

  // CTRL.flush while blocks keep coming, every one a forward: sixteen tiles,
  // two in each partition, owned by the depth cache. L2 grants six
  // evict-beat credits and returns each 10 to 20 cycles after its beat. The
  // flush writes nothing back, so it must end once the forwards older than
  // it have left, whatever the newer ones do.
  localparam int FLUSH_WALK_CYCLES = 4 * 256;   // every index of a partition, a few cycles each

  logic        feeding = 1'b0;
  logic [19:0] feed_pool [$];

  task automatic feed_inputs();
    while (feeding) begin
      for (int n = 0; n < 2; n++)
        if (input_queue[n].size() < 6)
          void'(simple_block(n, feed_pool[below(feed_pool.size())], below(4), 1));
      @(posedge clk);
    end
  endtask

  task automatic flush_with_forwards();
    int first_tag;

    evict_credit_cap = 6;
    evict_return_min = 10;
    evict_return_max = 20;
    core_reset(9);
    requested_since_reset.delete();
    wait_link();
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 2; n++) begin
        logic [19:0] tile;
        tile = tile_address(p, 240 + n, 5);
        preload_owned(tile, random_tile_state(n));
        feed_pool.push_back(tile);
      end
    commit_slot_state(1, counting_slot());
    set_enable(1'b1);
    first_tag = next_tag;
    foreach (feed_pool[k])
      void'(simple_block(k % 2, feed_pool[k], 0, 1));
    wait_drained(4000);

    feeding = 1'b1;
    fork
      feed_inputs();
    join_none
    for (int attempt = 0; attempt < 4; attempt++) begin
      logic [31:0] value;
      longint start;
      int ahead;
      int limit;

      wait_cycles(100 + below(200));
      flush_epoch++;
      flush_running = 1'b1;
      ahb_write(REG_CTRL, 32'h3);
      start = cycle;

      // Forwards of blocks taken before the write completed may precede the
      // flush. Each takes two beats, and six credits come back at least
      // once in every round trip of the slowest return.
      ahead = 0;
      for (int tag = first_tag; tag < next_tag; tag++)
        if ((block_status[tag] == ACCEPTED || block_status[tag] == DONE) && !block_forward_sent[tag])
          ahead++;
      limit = 2 * (2 * ahead * (evict_return_max + 5) / evict_credit_cap + FLUSH_WALK_CYCLES);
      do
        ahb_read(REG_STATUS, value);
      while (value[1] && cycle - start < limit);
      $display("flush %0d with %0d forwards ahead and blocks still coming: STATUS[1] %0s after %0d cycles, limit %0d",
               attempt, ahead, value[1] ? "still high" : "low", cycle - start, limit);
      if (value[1]) begin
        fail($sformatf("CTRL.flush still in progress %0d cycles after the write, with %0d forwards ahead of it and blocks still coming",
                       cycle - start, ahead));
        feeding = 1'b0;
        do
          ahb_read(REG_STATUS, value);
        while (value[1] && cycle - start < 20000);
        feeding = 1'b1;
        fork
          feed_inputs();
        join_none
      end
      flush_running = 1'b0;
    end
    feeding = 1'b0;
    wait_drained(8000);
    evict_return_max = 0;
  endtask

  // FLUSH END
  // A flush whose last message is a raw write-back of one partition, granted once L2 returns the credit
  // that it has kept back. STATUS[1] is read on every hclk edge, and the flag it shows may fall only on
  // the clk edge after the last beat of that write-back leaves the pins.
  localparam realtime EDGE_MARGIN_NS = 0.1;

  // True when an hclk edge falls inside the clk period that starts at the given time, clear of both ends.
  function automatic logic hclk_edge_within(realtime start_ns);
    realtime next_ns;
    next_ns = hclk_rise_ns;
    while (next_ns <= start_ns)
      next_ns += hclk_period_ns;
    return next_ns > start_ns + EDGE_MARGIN_NS && next_ns < start_ns + clk_period_ns - EDGE_MARGIN_NS;
  endfunction

  // L2 holds two evict credits at the unit, one short of a raw write-back. Called on a falling edge, so
  // that the credit pulse leaves on the next rising one.
  task automatic return_third_credit(output realtime released_ns);
    evict_credit_cap = 3;
    released_ns = $realtime;
    @(negedge clk);
    evict_credit_cap = 2;
  endtask

  // Address phases on every hclk edge until STATUS[1] has been seen high and then low. The data phase
  // that ends on edge h shows the flag as the synchronizer took it on edge h-3.
  task automatic watch_flush_end(input int partition, input logic [19:0] tile, input int limit, output int edges);
    realtime rise_ns [$];
    logic seen_high;
    logic value;
    realtime sample_ns;

    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= REG_STATUS;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    seen_high = 1'b0;
    value = 1'b1;
    edges = 0;
    do begin
      @(posedge hclk);
      rise_ns.push_back($realtime);
      edges++;
      if (!ahb_hreadyout)
        fail("STATUS read with a wait state");
      if (edges >= 4) begin
        value = ahb_hrdata[1];
        sample_ns = rise_ns[rise_ns.size() - 4];
        seen_high |= value;
      end
    end while (!(seen_high && !value) && edges < limit);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    ahb_busy = 1'b0;

    if (value)
      fail($sformatf("partition %0d: STATUS[1] still high %0d hclk edges after the flush write", partition, edges));
    else if (message_active && message_first_ns < sample_ns)
      fail($sformatf("partition %0d: STATUS[1] low from hclk edge %.3f ns with a message still on the evict channel since %.3f ns",
                     partition, sample_ns, message_first_ns));
    else if (message_first_ns < sample_ns && message_last_ns + clk_period_ns > sample_ns + 0.0005)
      fail($sformatf("partition %0d: STATUS[1] low from hclk edge %.3f ns, but the write-back of %05h ended at the pins at %.3f ns, so the flag fell by the clk edge of its last beat",
                     partition, sample_ns, tile, message_last_ns));
  endtask

  task automatic flush_end_cases();
    set_enable(1'b0);
    wait_link_idle();
    evict_credit_cap = 2;
    core_reset(9);
    requested_since_reset.delete();
    wait_link();
    commit_slot_state(1, counting_slot());
    set_enable(1'b1);

    for (int k = 0; k < 8; k++) begin
      logic [19:0] victim;
      logic [19:0] tile;
      realtime released_ns;
      realtime latency_ns;
      int evicts_before;
      int edges;
      int p;

      // Latency from the credit to the last beat, measured on a miss eviction
      p = (6 + k) % 8;
      victim = tile_address(p, 255, 7);
      tile = tile_address(p, 255, 8);
      preload(victim, raw_tile(60 + k, 24'h500000, 20'h00004, 20'h00004));
      preload(tile, raw_tile(70 + k, 24'h500000, 20'h00004, 20'h00004));
      void'(simple_block(0, victim, 0, 1));
      wait_drained(2000);
      wait_link_idle();
      evicts_before = evicts_seen;
      void'(simple_block(0, tile, 1, 1));
      wait_cycles(60);
      if (evicts_seen != evicts_before)
        fail($sformatf("partition %0d: raw eviction of %05h with two evict credits", p, victim));
      @(negedge clk);
      return_third_credit(released_ns);
      wait_drained(2000);
      wait_link_idle();
      latency_ns = message_last_ns - released_ns;

      // Flush, with the credit for the write-back returned so that an hclk edge falls within the clk
      // period that starts with its last beat. A flag that falls one edge early is then sampled low.
      evicts_before = evicts_seen;
      flush_epoch++;
      flush_running = 1'b1;
      ahb_write(REG_CTRL, 32'h3);
      fork
        watch_flush_end(p, tile, 4 * FLUSH_WALK_CYCLES, edges);
        begin
          wait_cycles(FLUSH_WALK_CYCLES);
          if (evicts_seen != evicts_before)
            fail($sformatf("partition %0d: write-back of %05h with two evict credits", p, tile));
          do
            @(negedge clk);
          while (!hclk_edge_within($realtime + latency_ns));
          return_third_credit(released_ns);
        end
      join
      flush_running = 1'b0;
      $display("partition %0d: write-back of %05h ended %.3f ns after its credit (miss eviction %.3f ns), STATUS[1] low after %0d hclk edges",
               p, tile, message_last_ns - released_ns, latency_ns, edges);
      if (evicts_seen != evicts_before + 1)
        fail($sformatf("partition %0d: %0d write-backs in a flush with one dirty tile", p, evicts_seen - evicts_before));
    end
    evict_credit_cap = 5;
  endtask

  // Link cases of the spine stages, in the outer partitions of both halves.
  task automatic stage_cases_link();
    int owners [2];
    int adjacent [2];

    owners = '{0, 3};
    commit_slot_state(0, increment_slot());
    commit_slot_state(2, spilling_slot());

    // A fill request right after an eviction from the same outer partition,
    // with evict credits at hand and then with too few of them, since a raw
    // eviction from partition 5 has just taken three of the five. The
    // request reaches the L2 pins only after the eviction, and the evicted
    // tile, asked for again, only after the eviction of the newcomer.
    for (int k = 0; k < 4; k++) begin
      logic [19:0] victim;
      logic [19:0] newcomer;
      logic [19:0] spare;
      int p;
      p = owners[k % 2];
      victim = tile_address(p, 124 + k / 2, 0);
      newcomer = tile_address(p, 124 + k / 2, 1);
      spare = tile_address(5, 124 + k, 0);
      preload(victim, raw_tile(124 + k, 24'h600000, 20'h00004, 20'h00004));
      preload(spare, raw_tile(130 + k, 24'h600000, 20'h00004, 20'h00004));
      void'(simple_block(0, victim, 0, 1));
      void'(simple_block(1, spare, 0, 1));
      wait_drained(2000);
      wait_link_idle();
      wait_cycles(10);
      if (k >= 2) begin
        hold_evict_credits = 1'b1;
        void'(simple_block(1, tile_address(5, 124 + k, 1), 0, 1));
        wait_drained(2000);
      end
      order_victim = wrong == "order" ? tile_address(p, 200, 3) : victim;
      order_request = newcomer;
      order_victim_started = 1'b0;
      void'(simple_block(0, newcomer, 1, 1));
      if (k >= 2) begin
        wait_cycles(60);
        hold_evict_credits = 1'b0;
      end
      wait_drained(2000);
      wait_link_idle();
      if (!order_victim_started)
        fail($sformatf("no eviction of %05h for the miss on %05h", victim, newcomer));
      order_victim = newcomer;
      order_request = victim;
      order_victim_started = 1'b0;
      void'(simple_block(0, victim, 2, 1));
      wait_drained(2000);
      wait_link_idle();
      if (!order_victim_started)
        fail($sformatf("no eviction of %05h for the miss on %05h", newcomer, victim));
      order_victim = -1;
      order_request = -1;
    end

    // Raw evictions from an outer partition and from the inner partition
    // after it on the chain (partition 1 after 0 in the west, 2 after 3 in
    // the east), at four offsets. The downstream message must carry nothing
    // of the upstream one's beats, and at some offset it must follow it
    // directly.
    adjacent = '{0, 0};
    for (int k = 0; k < 8; k++) begin
      logic [19:0] up_tile;
      logic [19:0] up_conflict;
      logic [19:0] down_tile;
      logic [19:0] down_conflict;
      int up;
      int down;
      int first;
      up = k < 4 ? 0 : 3;
      down = k < 4 ? 1 : 2;
      up_tile = tile_address(up, 126 + k % 4, 0);
      up_conflict = tile_address(up, 126 + k % 4, 1);
      down_tile = tile_address(down, 126 + k % 4, 0);
      down_conflict = tile_address(down, 126 + k % 4, 1);
      preload(up_tile, raw_tile(140 + k, 24'h600000, 20'h00004, 20'h00004));
      preload(down_tile, raw_tile(150 + k, 24'h600000, 20'h00004, 20'h00004));
      void'(simple_block(0, up_tile, 0, 1));
      void'(simple_block(1, down_tile, 0, 1));
      wait_drained(2000);
      wait_link_idle();
      wait_cycles(10);
      first = log_partition.size();
      void'(simple_block(0, up_conflict, 1, 1));
      wait_cycles(3 * (k % 4));
      void'(simple_block(1, down_conflict, 1, 1));
      wait_drained(2000);
      wait_link_idle();
      for (int n = first; n + 1 < log_partition.size(); n++)
        if (log_tile[n] == up_tile && log_tile[n + 1] == down_tile) begin
          adjacent[k / 4] += wrong != "adjacent";
          $display("eviction from partition %0d %0d cycles after the last beat from partition %0d", down,
                   log_first[n + 1] - log_last[n], up);
        end
    end
    if (adjacent[0] == 0)
      fail("no eviction from partition 1 right behind one from partition 0");
    if (adjacent[1] == 0)
      fail("no eviction from partition 2 right behind one from partition 3");

    // A raw spill with two forwards of its tile queued behind it, in each
    // outer partition, with the fewest evict credits: each forward raises
    // evict_req again while the spill's beats are still on their way to the
    // link, and every message must be granted.
    foreach (owners[k]) begin
      logic [19:0] tile;
      int spill_tag;
      int forward_tag;
      int spills_before;
      int forwards_before;
      int waited;
      tile = tile_address(owners[k], 122, 0);
      preload(tile, raw_tile(122 + k, 24'h300000, 20'h00040, 20'hFFFC0));
      void'(simple_block(0, tile, 0, 1));
      wait_drained(2000);
      wait_link_idle();
      wait_cycles(10);
      spills_before = spills_seen;
      forwards_before = forwards_seen;
      spill_tag = queue_block(0, tile, 1, 1'b0, 2, 16'hFFFF, far_depths(24'h000100));
      forward_tag = queue_block(1, tile, 2, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX));
      void'(queue_block(0, tile, 3, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
      wait_drained(2000);
      waited = 0;
      while ((spills_seen == spills_before || forwards_seen < forwards_before + 2) && waited < 600) begin
        @(posedge clk);
        waited++;
      end
      if (spills_seen != spills_before + 1)
        fail($sformatf("partition %0d: no spill of %05h", owners[k], tile));
      else if (forwards_seen != forwards_before + (wrong == "forward" ? 3 : 2))
        fail($sformatf("partition %0d: %0d of the two forwards queued behind the spill of %05h granted in %0d cycles",
                       owners[k], forwards_seen - forwards_before, tile, waited));
      else if (last_spill_beats != 5)
        fail($sformatf("partition %0d: spill of the raw tile %05h took %0d beats", owners[k], tile, last_spill_beats));
      expect_result(spill_tag, 16'hFFFF, 1'b0, "raw spill ahead of two forwards");
      expect_result(forward_tag, 16'h0000, 1'b1, "forward queued behind a raw spill");
    end
  endtask

  // Counterexamples of the link model, in partition 0.
  task automatic model_cases_link();
    logic [19:0] tile;
    logic [19:0] other;
    int tag;
    int spills_before;
    int waited;

    commit_slot_state(0, increment_slot());
    commit_slot_state(2, spilling_slot());
    commit_slot_state(3, replace_slot(1));
    commit_slot_state(4, replace_slot(2));

    // Fill request behind the spill of the same tile, with evict credits
    // returned late and requests answered at once
    fill_delay_min = 1;
    fill_delay_max = 1;
    tile = tile_address(0, 120, 0);
    other = tile_address(0, 120, 1);
    void'(queue_block(0, tile, 0, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_drained(2000);
    hold_evict_credits = 1'b1;
    void'(queue_block(0, other, 0, 1'b0, 2, 16'hFFFF, far_depths(24'h000100)));
    wait_cycles(30);
    void'(queue_block(0, tile, 0, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX)));
    wait_cycles(30);
    tag = queue_block(0, other, 1, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX));
    wait_cycles(30);
    hold_evict_credits = 1'b0;
    wait_drained(2000);
    expect_result(tag, 16'h0000, 1'b1, "block after its tile was spilled and evicted");
    fill_delay_min = 4;
    fill_delay_max = 12;

    // Raw spill with five evict-beat credits and one request credit
    req_credit_cap = 1;
    spills_before = spills_seen;
    tile = tile_address(0, 121, 0);
    void'(queue_block(0, tile, 0, 1'b0, 3, 16'h00FF, far_depths(DEPTH_MAX)));
    void'(queue_block(0, tile, 0, 1'b0, 4, 16'h0001, far_depths(DEPTH_MAX)));
    void'(queue_block(0, tile, 1, 1'b0, 2, 16'hFFFF, far_depths(24'h000100)));
    tag = queue_block(0, tile, 2, 1'b0, 0, 16'hFFFF, far_depths(DEPTH_MAX));
    wait_drained(2000);
    waited = 0;
    while (spills_seen == spills_before && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (last_spill_beats != 5)
      fail($sformatf("spill of a raw tile took %0d beats", last_spill_beats));
    expect_result(tag, 16'h0000, 1'b1, "block behind a raw spill");
    req_credit_cap = 15;
  endtask

  // SCAN SHIFT
  // Fresh bits enter every chain each cycle with scan_en high and the core
  // held in reset. The run gives the shift mode's activity for IR; the RTL has
  // no chains, so it checks nothing.
  localparam int SHIFT_CYCLES = 1000;

  task automatic test_shift();
    scan_shifting = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    tap_trst_n = 1'b0;
    repeat (10)
      @(posedge hclk);
    tap_trst_n = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = 104'({random32(), random32(), random32(), random32()});
    end
    scan_en = 1'b0;
    $display("cycle %0d: %0d shift cycles", cycle, SHIFT_CYCLES);
    finish_run();
  endtask

  // PARTITION 0 CASES

  function automatic logic [7:0] corner_value(int n);
    /*verilator no_inline_task*/
    case (n % 10)
      0: return 8'h00;
      1: return 8'h01;
      2: return 8'h02;
      3: return 8'h7F;
      4: return 8'h80;
      5: return 8'h81;
      6: return 8'hFE;
      7: return 8'hFF;
      8: return 8'h55;
      default: return 8'hAA;
    endcase
  endfunction

  function automatic logic [23:0] clamp_depth(longint value);
    /*verilator no_inline_task*/
    if (value < 0)
      return 24'h0;
    if (value > longint'(DEPTH_MAX))
      return DEPTH_MAX;
    return value[23:0];
  endfunction

  // Depths on the plane, one or four off it, at the ends of the range, or
  // anywhere.
  function automatic logic [15:0][23:0] corner_depths(int tile, logic [1:0] quad);
    logic [15:0][23:0] depths;
    tile_t state;
    state = memory_tile(tile);
    for (int i = 0; i < 16; i++) begin
      longint plane;
      plane = plane_at(state.z0, state.dzdx, state.dzdy, sample_x(16 * quad + i), sample_y(16 * quad + i));
      case (below(9))
        0: depths[i] = clamp_depth(plane);
        1: depths[i] = clamp_depth(plane - 1);
        2: depths[i] = clamp_depth(plane + 1);
        3: depths[i] = clamp_depth(plane - 4);
        4: depths[i] = clamp_depth(plane + 4);
        5: depths[i] = 24'h0;
        6: depths[i] = DEPTH_MAX;
        7: depths[i] = clamp_depth(plane + below(64) - 32);
        default: depths[i] = random32();
      endcase
    end
    return depths;
  endfunction

  function automatic logic [15:0][23:0] near_depths(int tile, logic [1:0] quad);
    logic [15:0][23:0] depths;
    tile_t state;
    state = memory_tile(tile);
    for (int i = 0; i < 16; i++)
      depths[i] = clamp_depth(plane_at(state.z0, state.dzdx, state.dzdy, sample_x(16 * quad + i),
                                       sample_y(16 * quad + i)) + below(3) - 1);
    return depths;
  endfunction

  function automatic logic [15:0] some_coverage(int full_percent);
    return chance(full_percent) ? 16'hFFFF : 16'(random32());
  endfunction

  // Round r of the lane run: slot s takes stencil function s, and each round
  // moves the three operations on, so that every operation meets every
  // outcome. Depth writes come only with EQUAL, which keeps the plane.
  function automatic slot_t lane_slot(int round, int s);
    /*verilator no_inline_task*/
    slot_t slot;
    slot_t back;
    int k;
    int depth_func;
    logic [7:0] read_mask;
    logic [7:0] write_mask;
    k = 8 * round + s;
    depth_func = (s + round) % 8;
    case (k % 7)
      0: read_mask = 8'hFF;
      1: read_mask = 8'h0F;
      2: read_mask = 8'hF0;
      3: read_mask = 8'h01;
      4: read_mask = 8'h7F;
      5: read_mask = 8'h00;
      default: read_mask = 8'hFE;
    endcase
    case ((k / 3) % 6)
      0: write_mask = 8'hFF;
      1: write_mask = 8'h0F;
      2: write_mask = 8'hA5;
      3: write_mask = 8'h80;
      4: write_mask = 8'h01;
      default: write_mask = 8'hFF;
    endcase
    slot = make_slot(k % 3 != 2, depth_func, k % 3 != 2 && depth_func == EQUAL, k % 9 != 8, s, corner_value(k), read_mask,
                     write_mask, round % 8, (round + 3) % 8, (round + 5) % 8);
    back = make_slot(1'b0, 0, 1'b0, 1'b1, (s + 3) % 8, corner_value(k + 5), ~read_mask, 8'hFF, (round + 6) % 8,
                     (round + 1) % 8, (round + 4) % 8);
    slot.back = back.front;
    slot.back_ops = back.front_ops;
    return slot;
  endfunction

  function automatic tile_t corner_tile(int salt, logic [23:0] z0, logic [19:0] dzdx, logic [19:0] dzdy);
    /*verilator no_inline_task*/
    tile_t state;
    state = default_tile();
    state.z0 = z0;
    state.dzdx = dzdx;
    state.dzdy = dzdy;
    for (int index = 0; index < 64; index++)
      state.stencil[index] = corner_value(7 * index + salt);
    return state;
  endfunction

  // Lane operations in partition 0: every stencil and depth function and
  // every operation on values at the ends of the range, with planes that
  // clamp at both ends of the depth range.
  task automatic test_lanes();
    logic [19:0] tiles [12];

    for (int n = 0; n < 12; n++) begin
      tiles[n] = tile_address(0, 16 + n, 0);
      case (n % 3)
        0: preload(tiles[n], corner_tile(n, 24'h000040, 20'hFFFF0, 20'hFFFF8));
        1: preload(tiles[n], corner_tile(n, 24'hFFFFA0, 20'h00010, 20'h00008));
        default: preload(tiles[n], corner_tile(n, 24'h7F0000, 20'h01234, 20'hFEDCC));
      endcase
    end
    set_enable(1'b1);

    for (int round = 0; round < 16; round++) begin
      wait_drained(8000);
      for (int s = 0; s < 8; s++)
        commit_slot_state(s, lane_slot(round, s));
      for (int n = 0; n < 48; n++) begin
        logic [19:0] tile;
        logic [1:0] quad;
        tile = tiles[below(12)];
        quad = below(4);
        void'(queue_block(below(2), tile, quad, random32() % 2, below(8), some_coverage(60),
                          corner_depths(tile, quad)));
      end
    end
    wait_drained(8000);
  endtask

  // Slots that give the three results on a constant tile every relation to
  // A and to each other.
  task automatic encoding_slots();
    commit_slot_state(0, make_slot(1'b0, 0, 1'b0, 1'b1, NEVER, 0, 8'hFF, 8'hFF, DECR_SAT, KEEP, KEEP));
    commit_slot_state(1, make_slot(1'b1, LESS, 1'b0, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, KEEP, INCR_WRAP, INCR_SAT));
    commit_slot_state(2, make_slot(1'b1, LESS, 1'b0, 1'b1, EQUAL, 0, 8'hFF, 8'hFF, KEEP, REPLACE, INVERT));
    commit_slot_state(3, make_slot(1'b0, 0, 1'b0, 1'b1, LESS, 8'h80, 8'hFF, 8'hFF, ZERO, INCR_WRAP, DECR_WRAP));
    commit_slot_state(4, make_slot(1'b0, 0, 1'b0, 1'b1, ALWAYS, 0, 8'hFF, 8'hFF, ZERO, ZERO, ZERO));
    commit_slot_state(5, make_slot(1'b1, LEQUAL, 1'b0, 1'b1, EQUAL, 5, 8'hFF, 8'hFF, INCR_WRAP, DECR_WRAP, INCR_SAT));
    commit_slot_state(6, make_slot(1'b1, LESS, 1'b0, 1'b1, NOTEQUAL, 1, 8'hFF, 8'hFF, REPLACE, INCR_WRAP, KEEP));
    commit_slot_state(7, make_slot(1'b1, GREATER, 1'b0, 1'b1, ALWAYS, 7, 8'hFF, 8'h0F, INVERT, REPLACE, INVERT));
  endtask

  // Constant, two-value and raw tiles on sixteen indices of partition 0, each
  // with a second tile at its index, so that dirty tiles leave often and
  // their encoding is checked each time.
  task automatic test_encoding();
    logic [19:0] tiles [32];

    for (int n = 0; n < 32; n++) begin
      tile_t state;
      int kind;
      int raw_quad;
      tiles[n] = tile_address(0, 40 + n % 16, n / 16);
      kind = (n + n / 16) % 4;
      raw_quad = (n / 4) % 4;
      state = two_value_tile(8'h00, 8'h07, 64'h0);
      case (kind)
        0: ;
        1: for (int index = 0; index < 64; index++)
             state.stencil[index] = corner_value(n);
        2: for (int index = 0; index < 64; index++)
             state.stencil[index] = (index / 16 == 1 || index / 16 == 2 && index % 3 == 0) ? 8'h07 : 8'h00;
        default: for (int index = 0; index < 64; index++)
             case ((index / 16 + 4 - raw_quad) % 4)
               0: state.stencil[index] = index % 16 == 0 ? 8'h00 : corner_value(index);
               1: state.stencil[index] = 8'h07;
               2: state.stencil[index] = index % 2 ? 8'h07 : 8'h00;
               default: state.stencil[index] = 8'h00;
             endcase
      endcase
      if (kind != 0)
        preload(tiles[n], state);
    end
    encoding_slots();
    set_enable(1'b1);

    for (int n = 0; n < 1200; n++) begin
      logic [19:0] tile;
      logic [1:0] quad;
      tile = tiles[below(16) + (chance(15) ? 16 : 0)];
      quad = below(4);
      void'(queue_block(below(2), tile, quad, 1'b0, below(8), some_coverage(50), near_depths(tile, quad)));
      if (n % 200 == 199)
        wait_queues_below(20);
    end
    wait_drained(20000);
  endtask

  // Fill and evict beats, the raw-slot free list and the forward queue in
  // partition 0. Fills come with idle cycles between beats, and the fields
  // of an owner fill that the unit ignores are all ones, raw encoding
  // included.
  task automatic test_engine();
    logic [19:0] tile;
    logic [19:0] owned;
    logic [19:0] others [3];
    int tag;

    fill_gap_percent = 30;
    owner_fill_noise = 1'b1;
    commit_slot_state(1, counting_slot());
    commit_slot_state(2, make_slot(1'b0, 0, 1'b0, 1'b0, 0, 0, 0, 0, 0, 0, 0));
    commit_slot_state(3, spilling_slot());
    commit_slot_state(4, increment_slot());
    set_enable(1'b1);

    // Spills from every forward-queue buffer: two forwards of a tile that
    // the depth cache owns hold buffers while a block of another tile
    // spills behind them.
    for (int round = 0; round < 4; round++) begin
      owned = tile_address(0, 200 + round, 0);
      for (int k = 0; k < 3; k++)
        others[k] = tile_address(0, 210 + 3 * round + k, 0);
      void'(queue_block(0, owned, 3, 1'b0, 4, 16'hFFFF, far_depths(DEPTH_MAX)));
      for (int k = 0; k < 3; k++)
        void'(queue_block(1, others[k], 3, 1'b0, 4, 16'hFFFF, far_depths(DEPTH_MAX)));
      wait_drained(4000);
      void'(queue_block(0, owned, 0, 1'b0, 3, 16'hFFFF, far_depths(24'h000100)));
      wait_drained(4000);
      for (int k = 0; k < 2; k++)
        void'(queue_block(0, owned, k, 1'b0, 4, 16'hFFFF, far_depths(DEPTH_MAX)));
      void'(queue_block(0, others[0], 1, 1'b0, 4, 16'hFFFF, far_depths(DEPTH_MAX)));
      tag = queue_block(0, others[1 + round % 2], round, 1'b0, 3, 16'h5A5A >> round, {16{24'h000200 + 24'(round)}});
      void'(queue_block(0, owned, 2, 1'b0, 4, 16'hFFFF, far_depths(DEPTH_MAX)));
      wait_drained(4000);
      expect_result(tag, 16'h5A5A >> round, 1'b0, "spill behind two forwards");
    end

    // More raw tiles than raw slots, two of every three made dirty: slots
    // are taken in order, and walks free them once the rule fails.
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 140; n++) begin
        tile = tile_address(0, n, 2);
        if (pass == 0)
          preload(tile, raw_tile(n, 24'h300000, 20'h00040, 20'hFFFC0));
        void'(simple_block(n % 2, tile, (n + pass) % 4, n % 3 == 0 ? 2 : 1));
        if (n % 32 == 31)
          wait_queues_below(8);
      end
      wait_drained(20000);
    end

    // Raw spill and forwards with the fewest evict credits allowed
    owned = tile_address(0, 230, 0);
    preload(owned, raw_tile(230, 24'h300000, 20'h00040, 20'hFFFC0));
    void'(simple_block(0, owned, 0, 1));
    wait_drained(4000);
    void'(queue_block(0, owned, 1, 1'b0, 3, 16'h00F0, far_depths(24'h000300)));
    for (int n = 0; n < 6; n++)
      void'(simple_block(n % 2, owned, n % 4, 1));
    wait_drained(4000);
    if (last_spill_beats != 5)
      fail($sformatf("spill of a raw tile in partition 0 took %0d beats", last_spill_beats));

    // Flush under traffic on the raw tiles, then every tile once more
    for (int n = 0; n < 140; n += 3)
      void'(simple_block(n % 2, tile_address(0, n, 2), 2, 1));
    flush_unit(1'b0);
    for (int n = 0; n < 140; n += 2)
      void'(simple_block(n % 2, tile_address(0, n, 2), 1, n % 3 == 0 ? 2 : 1));
    wait_drained(20000);

    // More owner fills than raw slots, one index taken in turn by a tile
    // that the depth cache owns and a constant one. An owner fill takes no
    // raw slot, so raw tiles still find slots afterwards.
    fill_delay_min = 1;
    fill_delay_max = 2;
    tile = tile_address(0, 230, 1);
    for (int n = 0; n < 132; n++) begin
      void'(queue_block(0, owned, n % 4, 1'b0, 4, 16'hFFFF, far_depths(DEPTH_MAX)));
      void'(queue_block(0, tile, n % 4, 1'b0, 4, 16'hFFFF, far_depths(DEPTH_MAX)));
      if (n % 16 == 15)
        wait_queues_below(4);
    end
    wait_drained(20000);
    for (int n = 0; n < 8; n++)
      void'(simple_block(n % 2, tile_address(0, n, 2), 3, 1));
    wait_drained(4000);
  endtask

  // BIST with one macro bit stuck at one, as +stuck_macro names it: the run
  // must fail on that macro alone.
  task automatic test_mbist_fault();
    string name;
    int expected;
    logic [63:0] value;
    logic [35:0] status;

    expected = -1;
    if ($value$plusargs("stuck_macro=%s", name))
      for (int p = 0; p < 8; p++)
        for (int m = 0; m < 4; m++)
          if (name == $sformatf("dsu_tb.dut.u_part%0d.%s.u_macro", p,
                                m == 0 ? "u_tag_ram" : m == 1 ? "u_mask_ram" : m == 2 ? "u_raw_bank0" : "u_raw_bank1"))
            expected = 4 * p + m;
    if (expected < 0) begin
      fail($sformatf("+stuck_macro names no macro of the unit: '%s'", name));
      return;
    end

    tap_logic_reset();
    ahb_expect(REG_STATUS, 32'h4, 32'h6);
    tap_instruction(IR_MBIST_START);
    tap_data(1, 64'd1, value);
    mbist_poll(status);
    if (status[1] || status[35:4] != 32'd1 << expected)
      fail($sformatf("MBIST with macro %0d stuck: pass %0d, map %08h, expected %08h", expected, status[1],
                     status[35:4], 32'd1 << expected));

    core_reset(20);
    wait_link();
    tap_mbist_status(status);
    if (status != 0)
      fail($sformatf("MBIST status %09h after a core reset", status));
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("expect_credits=%d", expect_credits));
    void'($value$plusargs("outer_latency=%d", expect_outer_latency));
    void'($value$plusargs("inner_latency=%d", expect_inner_latency));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("ready_cycles_max=%d", ready_cycles_max));
    void'($value$plusargs("rate_floor=%f", rate_floor));
    void'($value$plusargs("wrong=%s", wrong));
    prng = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    void'(random32());
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    // The link and engine runs need an L2 that grants the fewest evict
    // credits allowed, from link-up on.
    if (test_name == "link" || test_name == "engine")
      evict_credit_cap = 5;
    if (test_name == "shift")
      test_shift();
    bring_up();

    // Each test is forked so that Verilator builds it as a process of its
    // own. Inlined into this block, the tests made one C++ function that
    // took gcc over ten minutes.
    case (test_name)
      "workload": fork test_workload(); join
      "partition_peak": fork test_partition_peak(); join
      "latency": fork test_latency(); join
      "random": fork test_random(); join
      "reset_core": fork test_reset_core(); join
      "reset_ahb": fork test_reset_ahb(); join
      "reset_tap": fork test_reset_tap(); join
      "commit": fork test_commit(); join
      "mbist": fork test_mbist(); join
      "pipeline": fork test_pipeline(); join
      "link": fork test_link(); join
      "lanes": fork test_lanes(); join
      "encoding": fork test_encoding(); join
      "engine": fork test_engine(); join
      "mbist_fault": fork test_mbist_fault(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_check();
  end

endmodule
