// ============================================================================
// ktr_unit_aes_pkg.sv : AES-256 and key wrap model for unit tests
// ============================================================================

package ktr_unit_aes_pkg;

  typedef bit [63:0] semiblock_t;

  bit [7:0] sbox_table [256];

  // ---------------------------------------------------------------------------
  // Field arithmetic
  // ---------------------------------------------------------------------------

  function automatic bit [7:0] xtime(bit [7:0] a);
    return a[7] ? ((a << 1) ^ 8'h1b) : (a << 1);
  endfunction

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    bit [7:0] product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = xtime(a);
    end
    return product;
  endfunction

  // S-box from the field inverse and the affine map, not from a table
  function automatic void build_sbox();
    for (int x = 0; x < 256; x++) begin
      bit [7:0] inverse = 8'h00;
      bit [7:0] value;
      for (int y = 1; y < 256; y++) begin
        if (gf_mul(8'(x), 8'(y)) == 8'h01)
          inverse = 8'(y);
      end
      value = inverse;
      for (int i = 1; i < 5; i++)
        value ^= (inverse << i) | (inverse >> (8 - i));
      sbox_table[x] = value ^ 8'h63;
    end
  endfunction

  function automatic bit [31:0] sub_word(bit [31:0] word);
    return {sbox_table[word[31:24]], sbox_table[word[23:16]],
            sbox_table[word[15:8]],  sbox_table[word[7:0]]};
  endfunction

  // ---------------------------------------------------------------------------
  // Key expansion
  // ---------------------------------------------------------------------------

  function automatic void expand_key(input bit [255:0] key, output bit [31:0] w [60]);
    bit [7:0] rcon = 8'h01;
    for (int i = 0; i < 8; i++)
      w[i] = key[255 - 32*i -: 32];
    for (int i = 8; i < 60; i++) begin
      bit [31:0] temp = w[i-1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      w[i] = w[i-8] ^ temp;
    end
  endfunction

  function automatic bit [127:0] round_key(input bit [31:0] w [60], input int r);
    return {w[4*r], w[4*r+1], w[4*r+2], w[4*r+3]};
  endfunction

  // ---------------------------------------------------------------------------
  // Cipher
  // ---------------------------------------------------------------------------

  function automatic bit [127:0] encrypt(bit [255:0] key, bit [127:0] block);
    bit [31:0]  w [60];
    bit [7:0]   s [4][4];
    bit [7:0]   t [4][4];
    bit [127:0] result;
    expand_key(key, w);
    block ^= round_key(w, 0);
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        s[r][c] = block[127 - 32*c - 8*r -: 8];
    for (int round = 1; round <= 14; round++) begin
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++)
          t[r][c] = sbox_table[s[r][(c + r) % 4]];
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          if (round == 14)
            s[r][c] = t[r][c];
          else
            s[r][c] = gf_mul(8'h02, t[r][c]) ^ gf_mul(8'h03, t[(r+1)%4][c])
                    ^ t[(r+2)%4][c] ^ t[(r+3)%4][c];
        end
      end
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++)
          s[r][c] ^= w[4*round + c][31 - 8*r -: 8];
    end
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        result[127 - 32*c - 8*r -: 8] = s[r][c];
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Key wrap (RFC 3394, section 2.2.1)
  // ---------------------------------------------------------------------------

  function automatic void wrap(input bit [255:0] kek, input semiblock_t plain [$],
                               output semiblock_t wrapped [$]);
    int         n = plain.size();
    semiblock_t a = 64'hA6A6_A6A6_A6A6_A6A6;
    semiblock_t r [$];
    bit [127:0] b;
    r = plain;
    for (int j = 0; j <= 5; j++) begin
      for (int i = 1; i <= n; i++) begin
        b        = encrypt(kek, {a, r[i-1]});
        a        = b[127:64] ^ 64'(n*j + i);
        r[i-1]   = b[63:0];
      end
    end
    wrapped = {a};
    foreach (r[i])
      wrapped.push_back(r[i]);
  endfunction

endpackage
