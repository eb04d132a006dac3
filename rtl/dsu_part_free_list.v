// Free list of the 128 raw slots, as a bitmap with a count.
module dsu_part_free_list (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       take,
  input  wire       put,
  input  wire [6:0] put_slot,
  output wire [6:0] first_free,
  output reg  [7:0] free_count,
  output reg        take_pending,
  output reg        put_pending
);

  reg [127:0] free_map;
  reg [6:0]   take_slot;
  reg [6:0]   put_pending_slot;
  reg [15:0]  group_any;
  reg [47:0]  group_first;
  reg [3:0]   group;
  reg [2:0]   offset;
  integer     g;
  integer     b;

  // FIRST FREE SLOT
  // Two levels of eight-bit groups keep the priority chain short.
  always @(*) begin
    for (g = 0; g < 16; g = g + 1) begin
      group_any[g] = |free_map[8*g +: 8];
      group_first[3*g +: 3] = 3'd0;
      for (b = 7; b >= 0; b = b - 1)
        if (free_map[8*g + b])
          group_first[3*g +: 3] = b[2:0];
    end

    group = 4'd0;
    for (g = 15; g >= 0; g = g - 1)
      if (group_any[g])
        group = g[3:0];

    offset = group_first[3*group +: 3];
  end

  assign first_free = {group, offset};

  // MAP AND COUNT
  // Takes and puts are decided late in P6, so they are registered first and
  // reach the map and the count a cycle later. The next take comes two
  // cycles on at the earliest, and issue counts the pending take.
  always @(posedge clk) begin
    if (take)
      take_slot <= first_free;
    put_pending_slot <= put_slot;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {128{1'b1}};
      free_count <= 8'd128;
      take_pending <= 1'b0;
      put_pending <= 1'b0;
    end
    else begin
      take_pending <= take;
      put_pending <= put;
      if (take_pending)
        free_map[take_slot] <= 1'b0;
      if (put_pending)
        free_map[put_pending_slot] <= 1'b1;
      if (take_pending && !put_pending)
        free_count <= free_count - 8'd1;
      else if (put_pending && !take_pending)
        free_count <= free_count + 8'd1;
    end
  end

endmodule
