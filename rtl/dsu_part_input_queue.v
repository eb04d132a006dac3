// Pin registers and a five-entry input queue, with one credit returned per freed entry.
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

  localparam ENTRIES = 5;

  reg  [2:0]             head;
  reg  [2:0]             tail;
  reg  [2:0]             count;
  reg                    head_issued;   // head block is between P1 and P2
  wire [ENTRIES*485-1:0] entries;

  // PIN REGISTERS
  // Both streams are taken at the pins on every edge, so that the write select
  // and the entry gates come from registers. They are not clock-gated, so the
  // paths from the pins end at a plain flop.
  reg          pin0_valid;
  reg          pin1_valid;
  reg  [484:0] pin0_data;
  reg  [484:0] pin1_data;

  always @(posedge clk) begin
    pin0_data <= blk0_data;
    pin1_data <= blk1_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pin0_valid <= 1'b0;
      pin1_valid <= 1'b0;
    end
    else begin
      pin0_valid <= blk0_valid;
      pin1_valid <= blk1_valid;
    end
  end

  wire         push = pin0_valid | pin1_valid;
  wire [484:0] push_data = pin1_valid ? pin1_data : pin0_data;

  // ENTRIES
  genvar k;
  generate
    for (k = 0; k < ENTRIES; k = k + 1) begin : g_entry
      localparam [2:0] INDEX = k;

      dsu_gated_register #(
        .WIDTH (485)
      ) u_entry (
        .clk         (clk),
        .enable      (push && tail == INDEX),
        .test_enable (scan_en),
        .d           (push_data),
        .q           (entries[485*k +: 485])
      );
    end
  endgenerate

  // HEAD SELECT
  always @(*) begin
    case (head)
      3'd0:    head_data = entries[484:0];
      3'd1:    head_data = entries[969:485];
      3'd2:    head_data = entries[1454:970];
      3'd3:    head_data = entries[1939:1455];
      default: head_data = entries[2424:1940];
    endcase
  end

  // POINTERS
  wire [2:0] tail_next = (tail == ENTRIES - 1) ? 3'd0 : tail + 3'd1;
  wire [2:0] head_next = (head == ENTRIES - 1) ? 3'd0 : head + 3'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
      head_issued <= 1'b0;
      credit <= 1'b0;
    end
    else begin
      if (push)
        tail <= tail_next;
      if (pop)
        head <= head_next;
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
  assign empty = (count == 3'd0) && !push;

endmodule
