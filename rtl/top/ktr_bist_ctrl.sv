// ============================================================================
// ktr_bist_ctrl.sv : MBIST start, quiesce and result collection
// ============================================================================

module ktr_bist_ctrl
  import ktr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 axi_rst_n,
  input  logic                                 scan_mode,

  // Start requests
  input  logic                                 axi_start_strobe,
  input  logic                                 tap_start_req,
  output logic                                 tap_start_ack,

  // Quiesce
  input  logic [PORTS-1:0]                     port_busy,
  input  logic                                 xbar_idle,
  input  logic [BANKS-1:0]                     bank_idle,
  input  logic                                 inject_busy,
  input  logic                                 unwrap_busy,
  input  logic                                 keyexp_busy,
  output logic                                 quiesce,

  // Banks
  output logic                                 bist_mode,
  output logic                                 bist_start,
  input  logic [BANKS-1:0]                     bist_done,
  input  logic [BANKS-1:0][MACROS-1:0]         bist_fail,
  input  logic [BANKS-1:0][MACROS*MACRO_AW-1:0] bist_fail_addr,

  // Status
  output logic                                 busy,
  output logic                                 done,
  output logic                                 pass,
  output logic                                 owner,
  output logic                                 slots_invalidated,
  output logic                                 run_toggle,
  output logic                                 reject_toggle,
  output logic [BIST_FAIL_W-1:0]               fail,
  output logic [BIST_ADDR_W-1:0]               fail_addr
);

  // ==========================================================================
  // Start requests
  // ==========================================================================

  // The register file holds its strobe for one aclk cycle, two clk cycles
  logic axi_strobe_q;
  logic axi_start;

  always_ff @(posedge clk) begin
    axi_strobe_q <= axi_start_strobe;
  end

  assign axi_start = axi_start_strobe & ~axi_strobe_q;

  // Level handshake with the TAP. The acknowledge follows the request even in
  // reset, and a request left high across a core reset starts nothing.
  logic tap_req_sync;
  logic tap_ack_q;
  logic tap_start;

  ktr_sync u_start_sync (
    .clk (clk),
    .d   (tap_start_req),
    .q   (tap_req_sync)
  );

  always_ff @(posedge clk) begin
    tap_ack_q <= tap_req_sync;
  end

  assign tap_start     = tap_req_sync & ~tap_ack_q;
  assign tap_start_ack = tap_ack_q;

  // ==========================================================================
  // Quiesce status
  // ==========================================================================

  logic idle_q;
  logic all_done_q;
  logic none_done_q;

  always_ff @(posedge clk) begin
    idle_q      <= ~|port_busy & xbar_idle & (&bank_idle) & ~inject_busy & ~unwrap_busy & ~keyexp_busy;
    all_done_q  <= &bist_done;
    none_done_q <= ~|bist_done;
  end

  // ==========================================================================
  // Run sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    S_IDLE,
    S_QUIESCE,
    S_ENTER,
    S_ARM,
    S_RUN
  } state_t;

  state_t     state_q;
  logic [1:0] settle_q;
  logic       bist_mode_q;
  logic       bist_start_q;
  logic       quiesce_q;
  logic       busy_q;
  logic       done_q;
  logic       owner_q;
  logic       slots_invalidated_q;
  logic       run_toggle_q;
  logic       reject_toggle_q;
  logic       start_request;
  logic       start_reject;

  assign start_request = axi_start | tap_start;

  // A start while busy is rejected, and so is the TAP's when both come at once
  assign start_reject = busy_q ? start_request : (axi_start & tap_start);

  // rst_n alone abandons a run in progress and keeps the last run's results,
  // whose toggles the register file would otherwise read as a new run or
  // rejection. Both resets together, as at power-up, clear them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= S_IDLE;
      settle_q     <= '0;
      bist_mode_q  <= 1'b0;
      bist_start_q <= 1'b0;
      quiesce_q    <= 1'b0;
      busy_q       <= 1'b0;
      if (!axi_rst_n) begin
        done_q              <= 1'b0;
        owner_q             <= 1'b0;
        slots_invalidated_q <= 1'b0;
        run_toggle_q        <= 1'b0;
        reject_toggle_q     <= 1'b0;
      end
    end else begin
      bist_start_q <= 1'b0;

      if (settle_q != '0) begin
        settle_q <= settle_q - 1'b1;
      end

      if (start_reject) begin
        reject_toggle_q <= ~reject_toggle_q;
      end

      case (state_q)
        S_IDLE: begin
          if (start_request) begin
            state_q             <= S_QUIESCE;
            quiesce_q           <= 1'b1;
            busy_q              <= 1'b1;
            done_q              <= 1'b0;
            slots_invalidated_q <= 1'b0;
            owner_q             <= ~axi_start;
            run_toggle_q        <= ~run_toggle_q;
            settle_q            <= 2'd3;
          end
        end

        // The injection port closes one edge after quiesce, and idle_q adds
        // another. A frame begun in that edge would be missed before the
        // fourth edge, where the flag is first trusted.
        S_QUIESCE: begin
          if (settle_q == '0 && idle_q) begin
            state_q     <= S_ENTER;
            bist_mode_q <= 1'b1;
          end
        end

        S_ENTER: begin
          state_q      <= S_ARM;
          bist_start_q <= 1'b1;
        end

        // The done flags of the last run stay high until the banks have
        // taken the start. The run is timed from their fall.
        S_ARM: begin
          if (none_done_q) begin
            state_q <= S_RUN;
          end
        end

        S_RUN: begin
          if (all_done_q) begin
            state_q             <= S_IDLE;
            bist_mode_q         <= 1'b0;
            quiesce_q           <= 1'b0;
            busy_q              <= 1'b0;
            done_q              <= 1'b1;
            slots_invalidated_q <= 1'b1;
          end
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // Loaded only at the end of a run, while done is low, and then held. The
  // TAP reads them under its synchronized copy of done.
  logic result_load;

  assign result_load = (state_q == S_RUN) && all_done_q;

  always_ff @(posedge clk) begin
    if (result_load) begin
      fail      <= bist_fail;
      fail_addr <= bist_fail_addr;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // A scanned bist_mode_q must not switch the collars during capture
  assign bist_mode         = bist_mode_q & ~scan_mode;
  assign bist_start        = bist_start_q;
  assign quiesce           = quiesce_q;
  assign busy              = busy_q;
  assign done              = done_q;
  assign pass              = ~|fail;
  assign owner             = owner_q;
  assign slots_invalidated = slots_invalidated_q;
  assign run_toggle        = run_toggle_q;
  assign reject_toggle     = reject_toggle_q;

endmodule
