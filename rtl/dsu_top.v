// Depth-stencil unit top: spine logic around eight tile partitions.
module dsu_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         tck,
  input  wire         tap_trst_n,

  input  wire         smp0_valid,
  output wire         smp0_ready,
  input  wire [447:0] smp0_data,
  input  wire         smp1_valid,
  output wire         smp1_ready,
  input  wire [447:0] smp1_data,

  output wire         res0_valid,
  input  wire         res0_ready,
  output wire [63:0]  res0_data,
  output wire         res1_valid,
  input  wire         res1_ready,
  output wire [63:0]  res1_data,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,

  input  wire         tap_tms,
  input  wire         tap_tdi,
  output wire         tap_tdo,

  output wire         l2_link_active,
  output wire         l2_req_valid,
  output wire [19:0]  l2_req_tile,
  input  wire         l2_req_credit,
  input  wire         l2_fill_valid,
  input  wire         l2_fill_last,
  input  wire [255:0] l2_fill_data,
  output wire         l2_evict_valid,
  output wire         l2_evict_last,
  output wire [255:0] l2_evict_data,
  input  wire         l2_evict_credit,

  input  wire         scan_en,
  input  wire [103:0] scan_in,
  output wire [103:0] scan_out
);

  // RESETS
  wire       reset_seen_n;
  wire       stage_rst_n;
  wire [3:0] inner_rst_n;         // u_part1, u_part2, u_part5, u_part6
  wire [5:0] unit_rst_n;

  dsu_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .seen_n      (reset_seen_n),
    .stage_rst_n (stage_rst_n),
    .inner_rst_n (inner_rst_n),
    .unit_rst_n  (unit_rst_n)
  );

  // PARTITION BUSES
  // Seen from the centre units. The spine stages pass the outer partitions' bits.
  wire [7:0]    blk0_valid;
  wire [484:0]  blk0_data;
  wire [7:0]    blk1_valid;
  wire [484:0]  blk1_data;
  wire [7:0]    blk_credit;
  wire [7:0]    res_valid;
  wire [519:0]  res_data;
  wire [7:0]    res_credit;
  wire [7:0]    req_valid;
  wire [159:0]  req_tile;
  wire [7:0]    req_grant;
  wire [7:0]    evict_req;
  wire [23:0]   evict_beats;
  wire [7:0]    evict_grant;
  wire [7:0]    evict_valid;
  wire [7:0]    evict_last;
  wire [2047:0] evict_data;
  wire          fill_valid;
  wire          fill_last;
  wire [255:0]  fill_data;
  wire          flush_start;
  wire [7:0]    flush_busy;
  wire [7:0]    idle;
  wire [7:0]    ready;
  wire [7:0]    stat_miss;
  wire [7:0]    stat_spill;
  wire          mbist_bus_active;
  wire          mbist_bus_clear;
  wire          mbist_bus_valid;
  wire          mbist_bus_write;
  wire [7:0]    mbist_bus_addr;
  wire          mbist_bus_data;
  wire [3:0]    mbist_active;       // u_part1, u_part2, u_part5, u_part6
  wire [3:0]    mbist_clear;
  wire [3:0]    mbist_cmd_valid;
  wire [3:0]    mbist_cmd_write;
  wire [31:0]   mbist_cmd_addr;
  wire [3:0]    mbist_cmd_data;
  wire [31:0]   mbist_fail;
  wire [95:0]   partition_scan_in;
  wire [95:0]   partition_scan_out;

  // SPINE STATUS
  wire [1:0]  accepted;
  wire [1:0]  taken;
  wire        open;
  wire        parts_ready;
  wire        distributor_empty;
  wire        collector_empty;
  wire        link_empty;
  wire [1:0]  stage_empty;
  wire [7:0]  flush_tracking;
  wire        flush_owed;
  wire        bist_allowed;
  wire        bist_busy;
  wire        commit_valid;
  wire [2:0]  commit_slot;
  wire [77:0] commit_state;

  // SAMPLE DISTRIBUTOR
  dsu_top_distributor u_distributor (
    .clk          (clk),
    .rst_n        (unit_rst_n[0]),
    .seen_n       (reset_seen_n),
    .scan_en      (scan_en),
    .smp0_valid   (smp0_valid),
    .smp0_ready   (smp0_ready),
    .smp0_data    (smp0_data),
    .smp1_valid   (smp1_valid),
    .smp1_ready   (smp1_ready),
    .smp1_data    (smp1_data),
    .open         (open),
    .commit_valid (commit_valid),
    .commit_slot  (commit_slot),
    .commit_state (commit_state),
    .blk_credit   (blk_credit),
    .blk0_valid   (blk0_valid),
    .blk0_data    (blk0_data),
    .blk1_valid   (blk1_valid),
    .blk1_data    (blk1_data),
    .accepted     (accepted),
    .empty        (distributor_empty)
  );

  // RESULT COLLECTOR
  dsu_top_collector u_collector (
    .clk        (clk),
    .rst_n      (unit_rst_n[1]),
    .port_rst_n (unit_rst_n[5]),
    .seen_n     (reset_seen_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .res0_valid (res0_valid),
    .res0_ready (res0_ready),
    .res0_data  (res0_data),
    .res1_valid (res1_valid),
    .res1_ready (res1_ready),
    .res1_data  (res1_data),
    .taken      (taken),
    .empty      (collector_empty)
  );

  // L2 LINK
  // West chain runs 0, 4, 1, 5 and east chain 3, 7, 2, 6, each from the far end to the centre.
  dsu_top_link u_link (
    .clk             (clk),
    .rst_n           (unit_rst_n[2]),
    .seen_n          (reset_seen_n),
    .scan_en         (scan_en),
    .parts_ready     (parts_ready),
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
    .req_valid       (req_valid),
    .req_tile        (req_tile),
    .req_grant       (req_grant),
    .evict_req       (evict_req),
    .evict_beats     (evict_beats),
    .evict_grant     (evict_grant),
    .west_valid      (evict_valid[5]),
    .west_last       (evict_last[5]),
    .west_data       (evict_data[1535:1280]),
    .east_valid      (evict_valid[6]),
    .east_last       (evict_last[6]),
    .east_data       (evict_data[1791:1536]),
    .fill_valid      (fill_valid),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .empty           (link_empty),
    .flush_tracking  (flush_tracking),
    .flush_owed      (flush_owed)
  );

  // REGISTER BLOCK
  wire        core_request;
  wire [3:0]  core_request_offset;
  wire        core_request_write;
  wire [2:0]  core_request_data;
  wire [77:0] core_request_state;
  wire        core_acknowledge;
  wire        core_response_error;
  wire [31:0] core_response_data;
  wire        core_in_reset;
  wire        core_flush_active;
  wire        core_idle;

  dsu_top_ahb u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .request           (core_request),
    .request_offset    (core_request_offset),
    .request_write     (core_request_write),
    .request_data      (core_request_data),
    .request_state     (core_request_state),
    .acknowledge       (core_acknowledge),
    .response_error    (core_response_error),
    .response_data     (core_response_data),
    .core_in_reset     (core_in_reset),
    .core_flush_active (core_flush_active),
    .core_idle         (core_idle)
  );

  dsu_top_control u_control (
    .clk               (clk),
    .rst_n             (unit_rst_n[3]),
    .request           (core_request),
    .request_offset    (core_request_offset),
    .request_write     (core_request_write),
    .request_data      (core_request_data),
    .request_state     (core_request_state),
    .acknowledge       (core_acknowledge),
    .response_error    (core_response_error),
    .response_data     (core_response_data),
    .in_reset          (core_in_reset),
    .flush_active      (core_flush_active),
    .core_idle         (core_idle),
    .commit_valid      (commit_valid),
    .commit_slot       (commit_slot),
    .commit_state      (commit_state),
    .open              (open),
    .parts_ready       (parts_ready),
    .bist_allowed      (bist_allowed),
    .bist_busy         (bist_busy),
    .accepted          (accepted),
    .taken             (taken),
    .distributor_empty (distributor_empty),
    .collector_empty   (collector_empty),
    .link_empty        (link_empty),
    .stage_empty       (stage_empty),
    .flush_owed        (flush_owed),
    .flush_start       (flush_start),
    .flush_tracking    (flush_tracking),
    .flush_busy        (flush_busy),
    .idle              (idle),
    .ready             (ready),
    .stat_miss         (stat_miss),
    .stat_spill        (stat_spill)
  );

  // TEST CONTROLLER
  wire        scan_config;
  wire        bist_request;
  wire        bist_acknowledge;
  wire [35:0] bist_status;

  dsu_top_tap u_tap (
    .tck              (tck),
    .tap_trst_n       (tap_trst_n),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .scan_config      (scan_config),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_status      (bist_status)
  );

  dsu_top_mbist u_mbist (
    .clk               (clk),
    .rst_n             (unit_rst_n[4]),
    .request           (bist_request),
    .acknowledge       (bist_acknowledge),
    .status            (bist_status),
    .allowed           (bist_allowed),
    .busy              (bist_busy),
    .fail              (mbist_fail),
    .bus_active        (mbist_bus_active),
    .bus_clear         (mbist_bus_clear),
    .bus_valid         (mbist_bus_valid),
    .bus_write         (mbist_bus_write),
    .bus_address       (mbist_bus_addr),
    .bus_data          (mbist_bus_data),
    .inner_active      (mbist_active),
    .inner_clear       (mbist_clear),
    .inner_valid       (mbist_cmd_valid),
    .inner_write       (mbist_cmd_write),
    .inner_address     (mbist_cmd_addr),
    .inner_data        (mbist_cmd_data)
  );

  // SCAN
  wire [7:0] top_head;
  wire [7:0] top_chain;
  wire [7:0] top_tail;

  dsu_top_scan u_scan (
    .clk                (clk),
    .concatenated       (scan_config),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .partition_scan_in  (partition_scan_in),
    .partition_scan_out (partition_scan_out),
    .top_head           (top_head),
    .top_tail           (top_tail)
  );

  // TOP CHAIN MARKERS
  // The flow stitches top chain k between u_scan_head_k and u_scan_tail_k after placement.
  BUFx2_ASAP7_75t_R u_scan_head_0 (.A (top_head[0]), .Y (top_chain[0]));
  BUFx2_ASAP7_75t_R u_scan_tail_0 (.A (top_chain[0]), .Y (top_tail[0]));
  BUFx2_ASAP7_75t_R u_scan_head_1 (.A (top_head[1]), .Y (top_chain[1]));
  BUFx2_ASAP7_75t_R u_scan_tail_1 (.A (top_chain[1]), .Y (top_tail[1]));
  BUFx2_ASAP7_75t_R u_scan_head_2 (.A (top_head[2]), .Y (top_chain[2]));
  BUFx2_ASAP7_75t_R u_scan_tail_2 (.A (top_chain[2]), .Y (top_tail[2]));
  BUFx2_ASAP7_75t_R u_scan_head_3 (.A (top_head[3]), .Y (top_chain[3]));
  BUFx2_ASAP7_75t_R u_scan_tail_3 (.A (top_chain[3]), .Y (top_tail[3]));
  BUFx2_ASAP7_75t_R u_scan_head_4 (.A (top_head[4]), .Y (top_chain[4]));
  BUFx2_ASAP7_75t_R u_scan_tail_4 (.A (top_chain[4]), .Y (top_tail[4]));
  BUFx2_ASAP7_75t_R u_scan_head_5 (.A (top_head[5]), .Y (top_chain[5]));
  BUFx2_ASAP7_75t_R u_scan_tail_5 (.A (top_chain[5]), .Y (top_tail[5]));
  BUFx2_ASAP7_75t_R u_scan_head_6 (.A (top_head[6]), .Y (top_chain[6]));
  BUFx2_ASAP7_75t_R u_scan_tail_6 (.A (top_chain[6]), .Y (top_tail[6]));
  BUFx2_ASAP7_75t_R u_scan_head_7 (.A (top_head[7]), .Y (top_chain[7]));
  BUFx2_ASAP7_75t_R u_scan_tail_7 (.A (top_chain[7]), .Y (top_tail[7]));

  // SPINE STAGES
  // Each sits at the middle of its half, between the outer and inner partition columns. Bit 0 of its
  // partition-side buses is the south partition, bit 1 the north one.
  wire           west_rst_n;
  wire [1:0]     west_blk0_valid;
  wire [484:0]   west_blk0_data;
  wire [1:0]     west_blk1_valid;
  wire [484:0]   west_blk1_data;
  wire [1:0]     west_blk_credit;
  wire [1:0]     west_res_valid;
  wire [129:0]   west_res_data;
  wire [1:0]     west_res_credit;
  wire [1:0]     west_req_valid;
  wire [39:0]    west_req_tile;
  wire [1:0]     west_req_grant;
  wire [1:0]     west_evict_req;
  wire [5:0]     west_evict_beats;
  wire [1:0]     west_evict_grant;
  wire           west_fill_valid;
  wire           west_fill_last;
  wire [255:0]   west_fill_data;
  wire           west_flush_start;
  wire [1:0]     west_flush_busy;
  wire [1:0]     west_idle;
  wire [1:0]     west_ready;
  wire [1:0]     west_stat_miss;
  wire [1:0]     west_stat_spill;
  wire           west_mbist_active;
  wire           west_mbist_clear;
  wire           west_mbist_cmd_valid;
  wire           west_mbist_cmd_write;
  wire [7:0]     west_mbist_cmd_addr;
  wire           west_mbist_cmd_data;
  wire [7:0]     west_mbist_fail;

  wire           east_rst_n;
  wire [1:0]     east_blk0_valid;
  wire [484:0]   east_blk0_data;
  wire [1:0]     east_blk1_valid;
  wire [484:0]   east_blk1_data;
  wire [1:0]     east_blk_credit;
  wire [1:0]     east_res_valid;
  wire [129:0]   east_res_data;
  wire [1:0]     east_res_credit;
  wire [1:0]     east_req_valid;
  wire [39:0]    east_req_tile;
  wire [1:0]     east_req_grant;
  wire [1:0]     east_evict_req;
  wire [5:0]     east_evict_beats;
  wire [1:0]     east_evict_grant;
  wire           east_fill_valid;
  wire           east_fill_last;
  wire [255:0]   east_fill_data;
  wire           east_flush_start;
  wire [1:0]     east_flush_busy;
  wire [1:0]     east_idle;
  wire [1:0]     east_ready;
  wire [1:0]     east_stat_miss;
  wire [1:0]     east_stat_spill;
  wire           east_mbist_active;
  wire           east_mbist_clear;
  wire           east_mbist_cmd_valid;
  wire           east_mbist_cmd_write;
  wire [7:0]     east_mbist_cmd_addr;
  wire           east_mbist_cmd_data;
  wire [7:0]     east_mbist_fail;

  dsu_top_spine_stage u_stage_west (
    .clk                  (clk),
    .scan_en              (scan_en),
    .centre_rst_n         (stage_rst_n),
    .blk0_valid           ({blk0_valid[4], blk0_valid[0]}),
    .blk0_data            (blk0_data),
    .blk1_valid           ({blk1_valid[4], blk1_valid[0]}),
    .blk1_data            (blk1_data),
    .blk_credit           ({blk_credit[4], blk_credit[0]}),
    .res_valid            ({res_valid[4], res_valid[0]}),
    .res_data             ({res_data[324:260], res_data[64:0]}),
    .res_credit           ({res_credit[4], res_credit[0]}),
    .req_valid            ({req_valid[4], req_valid[0]}),
    .req_tile             ({req_tile[99:80], req_tile[19:0]}),
    .req_grant            ({req_grant[4], req_grant[0]}),
    .evict_req            ({evict_req[4], evict_req[0]}),
    .evict_beats          ({evict_beats[14:12], evict_beats[2:0]}),
    .evict_grant          ({evict_grant[4], evict_grant[0]}),
    .fill_valid           (fill_valid),
    .fill_last            (fill_last),
    .fill_data            (fill_data),
    .flush_start          (flush_start),
    .flush_busy           ({flush_busy[4], flush_busy[0]}),
    .idle                 ({idle[4], idle[0]}),
    .ready                ({ready[4], ready[0]}),
    .stat_miss            ({stat_miss[4], stat_miss[0]}),
    .stat_spill           ({stat_spill[4], stat_spill[0]}),
    .mbist_active         (mbist_bus_active),
    .mbist_clear          (mbist_bus_clear),
    .mbist_cmd_valid      (mbist_bus_valid),
    .mbist_cmd_write      (mbist_bus_write),
    .mbist_cmd_addr       (mbist_bus_addr),
    .mbist_cmd_data       (mbist_bus_data),
    .mbist_fail           ({mbist_fail[19:16], mbist_fail[3:0]}),
    .empty                (stage_empty[0]),
    .part_rst_n           (west_rst_n),
    .part_blk0_valid      (west_blk0_valid),
    .part_blk0_data       (west_blk0_data),
    .part_blk1_valid      (west_blk1_valid),
    .part_blk1_data       (west_blk1_data),
    .part_blk_credit      (west_blk_credit),
    .part_res_valid       (west_res_valid),
    .part_res_data        (west_res_data),
    .part_res_credit      (west_res_credit),
    .part_req_valid       (west_req_valid),
    .part_req_tile        (west_req_tile),
    .part_req_grant       (west_req_grant),
    .part_evict_req       (west_evict_req),
    .part_evict_beats     (west_evict_beats),
    .part_evict_grant     (west_evict_grant),
    .part_fill_valid      (west_fill_valid),
    .part_fill_last       (west_fill_last),
    .part_fill_data       (west_fill_data),
    .part_flush_start     (west_flush_start),
    .part_flush_busy      (west_flush_busy),
    .part_idle            (west_idle),
    .part_ready           (west_ready),
    .part_stat_miss       (west_stat_miss),
    .part_stat_spill      (west_stat_spill),
    .part_mbist_active    (west_mbist_active),
    .part_mbist_clear     (west_mbist_clear),
    .part_mbist_cmd_valid (west_mbist_cmd_valid),
    .part_mbist_cmd_write (west_mbist_cmd_write),
    .part_mbist_cmd_addr  (west_mbist_cmd_addr),
    .part_mbist_cmd_data  (west_mbist_cmd_data),
    .part_mbist_fail      (west_mbist_fail)
  );

  dsu_top_spine_stage u_stage_east (
    .clk                  (clk),
    .scan_en              (scan_en),
    .centre_rst_n         (stage_rst_n),
    .blk0_valid           ({blk0_valid[7], blk0_valid[3]}),
    .blk0_data            (blk0_data),
    .blk1_valid           ({blk1_valid[7], blk1_valid[3]}),
    .blk1_data            (blk1_data),
    .blk_credit           ({blk_credit[7], blk_credit[3]}),
    .res_valid            ({res_valid[7], res_valid[3]}),
    .res_data             ({res_data[519:455], res_data[259:195]}),
    .res_credit           ({res_credit[7], res_credit[3]}),
    .req_valid            ({req_valid[7], req_valid[3]}),
    .req_tile             ({req_tile[159:140], req_tile[79:60]}),
    .req_grant            ({req_grant[7], req_grant[3]}),
    .evict_req            ({evict_req[7], evict_req[3]}),
    .evict_beats          ({evict_beats[23:21], evict_beats[11:9]}),
    .evict_grant          ({evict_grant[7], evict_grant[3]}),
    .fill_valid           (fill_valid),
    .fill_last            (fill_last),
    .fill_data            (fill_data),
    .flush_start          (flush_start),
    .flush_busy           ({flush_busy[7], flush_busy[3]}),
    .idle                 ({idle[7], idle[3]}),
    .ready                ({ready[7], ready[3]}),
    .stat_miss            ({stat_miss[7], stat_miss[3]}),
    .stat_spill           ({stat_spill[7], stat_spill[3]}),
    .mbist_active         (mbist_bus_active),
    .mbist_clear          (mbist_bus_clear),
    .mbist_cmd_valid      (mbist_bus_valid),
    .mbist_cmd_write      (mbist_bus_write),
    .mbist_cmd_addr       (mbist_bus_addr),
    .mbist_cmd_data       (mbist_bus_data),
    .mbist_fail           ({mbist_fail[31:28], mbist_fail[15:12]}),
    .empty                (stage_empty[1]),
    .part_rst_n           (east_rst_n),
    .part_blk0_valid      (east_blk0_valid),
    .part_blk0_data       (east_blk0_data),
    .part_blk1_valid      (east_blk1_valid),
    .part_blk1_data       (east_blk1_data),
    .part_blk_credit      (east_blk_credit),
    .part_res_valid       (east_res_valid),
    .part_res_data        (east_res_data),
    .part_res_credit      (east_res_credit),
    .part_req_valid       (east_req_valid),
    .part_req_tile        (east_req_tile),
    .part_req_grant       (east_req_grant),
    .part_evict_req       (east_evict_req),
    .part_evict_beats     (east_evict_beats),
    .part_evict_grant     (east_evict_grant),
    .part_fill_valid      (east_fill_valid),
    .part_fill_last       (east_fill_last),
    .part_fill_data       (east_fill_data),
    .part_flush_start     (east_flush_start),
    .part_flush_busy      (east_flush_busy),
    .part_idle            (east_idle),
    .part_ready           (east_ready),
    .part_stat_miss       (east_stat_miss),
    .part_stat_spill      (east_stat_spill),
    .part_mbist_active    (east_mbist_active),
    .part_mbist_clear     (east_mbist_clear),
    .part_mbist_cmd_valid (east_mbist_cmd_valid),
    .part_mbist_cmd_write (east_mbist_cmd_write),
    .part_mbist_cmd_addr  (east_mbist_cmd_addr),
    .part_mbist_cmd_data  (east_mbist_cmd_data),
    .part_mbist_fail      (east_mbist_fail)
  );

  // PARTITIONS
  dsu_partition u_part0 (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .part_id         (3'd0),
    .blk0_valid      (west_blk0_valid[0]),
    .blk0_data       (west_blk0_data),
    .blk1_valid      (west_blk1_valid[0]),
    .blk1_data       (west_blk1_data),
    .blk_credit      (west_blk_credit[0]),
    .res_valid       (west_res_valid[0]),
    .res_data        (west_res_data[64:0]),
    .res_credit      (west_res_credit[0]),
    .req_valid       (west_req_valid[0]),
    .req_tile        (west_req_tile[19:0]),
    .req_grant       (west_req_grant[0]),
    .evict_req       (west_evict_req[0]),
    .evict_beats     (west_evict_beats[2:0]),
    .evict_grant     (west_evict_grant[0]),
    .evict_in_valid  (1'b0),
    .evict_in_last   (1'b0),
    .evict_in_data   (256'd0),
    .evict_out_valid (evict_valid[0]),
    .evict_out_last  (evict_last[0]),
    .evict_out_data  (evict_data[255:0]),
    .fill_valid      (west_fill_valid),
    .fill_last       (west_fill_last),
    .fill_data       (west_fill_data),
    .flush_start     (west_flush_start),
    .flush_busy      (west_flush_busy[0]),
    .idle            (west_idle[0]),
    .ready           (west_ready[0]),
    .stat_miss       (west_stat_miss[0]),
    .stat_spill      (west_stat_spill[0]),
    .mbist_active    (west_mbist_active),
    .mbist_clear     (west_mbist_clear),
    .mbist_cmd_valid (west_mbist_cmd_valid),
    .mbist_cmd_write (west_mbist_cmd_write),
    .mbist_cmd_addr  (west_mbist_cmd_addr),
    .mbist_cmd_data  (west_mbist_cmd_data),
    .mbist_fail      (west_mbist_fail[3:0]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[11:0]),
    .scan_out        (partition_scan_out[11:0])
  );

  dsu_partition u_part1 (
    .clk             (clk),
    .rst_n           (inner_rst_n[0]),
    .part_id         (3'd1),
    .blk0_valid      (blk0_valid[1]),
    .blk0_data       (blk0_data),
    .blk1_valid      (blk1_valid[1]),
    .blk1_data       (blk1_data),
    .blk_credit      (blk_credit[1]),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[129:65]),
    .res_credit      (res_credit[1]),
    .req_valid       (req_valid[1]),
    .req_tile        (req_tile[39:20]),
    .req_grant       (req_grant[1]),
    .evict_req       (evict_req[1]),
    .evict_beats     (evict_beats[5:3]),
    .evict_grant     (evict_grant[1]),
    .evict_in_valid  (evict_valid[4]),
    .evict_in_last   (evict_last[4]),
    .evict_in_data   (evict_data[1279:1024]),
    .evict_out_valid (evict_valid[1]),
    .evict_out_last  (evict_last[1]),
    .evict_out_data  (evict_data[511:256]),
    .fill_valid      (fill_valid),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy[1]),
    .idle            (idle[1]),
    .ready           (ready[1]),
    .stat_miss       (stat_miss[1]),
    .stat_spill      (stat_spill[1]),
    .mbist_active    (mbist_active[0]),
    .mbist_clear     (mbist_clear[0]),
    .mbist_cmd_valid (mbist_cmd_valid[0]),
    .mbist_cmd_write (mbist_cmd_write[0]),
    .mbist_cmd_addr  (mbist_cmd_addr[7:0]),
    .mbist_cmd_data  (mbist_cmd_data[0]),
    .mbist_fail      (mbist_fail[7:4]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[23:12]),
    .scan_out        (partition_scan_out[23:12])
  );

  dsu_partition u_part2 (
    .clk             (clk),
    .rst_n           (inner_rst_n[1]),
    .part_id         (3'd2),
    .blk0_valid      (blk0_valid[2]),
    .blk0_data       (blk0_data),
    .blk1_valid      (blk1_valid[2]),
    .blk1_data       (blk1_data),
    .blk_credit      (blk_credit[2]),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[194:130]),
    .res_credit      (res_credit[2]),
    .req_valid       (req_valid[2]),
    .req_tile        (req_tile[59:40]),
    .req_grant       (req_grant[2]),
    .evict_req       (evict_req[2]),
    .evict_beats     (evict_beats[8:6]),
    .evict_grant     (evict_grant[2]),
    .evict_in_valid  (evict_valid[7]),
    .evict_in_last   (evict_last[7]),
    .evict_in_data   (evict_data[2047:1792]),
    .evict_out_valid (evict_valid[2]),
    .evict_out_last  (evict_last[2]),
    .evict_out_data  (evict_data[767:512]),
    .fill_valid      (fill_valid),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy[2]),
    .idle            (idle[2]),
    .ready           (ready[2]),
    .stat_miss       (stat_miss[2]),
    .stat_spill      (stat_spill[2]),
    .mbist_active    (mbist_active[1]),
    .mbist_clear     (mbist_clear[1]),
    .mbist_cmd_valid (mbist_cmd_valid[1]),
    .mbist_cmd_write (mbist_cmd_write[1]),
    .mbist_cmd_addr  (mbist_cmd_addr[15:8]),
    .mbist_cmd_data  (mbist_cmd_data[1]),
    .mbist_fail      (mbist_fail[11:8]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[35:24]),
    .scan_out        (partition_scan_out[35:24])
  );

  dsu_partition u_part3 (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .part_id         (3'd3),
    .blk0_valid      (east_blk0_valid[0]),
    .blk0_data       (east_blk0_data),
    .blk1_valid      (east_blk1_valid[0]),
    .blk1_data       (east_blk1_data),
    .blk_credit      (east_blk_credit[0]),
    .res_valid       (east_res_valid[0]),
    .res_data        (east_res_data[64:0]),
    .res_credit      (east_res_credit[0]),
    .req_valid       (east_req_valid[0]),
    .req_tile        (east_req_tile[19:0]),
    .req_grant       (east_req_grant[0]),
    .evict_req       (east_evict_req[0]),
    .evict_beats     (east_evict_beats[2:0]),
    .evict_grant     (east_evict_grant[0]),
    .evict_in_valid  (1'b0),
    .evict_in_last   (1'b0),
    .evict_in_data   (256'd0),
    .evict_out_valid (evict_valid[3]),
    .evict_out_last  (evict_last[3]),
    .evict_out_data  (evict_data[1023:768]),
    .fill_valid      (east_fill_valid),
    .fill_last       (east_fill_last),
    .fill_data       (east_fill_data),
    .flush_start     (east_flush_start),
    .flush_busy      (east_flush_busy[0]),
    .idle            (east_idle[0]),
    .ready           (east_ready[0]),
    .stat_miss       (east_stat_miss[0]),
    .stat_spill      (east_stat_spill[0]),
    .mbist_active    (east_mbist_active),
    .mbist_clear     (east_mbist_clear),
    .mbist_cmd_valid (east_mbist_cmd_valid),
    .mbist_cmd_write (east_mbist_cmd_write),
    .mbist_cmd_addr  (east_mbist_cmd_addr),
    .mbist_cmd_data  (east_mbist_cmd_data),
    .mbist_fail      (east_mbist_fail[3:0]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[47:36]),
    .scan_out        (partition_scan_out[47:36])
  );

  dsu_partition u_part4 (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .part_id         (3'd4),
    .blk0_valid      (west_blk0_valid[1]),
    .blk0_data       (west_blk0_data),
    .blk1_valid      (west_blk1_valid[1]),
    .blk1_data       (west_blk1_data),
    .blk_credit      (west_blk_credit[1]),
    .res_valid       (west_res_valid[1]),
    .res_data        (west_res_data[129:65]),
    .res_credit      (west_res_credit[1]),
    .req_valid       (west_req_valid[1]),
    .req_tile        (west_req_tile[39:20]),
    .req_grant       (west_req_grant[1]),
    .evict_req       (west_evict_req[1]),
    .evict_beats     (west_evict_beats[5:3]),
    .evict_grant     (west_evict_grant[1]),
    .evict_in_valid  (evict_valid[0]),
    .evict_in_last   (evict_last[0]),
    .evict_in_data   (evict_data[255:0]),
    .evict_out_valid (evict_valid[4]),
    .evict_out_last  (evict_last[4]),
    .evict_out_data  (evict_data[1279:1024]),
    .fill_valid      (west_fill_valid),
    .fill_last       (west_fill_last),
    .fill_data       (west_fill_data),
    .flush_start     (west_flush_start),
    .flush_busy      (west_flush_busy[1]),
    .idle            (west_idle[1]),
    .ready           (west_ready[1]),
    .stat_miss       (west_stat_miss[1]),
    .stat_spill      (west_stat_spill[1]),
    .mbist_active    (west_mbist_active),
    .mbist_clear     (west_mbist_clear),
    .mbist_cmd_valid (west_mbist_cmd_valid),
    .mbist_cmd_write (west_mbist_cmd_write),
    .mbist_cmd_addr  (west_mbist_cmd_addr),
    .mbist_cmd_data  (west_mbist_cmd_data),
    .mbist_fail      (west_mbist_fail[7:4]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[59:48]),
    .scan_out        (partition_scan_out[59:48])
  );

  dsu_partition u_part5 (
    .clk             (clk),
    .rst_n           (inner_rst_n[2]),
    .part_id         (3'd5),
    .blk0_valid      (blk0_valid[5]),
    .blk0_data       (blk0_data),
    .blk1_valid      (blk1_valid[5]),
    .blk1_data       (blk1_data),
    .blk_credit      (blk_credit[5]),
    .res_valid       (res_valid[5]),
    .res_data        (res_data[389:325]),
    .res_credit      (res_credit[5]),
    .req_valid       (req_valid[5]),
    .req_tile        (req_tile[119:100]),
    .req_grant       (req_grant[5]),
    .evict_req       (evict_req[5]),
    .evict_beats     (evict_beats[17:15]),
    .evict_grant     (evict_grant[5]),
    .evict_in_valid  (evict_valid[1]),
    .evict_in_last   (evict_last[1]),
    .evict_in_data   (evict_data[511:256]),
    .evict_out_valid (evict_valid[5]),
    .evict_out_last  (evict_last[5]),
    .evict_out_data  (evict_data[1535:1280]),
    .fill_valid      (fill_valid),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy[5]),
    .idle            (idle[5]),
    .ready           (ready[5]),
    .stat_miss       (stat_miss[5]),
    .stat_spill      (stat_spill[5]),
    .mbist_active    (mbist_active[2]),
    .mbist_clear     (mbist_clear[2]),
    .mbist_cmd_valid (mbist_cmd_valid[2]),
    .mbist_cmd_write (mbist_cmd_write[2]),
    .mbist_cmd_addr  (mbist_cmd_addr[23:16]),
    .mbist_cmd_data  (mbist_cmd_data[2]),
    .mbist_fail      (mbist_fail[23:20]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[71:60]),
    .scan_out        (partition_scan_out[71:60])
  );

  dsu_partition u_part6 (
    .clk             (clk),
    .rst_n           (inner_rst_n[3]),
    .part_id         (3'd6),
    .blk0_valid      (blk0_valid[6]),
    .blk0_data       (blk0_data),
    .blk1_valid      (blk1_valid[6]),
    .blk1_data       (blk1_data),
    .blk_credit      (blk_credit[6]),
    .res_valid       (res_valid[6]),
    .res_data        (res_data[454:390]),
    .res_credit      (res_credit[6]),
    .req_valid       (req_valid[6]),
    .req_tile        (req_tile[139:120]),
    .req_grant       (req_grant[6]),
    .evict_req       (evict_req[6]),
    .evict_beats     (evict_beats[20:18]),
    .evict_grant     (evict_grant[6]),
    .evict_in_valid  (evict_valid[2]),
    .evict_in_last   (evict_last[2]),
    .evict_in_data   (evict_data[767:512]),
    .evict_out_valid (evict_valid[6]),
    .evict_out_last  (evict_last[6]),
    .evict_out_data  (evict_data[1791:1536]),
    .fill_valid      (fill_valid),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy[6]),
    .idle            (idle[6]),
    .ready           (ready[6]),
    .stat_miss       (stat_miss[6]),
    .stat_spill      (stat_spill[6]),
    .mbist_active    (mbist_active[3]),
    .mbist_clear     (mbist_clear[3]),
    .mbist_cmd_valid (mbist_cmd_valid[3]),
    .mbist_cmd_write (mbist_cmd_write[3]),
    .mbist_cmd_addr  (mbist_cmd_addr[31:24]),
    .mbist_cmd_data  (mbist_cmd_data[3]),
    .mbist_fail      (mbist_fail[27:24]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[83:72]),
    .scan_out        (partition_scan_out[83:72])
  );

  dsu_partition u_part7 (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .part_id         (3'd7),
    .blk0_valid      (east_blk0_valid[1]),
    .blk0_data       (east_blk0_data),
    .blk1_valid      (east_blk1_valid[1]),
    .blk1_data       (east_blk1_data),
    .blk_credit      (east_blk_credit[1]),
    .res_valid       (east_res_valid[1]),
    .res_data        (east_res_data[129:65]),
    .res_credit      (east_res_credit[1]),
    .req_valid       (east_req_valid[1]),
    .req_tile        (east_req_tile[39:20]),
    .req_grant       (east_req_grant[1]),
    .evict_req       (east_evict_req[1]),
    .evict_beats     (east_evict_beats[5:3]),
    .evict_grant     (east_evict_grant[1]),
    .evict_in_valid  (evict_valid[3]),
    .evict_in_last   (evict_last[3]),
    .evict_in_data   (evict_data[1023:768]),
    .evict_out_valid (evict_valid[7]),
    .evict_out_last  (evict_last[7]),
    .evict_out_data  (evict_data[2047:1792]),
    .fill_valid      (east_fill_valid),
    .fill_last       (east_fill_last),
    .fill_data       (east_fill_data),
    .flush_start     (east_flush_start),
    .flush_busy      (east_flush_busy[1]),
    .idle            (east_idle[1]),
    .ready           (east_ready[1]),
    .stat_miss       (east_stat_miss[1]),
    .stat_spill      (east_stat_spill[1]),
    .mbist_active    (east_mbist_active),
    .mbist_clear     (east_mbist_clear),
    .mbist_cmd_valid (east_mbist_cmd_valid),
    .mbist_cmd_write (east_mbist_cmd_write),
    .mbist_cmd_addr  (east_mbist_cmd_addr),
    .mbist_cmd_data  (east_mbist_cmd_data),
    .mbist_fail      (east_mbist_fail[7:4]),
    .scan_en         (scan_en),
    .scan_in         (partition_scan_in[95:84]),
    .scan_out        (partition_scan_out[95:84])
  );

endmodule
