// ============================================================================
// tb_ktr_unwrap_rfc.sv : unit testbench of the unwrap on RFC 3394 vectors
// ============================================================================

module tb_ktr_unwrap_rfc;

  import ktr_pkg::*;
  import ktr_unit_aes_pkg::*;

  localparam int SEMIBLOCKS = 4;

  logic                      clk = 1'b0;
  logic                      rst_n;
  logic [255:0]              kek;
  logic                      frame_valid;
  logic                      frame_ready;
  logic [63:0]               frame_header;
  logic [64*SEMIBLOCKS+63:0] frame_wrapped;
  logic                      frame_bad;
  logic                      key_valid;
  logic                      key_ready;
  logic [15:0]               key_tag;
  logic [31:0]               key_nsid;
  logic [255:0]              key_tweak;
  logic [255:0]              key_data;
  logic                      fail_valid;
  logic [1:0]                fail_reason;
  logic [15:0]               fail_tag;
  logic                      busy;

  int errors = 0;

  always #5 clk = ~clk;

  ktr_unwrap #(
    .SEMIBLOCKS (SEMIBLOCKS)
  ) u_dut (.*);

  // ---------------------------------------------------------------------------
  // Known answer
  // ---------------------------------------------------------------------------

  // RFC 3394, section 4.6: 256 bits of key data with a 256-bit KEK
  localparam bit [255:0] RFC_KEK  = 256'h000102030405060708090A0B0C0D0E0F101112131415161718191A1B1C1D1E1F;
  localparam bit [255:0] RFC_DATA = 256'h00112233445566778899AABBCCDDEEFF000102030405060708090A0B0C0D0E0F;
  localparam bit [319:0] RFC_WRAP = 320'h28C9F404C4B810F4CBCCB35CFB87F8263F5786E2D80ED326CBC7F0E71A99F43BFB988B9B7A02DD21;

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %s", message);
    end
  endtask

  // The first plaintext semiblock stands in for the header, so the frame
  // passes the header check when the unwrap is right
  task automatic unwrap(input bit [319:0] wrapped, input bit [63:0] header, output bit good,
                        output bit [1:0] reason, output int cycles);
    kek           = RFC_KEK;
    frame_header  = header;
    frame_wrapped = wrapped;
    frame_bad     = 1'b0;
    frame_valid   = 1'b1;
    while (!frame_ready)
      @(negedge clk);
    @(negedge clk);
    frame_valid   = 1'b0;
    frame_wrapped = 'x;
    kek           = 'x;
    cycles        = 1;
    while (!key_valid && !fail_valid && cycles < 10000) begin
      @(negedge clk);
      cycles++;
    end
    good   = key_valid;
    reason = fail_reason;
    check(key_valid || fail_valid, "no outcome");
    if (key_valid) begin
      key_ready = 1'b1;
      @(negedge clk);
      key_ready = 1'b0;
      check(!key_valid && !busy, "key held after key_ready");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    semiblock_t plain [$];
    semiblock_t wrapped [$];
    bit [319:0] model_wrap;
    bit         good;
    bit [1:0]   reason;
    int         cycles;

    build_sbox();
    for (int i = 0; i < SEMIBLOCKS; i++)
      plain.push_back(RFC_DATA[255 - 64*i -: 64]);
    wrap(RFC_KEK, plain, wrapped);
    foreach (wrapped[i])
      model_wrap[319 - 64*i -: 64] = wrapped[i];
    check(model_wrap == RFC_WRAP, "model does not match RFC 3394 section 4.6");

    rst_n       = 1'b0;
    frame_valid = 1'b0;
    key_ready   = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Section 4.6
    unwrap(RFC_WRAP, RFC_DATA[255:192], good, reason, cycles);
    check(good, "RFC 3394 section 4.6 rejected");
    check(key_data == RFC_DATA, $sformatf("key data %h", key_data));
    check(key_tag == RFC_DATA[255:240] && key_nsid == RFC_DATA[223:192], "tag or namespace");
    $display("FIGURE unwrap_cycles_n4 %0d", cycles);

    // One bit off in each semiblock, then the header
    for (int i = 0; i <= SEMIBLOCKS; i++) begin
      unwrap(RFC_WRAP ^ (320'h1 << (64*i + i)), RFC_DATA[255:192], good, reason, cycles);
      check(!good && reason == FAIL_INTEGRITY, $sformatf("semiblock %0d corrupted, reason %0d",
                                                         i, reason));
    end
    unwrap(RFC_WRAP, RFC_DATA[255:192] ^ 64'h1, good, reason, cycles);
    check(!good && reason == FAIL_HEADER, $sformatf("header mismatch, reason %0d", reason));

    if (errors != 0)
      $fatal(1, "tb_ktr_unwrap_rfc: %0d errors", errors);
    $display("tb_ktr_unwrap_rfc: PASS");
    $finish;
  end

endmodule
