// ============================================================================
// ktr_inject.sv : injection stream frame buffer
// ============================================================================

module ktr_inject
  import ktr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         inj_valid,
  output logic         inj_ready,
  input  logic [63:0]  inj_data,
  input  logic         inj_last,
  input  logic [255:0] kek,
  input  logic         quiesce,

  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [63:0]  frame_header,
  output logic [639:0] frame_wrapped,
  output logic [255:0] frame_kek,
  output logic         frame_bad,
  output logic         busy
);

  localparam int BEAT_W = $clog2(INJ_BEATS);

  logic [BEAT_W-1:0] beat;
  logic [BEAT_W-1:0] beat_next;
  logic              accept;
  logic              frame_end;
  logic              frame_valid_next;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  assign accept    = inj_valid && inj_ready;
  assign frame_end = accept && (inj_last || beat == BEAT_W'(INJ_BEATS - 1));

  assign frame_valid_next = frame_end || (frame_valid && !frame_ready);

  always_comb begin
    beat_next = beat;
    if (frame_end)
      beat_next = '0;
    else if (accept)
      beat_next = beat + 1'b1;
  end

  // Ready is held through a started frame, so quiesce only acts between frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat        <= '0;
      frame_valid <= 1'b0;
      frame_bad   <= 1'b0;
      inj_ready   <= 1'b0;
    end else begin
      beat        <= beat_next;
      frame_valid <= frame_valid_next;
      inj_ready   <= !frame_valid_next && (beat_next != '0 || !quiesce);
      if (frame_end)
        frame_bad <= !inj_last || beat != BEAT_W'(INJ_BEATS - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame registers
  // ---------------------------------------------------------------------------

  // The KEK is taken with the header beat, so a KEK written later only
  // applies to later frames
  always_ff @(posedge clk) begin
    if (accept && beat == '0) begin
      frame_header <= inj_data;
      frame_kek    <= kek;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && beat != '0)
      frame_wrapped <= {frame_wrapped[575:0], inj_data};
  end

  assign busy = frame_valid || beat != '0;

endmodule
