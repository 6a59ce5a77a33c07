// ============================================================================
// ktr_keyexp.sv : key expansion and slot replacement sequence
// ============================================================================

module ktr_keyexp
  import ktr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              key_valid,
  output logic              key_ready,
  input  logic [15:0]       key_tag,
  input  logic [31:0]       key_nsid,
  input  logic [255:0]      key_tweak,
  input  logic [255:0]      key_data,

  input  logic              inv_valid,
  output logic              inv_ready,
  input  logic [15:0]       inv_tag,

  output logic [BANKS-1:0]  upd_valid,
  input  logic [BANKS-1:0]  upd_ready,
  output logic [1:0]        upd_op,
  output logic [SLOT_W-1:0] upd_slot,
  output logic [4:0]        upd_index,
  output logic [127:0]      upd_data,
  output logic [31:0]       upd_nsid,
  input  logic [BANKS-1:0]  upd_drained,

  output logic              commit_valid,
  output logic [15:0]       commit_tag,
  output logic              inv_done,
  output logic              inv_reject,
  output logic              busy
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    DRAIN,
    WRITE,
    FINISH,
    RELEASE
  } phase_t;

  // upd_drained may still show the bank's previous replacement for a few
  // cycles after BEGIN is taken, so it is ignored for that long
  localparam int DRAIN_DELAY = 3;

  phase_t             phase;
  logic               injecting;
  logic [BANK_W-1:0]  bank;
  logic [1:0]         delay;
  logic [3:0]         round;
  logic [7:0][31:0]   window;

  logic               inv_supported;
  logic               key_supported;
  logic               start_invalidate;
  logic               start_inject;
  logic               handshake;
  logic               drained;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  // An INVALIDATE is taken first when both wait
  assign inv_ready     = phase == IDLE;
  assign key_ready     = phase == RELEASE;
  assign inv_supported = inv_tag < 16'(TAGS);
  assign key_supported = key_tag < 16'(TAGS);

  assign start_invalidate = phase == IDLE && inv_valid && inv_supported;
  assign start_inject     = phase == IDLE && !inv_valid && key_valid;

  assign handshake = |(upd_valid & upd_ready);
  assign drained   = upd_drained[bank];

  // ---------------------------------------------------------------------------
  // Round keys
  // ---------------------------------------------------------------------------

  // window[k] holds w[4r+k] while round key r is offered on upd_data
  logic [31:0]      sub_word;
  logic [31:0]      schedule_mix;
  logic [7:0]       round_constant;
  logic [3:0][31:0] next_words;

  for (genvar b = 0; b < 4; b++) begin : g_sbox
    ktr_sbox u_sbox (
      .in  (window[7][8*b +: 8]),
      .out (sub_word[8*b +: 8])
    );
  end

  assign round_constant = 8'h01 << round[3:1];
  assign schedule_mix   = round[0] ? sub_word
                                   : {sub_word[23:0], sub_word[31:24]} ^ {round_constant, 24'h0};

  assign next_words[0] = window[0] ^ schedule_mix;
  assign next_words[1] = window[1] ^ next_words[0];
  assign next_words[2] = window[2] ^ next_words[1];
  assign next_words[3] = window[3] ^ next_words[2];

  always_ff @(posedge clk) begin
    if (start_inject) begin
      for (int k = 0; k < 8; k++)
        window[k] <= key_tweak[255 - 32*k -: 32];
    end else if (phase == WRITE && handshake && round == 4'd14) begin
      for (int k = 0; k < 8; k++)
        window[k] <= key_data[255 - 32*k -: 32];
    end else if (phase == WRITE && handshake) begin
      window <= {next_words, window[7:4]};
    end
  end

  assign upd_data = {window[0], window[1], window[2], window[3]};

  // ---------------------------------------------------------------------------
  // Update sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase        <= IDLE;
      injecting    <= 1'b0;
      bank         <= '0;
      delay        <= '0;
      round        <= '0;
      upd_valid    <= '0;
      upd_op       <= UPD_BEGIN;
      upd_slot     <= '0;
      upd_index    <= '0;
      commit_valid <= 1'b0;
      inv_done     <= 1'b0;
      inv_reject   <= 1'b0;
    end else begin
      commit_valid <= 1'b0;
      inv_done     <= 1'b0;
      inv_reject   <= 1'b0;
      case (phase)
        IDLE: begin
          if (inv_valid && !inv_supported) begin
            inv_reject <= 1'b1;
          end else if (start_invalidate) begin
            phase           <= START;
            injecting       <= 1'b0;
            bank            <= inv_tag[BANK_W-1:0];
            upd_slot        <= inv_tag[BANK_W +: SLOT_W];
            upd_op          <= UPD_BEGIN;
            upd_valid       <= '0;
            upd_valid[inv_tag[BANK_W-1:0]] <= 1'b1;
          end else if (start_inject && !key_supported) begin
            phase <= RELEASE;
          end else if (start_inject) begin
            phase           <= START;
            injecting       <= 1'b1;
            bank            <= key_tag[BANK_W-1:0];
            upd_slot        <= key_tag[BANK_W +: SLOT_W];
            upd_op          <= UPD_BEGIN;
            upd_valid       <= '0;
            upd_valid[key_tag[BANK_W-1:0]] <= 1'b1;
          end
        end
        START: begin
          if (handshake) begin
            phase     <= DRAIN;
            delay     <= 2'(DRAIN_DELAY);
            upd_valid <= '0;
          end
        end
        DRAIN: begin
          if (delay != '0) begin
            delay <= delay - 1'b1;
          end else if (drained && injecting) begin
            phase           <= WRITE;
            round           <= '0;
            upd_op          <= UPD_WRITE;
            upd_index       <= '0;
            upd_valid[bank] <= 1'b1;
          end else if (drained) begin
            phase           <= FINISH;
            upd_op          <= UPD_INVALIDATE;
            upd_valid[bank] <= 1'b1;
          end
        end
        WRITE: begin
          if (handshake && upd_index == 5'(ROUND_KEYS - 1)) begin
            phase  <= FINISH;
            upd_op <= UPD_COMMIT;
          end else if (handshake) begin
            upd_index <= upd_index + 1'b1;
            round     <= (round == 4'd14) ? 4'd0 : round + 1'b1;
          end
        end
        FINISH: begin
          if (handshake && injecting) begin
            phase        <= RELEASE;
            upd_valid    <= '0;
            commit_valid <= 1'b1;
          end else if (handshake) begin
            phase     <= IDLE;
            upd_valid <= '0;
            inv_done  <= 1'b1;
          end
        end
        RELEASE: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_inject)
      upd_nsid <= key_nsid;
  end

  // The unwrap holds its key until key_ready, so the tag is still valid
  assign commit_tag = key_tag;

  assign busy = phase != IDLE;

endmodule
