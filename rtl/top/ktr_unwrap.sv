// ============================================================================
// ktr_unwrap.sv : RFC 3394 key unwrap and frame checks
// ============================================================================

module ktr_unwrap
  import ktr_pkg::*;
#(
  parameter int SEMIBLOCKS = WRAP_SEMIBLOCKS
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [255:0]                kek,

  input  logic                        frame_valid,
  output logic                        frame_ready,
  input  logic [63:0]                 frame_header,
  input  logic [64*SEMIBLOCKS+63:0]   frame_wrapped,
  input  logic                        frame_bad,

  output logic                        key_valid,
  input  logic                        key_ready,
  output logic [15:0]                 key_tag,
  output logic [31:0]                 key_nsid,
  output logic [255:0]                key_tweak,
  output logic [255:0]                key_data,

  output logic                        fail_valid,
  output logic [1:0]                  fail_reason,
  output logic [15:0]                 fail_tag,
  output logic                        busy
);

  localparam logic [63:0] INITIAL_VALUE = 64'hA6A6_A6A6_A6A6_A6A6;
  localparam int          BLOCKS        = 6 * SEMIBLOCKS;
  localparam int          BLOCK_W       = $clog2(BLOCKS + 1);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    BLOCK,
    CHECK,
    HOLD
  } phase_t;

  phase_t                      phase;
  logic [63:0]                 header;
  logic [63:0]                 integrity;
  logic [SEMIBLOCKS:1][63:0]   semiblock;
  logic [BLOCK_W-1:0]          block_count;

  logic                        accept;
  logic                        tag_supported;
  logic                        engine_load;
  logic                        engine_valid;
  logic                        engine_start;
  logic                        engine_done;
  logic [127:0]                engine_plain;

  // ---------------------------------------------------------------------------
  // Frame intake
  // ---------------------------------------------------------------------------

  assign frame_ready   = phase == IDLE;
  assign accept        = frame_valid && frame_ready;
  assign tag_supported = frame_header[63:48] < 16'(TAGS);
  assign engine_load   = accept && !frame_bad && tag_supported;

  // ---------------------------------------------------------------------------
  // Decryption engine
  // ---------------------------------------------------------------------------

  // Block input is (A ^ t) | R[i], with t = block_count going 6n down to 1
  assign engine_start = phase == LAUNCH && engine_valid;

  ktr_aes_dec u_aes_dec (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_load  (engine_load),
    .key       (kek),
    .key_valid (engine_valid),
    .start     (engine_start),
    .cipher    ({integrity ^ 64'(block_count), semiblock[SEMIBLOCKS]}),
    .done      (engine_done),
    .plain     (engine_plain)
  );

  // ---------------------------------------------------------------------------
  // Semiblock registers
  // ---------------------------------------------------------------------------

  // semiblock[SEMIBLOCKS] is R[i] of the next block. The result goes in at
  // semiblock[1], so after every pass of n blocks semiblock[k] is R[k] again.
  always_ff @(posedge clk) begin
    if (accept) begin
      header      <= frame_header;
      integrity   <= frame_wrapped[64*SEMIBLOCKS +: 64];
      block_count <= BLOCK_W'(BLOCKS);
      for (int k = 1; k <= SEMIBLOCKS; k++)
        semiblock[k] <= frame_wrapped[64*(SEMIBLOCKS - k) +: 64];
    end else if (phase == BLOCK && engine_done) begin
      integrity   <= engine_plain[127:64];
      block_count <= block_count - 1'b1;
      semiblock   <= {semiblock[SEMIBLOCKS-1:1], engine_plain[63:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // A framing error wins over a bad tag, and neither starts an unwrap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= IDLE;
      fail_valid  <= 1'b0;
      fail_reason <= FAIL_INTEGRITY;
      fail_tag    <= '0;
    end else begin
      fail_valid <= 1'b0;
      case (phase)
        IDLE: begin
          if (accept && frame_bad) begin
            fail_valid  <= 1'b1;
            fail_reason <= FAIL_FRAMING;
            fail_tag    <= frame_header[63:48];
          end else if (accept && !tag_supported) begin
            fail_valid  <= 1'b1;
            fail_reason <= FAIL_TAG;
            fail_tag    <= frame_header[63:48];
          end else if (accept) begin
            phase <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (engine_valid)
            phase <= BLOCK;
        end
        BLOCK: begin
          if (engine_done && block_count == BLOCK_W'(1))
            phase <= CHECK;
          else if (engine_done)
            phase <= LAUNCH;
        end
        CHECK: begin
          if (integrity != INITIAL_VALUE) begin
            phase       <= IDLE;
            fail_valid  <= 1'b1;
            fail_reason <= FAIL_INTEGRITY;
            fail_tag    <= header[63:48];
          end else if (semiblock[1] != header) begin
            phase       <= IDLE;
            fail_valid  <= 1'b1;
            fail_reason <= FAIL_HEADER;
            fail_tag    <= header[63:48];
          end else begin
            phase <= HOLD;
          end
        end
        HOLD: begin
          if (key_ready)
            phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Key outputs
  // ---------------------------------------------------------------------------

  // P2 to P5 carry the tweak key and P6 to P9 the data key. A shorter wrap
  // puts its last four semiblocks on key_data.
  assign key_valid = phase == HOLD;
  assign key_tag   = header[63:48];
  assign key_nsid  = header[31:0];

  for (genvar k = 0; k < 4; k++) begin : g_key_data
    assign key_data[255 - 64*k -: 64] = semiblock[SEMIBLOCKS - 3 + k];
  end

  if (SEMIBLOCKS >= 8) begin : g_tweak
    for (genvar k = 0; k < 4; k++) begin : g_key_tweak
      assign key_tweak[255 - 64*k -: 64] = semiblock[SEMIBLOCKS - 7 + k];
    end
  end else begin : g_no_tweak
    assign key_tweak = '0;
  end

  assign busy = phase != IDLE;

endmodule
