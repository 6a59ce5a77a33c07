// ============================================================================
// ktr_tap.sv : IEEE 1149.1 test access port
// ============================================================================

module ktr_tap
  import ktr_pkg::*;
(
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  output logic                   tdo_en,

  // Core status, clk domain
  input  logic                   scan_mode,
  input  logic                   bist_mode,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_pass,
  input  logic [BIST_FAIL_W-1:0] bist_fail,
  input  logic [BIST_ADDR_W-1:0] bist_fail_addr,

  // MBIST start handshake
  output logic                   start_req,
  input  logic                   start_ack
);

  // ==========================================================================
  // Instructions and data registers
  // ==========================================================================

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_BIST      = 4'b1000;
  localparam logic [3:0]  IR_SCAN_MODE = 4'b1001;
  localparam logic [31:0] IDCODE       = 32'h14B5_4001;

  localparam int IDCODE_LEN    = 32;
  localparam int SCAN_MODE_LEN = 2;
  localparam int BIST_LEN      = 3 + BIST_FAIL_W + BIST_ADDR_W;

  // ==========================================================================
  // Controller
  // ==========================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state_q;
  tap_state_t state_d;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_d = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_d = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_d = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_d = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_d = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_d = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_d = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_d = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_d = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_d = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_d = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_d = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_d = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_d = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_d;
    end
  end

  // ==========================================================================
  // Core status synchronizers
  // ==========================================================================

  logic bist_mode_sync;
  logic bist_busy_sync;
  logic bist_done_sync;
  logic start_ack_sync;

  ktr_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk (tck),
    .d   ({bist_mode, bist_busy, bist_done, start_ack}),
    .q   ({bist_mode_sync, bist_busy_sync, bist_done_sync, start_ack_sync})
  );

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] ir_shift_q;
  logic [3:0] ir_shift_d;
  logic [3:0] ir_q;

  always_comb begin
    ir_shift_d = ir_shift_q;
    if (state_q == CAPTURE_IR) begin
      ir_shift_d = IR_IDCODE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_d = {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
      ir_q       <= IR_IDCODE;
    end else begin
      ir_shift_q <= ir_shift_d;
      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
    end
  end

  logic select_idcode;
  logic select_bist;
  logic select_scan_mode;
  logic select_bypass;

  assign select_idcode    = ir_q == IR_IDCODE;
  assign select_bist      = ir_q == IR_BIST;
  assign select_scan_mode = ir_q == IR_SCAN_MODE;
  assign select_bypass    = ~select_idcode & ~select_bist & ~select_scan_mode;

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // One shift register serves every data register. tdi enters at the top bit
  // of the selected length, and bit 0 leaves first.
  logic [BIST_LEN-1:0] dr_q;
  logic [BIST_LEN-1:0] dr_d;
  logic [BIST_LEN-1:0] capture_value;

  // MBIST results are held while done is high and are read under the
  // synchronized done. The synchronizer still shows the core's status from
  // before this TAP's own start until the acknowledge returns, so a start
  // in flight reads as busy and not done.
  logic start_pending;
  logic bist_busy_seen;
  logic bist_done_seen;

  assign start_pending  = start_req | start_ack_sync;
  assign bist_busy_seen = bist_busy_sync | start_pending;
  assign bist_done_seen = bist_done_sync & ~start_pending;

  always_comb begin
    capture_value = '0;
    if (select_idcode) begin
      capture_value[IDCODE_LEN-1:0] = IDCODE;
    end else if (select_bist) begin
      capture_value[0] = bist_busy_seen;
      capture_value[1] = bist_done_seen;
      capture_value[2] = bist_pass & bist_done_seen;
      capture_value[3 +: BIST_FAIL_W] = bist_fail & {BIST_FAIL_W{bist_done_seen}};
      capture_value[3 + BIST_FAIL_W +: BIST_ADDR_W] = bist_fail_addr & {BIST_ADDR_W{bist_done_seen}};
    end else if (select_scan_mode) begin
      capture_value[0] = scan_mode;
      capture_value[1] = bist_mode_sync;
    end
  end

  always_comb begin
    dr_d = dr_q;
    if (state_q == CAPTURE_DR) begin
      dr_d = capture_value;
    end else if (state_q == SHIFT_DR) begin
      for (int i = 0; i < BIST_LEN - 1; i++) begin
        dr_d[i] = dr_q[i + 1];
      end
      dr_d[BIST_LEN-1] = tdi;
      if (select_bypass) begin
        dr_d[0] = tdi;
      end
      if (select_scan_mode) begin
        dr_d[SCAN_MODE_LEN-1] = tdi;
      end
      if (select_idcode) begin
        dr_d[IDCODE_LEN-1] = tdi;
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= '0;
    end else begin
      dr_q <= dr_d;
    end
  end

  // ==========================================================================
  // MBIST start request
  // ==========================================================================

  // Raised by Update-DR with bit 0 set and dropped once the core acknowledges.
  // Test-Logic-Reset drops it to keep a reset TAP from starting a run.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_req <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      start_req <= 1'b0;
    end else if (start_req && start_ack_sync) begin
      start_req <= 1'b0;
    end else if (state_q == UPDATE_DR && select_bist && dr_q[0] && !start_ack_sync) begin
      start_req <= 1'b1;
    end
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  // Loaded with the bit that the shift register shows after this edge. tdo
  // then comes straight from a rising-edge register.
  logic tdo_q;
  logic tdo_en_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
      if (state_d == SHIFT_IR) begin
        tdo_q    <= ir_shift_d[0];
        tdo_en_q <= 1'b1;
      end else if (state_d == SHIFT_DR) begin
        tdo_q    <= dr_d[0];
        tdo_en_q <= 1'b1;
      end
    end
  end

  assign tdo    = tdo_q;
  assign tdo_en = tdo_en_q;

endmodule
