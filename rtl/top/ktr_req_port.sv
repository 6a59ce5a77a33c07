// ============================================================================
// ktr_req_port.sv : requester port registers and tag decode
// ============================================================================

module ktr_req_port
  import ktr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                quiesce,

  // Request port
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [TAG_W-1:0]    req_tag,
  input  logic [NSID_W-1:0]   req_nsid,
  input  logic                req_dir,
  input  logic [CMD_W-1:0]    req_cmd,

  // Held request
  output logic                held_valid,
  output logic                held_unsupported,
  output logic [BANKS-1:0]    held_bank,
  output logic [SLOT_W-1:0]   held_slot,
  output logic [NSID_W-1:0]   held_nsid,
  output logic                held_dir,
  output logic [CMD_W-1:0]    held_cmd,
  input  logic                held_take,

  // Completion port
  input  logic                cpl_valid,
  output logic                cpl_ready,
  input  logic [TAG_W-1:0]    cpl_tag,

  // Held completion
  output logic                release_valid,
  output logic                release_unsupported,
  output logic [BANKS-1:0]    release_bank,
  output logic [SLOT_W-1:0]   release_slot,
  input  logic                release_take,

  // Response beat from the crossbar
  input  logic                beat_valid,
  input  logic [KEY_W-1:0]    beat_key,
  input  logic [CMD_W-1:0]    beat_cmd,
  input  logic                beat_last,
  input  logic                beat_error,
  input  logic [2:0]          beat_status,
  input  logic [GEN_W-1:0]    beat_gen,

  // Response port
  output logic                rsp_valid,
  output logic [KEY_W-1:0]    rsp_key,
  output logic [CMD_W-1:0]    rsp_cmd,
  output logic                rsp_last,
  output logic                rsp_error,
  output logic [2:0]          rsp_status,
  output logic [GEN_W-1:0]    rsp_gen
);

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic req_full_q;
  logic req_accept;

  assign req_ready  = rst_n & ~quiesce & ~req_full_q;
  assign req_accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_full_q <= 1'b0;
    end else if (req_accept) begin
      req_full_q <= 1'b1;
    end else if (held_take) begin
      req_full_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_accept) begin
      held_unsupported <= req_tag >= TAG_W'(TAGS);
      held_bank        <= BANKS'(1) << req_tag[BANK_W-1:0];
      held_slot        <= req_tag[BANK_W +: SLOT_W];
      held_nsid        <= req_nsid;
      held_dir         <= req_dir;
      held_cmd         <= req_cmd;
    end
  end

  assign held_valid = req_full_q;

  // ==========================================================================
  // Completion register
  // ==========================================================================

  logic cpl_full_q;
  logic cpl_accept;

  assign cpl_ready  = rst_n & ~cpl_full_q;
  assign cpl_accept = cpl_valid & cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_full_q <= 1'b0;
    end else if (cpl_accept) begin
      cpl_full_q <= 1'b1;
    end else if (release_take) begin
      cpl_full_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_accept) begin
      release_unsupported <= cpl_tag >= TAG_W'(TAGS);
      release_bank        <= BANKS'(1) << cpl_tag[BANK_W-1:0];
      release_slot        <= cpl_tag[BANK_W +: SLOT_W];
    end
  end

  assign release_valid = cpl_full_q;

  // ==========================================================================
  // Response output register
  // ==========================================================================

  logic rsp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_key    <= beat_key;
    rsp_cmd    <= beat_cmd;
    rsp_last   <= beat_last;
    rsp_error  <= beat_error;
    rsp_status <= beat_status;
    rsp_gen    <= beat_gen;
  end

  // Valid and ready fall one edge ahead of the synchronous reset to keep
  // transfers away from registers that are being cleared.
  assign rsp_valid = rsp_valid_q & rst_n;

endmodule
