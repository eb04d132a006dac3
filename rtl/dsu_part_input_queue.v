// Four-entry input queue at the block pins, with one credit returned per freed entry.
module dsu_part_input_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         blk0_valid,
  input  wire [484:0] blk0_data,
  input  wire         blk1_valid,
  input  wire [484:0] blk1_data,
  input  wire         issue,
  input  wire         pop,
  input  wire         rewind,
  output wire         head_ready,
  output reg  [484:0] head_data,
  output wire         empty,
  output reg          credit
);

  reg  [1:0]       head;
  reg  [1:0]       tail;
  reg  [2:0]       count;
  reg              head_issued;   // head block is between P1 and P2
  wire [4*485-1:0] entries;

  wire         push = blk0_valid | blk1_valid;
  wire [484:0] push_data = blk1_valid ? blk1_data : blk0_data;

  // ENTRIES
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_entry
      localparam [1:0] INDEX = k;
      wire        entry_clk;
      reg [484:0] entry;

      dsu_icg u_icg (
        .clk         (clk),
        .enable      (push && tail == INDEX),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= push_data;
      end

      assign entries[485*k +: 485] = entry;
    end
  endgenerate

  // HEAD SELECT
  always @(*) begin
    case (head)
      2'd0:    head_data = entries[484:0];
      2'd1:    head_data = entries[969:485];
      2'd2:    head_data = entries[1454:970];
      default: head_data = entries[1939:1455];
    endcase
  end

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      head_issued <= 1'b0;
      credit <= 1'b0;
    end
    else begin
      if (push)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      if (push && !pop)
        count <= count + 3'd1;
      else if (pop && !push)
        count <= count - 3'd1;
      if (pop || rewind)
        head_issued <= 1'b0;
      else if (issue)
        head_issued <= 1'b1;
      credit <= pop;
    end
  end

  assign head_ready = (count != 3'd0) && !head_issued;
  assign empty = count == 3'd0;

endmodule
