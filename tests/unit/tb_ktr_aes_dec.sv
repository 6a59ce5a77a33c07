// ============================================================================
// tb_ktr_aes_dec.sv : unit testbench of the AES-256 decryption engine
// ============================================================================

module tb_ktr_aes_dec;

  import ktr_unit_aes_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         key_load;
  logic [255:0] key;
  logic         key_valid;
  logic         start;
  logic [127:0] cipher;
  logic         done;
  logic [127:0] plain;

  int errors = 0;

  always #5 clk = ~clk;

  ktr_aes_dec u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_load  (key_load),
    .key       (key),
    .key_valid (key_valid),
    .start     (start),
    .cipher    (cipher),
    .done      (done),
    .plain     (plain)
  );

  // ---------------------------------------------------------------------------
  // Known answers
  // ---------------------------------------------------------------------------

  // FIPS-197, Appendix A.3 (w[52] to w[59]) and Appendix C.3
  localparam bit [255:0] A3_KEY   = 256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4;
  localparam bit [255:0] A3_LAST  = 256'hcafaaae3e4d59b349adf6acebd10190dfe4890d1e6188d0b046df344706c631e;
  localparam bit [255:0] C3_KEY   = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam bit [127:0] C3_PLAIN = 128'h00112233445566778899aabbccddeeff;
  localparam bit [127:0] C3_CIPHER = 128'h8ea2b7ca516745bfeafc49904b496089;

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  // Stimulus changes on the falling edge
  task automatic load_key(input bit [255:0] value, output int cycles);
    key      = value;
    key_load = 1'b1;
    @(negedge clk);
    key_load = 1'b0;
    key      = 'x;
    cycles   = 1;
    while (!key_valid) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic decrypt(input bit [127:0] value, output bit [127:0] result, output int cycles);
    cipher = value;
    start  = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    cipher = 'x;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    result = plain;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %s", message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    bit [127:0] result;
    bit [255:0] random_key;
    bit [127:0] random_block;
    bit [255:0] last_words;
    int         expand_cycles;
    int         block_cycles;

    build_sbox();
    check(encrypt(C3_KEY, C3_PLAIN) == C3_CIPHER, "model does not match FIPS-197 C.3");

    rst_n    = 1'b0;
    key_load = 1'b0;
    start    = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Expansion of the A.3 key
    load_key(A3_KEY, expand_cycles);
    decrypt(128'h0, result, block_cycles);
    for (int k = 0; k < 8; k++)
      last_words[255 - 32*k -: 32] = u_dut.last_words[k];
    check(last_words == A3_LAST, $sformatf("A.3 w[52..59] %h", last_words));

    // Decryption of the C.3 cipher text
    load_key(C3_KEY, expand_cycles);
    decrypt(C3_CIPHER, result, block_cycles);
    check(result == C3_PLAIN, $sformatf("C.3 plain text %h", result));

    // Back-to-back blocks under random keys
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++)
        random_key[32*i +: 32] = $urandom;
      load_key(random_key, expand_cycles);
      for (int b = 0; b < 6; b++) begin
        for (int i = 0; i < 4; i++)
          random_block[32*i +: 32] = $urandom;
        decrypt(encrypt(random_key, random_block), result, block_cycles);
        check(result == random_block, $sformatf("random key %0d block %0d", k, b));
      end
    end

    $display("FIGURE expand_cycles %0d", expand_cycles);
    $display("FIGURE block_cycles %0d", block_cycles);
    if (errors != 0)
      $fatal(1, "tb_ktr_aes_dec: %0d errors", errors);
    $display("tb_ktr_aes_dec: PASS");
    $finish;
  end

endmodule
