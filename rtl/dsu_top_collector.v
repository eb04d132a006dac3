// Result collector: partition result buffers, port arbiters, result stages and the two result ports.
module dsu_top_collector (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,   // the same stage of the reset pipeline, placed beside the ports
  input  wire         seen_n,       // synchronized rst_n, ahead of the unit reset
  input  wire         scan_en,

  input  wire [7:0]   res_valid,
  input  wire [519:0] res_data,     // 65 bits per partition
  output reg  [7:0]   res_credit,

  output wire         res0_valid,
  input  wire         res0_ready,
  output wire [63:0]  res0_data,
  output wire         res1_valid,
  input  wire         res1_ready,
  output wire [63:0]  res1_data,

  output wire [1:0]   taken,        // returned taken pulses, a cycle after the ports
  output reg          empty
);

  // Results are kept without their reserved bits: [54:0] as at the port, [55] the port number.
  localparam RESULT = 56;
  localparam ENTRIES = 5;           // buffer entries per partition, one result credit each

  integer p;
  genvar g;
  genvar i;

  // Lowest request above the last grant, else the lowest request.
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

  // Next buffer entry, wrapping at the last
  function [2:0] step;
    input [2:0] pointer;
    begin
      step = (pointer == ENTRIES - 1) ? 3'd0 : pointer + 3'd1;
    end
  endfunction

  // SPINE REGISTERS
  reg  [7:0]          arrive_valid;
  wire [8*RESULT-1:0] arrive_data;

  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_arrive
      dsu_gated_register #(.WIDTH(RESULT)) u_arrive (
        .clk         (clk),
        .enable      (res_valid[g]),
        .test_enable (scan_en),
        .d           ({res_data[g*65+64], res_data[g*65 +: 55]}),
        .q           (arrive_data[g*RESULT +: RESULT])
      );
    end
  endgenerate

  // PARTITION BUFFERS
  reg  [23:0]                  write_pointer;
  reg  [23:0]                  read_pointer;
  reg  [23:0]                  occupancy;
  wire [8*ENTRIES*RESULT-1:0]  buffer_data;
  wire [8*RESULT-1:0]          head;

  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_buffer
      reg [RESULT-1:0] head_entry;

      for (i = 0; i < ENTRIES; i = i + 1) begin : gen_entry
        dsu_gated_register #(.WIDTH(RESULT)) u_entry (
          .clk         (clk),
          .enable      (arrive_valid[g] & (write_pointer[g*3 +: 3] == i)),
          .test_enable (scan_en),
          .d           (arrive_data[g*RESULT +: RESULT]),
          .q           (buffer_data[(g*ENTRIES+i)*RESULT +: RESULT])
        );
      end

      always @* begin
        case (read_pointer[g*3 +: 3])
          3'd0:    head_entry = buffer_data[(g*ENTRIES)*RESULT +: RESULT];
          3'd1:    head_entry = buffer_data[(g*ENTRIES+1)*RESULT +: RESULT];
          3'd2:    head_entry = buffer_data[(g*ENTRIES+2)*RESULT +: RESULT];
          3'd3:    head_entry = buffer_data[(g*ENTRIES+3)*RESULT +: RESULT];
          default: head_entry = buffer_data[(g*ENTRIES+4)*RESULT +: RESULT];
        endcase
      end

      assign head[g*RESULT +: RESULT] = head_entry;
    end
  endgenerate

  // HEAD TILES
  // Tile and port of each buffer head are kept in registers, so the tile compares start at a flop.
  // A partition is not chosen in the cycle after it was popped, while its head register reloads;
  // a partition delivers at most one result every two cycles, so no rate is lost.
  reg  [167:0] head_info;       // {port, tile} per partition
  reg  [167:0] head_info_next;
  reg  [7:0]   popped;
  reg  [20:0]  arrive_info;

  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      arrive_info = {arrive_data[p*RESULT + 55], arrive_data[p*RESULT+32 +: 20]};
      if (occupancy[p*3 +: 3] == 3'd0) begin
        head_info_next[p*21 +: 21] = arrive_info;
      end else if (popped[p]) begin
        head_info_next[p*21 +: 21] = {head[p*RESULT + 55], head[p*RESULT+32 +: 20]};
      end else begin
        head_info_next[p*21 +: 21] = head_info[p*21 +: 21];
      end
    end
  end

  always @(posedge clk) begin
    head_info <= head_info_next;
  end

  // PORT SELECTION
  // Each port picks one head a cycle into its candidate register, which pushes it into the port's result
  // stage when the port has a credit. The ports keep the order of one tile's results across both ports at
  // the east edge, so the collector reads nothing from them but the credits.
  // Results of one tile come from one partition buffer, so any result of the head's tile already pushed
  // is older than the head.
  reg         candidate0_valid;
  reg         candidate1_valid;
  wire [54:0] candidate0_data;
  wire [54:0] candidate1_data;
  wire [19:0] candidate0_tile;
  wire [19:0] candidate1_tile;
  wire        push0;
  wire        push1;
  wire        select0;
  wire        select1;
  reg  [7:0]  request0;
  reg  [7:0]  request1;
  reg  [19:0] head_tile;
  reg         head_valid;
  reg         head_port;

  assign candidate0_tile = candidate0_data[51:32];
  assign candidate1_tile = candidate1_data[51:32];

  // CREDITS
  // Four a port, one for each result between the push and the return of its taken pulse. A returning
  // credit serves on the edge it is counted, so four sustain a result a cycle.
  reg  [2:0]  credit0;
  reg  [2:0]  credit1;
  reg  [1:0]  returned;
  wire [1:0]  port_taken;

  assign push0 = candidate0_valid & ((credit0 != 3'd0) | returned[0]);
  assign push1 = candidate1_valid & ((credit1 != 3'd0) | returned[1]);

  // A candidate leaves on this edge or is empty.
  assign select0 = ~candidate0_valid | push0;
  assign select1 = ~candidate1_valid | push1;

  // HEAD HOLDS
  // A head waits while the other port's candidate holds an older result of its tile, so the results of
  // one tile are pushed in order and on different edges. The compares run a cycle ahead on the next head
  // tile. A candidate can gain a result in that cycle only from a partition picked then, and that
  // partition sits out the next cycle, so the stale bits are safe.
  reg  [7:0]  held;
  reg  [7:0]  held_next;
  reg         held_for_port1;
  reg         held_for_port0;

  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      head_tile = head_info_next[p*21 +: 20];
      head_port = head_info_next[p*21 + 20];
      held_for_port1 = candidate0_valid & (candidate0_tile == head_tile) & ~push0;
      held_for_port0 = candidate1_valid & (candidate1_tile == head_tile) & ~push1;
      held_next[p] = head_port ? held_for_port1 : held_for_port0;
    end
  end

  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      head_valid = (occupancy[p*3 +: 3] != 3'd0) & ~popped[p];
      request0[p] = head_valid & ~head_info[p*21 + 20] & ~held[p] & select0;
      request1[p] = head_valid & head_info[p*21 + 20] & ~held[p] & select1;
    end
  end

  // ARBITERS
  reg  [2:0]  last0;
  reg  [2:0]  last1;
  wire [7:0]  grant0;
  wire [7:0]  grant1;
  wire [2:0]  grant0_index;
  wire [2:0]  grant1_index;
  wire [7:0]  pop;
  reg  [54:0] chosen0;
  reg  [54:0] chosen1;

  assign grant0 = round_robin(request0, last0);
  assign grant1 = round_robin(request1, last1);
  assign grant0_index = encode(grant0);
  assign grant1_index = encode(grant1);
  assign pop = grant0 | grant1;

  always @* begin
    chosen0 = 55'd0;
    chosen1 = 55'd0;
    for (p = 0; p < 8; p = p + 1) begin
      chosen0 = chosen0 | ({55{grant0[p]}} & head[p*RESULT +: 55]);
      chosen1 = chosen1 | ({55{grant1[p]}} & head[p*RESULT +: 55]);
    end
  end

  dsu_gated_register #(.WIDTH(55)) u_candidate0 (
    .clk         (clk),
    .enable      (grant0 != 8'd0),
    .test_enable (scan_en),
    .d           (chosen0),
    .q           (candidate0_data)
  );

  dsu_gated_register #(.WIDTH(55)) u_candidate1 (
    .clk         (clk),
    .enable      (grant1 != 8'd0),
    .test_enable (scan_en),
    .d           (chosen1),
    .q           (candidate1_data)
  );

  // RESULT STAGES
  // Halfway to the east edge, one register each, so that one tile's results reach the ports in order.
  wire        stage0_valid;
  wire        stage1_valid;
  wire [54:0] stage0_data;
  wire [54:0] stage1_data;

  dsu_top_result_stage u_stage0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push0),
    .push_data  (candidate0_data),
    .stage_valid(stage0_valid),
    .stage_data (stage0_data)
  );

  dsu_top_result_stage u_stage1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push1),
    .push_data  (candidate1_data),
    .stage_valid(stage1_valid),
    .stage_data (stage1_data)
  );

  // RESULT PORTS
  wire [4:0]  port0_slot_valid;
  wire [4:0]  port1_slot_valid;
  wire [99:0] port0_slot_tile;
  wire [99:0] port1_slot_tile;
  wire [19:0] port0_taken_tile;
  wire [19:0] port1_taken_tile;

  dsu_top_result_port u_port0 (
    .clk              (clk),
    .rst_n            (port_rst_n),
    .seen_n           (seen_n),
    .scan_en          (scan_en),
    .arrive_valid     (stage0_valid),
    .arrive_data      (stage0_data),
    .res_valid        (res0_valid),
    .res_ready        (res0_ready),
    .res_data         (res0_data),
    .slot_valid       (port0_slot_valid),
    .slot_tile        (port0_slot_tile),
    .taken            (port_taken[0]),
    .taken_tile       (port0_taken_tile),
    .other_valid      (port1_slot_valid),
    .other_tile       (port1_slot_tile),
    .other_taken      (port_taken[1]),
    .other_taken_tile (port1_taken_tile)
  );

  dsu_top_result_port u_port1 (
    .clk              (clk),
    .rst_n            (port_rst_n),
    .seen_n           (seen_n),
    .scan_en          (scan_en),
    .arrive_valid     (stage1_valid),
    .arrive_data      (stage1_data),
    .res_valid        (res1_valid),
    .res_ready        (res1_ready),
    .res_data         (res1_data),
    .slot_valid       (port1_slot_valid),
    .slot_tile        (port1_slot_tile),
    .taken            (port_taken[1]),
    .taken_tile       (port1_taken_tile),
    .other_valid      (port0_slot_valid),
    .other_tile       (port0_slot_tile),
    .other_taken      (port_taken[0]),
    .other_taken_tile (port0_taken_tile)
  );

  assign taken = returned;

  // POINTERS AND CREDITS
  reg [23:0] write_next;
  reg [23:0] read_next;
  reg [23:0] occupancy_next;

  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      write_next[p*3 +: 3] = arrive_valid[p] ? step(write_pointer[p*3 +: 3]) : write_pointer[p*3 +: 3];
      read_next[p*3 +: 3] = pop[p] ? step(read_pointer[p*3 +: 3]) : read_pointer[p*3 +: 3];
      occupancy_next[p*3 +: 3] = pop[p] ? occupancy[p*3 +: 3] + {2'd0, arrive_valid[p]} - 3'd1 : occupancy[p*3 +: 3] + {2'd0, arrive_valid[p]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 8'd0;
      write_pointer <= 24'd0;
      read_pointer <= 24'd0;
      occupancy <= 24'd0;
      res_credit <= 8'd0;
      candidate0_valid <= 1'b0;
      candidate1_valid <= 1'b0;
      popped <= 8'd0;
      held <= 8'd0;
      credit0 <= 3'd4;
      credit1 <= 3'd4;
      returned <= 2'd0;
      last0 <= 3'd7;
      last1 <= 3'd7;
      empty <= 1'b0;
    end else begin
      arrive_valid <= res_valid;
      write_pointer <= write_next;
      read_pointer <= read_next;
      occupancy <= occupancy_next;
      res_credit <= pop;
      popped <= pop;
      held <= held_next;
      candidate0_valid <= (grant0 != 8'd0) | (candidate0_valid & ~push0);
      candidate1_valid <= (grant1 != 8'd0) | (candidate1_valid & ~push1);
      credit0 <= credit0 - {2'd0, push0} + {2'd0, returned[0]};
      credit1 <= credit1 - {2'd0, push1} + {2'd0, returned[1]};
      returned <= port_taken;
      if (grant0 != 8'd0) begin
        last0 <= grant0_index;
      end
      if (grant1 != 8'd0) begin
        last1 <= grant1_index;
      end
      // Counters at four leave no result in a stage, queue or port, and no credit on its way back.
      empty <= ~|arrive_valid & ~|occupancy & ~|res_credit & ~candidate0_valid & ~candidate1_valid
             & (credit0 == 3'd4) & (credit1 == 3'd4);
    end
  end

endmodule
