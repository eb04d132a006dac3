// IEEE 1149.1 TAP with the BIST and scan configuration instructions.
module dsu_top_tap (
  input  wire        tck,
  input  wire        tap_trst_n,
  input  wire        tap_tms,
  input  wire        tap_tdi,
  output reg         tap_tdo,

  output reg         scan_config,        // 0 parallel, 1 concatenated
  output reg         bist_request,       // four-phase, to clk
  input  wire        bist_acknowledge,
  input  wire [35:0] bist_status
);

  localparam [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam [3:0] RUN_TEST_IDLE = 4'd1;
  localparam [3:0] SELECT_DR = 4'd2;
  localparam [3:0] CAPTURE_DR = 4'd3;
  localparam [3:0] SHIFT_DR = 4'd4;
  localparam [3:0] EXIT1_DR = 4'd5;
  localparam [3:0] PAUSE_DR = 4'd6;
  localparam [3:0] EXIT2_DR = 4'd7;
  localparam [3:0] UPDATE_DR = 4'd8;
  localparam [3:0] SELECT_IR = 4'd9;
  localparam [3:0] CAPTURE_IR = 4'd10;
  localparam [3:0] SHIFT_IR = 4'd11;
  localparam [3:0] EXIT1_IR = 4'd12;
  localparam [3:0] PAUSE_IR = 4'd13;
  localparam [3:0] EXIT2_IR = 4'd14;
  localparam [3:0] UPDATE_IR = 4'd15;

  localparam [3:0] IDCODE = 4'b0001;
  localparam [3:0] MBIST_START = 4'b0010;
  localparam [3:0] MBIST_STATUS = 4'b0011;
  localparam [3:0] SCAN_CONFIG = 4'b0100;

  localparam [31:0] IDCODE_VALUE = 32'h1D5A0001;

  // CROSSINGS
  wire        acknowledge_seen;
  wire [35:0] status_seen;

  dsu_sync u_acknowledge_sync (
    .clk (tck),
    .d   (bist_acknowledge),
    .q   (acknowledge_seen)
  );

  dsu_sync #(.WIDTH(36)) u_status_sync (
    .clk (tck),
    .d   (bist_status),
    .q   (status_seen)
  );

  // CONTROLLER
  reg [3:0] state;
  reg [3:0] state_next;

  always @* begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // INSTRUCTION AND CONFIGURATION
  // These flops reset from tap_trst_n directly, because the TAP must reset with tck stopped.
  reg [3:0] instruction;
  reg [3:0] instruction_shift;
  reg       bist_pending;        // asked while the last handshake is still closing
  reg [35:0] data_shift;
  wire      bist_asked;

  always @(posedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction_shift <= IDCODE;
    end else begin
      state <= state_next;

      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tap_tdi, instruction_shift[3:1]};
      end
    end
  end

  // UPDATE
  // The parallel outputs load on the falling edge of tck in Update-IR and Update-DR, as IEEE 1149.1
  // requires. tck may stop in Run-Test/Idle right after the scan, so the request must not wait for
  // another edge.
  assign bist_asked = (state == UPDATE_DR) & (instruction == MBIST_START) & data_shift[0];

  always @(negedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction <= IDCODE;
      scan_config <= 1'b0;
      bist_pending <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IDCODE;
          scan_config <= 1'b0;
        end
        UPDATE_IR: instruction <= instruction_shift;
        UPDATE_DR: begin
          if (instruction == SCAN_CONFIG) begin
            scan_config <= data_shift[0];
          end
        end
        default: ;
      endcase

      // Four-phase handshake
      if (!bist_request && !acknowledge_seen) begin
        bist_request <= bist_pending | bist_asked;
        bist_pending <= 1'b0;
      end else begin
        if (acknowledge_seen) begin
          bist_request <= 1'b0;
        end
        bist_pending <= bist_pending | bist_asked;
      end
    end
  end

  // DATA REGISTERS
  always @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: data_shift <= {4'd0, IDCODE_VALUE};
        MBIST_STATUS: data_shift <= status_seen;
        SCAN_CONFIG: data_shift <= {35'd0, scan_config};
        default: data_shift <= 36'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: data_shift <= {4'd0, tap_tdi, data_shift[31:1]};
        MBIST_STATUS: data_shift <= {tap_tdi, data_shift[35:1]};
        default: data_shift <= {35'd0, tap_tdi};
      endcase
    end
  end

  // TDO
  always @(negedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
