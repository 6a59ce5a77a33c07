// ============================================================================
// ktr_pkg.sv : sizes, codes and types of the key-tag resolver
// ============================================================================

package ktr_pkg;

  // Sizing
  localparam int SLOTS        = 48;                     // slots per bank (24, 32, 40 or 48)
  localparam int BANKS        = 8;
  localparam int PORTS        = 4;
  localparam int MACROS       = SLOTS / 8;              // fakeram_256x128 per bank
  localparam int SLOT_W       = $clog2(SLOTS);
  localparam int TAGS         = BANKS * SLOTS;
  localparam int ROUND_KEYS   = 30;                     // 15 tweak, then 15 data
  localparam int WORDS_PER_SLOT = (ROUND_KEYS + MACROS - 1) / MACROS;
  localparam int MACRO_AW     = 8;
  localparam int MACRO_WORDS  = 256;
  localparam int QUEUE_DEPTH  = 8;
  localparam int STREAM_BEATS = 30;
  localparam int MACRO_SEL_W  = (MACROS > 1) ? $clog2(MACROS) : 1;
  localparam int INDEX_W      = $clog2(ROUND_KEYS);     // round-key index on the update port

  // Field widths
  localparam int TAG_W  = 16;
  localparam int NSID_W = 32;
  localparam int CMD_W  = 12;
  localparam int GEN_W  = 8;
  localparam int CNT_W  = 16;
  localparam int KEY_W  = 128;
  localparam int STS_W  = 58;

  // Response status codes
  localparam logic [2:0] ST_OK          = 3'd0;
  localparam logic [2:0] ST_UNSUPPORTED = 3'd1;
  localparam logic [2:0] ST_INVALID     = 3'd2;
  localparam logic [2:0] ST_NSID        = 3'd3;
  localparam logic [2:0] ST_COUNT       = 3'd4;
  localparam logic [2:0] ST_BUSY        = 3'd5;

  // Slot update operations
  localparam logic [1:0] UPD_BEGIN      = 2'd0;
  localparam logic [1:0] UPD_WRITE      = 2'd1;
  localparam logic [1:0] UPD_COMMIT     = 2'd2;
  localparam logic [1:0] UPD_INVALIDATE = 2'd3;

  // Direction
  localparam logic DIR_WRITE = 1'b0;                    // encryption order
  localparam logic DIR_READ  = 1'b1;                    // data key in decryption order

  localparam logic [CNT_W-1:0] COUNT_MAX = '1;

  // Top-level widths
  localparam int BANK_W      = $clog2(BANKS);
  localparam int PORT_W      = $clog2(PORTS);
  localparam int BIST_FAIL_W = BANKS * MACROS;
  localparam int BIST_ADDR_W = BANKS * MACROS * MACRO_AW;

  // Key injection
  localparam int INJ_BEATS       = 11;                  // header, then C0 to C9
  localparam int WRAP_SEMIBLOCKS = 9;                   // unwrapped header and two keys

  // Injection failure reasons
  localparam logic [1:0] FAIL_INTEGRITY = 2'd0;
  localparam logic [1:0] FAIL_TAG       = 2'd1;
  localparam logic [1:0] FAIL_HEADER    = 2'd2;
  localparam logic [1:0] FAIL_FRAMING   = 2'd3;

endpackage
