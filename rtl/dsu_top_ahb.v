// AHB-Lite register block on hclk, with the staging registers and the core-side handshake.
module dsu_top_ahb (
  input  wire        hclk,
  input  wire        hresetn,

  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg         ahb_hreadyout,
  output reg         ahb_hresp,
  output reg  [31:0] ahb_hrdata,

  output reg         request,
  output reg  [3:0]  request_offset,
  output reg         request_write,
  output reg  [2:0]  request_data,     // CTRL and COMMIT use bits 2:0 only
  output reg  [77:0] request_state,
  input  wire        acknowledge,
  input  wire        response_error,
  input  wire [31:0] response_data,

  input  wire        core_in_reset,
  input  wire        core_flush_active,
  input  wire        core_idle
);

  localparam [31:0] IDENTITY = 32'h44535530;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_ERROR_FIRST = 3'd1;
  localparam [2:0] STATE_ERROR_SECOND = 3'd2;
  localparam [2:0] STATE_CORE_START = 3'd3;
  localparam [2:0] STATE_CORE_WAIT = 3'd4;

  localparam [2:0] STAGE_NONE = 3'd0;
  localparam [2:0] STAGE_DEPTH = 3'd1;
  localparam [2:0] STAGE_FRONT = 3'd2;
  localparam [2:0] STAGE_FRONT_OPS = 3'd3;
  localparam [2:0] STAGE_BACK = 3'd4;
  localparam [2:0] STAGE_BACK_OPS = 3'd5;

  // RESET AND CROSSINGS
  wire rst_n;
  wire acknowledge_seen;
  wire [2:0] status_seen;    // idle, flush in progress, core in reset

  dsu_reset_sync u_reset_sync (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .reset_out_n (rst_n)
  );

  dsu_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  dsu_sync #(.WIDTH(3)) u_status_sync (
    .clk (hclk),
    .d   ({core_idle, core_flush_active, core_in_reset}),
    .q   (status_seen)
  );

  // ADDRESS PHASE CAPTURE
  // An address phase sampled in the two edges of synchronized reset after hresetn rises is kept and
  // answered with wait states once the block leaves reset. The kept flops need no reset: the master
  // drives IDLE while hresetn is low, so they are clear when the block leaves reset. A transfer is kept
  // for two edges only, so no power-up value can hold ahb_hreadyout low.
  wire        address_phase;
  reg         kept_first;
  reg         kept_second;
  wire        kept;
  reg  [11:0] kept_address;
  reg         kept_write;
  reg  [2:0]  kept_size;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign kept = kept_first | kept_second;

  always @(posedge hclk) begin
    kept_first <= ~rst_n & address_phase;
    kept_second <= ~rst_n & kept_first;
  end

  always @(posedge hclk) begin
    if (!rst_n && address_phase) begin
      kept_address <= ahb_haddr;
      kept_write <= ahb_hwrite;
      kept_size <= ahb_hsize;
    end
  end

  // ADDRESS DECODE
  wire        start;
  wire [11:0] address;
  wire        write;
  wire [2:0]  size;
  wire [9:0]  word;
  wire        size_error;
  wire        core_side;
  wire        mapped;
  reg  [2:0]  stage_select;

  assign address = kept ? kept_address : ahb_haddr;
  assign write = kept ? kept_write : ahb_hwrite;
  assign size = kept ? kept_size : ahb_hsize;
  assign word = address[11:2];
  assign size_error = (size != 3'b010) | (address[1:0] != 2'b00);
  assign core_side = (word == 10'd1) | (word == 10'd9) | (word >= 10'd12 && word <= 10'd15);
  assign mapped = core_side | (word == 10'd0) | (word == 10'd2) | (word >= 10'd4 && word <= 10'd8);

  always @* begin
    case (word)
      10'd4: stage_select = STAGE_DEPTH;
      10'd5: stage_select = STAGE_FRONT;
      10'd6: stage_select = STAGE_FRONT_OPS;
      10'd7: stage_select = STAGE_BACK;
      10'd8: stage_select = STAGE_BACK_OPS;
      default: stage_select = STAGE_NONE;
    endcase
  end

  // STAGING REGISTERS
  reg  [5:0]  stage_depth;
  reg  [26:0] stage_front;
  reg  [8:0]  stage_front_ops;
  reg  [26:0] stage_back;
  reg  [8:0]  stage_back_ops;
  reg  [2:0]  write_select;     // staging register written at the end of this data phase
  reg  [31:0] stage_value;

  // A read in the data phase of a write to the same register returns the new value.
  always @* begin
    case (stage_select)
      STAGE_DEPTH: stage_value = {26'd0, stage_depth};
      STAGE_FRONT: stage_value = {5'd0, stage_front};
      STAGE_FRONT_OPS: stage_value = {23'd0, stage_front_ops};
      STAGE_BACK: stage_value = {5'd0, stage_back};
      STAGE_BACK_OPS: stage_value = {23'd0, stage_back_ops};
      default: stage_value = 32'd0;
    endcase
    if (write_select != STAGE_NONE && write_select == stage_select) begin
      case (stage_select)
        STAGE_DEPTH: stage_value = {26'd0, ahb_hwdata[5:0]};
        STAGE_FRONT_OPS: stage_value = {23'd0, ahb_hwdata[8:0]};
        STAGE_BACK_OPS: stage_value = {23'd0, ahb_hwdata[8:0]};
        default: stage_value = {5'd0, ahb_hwdata[26:0]};
      endcase
    end
  end

  always @(posedge hclk) begin
    if (!rst_n) begin
      stage_depth <= 6'd0;
      stage_front <= 27'd0;
      stage_front_ops <= 9'd0;
      stage_back <= 27'd0;
      stage_back_ops <= 9'd0;
    end else begin
      case (write_select)
        STAGE_DEPTH: stage_depth <= ahb_hwdata[5:0];
        STAGE_FRONT: stage_front <= ahb_hwdata[26:0];
        STAGE_FRONT_OPS: stage_front_ops <= ahb_hwdata[8:0];
        STAGE_BACK: stage_back <= ahb_hwdata[26:0];
        STAGE_BACK_OPS: stage_back_ops <= ahb_hwdata[8:0];
        default: ;
      endcase
    end
  end

  // TRANSFER STATE
  // After hresetn the block lets any handshake still running on the core side finish before it starts one.
  reg  [2:0]  state;
  reg  [3:0]  pending_offset;
  reg         pending_write;
  reg  [2:0]  settle;
  wire        accept;
  reg  [31:0] read_value;

  // A kept transfer starts on the first edge out of reset; its wait state keeps any address phase off that edge.
  assign accept = address_phase & ((state == STATE_IDLE) | (state == STATE_ERROR_SECOND));
  assign start = accept | kept;

  always @* begin
    case (word)
      10'd0: read_value = IDENTITY;
      10'd2: read_value = {29'd0, status_seen[2], status_seen[1], status_seen[0]};
      default: read_value = stage_value;
    endcase
  end

  always @(posedge hclk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= ~(address_phase | kept_first);
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      write_select <= STAGE_NONE;
      pending_offset <= 4'd0;
      pending_write <= 1'b0;
      request <= 1'b0;
      settle <= 3'd0;
    end else begin
      if (settle != 3'd7) begin
        settle <= settle + 3'd1;
      end
      write_select <= STAGE_NONE;

      case (state)
        STATE_CORE_START: begin
          if (status_seen[0]) begin
            state <= STATE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_seen && settle == 3'd7) begin
            state <= STATE_CORE_WAIT;
            request <= 1'b1;
          end
        end

        STATE_CORE_WAIT: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            if (response_error) begin
              state <= STATE_ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state <= STATE_IDLE;
              ahb_hreadyout <= 1'b1;
              ahb_hrdata <= response_data;
            end
          end
        end

        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase

      if (start) begin
        ahb_hrdata <= 32'd0;
        if (size_error | ~mapped) begin
          state <= STATE_ERROR_FIRST;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (core_side) begin
          state <= STATE_CORE_START;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b0;
          pending_offset <= word[3:0];
          pending_write <= write;
        end else if (write) begin
          ahb_hresp <= 1'b0;
          write_select <= stage_select;
        end else begin
          ahb_hresp <= 1'b0;
          ahb_hrdata <= read_value;
        end
      end
    end
  end

  // HANDSHAKE PAYLOAD
  // Not reset, so a handshake cut by hresetn still reads a whole payload on the core side.
  always @(posedge hclk) begin
    if (rst_n && state == STATE_CORE_START && !acknowledge_seen && settle == 3'd7 && !status_seen[0]) begin
      request_offset <= pending_offset;
      request_write <= pending_write;
      request_data <= ahb_hwdata[2:0];
      request_state <= {stage_back_ops, stage_back, stage_front_ops, stage_front, stage_depth};
    end
  end

endmodule
