// ============================================================================
// ktr_aes_pkg.sv : AES-256 and RFC 3394 key wrap reference
// ============================================================================

package ktr_aes_pkg;

  typedef bit [127:0] block_t;
  typedef bit [255:0] key256_t;
  typedef bit [63:0]  semiblock_t;
  typedef bit [31:0]  word_t;
  typedef bit [7:0]   state_t      [16];
  typedef block_t     round_keys_t [15];
  typedef block_t     stream_t     [30];
  typedef semiblock_t semiblocks_t [$];

  localparam semiblock_t WRAP_IV = 64'hA6A6_A6A6_A6A6_A6A6;

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  // Built once by aes_model::self_test(), which every run calls first
  bit [7:0] sbox_table     [256];
  bit [7:0] inv_sbox_table [256];
  bit [7:0] mul_table      [16][256];

  // Loops bound by this variable stay rolled in the simulator's generated
  // code, which would otherwise grow by about four times
  int       rounds = 14;

  function automatic bit [7:0] xtime(bit [7:0] a);
    return a[7] ? ((a << 1) ^ 8'h1b) : (a << 1);
  endfunction

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    bit [7:0] product;
    bit [7:0] power;
    product = 8'h00;
    power   = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ power;
      power = xtime(power);
    end
    return product;
  endfunction

  function automatic void build_tables();
    bit [7:0] inverse;
    bit [7:0] s;
    for (int x = 0; x < 256; x++) begin
      inverse = 8'h00;
      for (int y = 1; y < 256; y++)
        if (gf_mul(8'(x), 8'(y)) == 8'h01)
          inverse = 8'(y);
      s = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]} ^
          {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
      sbox_table[x]     = s;
      inv_sbox_table[s] = 8'(x);
      for (int m = 0; m < 16; m++)
        mul_table[m][x] = gf_mul(8'(x), 8'(m));
    end
  endfunction

  // --------------------------------------------------------------------------
  // State conversion, byte 0 in [127:120], byte r + 4c in row r of column c
  // --------------------------------------------------------------------------

  function automatic state_t to_state(block_t block);
    state_t s;
    for (int i = 0; i < 16; i++)
      s[i] = block[127 - 8 * i -: 8];
    return s;
  endfunction

  function automatic block_t from_state(state_t s);
    block_t block;
    for (int i = 0; i < 16; i++)
      block[127 - 8 * i -: 8] = s[i];
    return block;
  endfunction

  // --------------------------------------------------------------------------
  // Rounds
  // --------------------------------------------------------------------------

  function automatic state_t forward_round(state_t s, bit mix);
    state_t t;
    state_t u;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        t[r + 4 * c] = sbox_table[s[r + 4 * ((c + r) % 4)]];
    if (!mix)
      return t;
    for (int c = 0; c < 4; c++) begin
      u[4 * c + 0] = mul_table[2][t[4 * c]] ^ mul_table[3][t[4 * c + 1]] ^ t[4 * c + 2] ^ t[4 * c + 3];
      u[4 * c + 1] = t[4 * c] ^ mul_table[2][t[4 * c + 1]] ^ mul_table[3][t[4 * c + 2]] ^ t[4 * c + 3];
      u[4 * c + 2] = t[4 * c] ^ t[4 * c + 1] ^ mul_table[2][t[4 * c + 2]] ^ mul_table[3][t[4 * c + 3]];
      u[4 * c + 3] = mul_table[3][t[4 * c]] ^ t[4 * c + 1] ^ t[4 * c + 2] ^ mul_table[2][t[4 * c + 3]];
    end
    return u;
  endfunction

  function automatic state_t inv_mix(state_t s);
    state_t u;
    for (int c = 0; c < 4; c++) begin
      u[4 * c + 0] = mul_table[14][s[4 * c]] ^ mul_table[11][s[4 * c + 1]] ^
                     mul_table[13][s[4 * c + 2]] ^ mul_table[9][s[4 * c + 3]];
      u[4 * c + 1] = mul_table[9][s[4 * c]] ^ mul_table[14][s[4 * c + 1]] ^
                     mul_table[11][s[4 * c + 2]] ^ mul_table[13][s[4 * c + 3]];
      u[4 * c + 2] = mul_table[13][s[4 * c]] ^ mul_table[9][s[4 * c + 1]] ^
                     mul_table[14][s[4 * c + 2]] ^ mul_table[11][s[4 * c + 3]];
      u[4 * c + 3] = mul_table[11][s[4 * c]] ^ mul_table[13][s[4 * c + 1]] ^
                     mul_table[9][s[4 * c + 2]] ^ mul_table[14][s[4 * c + 3]];
    end
    return u;
  endfunction

  // InvSubBytes and InvShiftRows, then InvMixColumns unless last
  function automatic state_t inverse_round(state_t s, bit mix);
    state_t t;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        t[r + 4 * ((c + r) % 4)] = inv_sbox_table[s[r + 4 * c]];
    return mix ? inv_mix(t) : t;
  endfunction

  function automatic block_t inv_mix_columns(block_t block);
    return from_state(inv_mix(to_state(block)));
  endfunction

  // --------------------------------------------------------------------------
  // AES-256 key expansion (FIPS-197, section 5.2)
  // --------------------------------------------------------------------------

  function automatic word_t sub_word(word_t w);
    return {sbox_table[w[31:24]], sbox_table[w[23:16]], sbox_table[w[15:8]], sbox_table[w[7:0]]};
  endfunction

  function automatic void expand_words(key256_t key, output word_t w [60]);
    word_t    temp;
    bit [7:0] rcon;
    rcon = 8'h01;
    for (int i = 0; i < 8; i++)
      w[i] = key[255 - 32 * i -: 32];
    for (int i = 8; i < 4 * rounds + 4; i++) begin
      temp = w[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      w[i] = w[i - 8] ^ temp;
    end
  endfunction

  function automatic round_keys_t expand_key(key256_t key);
    word_t       w [60];
    round_keys_t round_key;
    expand_words(key, w);
    for (int r = 0; r < 15; r++)
      round_key[r] = {w[4 * r], w[4 * r + 1], w[4 * r + 2], w[4 * r + 3]};
    return round_key;
  endfunction

  // --------------------------------------------------------------------------
  // Cipher and equivalent inverse cipher
  // --------------------------------------------------------------------------

  function automatic block_t encrypt_with(round_keys_t round_key, block_t plain);
    state_t s;
    s = to_state(plain ^ round_key[0]);
    for (int r = 1; r <= rounds; r++)
      s = to_state(from_state(forward_round(s, r < rounds)) ^ round_key[r]);
    return from_state(s);
  endfunction

  // Round keys of the equivalent inverse cipher (FIPS-197, section 5.3.5)
  function automatic round_keys_t decryption_keys(round_keys_t round_key);
    round_keys_t inverse;
    inverse[0]  = round_key[14];
    for (int r = 1; r < rounds; r++)
      inverse[r] = inv_mix_columns(round_key[14 - r]);
    inverse[14] = round_key[0];
    return inverse;
  endfunction

  function automatic block_t decrypt_equivalent(round_keys_t inverse, block_t cipher);
    state_t s;
    s = to_state(cipher ^ inverse[0]);
    for (int r = 1; r <= rounds; r++)
      s = to_state(from_state(inverse_round(s, r < rounds)) ^ inverse[r]);
    return from_state(s);
  endfunction

  // --------------------------------------------------------------------------
  // Response stream of one slot
  // --------------------------------------------------------------------------

  // Tweak schedule first, then the data schedule in encryption or decryption order
  function automatic stream_t key_stream(key256_t tweak_key, key256_t data_key, bit read);
    stream_t     stream;
    round_keys_t tweak_round;
    round_keys_t data_round;
    tweak_round = expand_key(tweak_key);
    data_round  = expand_key(data_key);
    if (read)
      data_round = decryption_keys(data_round);
    for (int r = 0; r < 15; r++) begin
      stream[r]      = tweak_round[r];
      stream[15 + r] = data_round[r];
    end
    return stream;
  endfunction

  // --------------------------------------------------------------------------
  // RFC 3394 key wrap, section 2.2.1
  // --------------------------------------------------------------------------

  // One step counter t = n * j + i runs over both loops of the RFC
  function automatic semiblocks_t wrap_semiblocks(key256_t kek, semiblocks_t plain);
    round_keys_t round_key;
    semiblock_t  a;
    semiblocks_t r;
    block_t      b;
    int          n;
    round_key = expand_key(kek);
    n = plain.size();
    a = WRAP_IV;
    r = plain;
    for (int t = 1; t <= 6 * n; t++) begin
      b = encrypt_with(round_key, {a, r[(t - 1) % n]});
      a = b[127:64] ^ 64'(t);
      r[(t - 1) % n] = b[63:0];
    end
    r.push_front(a);
    return r;
  endfunction

  // Plaintext of a frame: header, tweak key, data key
  function automatic semiblocks_t frame_plaintext(semiblock_t header, key256_t tweak_key,
                                                  key256_t data_key);
    semiblocks_t plain;
    plain.push_back(header);
    for (int i = 0; i < 4; i++)
      plain.push_back(tweak_key[255 - 64 * i -: 64]);
    for (int i = 0; i < 4; i++)
      plain.push_back(data_key[255 - 64 * i -: 64]);
    return plain;
  endfunction

  // --------------------------------------------------------------------------
  // Entry points
  // --------------------------------------------------------------------------

  // Call the model through these methods only. Each is compiled once with the
  // package functions inlined into it, which keeps the generated simulator code
  // small. No method calls another inside a loop, because Verilator 5.046
  // miscompiles a loop in a method that passes a value through a method call.
  class aes_model;

    static function stream_t stream(key256_t tweak_key, key256_t data_key, bit read);
      return key_stream(tweak_key, data_key, read);
    endfunction

    static function semiblocks_t wrap(key256_t kek, semiblocks_t plain);
      return wrap_semiblocks(kek, plain);
    endfunction

    static function block_t encrypt(key256_t key, block_t plain);
      return encrypt_with(expand_key(key), plain);
    endfunction

    static function block_t decrypt(key256_t key, block_t cipher);
      return decrypt_equivalent(decryption_keys(expand_key(key)), cipher);
    endfunction

    // FIPS-197 appendices A.3 and C.3, RFC 3394 section 4.6
    static function int self_test();
      int          failures;
      stream_t     expanded;
      semiblocks_t wrapped;
      block_t      cipher;

      failures = 0;
      build_tables();

      expanded = stream(256'h603deb10_15ca71be_2b73aef0_857d7781_1f352c07_3b6108d7_2d9810a3_0914dff4,
                        256'h0, 1'b0);
      if (expanded[2] != 128'h9ba35411_8e6925af_a51a8b5f_2067fcde)
        failures++;
      if (expanded[14] != 128'hfe4890d1_e6188d0b_046df344_706c631e)
        failures++;

      cipher = encrypt(256'h00010203_04050607_08090a0b_0c0d0e0f_10111213_14151617_18191a1b_1c1d1e1f,
                       128'h00112233_44556677_8899aabb_ccddeeff);
      if (cipher != 128'h8ea2b7ca_516745bf_eafc4990_4b496089)
        failures++;
      if (decrypt(256'h00010203_04050607_08090a0b_0c0d0e0f_10111213_14151617_18191a1b_1c1d1e1f,
                  cipher) != 128'h00112233_44556677_8899aabb_ccddeeff)
        failures++;

      wrapped = wrap(256'h00010203_04050607_08090a0b_0c0d0e0f_10111213_14151617_18191a1b_1c1d1e1f,
                     '{64'h00112233_44556677, 64'h8899aabb_ccddeeff,
                       64'h00010203_04050607, 64'h08090a0b_0c0d0e0f});
      if (wrapped.size() != 5 ||
          {wrapped[0], wrapped[1], wrapped[2], wrapped[3], wrapped[4]} !=
          320'h28c9f404c4b810f4_cbccb35cfb87f826_3f5786e2d80ed326_cbc7f0e71a99f43b_fb988b9b7a02dd21)
        failures++;

      return failures;
    endfunction

  endclass

endpackage
