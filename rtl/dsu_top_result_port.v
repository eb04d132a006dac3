// Result port at the east edge: output register, queue and wait register, ordered against the other port.
module dsu_top_result_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        seen_n,          // synchronized rst_n, ahead of the unit reset
  input  wire        scan_en,

  input  wire        arrive_valid,    // from the result stage
  input  wire [54:0] arrive_data,

  output wire        res_valid,
  input  wire        res_ready,
  output wire [63:0] res_data,

  output wire [4:0]  slot_valid,      // output register, queue entries 0 to 2, wait register
  output wire [99:0] slot_tile,
  output reg         taken,
  output reg  [19:0] taken_tile,
  input  wire [4:0]  other_valid,
  input  wire [99:0] other_tile,
  input  wire        other_taken,
  input  wire [19:0] other_taken_tile
);

  integer s;

  // Results of the other port that a result must wait for. Results of one tile reach the two ports in
  // acceptance order, so on arrival every result of its tile there is older.
  function [2:0] older_count;
    input [19:0] tile;
    input [4:0]  valid;
    input [99:0] tiles;
    begin
      older_count = 3'd0;
      for (s = 0; s < 5; s = s + 1) begin
        if (valid[s] && (tiles[s*20 +: 20] == tile)) begin
          older_count = older_count + 3'd1;
        end
      end
    end
  endfunction

  // A stored count less the older result taken on the last edge
  function [2:0] remaining;
    input [2:0]  count;
    input [19:0] tile;
    begin
      remaining = count - {2'd0, other_taken & (other_taken_tile == tile) & (count != 3'd0)};
    end
  endfunction

  reg         output_valid;
  reg  [2:0]  queue_valid;
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [8:0]  queue_count;
  reg         wait_valid;
  reg  [2:0]  wait_count;
  wire [54:0] output_entry;
  wire [164:0] queue_entry;
  wire [54:0] wait_entry;

  // HEAD
  // An arriving result passes the queue when the queue is empty.
  wire        queue_empty;
  wire [54:0] head_entry;
  wire [2:0]  head_count;
  wire        head_valid;
  wire [2:0]  arrive_count;
  wire [2:0]  wait_remaining;

  assign queue_empty = (queue_valid == 3'b000);
  assign arrive_count = older_count(arrive_data[51:32], other_valid, other_tile);
  assign head_entry = queue_empty ? arrive_data
                    : (read_pointer == 2'd0) ? queue_entry[0 +: 55]
                    : (read_pointer == 2'd1) ? queue_entry[55 +: 55]
                    : queue_entry[110 +: 55];
  assign head_count = queue_empty ? arrive_count
                    : remaining(queue_count[read_pointer*3 +: 3], head_entry[51:32]);
  assign head_valid = ~queue_empty | arrive_valid;
  assign wait_remaining = remaining(wait_count, wait_entry[51:32]);

  // ORDER
  // The wait register goes first when both are free. A head never passes a waiting result of its own tile.
  wire        wait_free;
  wire        head_free;
  wire        output_open;
  wire        park;

  assign wait_free = wait_valid & (wait_remaining == 3'd0);
  assign head_free = head_valid & (head_count == 3'd0)
                   & ~(wait_valid & (wait_entry[51:32] == head_entry[51:32]));

  // The output register loads on the edge that takes its result, so the late ready pin only gates clocks and
  // selects between two next states of the valids and pointers, each worked out without it. A wait register
  // that empties takes a new result on the next edge only.
  wire        head_moves;
  wire        pop_open;
  wire        pop_shut;
  wire        push_open;
  wire        push_shut;
  wire [2:0]  queue_valid_open;
  wire [2:0]  queue_valid_shut;

  assign output_open = res_ready | ~output_valid;
  assign park = head_valid & ~head_free & ~wait_valid;
  assign head_moves = head_free & ~wait_free;
  assign pop_open = ~queue_empty & (park | head_moves);
  assign pop_shut = ~queue_empty & park;
  assign push_open = arrive_valid & ~(queue_empty & (park | head_moves));
  assign push_shut = arrive_valid & ~(queue_empty & park);

  genvar v;
  generate
    for (v = 0; v < 3; v = v + 1) begin : gen_queue_valid
      assign queue_valid_open[v] = (queue_valid[v] & ~(pop_open & (read_pointer == v))) | (push_open & (write_pointer == v));
      assign queue_valid_shut[v] = (queue_valid[v] & ~(pop_shut & (read_pointer == v))) | (push_shut & (write_pointer == v));
    end
  endgenerate

  dsu_gated_register #(.WIDTH(55)) u_output (
    .clk         (clk),
    .enable      (output_open),
    .test_enable (scan_en),
    .d           (wait_free ? wait_entry : head_entry),
    .q           (output_entry)
  );

  // The wait register loads the head on every edge while it is empty, and
  // parks it by setting its valid. Its entry is read only while it is valid,
  // so its clock gate's enable is the registered valid alone rather than the
  // head's order decision, which sets the port's longest path.
  dsu_gated_register #(.WIDTH(55)) u_wait (
    .clk         (clk),
    .enable      (~wait_valid),
    .test_enable (scan_en),
    .d           (head_entry),
    .q           (wait_entry)
  );

  // Every arrival is written at the tail, so the entries load on registered conditions alone. One that passes
  // to the output register or the wait register is not counted in the queue.
  genvar e;
  generate
    for (e = 0; e < 3; e = e + 1) begin : gen_queue
      dsu_gated_register #(.WIDTH(55)) u_entry (
        .clk         (clk),
        .enable      (arrive_valid & (write_pointer == e)),
        .test_enable (scan_en),
        .d           (arrive_data),
        .q           (queue_entry[e*55 +: 55])
      );
    end
  endgenerate

  // Next queue entry, wrapping at the last
  function [1:0] step;
    input [1:0] pointer;
    begin
      step = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
    end
  endfunction

  always @(posedge clk) begin
    for (s = 0; s < 3; s = s + 1) begin
      if (arrive_valid && (write_pointer == s[1:0])) begin
        queue_count[s*3 +: 3] <= arrive_count;
      end else begin
        queue_count[s*3 +: 3] <= remaining(queue_count[s*3 +: 3], queue_entry[s*55+32 +: 20]);
      end
    end
    wait_count <= park ? head_count : wait_remaining;
    taken_tile <= output_entry[51:32];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      queue_valid <= 3'b000;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      wait_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      // The result is withdrawn on the edge the core enters reset, two edges before this unit's reset.
      output_valid <= seen_n & (output_open ? (wait_free | head_free) : output_valid);
      queue_valid <= output_open ? queue_valid_open : queue_valid_shut;
      write_pointer <= output_open ? (push_open ? step(write_pointer) : write_pointer)
                                   : (push_shut ? step(write_pointer) : write_pointer);
      read_pointer <= output_open ? (pop_open ? step(read_pointer) : read_pointer)
                                  : (pop_shut ? step(read_pointer) : read_pointer);
      wait_valid <= output_open ? (park | (wait_valid & ~wait_free)) : (park | wait_valid);
      taken <= output_valid & res_ready;
    end
  end

  assign res_valid = output_valid;
  assign res_data = {9'd0, output_entry};
  assign slot_valid = {wait_valid, queue_valid, output_valid};
  assign slot_tile = {wait_entry[51:32], queue_entry[110+32 +: 20], queue_entry[55+32 +: 20], queue_entry[32 +: 20],
                      output_entry[51:32]};

endmodule
