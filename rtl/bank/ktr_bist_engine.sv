// ============================================================================
// ktr_bist_engine.sv : March C- on every macro of the bank
// ============================================================================

module ktr_bist_engine
  import ktr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_mode,
  input  logic                 bist_start,
  output logic                 bist_done,

  // Operation to every macro
  output logic                 op_enable,
  output logic                 op_write,
  output logic [MACRO_AW-1:0]  op_address,
  output logic                 op_data,

  // Compare, two cycles behind the operation
  output logic                 clear,
  output logic                 check,
  output logic                 check_expect,
  output logic [MACRO_AW-1:0]  check_address,

  // Slot invalidation at the end of the run
  output logic                 sweep_valid,
  output logic [SLOT_W-1:0]    sweep_slot
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    SWEEP
  } state_t;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [MACRO_AW-1:0] TOP_ADDRESS = MACRO_AW'(MACRO_WORDS - 1);

  state_t              state;
  logic [2:0]          element;
  logic                phase;
  logic [MACRO_AW-1:0] address;
  logic                start_request;
  logic                start;
  logic                engine_clk;
  logic                check_delayed;
  logic                expect_delayed;
  logic [MACRO_AW-1:0] address_delayed;

  // --------------------------------------------------------------------------
  // Start and clock gate
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= bist_start;
    end
  end

  assign start = start_request && bist_mode && (state == IDLE);
  assign clear = start;

  ktr_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (!rst_n || start_request || (state != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // --------------------------------------------------------------------------
  // Element decode
  // --------------------------------------------------------------------------

  logic single;
  logic descending;
  logic is_write;
  logic write_value;
  logic read_value;
  logic step;
  logic last_address;

  assign single       = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign is_write     = single ? (element == 3'd0) : phase;
  assign write_value  = (element == 3'd1) || (element == 3'd3);
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign step         = single || phase;
  assign last_address = descending ? (address == '0) : (address == TOP_ADDRESS);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      bist_done      <= 1'b0;
      op_enable      <= 1'b0;
      check_delayed  <= 1'b0;
      check          <= 1'b0;
    end else begin
      op_enable     <= 1'b0;
      check_delayed <= op_enable && !op_write;
      check         <= check_delayed;
      case (state)
        IDLE: begin
          if (start) begin
            state     <= MARCH;
            bist_done <= 1'b0;
          end
        end
        MARCH: begin
          op_enable <= 1'b1;
          if (step && last_address && (element == LAST_ELEMENT)) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (address == MACRO_AW'(SLOTS - 1)) begin
            state     <= IDLE;
            bist_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Address, element and phase need no reset: a start sets them.
  always_ff @(posedge engine_clk) begin
    op_write        <= is_write;
    op_address      <= address;
    op_data         <= is_write ? write_value : read_value;
    expect_delayed  <= op_data;
    check_expect    <= expect_delayed;
    address_delayed <= op_address;
    check_address   <= address_delayed;
    case (state)
      IDLE: begin
        element <= '0;
        phase   <= 1'b0;
        address <= '0;
      end
      MARCH: begin
        phase <= !single && !phase;
        if (step) begin
          if (!last_address) begin
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element == LAST_ELEMENT) begin
            address <= '0;
          end else begin
            element <= element + 1'b1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? TOP_ADDRESS : '0;
          end
        end
      end
      default: begin
        address <= address + 1'b1;
      end
    endcase
  end

  assign sweep_valid = (state == SWEEP);
  assign sweep_slot  = SLOT_W'(address);

endmodule
