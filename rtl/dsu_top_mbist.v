// March C- controller and its pipelined command bus to the partition collars.
module dsu_top_mbist (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        request,          // from tck, four-phase
  output reg         acknowledge,
  output wire [35:0] status,
  input  wire        allowed,
  output wire        busy,

  input  wire [31:0] fail,
  output reg         bus_active,       // at the controller, to the spine stages
  output reg         bus_clear,
  output reg         bus_valid,
  output reg         bus_write,
  output reg  [7:0]  bus_address,
  output reg         bus_data,
  output reg  [3:0]  inner_active,     // u_part1, u_part2, u_part5, u_part6
  output reg  [3:0]  inner_clear,
  output reg  [3:0]  inner_valid,
  output reg  [3:0]  inner_write,
  output reg  [31:0] inner_address,
  output reg  [3:0]  inner_data
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_CLEAR = 3'd1;
  localparam [2:0] STATE_RUN = 3'd2;
  localparam [2:0] STATE_DRAIN = 3'd3;
  localparam [2:0] STATE_FINISH = 3'd4;

  // The last compare reaches the fail map through the bus, the collar, the partition outputs and the spine stages.
  localparam [4:0] DRAIN_CYCLES = 5'd26;

  // HANDSHAKE
  wire request_seen;
  wire start;

  dsu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign start = request_seen & ~acknowledge & rst_n;

  always @(posedge clk) begin
    acknowledge <= request_seen;
  end

  // MARCH SEQUENCE
  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  reg  [2:0]  state;
  reg  [2:0]  element;
  reg         operation;
  reg  [7:0]  count;
  reg  [4:0]  drain;
  reg  [31:0] fail_seen;
  reg  [31:0] fail_map;
  reg         done;
  reg         pass;
  reg         refused;
  reg         status_busy;
  wire        single;          // element with one operation
  wire        descending;
  wire        last_operation;
  reg         command_write;
  reg         command_data;

  assign single = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_operation = single | operation;

  always @* begin
    case (element)
      3'd0: command_data = 1'b0;
      3'd1: command_data = operation;
      3'd2: command_data = ~operation;
      3'd3: command_data = operation;
      3'd4: command_data = ~operation;
      default: command_data = 1'b0;
    endcase
    command_write = (element == 3'd0) | (~single & operation);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= 3'd0;
      operation <= 1'b0;
      count <= 8'd0;
      drain <= 5'd0;
      fail_seen <= 32'd0;
      fail_map <= 32'd0;
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      fail_seen <= fail;

      if (start) begin
        refused <= ~(allowed & (state == STATE_IDLE));
      end

      case (state)
        STATE_IDLE: begin
          if (start & allowed) begin
            state <= STATE_CLEAR;
            done <= 1'b0;
            pass <= 1'b0;
            fail_map <= 32'd0;
            status_busy <= 1'b1;
          end
        end

        STATE_CLEAR: begin
          state <= STATE_RUN;
          element <= 3'd0;
          operation <= 1'b0;
          count <= 8'd0;
        end

        STATE_RUN: begin
          operation <= ~last_operation;
          if (last_operation) begin
            count <= count + 8'd1;
            if (count == 8'd255) begin
              if (element == 3'd5) begin
                state <= STATE_DRAIN;
                drain <= DRAIN_CYCLES;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end

        // The TAP synchronizes each status bit on its own, so every other bit settles a cycle before done
        // rises, and the capture that first shows done holds the final status.
        STATE_DRAIN: begin
          drain <= drain - 5'd1;
          if (drain == 5'd1) begin
            state <= STATE_FINISH;
            fail_map <= fail_seen;
            pass <= fail_seen == 32'd0;
            status_busy <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  assign busy = state != STATE_IDLE;

  // STATUS
  assign status = {fail_map, status_busy, refused, pass, done};

  // COMMAND BUS
  // One register at the controller and one beside each partition, so every collar sees one depth. The
  // spine stages hold the second register of the outer partitions.
  always @(posedge clk) begin
    if (!rst_n) begin
      bus_active <= 1'b0;
      bus_clear <= 1'b0;
      bus_valid <= 1'b0;
      bus_write <= 1'b0;
      inner_active <= 4'd0;
      inner_clear <= 4'd0;
      inner_valid <= 4'd0;
      inner_write <= 4'd0;
    end else begin
      bus_active <= (state == STATE_CLEAR) | (state == STATE_RUN) | (state == STATE_DRAIN);
      bus_clear <= state == STATE_CLEAR;
      bus_valid <= state == STATE_RUN;
      bus_write <= (state == STATE_RUN) & command_write;
      inner_active <= {4{bus_active}};
      inner_clear <= {4{bus_clear}};
      inner_valid <= {4{bus_valid}};
      inner_write <= {4{bus_write}};
    end
  end

  always @(posedge clk) begin
    bus_address <= descending ? ~count : count;
    bus_data <= command_data;
    inner_address <= {4{bus_address}};
    inner_data <= {4{bus_data}};
  end

endmodule
