// L2 link: request and evict grants, credit counters, evict chain ends and the fill broadcast.
module dsu_top_link (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         seen_n,          // synchronized rst_n, ahead of the unit reset
  input  wire         scan_en,
  input  wire         parts_ready,

  output reg          l2_link_active,
  output reg          l2_req_valid,
  output reg  [19:0]  l2_req_tile,
  input  wire         l2_req_credit,
  input  wire         l2_fill_valid,
  input  wire         l2_fill_last,
  input  wire [255:0] l2_fill_data,
  output reg          l2_evict_valid,
  output reg          l2_evict_last,
  output wire [255:0] l2_evict_data,
  input  wire         l2_evict_credit,

  input  wire [7:0]   req_valid,
  input  wire [159:0] req_tile,
  output reg  [7:0]   req_grant,
  input  wire [7:0]   evict_req,
  input  wire [23:0]  evict_beats,
  output reg  [7:0]   evict_grant,

  input  wire         west_valid,
  input  wire         west_last,
  input  wire [255:0] west_data,
  input  wire         east_valid,
  input  wire         east_last,
  input  wire [255:0] east_data,

  output reg          fill_valid,
  output reg          fill_last,
  output wire [255:0] fill_data,

  output reg          empty,
  input  wire [7:0]   flush_tracking,  // partition's part of the flush not yet seen to end
  output wire         flush_owed       // a message granted before its partition's flush ended, not yet out of the pins
);

  integer p;

  function [7:0] round_robin;
    input [7:0] request;
    input [2:0] last;
    integer     k;
    reg         found_above;
    reg         found;
    reg   [7:0] above_grant;
    reg   [7:0] any_grant;
    begin
      found_above = 1'b0;
      found = 1'b0;
      for (k = 0; k < 8; k = k + 1) begin
        above_grant[k] = request[k] & (k > last) & ~found_above;
        found_above = found_above | (request[k] & (k > last));
        any_grant[k] = request[k] & ~found;
        found = found | request[k];
      end
      round_robin = found_above ? above_grant : any_grant;
    end
  endfunction

  function [2:0] encode;
    input [7:0] onehot;
    integer     k;
    begin
      encode = 3'd0;
      for (k = 0; k < 8; k = k + 1) begin
        if (onehot[k]) begin
          encode = encode | k[2:0];
        end
      end
    end
  endfunction

  // FILL BROADCAST
  reg          fill_pin_valid;
  reg          fill_pin_last;
  wire [255:0] fill_pin_data;

  dsu_gated_register #(.WIDTH(256)) u_fill_pin (
    .clk         (clk),
    .enable      (l2_fill_valid),
    .test_enable (scan_en),
    .d           (l2_fill_data),
    .q           (fill_pin_data)
  );

  dsu_gated_register #(.WIDTH(256)) u_fill_spine (
    .clk         (clk),
    .enable      (fill_pin_valid),
    .test_enable (scan_en),
    .d           (fill_pin_data),
    .q           (fill_data)
  );

  // EVICT CHAIN ENDS
  reg          west_end_valid;
  reg          west_end_last;
  wire [255:0] west_end_data;
  reg          east_end_valid;
  reg          east_end_last;
  wire [255:0] east_end_data;
  wire         chain_last;

  dsu_gated_register #(.WIDTH(256)) u_west_end (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .d           (west_data),
    .q           (west_end_data)
  );

  dsu_gated_register #(.WIDTH(256)) u_east_end (
    .clk         (clk),
    .enable      (east_valid),
    .test_enable (scan_en),
    .d           (east_data),
    .q           (east_end_data)
  );

  // Only one message is granted at a time, so the two chain ends never carry beats together.
  dsu_gated_register #(.WIDTH(256)) u_evict_pin (
    .clk         (clk),
    .enable      (west_end_valid | east_end_valid),
    .test_enable (scan_en),
    .d           (({256{west_end_valid}} & west_end_data) | ({256{east_end_valid}} & east_end_data)),
    .q           (l2_evict_data)
  );

  assign chain_last = (west_end_valid & west_end_last) | (east_end_valid & east_end_last);

  // PARTITION REQUESTS
  reg  [7:0]   request_seen;
  reg  [159:0] request_tile_seen;
  reg  [7:0]   request_taken;     // granted, until the partition drops its request
  reg  [7:0]   evict_seen;
  reg  [23:0]  evict_beats_seen;

  always @(posedge clk) begin
    request_tile_seen <= req_tile;
    evict_beats_seen <= evict_beats;
  end

  // EVICT GRANT
  // A message is granted only when no other is on its way in either half and L2 has credits for all its beats.
  reg  [4:0]  evict_credit;
  reg         evict_credit_pulse;
  reg         evict_busy;
  reg  [2:0]  evict_owner;
  reg  [2:0]  evict_last;
  reg  [7:0]  evict_open;        // granted, last beat not yet out of the pins
  reg         tail_pending;
  reg  [2:0]  tail_owner;
  reg  [7:0]  evict_stale;       // granted, until the link sees the partition's evict request low
  wire [7:0]  evict_ready;
  wire [7:0]  evict_pick;
  reg  [47:0] credit_after;
  reg  [7:0]  affordable;
  reg  [4:0]  credit_picked;
  wire        evict_go;

  // A partition drops its request for at least one cycle after each grant. The request it shows before
  // that drop reaches the link is the one already granted, however long the spine stage makes the trip.
  assign evict_ready = evict_seen & ~evict_stale;
  assign evict_pick = round_robin(evict_ready, evict_last);

  // Credits left after each partition's message are formed ahead of the pick.
  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      credit_after[p*6 +: 6] = {1'b0, evict_credit} + {5'd0, evict_credit_pulse} - {3'd0, evict_beats_seen[p*3 +: 3]} - 6'd1;
      affordable[p] = ~credit_after[p*6 + 5];
    end
    credit_picked = 5'd0;
    for (p = 0; p < 8; p = p + 1) begin
      credit_picked = credit_picked | ({5{evict_pick[p]}} & credit_after[p*6 +: 5]);
    end
  end

  assign evict_go = (~evict_busy | chain_last) & ((evict_pick & affordable) != 8'd0);

  // REQUEST GRANT
  // A request waits for every earlier evict message of its partition to leave the pins.
  reg  [3:0]  request_credit;
  reg         request_credit_pulse;
  reg  [2:0]  request_last;
  wire [7:0]  request_ready;
  wire [7:0]  request_pick;
  reg  [19:0] pick_tile;
  wire        request_go;

  assign request_ready = request_seen & ~request_taken & ~evict_seen & ~evict_open;
  assign request_pick = round_robin(request_ready, request_last);
  assign request_go = (request_credit != 4'd0) & (request_ready != 8'd0);

  always @* begin
    pick_tile = 20'd0;
    for (p = 0; p < 8; p = p + 1) begin
      pick_tile = pick_tile | ({20{request_pick[p]}} & request_tile_seen[p*20 +: 20]);
    end
  end

  // STATE
  wire [2:0] request_index;
  wire [2:0] evict_index;
  reg  [7:0] open_next;

  assign request_index = encode(request_pick);
  assign evict_index = encode(evict_pick);

  // A partition granted again on the cycle of its last beat keeps its open bit through that beat's tail,
  // so its fill request cannot pass the newer message.
  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      if (evict_go & evict_pick[p]) begin
        open_next[p] = 1'b1;
      end else if (tail_pending & (tail_owner == p[2:0]) & ~(evict_busy & (evict_owner == p[2:0]))) begin
        open_next[p] = 1'b0;
      end else begin
        open_next[p] = evict_open[p];
      end
    end
  end

  // FLUSH WRITE-BACKS
  // Messages of one partition leave the pins in grant order, so once its flush has ended the count of those
  // granted before the end only falls, one for each tail of the partition. A partition can have two
  // outstanding: one in its tail cycle and one granted on the edge of that message's last beat. The grant
  // register is counted rather than the pick, which is a long path, since no tail can follow within a cycle.
  reg  [15:0] outstanding;       // granted, last beat not yet out of the pins, two bits a partition
  reg  [15:0] owed;
  reg  [15:0] outstanding_next;
  reg  [15:0] owed_next;
  reg  [1:0]  granted;
  reg  [1:0]  retired;

  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      granted = {1'b0, evict_grant[p]};
      retired = {1'b0, tail_pending & (tail_owner == p[2:0])};
      outstanding_next[p*2 +: 2] = outstanding[p*2 +: 2] + granted - retired;
      if (flush_tracking[p]) begin
        owed_next[p*2 +: 2] = outstanding_next[p*2 +: 2];
      end else if (owed[p*2 +: 2] != 2'd0) begin
        owed_next[p*2 +: 2] = owed[p*2 +: 2] - retired;
      end else begin
        owed_next[p*2 +: 2] = 2'd0;
      end
    end
  end

  assign flush_owed = |owed;

  // PORT VALIDS
  // The link's own reset acts two edges after l2_link_active falls, so the valids at the pins are cleared
  // from the synchronized pin as well and fall with it.
  always @(posedge clk) begin
    l2_link_active <= seen_n & rst_n & parts_ready;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_pin_valid <= 1'b0;
      fill_pin_last <= 1'b0;
      fill_valid <= 1'b0;
      fill_last <= 1'b0;
      west_end_valid <= 1'b0;
      west_end_last <= 1'b0;
      east_end_valid <= 1'b0;
      east_end_last <= 1'b0;
      l2_evict_valid <= 1'b0;
      l2_evict_last <= 1'b0;
      l2_req_valid <= 1'b0;
      l2_req_tile <= 20'd0;
      request_seen <= 8'd0;
      request_taken <= 8'd0;
      request_credit <= 4'd0;
      request_credit_pulse <= 1'b0;
      request_last <= 3'd7;
      req_grant <= 8'd0;
      evict_seen <= 8'd0;
      evict_credit <= 5'd0;
      evict_credit_pulse <= 1'b0;
      evict_busy <= 1'b0;
      evict_owner <= 3'd0;
      evict_last <= 3'd7;
      evict_open <= 8'd0;
      evict_grant <= 8'd0;
      tail_pending <= 1'b0;
      tail_owner <= 3'd0;
      evict_stale <= 8'd0;
      empty <= 1'b0;
      outstanding <= 16'd0;
      owed <= 16'd0;
    end else begin
      fill_pin_valid <= l2_fill_valid;
      fill_pin_last <= l2_fill_last;
      fill_valid <= fill_pin_valid;
      fill_last <= fill_pin_last;

      west_end_valid <= west_valid;
      west_end_last <= west_last;
      east_end_valid <= east_valid;
      east_end_last <= east_last;
      l2_evict_valid <= seen_n & (west_end_valid | east_end_valid);
      l2_evict_last <= seen_n & chain_last;

      request_seen <= req_valid;
      evict_seen <= evict_req;
      request_credit_pulse <= l2_req_credit;
      evict_credit_pulse <= l2_evict_credit;

      l2_req_valid <= seen_n & request_go;
      if (request_go) begin
        l2_req_tile <= pick_tile;
        request_last <= request_index;
      end
      req_grant <= request_go ? request_pick : 8'd0;
      request_taken <= (request_taken | (request_go ? request_pick : 8'd0)) & request_seen;
      request_credit <= request_credit + {3'd0, request_credit_pulse} - {3'd0, request_go};

      evict_grant <= evict_go ? evict_pick : 8'd0;
      evict_credit <= evict_go ? credit_picked : evict_credit + {4'd0, evict_credit_pulse};
      if (evict_go) begin
        evict_last <= evict_index;
        evict_owner <= evict_index;
        evict_busy <= 1'b1;
      end else if (chain_last) begin
        evict_busy <= 1'b0;
      end

      tail_pending <= chain_last;
      if (chain_last) begin
        tail_owner <= evict_owner;
      end

      evict_open <= open_next;
      outstanding <= outstanding_next;
      owed <= owed_next;
      evict_stale <= (evict_stale & evict_seen) | (evict_go ? evict_pick : 8'd0);

      empty <= ~|request_seen & ~|request_taken & ~l2_req_valid & ~|evict_seen & ~|evict_open & ~evict_busy
             & ~fill_pin_valid & ~fill_valid & ~west_end_valid & ~east_end_valid & ~l2_evict_valid;
    end
  end

endmodule
