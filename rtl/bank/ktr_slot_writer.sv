// ============================================================================
// ktr_slot_writer.sv : update holding register and replacement control
// ============================================================================

module ktr_slot_writer
  import ktr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_mode,

  // Slot update port
  input  logic                 upd_valid,
  output logic                 upd_ready,
  input  logic [1:0]           upd_op,
  input  logic [SLOT_W-1:0]    upd_slot,
  input  logic [INDEX_W-1:0]   upd_index,
  input  logic [KEY_W-1:0]     upd_data,
  input  logic [NSID_W-1:0]    upd_nsid,
  output logic                 upd_drained,

  // Round-key write
  output logic                 write_request,
  output logic [SLOT_W-1:0]    write_slot,
  output logic [INDEX_W-1:0]   write_index,
  output logic [KEY_W-1:0]     write_data,
  input  logic                 write_grant,

  // Slot operation
  output logic                 control_valid,
  output logic [1:0]           control_op,
  output logic [SLOT_W-1:0]    control_slot,
  output logic [NSID_W-1:0]    control_nsid,

  // Drain inputs
  output logic [SLOT_W-1:0]    pending_slot,
  input  logic                 pending_count_zero,
  input  logic                 stream_active,
  input  logic [SLOT_W-1:0]    stream_slot,
  input  logic                 sweep_valid,

  output logic                 busy
);

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------

  logic              take;
  logic              held;
  logic              held_next;
  logic              leave;
  logic              hold_clk;
  logic [1:0]        hold_op;
  logic [SLOT_W-1:0] hold_slot;
  logic [NSID_W-1:0] hold_nsid;

  assign take = upd_valid && upd_ready;

  ktr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // The macro samples write_data one edge after the write leaves, and
  // upd_ready keeps the register from being refilled before that edge.
  always_ff @(posedge hold_clk) begin
    hold_op     <= upd_op;
    hold_slot   <= upd_slot;
    write_index <= upd_index;
    write_data  <= upd_data;
    hold_nsid   <= upd_nsid;
  end

  // --------------------------------------------------------------------------
  // Operation decode
  // --------------------------------------------------------------------------

  logic held_begin;
  logic held_write;
  logic held_end;
  logic index_valid;
  logic finish;

  assign held_begin  = held && (hold_op == UPD_BEGIN);
  assign held_write  = held && (hold_op == UPD_WRITE);
  assign held_end    = held && ((hold_op == UPD_COMMIT) || (hold_op == UPD_INVALIDATE));
  assign index_valid = (write_index < INDEX_W'(ROUND_KEYS));
  assign finish      = held_end && upd_drained;

  // Writes wait during MBIST, when the collars do not pass them to the macros.
  assign write_request = held_write && index_valid && !bist_mode;
  assign write_slot    = hold_slot;

  assign leave     = held_begin || (held_write && (write_grant || !index_valid)) || finish;
  assign held_next = take || (held && !leave);

  assign control_valid = held_begin || finish;
  assign control_op    = hold_op;
  assign control_slot  = held_begin ? hold_slot : pending_slot;
  assign control_nsid  = hold_nsid;

  // --------------------------------------------------------------------------
  // Replacement state
  // --------------------------------------------------------------------------

  logic active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held        <= 1'b0;
      upd_ready   <= 1'b0;
      active      <= 1'b0;
      upd_drained <= 1'b0;
    end else begin
      held        <= held_next;
      upd_ready   <= !held_next;
      if (held_begin) begin
        active <= 1'b1;
      end else if (finish || sweep_valid) begin
        active <= 1'b0;
      end
      upd_drained <= active && !finish && !sweep_valid && pending_count_zero
                     && !(stream_active && (stream_slot == pending_slot));
    end
  end

  always_ff @(posedge clk) begin
    if (held_begin) begin
      pending_slot <= hold_slot;
    end
  end

  assign busy = take || held || active;

endmodule
