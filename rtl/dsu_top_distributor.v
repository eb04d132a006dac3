// Sample distributor: input skid buffers, slot lookup, steering and partition credits.
module dsu_top_distributor (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         seen_n,         // synchronized rst_n, ahead of the unit reset
  input  wire         scan_en,

  input  wire         smp0_valid,
  output wire         smp0_ready,
  input  wire [447:0] smp0_data,
  input  wire         smp1_valid,
  output wire         smp1_ready,
  input  wire [447:0] smp1_data,

  input  wire         open,           // enabled, partitions ready, no BIST run
  input  wire         commit_valid,
  input  wire [2:0]   commit_slot,
  input  wire [77:0]  commit_state,

  input  wire [7:0]   blk_credit,
  output reg  [7:0]   blk0_valid,
  output wire [484:0] blk0_data,
  output reg  [7:0]   blk1_valid,
  output wire [484:0] blk1_data,

  output reg  [1:0]   accepted,
  output reg          empty
);

  localparam BLOCK = 442;
  localparam STATE = 42;
  localparam SLOT = 78;
  localparam [2:0] CREDITS = 3'd5;   // entries of a partition's input queue

  integer e;
  integer f;
  integer p;
  genvar g;

  // SLOT REGISTERS
  wire [8*SLOT-1:0] slot_state;

  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_slot
      dsu_gated_register #(.WIDTH(SLOT)) u_slot (
        .clk         (clk),
        .enable      (~rst_n | (commit_valid & (commit_slot == g))),
        .test_enable (scan_en),
        .d           (rst_n ? commit_state : {SLOT{1'b0}}),
        .q           (slot_state[g*SLOT +: SLOT])
      );
    end
  endgenerate

  // Resolved layout: zpass, zfail, sfail, write mask, read mask, ref, function, depth fields.
  function [STATE-1:0] resolve;
    input [SLOT-1:0] slot;
    input            back;
    reg   [26:0]     face;
    reg   [8:0]      operations;
    begin
      face = back ? slot[68:42] : slot[32:6];
      operations = back ? slot[77:69] : slot[41:33];
      resolve = {operations, face[23:16], face[15:8], face[7:0], face[26:24], slot[5:0]};
    end
  endfunction

  // ACCEPTANCE
  reg  [3:0]  entry_valid;
  reg  [15:0] entry_ahead;    // bit 4e+f: entry f was accepted before entry e
  reg         ready0;
  reg         ready1;
  wire        accept0;
  wire        accept1;
  wire [3:0]  write;

  assign accept0 = smp0_valid & ready0;
  assign accept1 = smp1_valid & ready1;
  assign write[0] = accept0 & ~entry_valid[0];
  assign write[1] = accept0 & entry_valid[0];
  assign write[2] = accept1 & ~entry_valid[2];
  assign write[3] = accept1 & entry_valid[2];

  assign smp0_ready = ready0;
  assign smp1_ready = ready1;

  // An entry that is free while its input is ready loads the pins every
  // cycle, and keeps what it holds once written; only the valid bits take the
  // acceptance. The sample valid then reaches registers only, not the entry
  // banks' clock gates, whose enables come from registers. From the valid
  // pin, the gates' enables were the worst class of the top's tree stage:
  // -94.6 ps on 235 endpoints after its repair (top clock tree record). An
  // entry's content is read only while it is valid.
  wire [3:0]  load;

  assign load[0] = ready0 & ~entry_valid[0];
  assign load[1] = ready0 & entry_valid[0];
  assign load[2] = ready1 & ~entry_valid[2];
  assign load[3] = ready1 & entry_valid[2];

  // SLOT RESOLUTION
  // A block takes its slot on the edge after acceptance, so the key is captured from the pins every cycle.
  reg        fresh0_valid;
  reg        fresh1_valid;
  reg        fresh0_index;
  reg        fresh1_index;
  reg  [3:0] fresh0_key;      // slot and facing
  reg  [3:0] fresh1_key;
  wire [STATE-1:0] resolved0;
  wire [STATE-1:0] resolved1;
  wire [3:0] resolve_write;

  always @(posedge clk) begin
    fresh0_key <= smp0_data[425:422];
    fresh1_key <= smp1_data[425:422];
    fresh0_index <= entry_valid[0];
    fresh1_index <= entry_valid[2];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fresh0_valid <= 1'b0;
      fresh1_valid <= 1'b0;
    end else begin
      fresh0_valid <= accept0;
      fresh1_valid <= accept1;
    end
  end

  assign resolved0 = resolve(slot_state[fresh0_key[3:1]*SLOT +: SLOT], fresh0_key[0]);
  assign resolved1 = resolve(slot_state[fresh1_key[3:1]*SLOT +: SLOT], fresh1_key[0]);
  assign resolve_write[0] = fresh0_valid & ~fresh0_index;
  assign resolve_write[1] = fresh0_valid & fresh0_index;
  assign resolve_write[2] = fresh1_valid & ~fresh1_index;
  assign resolve_write[3] = fresh1_valid & fresh1_index;

  // SKID ENTRIES
  wire [4*BLOCK-1:0] entry_block;
  wire [4*STATE-1:0] entry_state;
  wire [31:0]        entry_target;  // bit 8e+p: entry e is for partition p

  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_entry
      dsu_gated_register #(.WIDTH(BLOCK)) u_block (
        .clk         (clk),
        .enable      (load[g]),
        .test_enable (scan_en),
        .d           (g < 2 ? smp0_data[BLOCK-1:0] : smp1_data[BLOCK-1:0]),
        .q           (entry_block[g*BLOCK +: BLOCK])
      );

      dsu_gated_register #(.WIDTH(STATE)) u_state (
        .clk         (clk),
        .enable      (resolve_write[g]),
        .test_enable (scan_en),
        .d           (g < 2 ? resolved0 : resolved1),
        .q           (entry_state[g*STATE +: STATE])
      );

      // The partition that the entry's block is for, decoded as the entry is
      // written: the send choice then starts from these few registers
      // rather than from the part field in the wide entry bank, and a
      // held entry's block does not change.
      dsu_gated_register #(.WIDTH(8)) u_target (
        .clk         (clk),
        .enable      (load[g]),
        .test_enable (scan_en),
        .d           (8'd1 << (g < 2 ? smp0_data[402:400] : smp1_data[402:400])),
        .q           (entry_target[g*8 +: 8])
      );
    end
  endgenerate

  // ELIGIBILITY
  reg  [23:0] credit_count;
  reg  [7:0]  credit_available;
  reg  [7:0]  credit_return;
  reg  [3:0]  blocked;
  reg  [3:0]  eligible;

  always @* begin
    for (e = 0; e < 4; e = e + 1) begin
      blocked[e] = 1'b0;
      for (f = 0; f < 4; f = f + 1) begin
        if (f != e && entry_valid[f] && entry_ahead[4*e+f] && |(entry_target[8*f +: 8] & entry_target[8*e +: 8])) begin
          blocked[e] = 1'b1;
        end
      end
      eligible[e] = entry_valid[e] & |(entry_target[8*e +: 8] & credit_available) & ~blocked[e];
    end
  end

  // STREAM SELECTION
  // Each input sends its older eligible entry; two entries for one partition are never both eligible.
  wire [3:0]       sent;
  wire             send0;
  wire             send1;
  wire [BLOCK-1:0] stream0_block;
  wire [BLOCK-1:0] stream1_block;
  wire [STATE-1:0] stream0_state;
  wire [STATE-1:0] stream1_state;

  assign sent[0] = eligible[0] & (~eligible[1] | entry_ahead[4*1+0]);
  assign sent[1] = eligible[1] & ~sent[0];
  assign sent[2] = eligible[2] & (~eligible[3] | entry_ahead[4*3+2]);
  assign sent[3] = eligible[3] & ~sent[2];
  assign send0 = sent[0] | sent[1];
  assign send1 = sent[2] | sent[3];

  assign stream0_block = sent[1] ? entry_block[1*BLOCK +: BLOCK] : entry_block[0 +: BLOCK];
  assign stream1_block = sent[3] ? entry_block[3*BLOCK +: BLOCK] : entry_block[2*BLOCK +: BLOCK];

  // An entry sent in the cycle of its resolution takes the lookup directly.
  assign stream0_state = (fresh0_valid & (fresh0_index == sent[1])) ? resolved0 :
                         sent[1] ? entry_state[1*STATE +: STATE] : entry_state[0 +: STATE];
  assign stream1_state = (fresh1_valid & (fresh1_index == sent[3])) ? resolved1 :
                         sent[3] ? entry_state[3*STATE +: STATE] : entry_state[2*STATE +: STATE];

  // SPINE REGISTERS
  dsu_gated_register #(.WIDTH(485)) u_stream0 (
    .clk         (clk),
    .enable      (send0),
    .test_enable (scan_en),
    .d           ({1'b0, stream0_state, stream0_block}),
    .q           (blk0_data)
  );

  dsu_gated_register #(.WIDTH(485)) u_stream1 (
    .clk         (clk),
    .enable      (send1),
    .test_enable (scan_en),
    .d           ({1'b1, stream1_state, stream1_block}),
    .q           (blk1_data)
  );

  // ENTRY AND CREDIT UPDATE
  wire [3:0]  remain;
  wire [3:0]  valid_next;
  reg  [15:0] ahead_next;
  reg  [23:0] credit_next;
  reg  [7:0]  blk0_next;
  reg  [7:0]  blk1_next;
  reg  [7:0]  available_next;

  assign remain = entry_valid & ~sent;
  assign valid_next = remain | write;

  always @* begin
    for (e = 0; e < 4; e = e + 1) begin
      for (f = 0; f < 4; f = f + 1) begin
        if (f == e) begin
          ahead_next[4*e+f] = 1'b0;
        end else if (write[e]) begin
          ahead_next[4*e+f] = remain[f] | (write[f] & (f < 2) & (e >= 2));
        end else if (write[f]) begin
          ahead_next[4*e+f] = 1'b0;
        end else begin
          ahead_next[4*e+f] = entry_ahead[4*e+f];
        end
      end
    end
    for (p = 0; p < 8; p = p + 1) begin
      blk0_next[p] = (sent[0] & entry_target[p]) | (sent[1] & entry_target[8+p]);
      blk1_next[p] = (sent[2] & entry_target[16+p]) | (sent[3] & entry_target[24+p]);
      credit_next[p*3 +: 3] = (blk0_next[p] | blk1_next[p]) ? credit_count[p*3 +: 3] + {2'd0, credit_return[p]} - 3'd1
                                                            : credit_count[p*3 +: 3] + {2'd0, credit_return[p]};
      available_next[p] = credit_next[p*3 +: 3] != 3'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
      entry_ahead <= 16'd0;
      ready0 <= 1'b0;
      ready1 <= 1'b0;
      blk0_valid <= 8'd0;
      blk1_valid <= 8'd0;
      credit_return <= 8'd0;
      credit_count <= {8{CREDITS}};
      credit_available <= 8'hFF;
      accepted <= 2'd0;
      empty <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      entry_ahead <= ahead_next;
      ready0 <= seen_n & open & ~(valid_next[0] & valid_next[1]);
      ready1 <= seen_n & open & ~(valid_next[2] & valid_next[3]);
      blk0_valid <= blk0_next;
      blk1_valid <= blk1_next;
      credit_return <= blk_credit;
      credit_count <= credit_next;
      credit_available <= available_next;
      accepted <= {accept1, accept0};
      empty <= ~|entry_valid & ~|blk0_valid & ~|blk1_valid & ~|credit_return & (credit_count == {8{CREDITS}});
    end
  end

endmodule
