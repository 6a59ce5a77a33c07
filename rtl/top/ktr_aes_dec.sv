// ============================================================================
// ktr_aes_dec.sv : AES-256 decryption, one column per cycle
// ============================================================================

module ktr_aes_dec (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         key_load,
  input  logic [255:0] key,
  output logic         key_valid,

  input  logic         start,
  input  logic [127:0] cipher,
  output logic         done,
  output logic [127:0] plain
);

  // ---------------------------------------------------------------------------
  // Column arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // InvMixColumns as a pre-multiplication followed by MixColumns
  function automatic logic [31:0] inv_mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    logic [7:0] even;
    logic [7:0] odd;
    logic [7:0] sum;
    a0   = column[31:24];
    a1   = column[23:16];
    a2   = column[15:8];
    a3   = column[7:0];
    even = xtime(xtime(a0 ^ a2));
    odd  = xtime(xtime(a1 ^ a3));
    a0   = a0 ^ even;
    a1   = a1 ^ odd;
    a2   = a2 ^ even;
    a3   = a3 ^ odd;
    sum  = a0 ^ a1 ^ a2 ^ a3;
    inv_mix_column = {a0 ^ sum ^ xtime(a0 ^ a1),
                      a1 ^ sum ^ xtime(a1 ^ a2),
                      a2 ^ sum ^ xtime(a2 ^ a3),
                      a3 ^ sum ^ xtime(a3 ^ a0)};
  endfunction

  // Row r moves right by r columns, column 0 in [127:96]
  function automatic logic [127:0] inv_shift_rows(input logic [127:0] state);
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        inv_shift_rows[127 - 32*c - 8*r -: 8] = state[127 - 32*((c - r) & 3) - 8*r -: 8];
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // window[k] holds expanded word w[j+k] of the sliding eight-word window
  logic [7:0][31:0] window;
  logic [7:0][31:0] last_words;
  logic [127:0]     state;
  logic [5:0]       word;
  logic             expanding;
  logic             running;

  // ---------------------------------------------------------------------------
  // Key schedule
  // ---------------------------------------------------------------------------

  // Forward, w[i] = w[i-8] ^ f(w[i-1]) with i = word. Backward, the same
  // relation gives w[i-8] from w[i] and w[i-1].
  //
  // SubWord takes one S-box, a byte per cycle, and is complete in sub_word
  // when needed. Going backward, w[i-1] is in the window four cycles ahead,
  // so no time is lost. Going forward, w[i-1] is the newest word, and the
  // expansion waits four cycles at every fourth word.
  logic [2:0]  sub_count;
  logic [7:0]  sub_in;
  logic [7:0]  sub_out;
  logic [31:0] sub_word;
  logic        forward_wait;
  logic [31:0] schedule_in;
  logic [31:0] schedule_mix;
  logic [7:0]  round_constant;
  logic [31:0] forward_word;
  logic [31:0] backward_word;

  assign forward_wait = expanding && word[1:0] == 2'd0 && sub_count != 3'd4;

  // Going backward, byte b of w[i-1] is read from window[2+b]. A block start
  // does byte 0 of w[55] before the window moves.
  always_comb begin
    if (start) begin
      sub_in = window[3][31:24];
    end else if (expanding) begin
      sub_in = window[7][31 - 8*sub_count[1:0] -: 8];
    end else begin
      case (word[1:0])
        2'd0:    sub_in = window[2][31:24];
        2'd3:    sub_in = window[3][23:16];
        2'd2:    sub_in = window[4][15:8];
        default: sub_in = window[5][7:0];
      endcase
    end
  end

  ktr_sbox u_sbox (
    .in  (sub_in),
    .out (sub_out)
  );

  always_ff @(posedge clk) begin
    sub_word <= {sub_word[23:0], sub_out};
  end

  always_ff @(posedge clk) begin
    if (!expanding || word[1:0] != 2'd0)
      sub_count <= 3'd0;
    else
      sub_count <= sub_count + 1'b1;
  end

  assign schedule_in = expanding ? window[7] : window[6];

  always_comb begin
    case (word[5:3])
      3'd1:    round_constant = 8'h01;
      3'd2:    round_constant = 8'h02;
      3'd3:    round_constant = 8'h04;
      3'd4:    round_constant = 8'h08;
      3'd5:    round_constant = 8'h10;
      3'd6:    round_constant = 8'h20;
      3'd7:    round_constant = 8'h40;
      default: round_constant = 8'h00;
    endcase
  end

  always_comb begin
    case (word[2:0])
      3'd0:    schedule_mix = {sub_word[23:0], sub_word[31:24]} ^ {round_constant, 24'h0};
      3'd4:    schedule_mix = sub_word;
      default: schedule_mix = schedule_in;
    endcase
  end

  assign forward_word  = window[0] ^ schedule_mix;
  assign backward_word = window[7] ^ schedule_mix;

  // ---------------------------------------------------------------------------
  // Column datapath
  // ---------------------------------------------------------------------------

  // The state is kept after InvShiftRows, so each column is finished alone.
  // Columns go 3 to 0, matching the order of the backward key words.
  logic [31:0]  sub_column;
  logic [31:0]  key_column;
  logic [31:0]  column_out;
  logic [127:0] next_state;
  logic [127:0] round_key_14;

  for (genvar b = 0; b < 4; b++) begin : g_data_sbox
    ktr_inv_sbox u_inv_sbox (
      .in  (state[8*b +: 8]),
      .out (sub_column[8*b +: 8])
    );
  end

  assign key_column   = sub_column ^ window[3];
  assign column_out   = (word[5:3] != 3'd0) ? inv_mix_column(key_column) : key_column;
  assign next_state   = {column_out, state[127:32]};
  assign round_key_14 = {window[4], window[5], window[6], window[7]};

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  // Words 59 down to 4 index the backward window. A block ends at word 4,
  // where w[0] sits in the tap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expanding <= 1'b0;
      running   <= 1'b0;
      key_valid <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (key_load) begin
        expanding <= 1'b1;
        key_valid <= 1'b0;
      end else if (expanding && word == 6'd59 && !forward_wait) begin
        expanding <= 1'b0;
        key_valid <= 1'b1;
      end
      if (start) begin
        running <= 1'b1;
      end else if (running && word == 6'd4) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_load)
      word <= 6'd8;
    else if (start)
      word <= 6'd59;
    else if (expanding && !forward_wait)
      word <= word + 1'b1;
    else if (running)
      word <= word - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (key_load) begin
      for (int k = 0; k < 8; k++)
        window[k] <= key[255 - 32*k -: 32];
    end else if (expanding && !forward_wait) begin
      window <= {forward_word, window[7:1]};
    end else if (running && word == 6'd4) begin
      window <= last_words;
    end else if (running) begin
      window <= {window[6:0], backward_word};
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      last_words <= window;
  end

  always_ff @(posedge clk) begin
    if (start)
      state <= inv_shift_rows(cipher ^ round_key_14);
    else if (running && word[1:0] == 2'd0 && word != 6'd4)
      state <= inv_shift_rows(next_state);
    else if (running)
      state <= next_state;
  end

  assign plain = state;

endmodule
