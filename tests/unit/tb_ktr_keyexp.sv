// ============================================================================
// tb_ktr_keyexp.sv : unit testbench of the slot replacement sequencer
// ============================================================================

module tb_ktr_keyexp;

  import ktr_pkg::*;
  import ktr_unit_aes_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              key_valid;
  logic              key_ready;
  logic [15:0]       key_tag;
  logic [31:0]       key_nsid;
  logic [255:0]      key_tweak;
  logic [255:0]      key_data;
  logic              inv_valid;
  logic              inv_ready;
  logic [15:0]       inv_tag;
  logic [BANKS-1:0]  upd_valid;
  logic [BANKS-1:0]  upd_ready;
  logic [1:0]        upd_op;
  logic [SLOT_W-1:0] upd_slot;
  logic [4:0]        upd_index;
  logic [127:0]      upd_data;
  logic [31:0]       upd_nsid;
  logic [BANKS-1:0]  upd_drained;
  logic              commit_valid;
  logic [15:0]       commit_tag;
  logic              inv_done;
  logic              inv_reject;
  logic              busy;

  int errors = 0;

  always #5 clk = ~clk;

  ktr_keyexp u_dut (.*);

  // ---------------------------------------------------------------------------
  // Known answers
  // ---------------------------------------------------------------------------

  // FIPS-197, Appendix A.3, expanded words w[0] to w[59]
  localparam bit [255:0] A3_KEY = 256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4;
  localparam bit [31:0] A3_WORDS [60] = '{
    32'h603deb10, 32'h15ca71be, 32'h2b73aef0, 32'h857d7781,
    32'h1f352c07, 32'h3b6108d7, 32'h2d9810a3, 32'h0914dff4,
    32'h9ba35411, 32'h8e6925af, 32'ha51a8b5f, 32'h2067fcde,
    32'ha8b09c1a, 32'h93d194cd, 32'hbe49846e, 32'hb75d5b9a,
    32'hd59aecb8, 32'h5bf3c917, 32'hfee94248, 32'hde8ebe96,
    32'hb5a9328a, 32'h2678a647, 32'h98312229, 32'h2f6c79b3,
    32'h812c81ad, 32'hdadf48ba, 32'h24360af2, 32'hfab8b464,
    32'h98c5bfc9, 32'hbebd198e, 32'h268c3ba7, 32'h09e04214,
    32'h68007bac, 32'hb2df3316, 32'h96e939e4, 32'h6c518d80,
    32'hc814e204, 32'h76a9fb8a, 32'h5025c02d, 32'h59c58239,
    32'hde136967, 32'h6ccc5a71, 32'hfa256395, 32'h9674ee15,
    32'h5886ca5d, 32'h2e2f31d7, 32'h7e0af1fa, 32'h27cf73c3,
    32'h749c47ab, 32'h18501dda, 32'he2757e4f, 32'h7401905a,
    32'hcafaaae3, 32'he4d59b34, 32'h9adf6ace, 32'hbd10190d,
    32'hfe4890d1, 32'he6188d0b, 32'h046df344, 32'h706c631e
  };

  // FIPS-197, Appendix C.3 cipher key
  localparam bit [255:0] C3_KEY = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;

  // ---------------------------------------------------------------------------
  // Bank model
  // ---------------------------------------------------------------------------

  // Each bank drains a random time after BEGIN. A bank that ended a
  // replacement shortly before keeps upd_drained high for two cycles after
  // the next BEGIN, as a registered flag can, and the sequencer must not take
  // that for the new drain. Stimulus changes on the falling edge.
  bit [127:0] expected_keys [30];
  int         expected_bank;
  int         expected_slot;
  bit [31:0]  expected_nsid;
  bit         expected_inject;
  int         ready_percent = 70;

  int         drain_delay [BANKS];
  bit         pending     [BANKS];
  bit         drained     [BANKS];
  int         recent      [BANKS];
  int         stale       [BANKS];
  int         writes      [BANKS];
  int         commits      = 0;
  int         invalidates  = 0;
  int         write_cycles = 0;

  task automatic bank_update(input int b);
    if (b != expected_bank || upd_slot != SLOT_W'(expected_slot)) begin
      errors++;
      $display("ERROR update to bank %0d slot %0d, expected %0d %0d", b, upd_slot,
               expected_bank, expected_slot);
    end
    case (upd_op)
      UPD_BEGIN: begin
        if (pending[b]) begin
          errors++;
          $display("ERROR BEGIN during a replacement");
        end
        pending[b]     = 1'b1;
        drained[b]     = 1'b0;
        drain_delay[b] = $urandom_range(20);
        writes[b]      = 0;
        stale[b]       = (recent[b] > 0) ? 2 : 0;
      end
      UPD_WRITE: begin
        if (!pending[b] || !drained[b]) begin
          errors++;
          $display("ERROR WRITE %0d before the drain", upd_index);
        end
        if (!expected_inject || upd_index != 5'(writes[b])) begin
          errors++;
          $display("ERROR WRITE index %0d, expected %0d", upd_index, writes[b]);
        end else if (upd_data != expected_keys[writes[b]]) begin
          errors++;
          $display("ERROR round key %0d is %h, expected %h", upd_index, upd_data,
                   expected_keys[writes[b]]);
        end
        writes[b]++;
        write_cycles++;
      end
      UPD_COMMIT: begin
        if (!expected_inject || !drained[b] || writes[b] != ROUND_KEYS
            || upd_nsid != expected_nsid) begin
          errors++;
          $display("ERROR COMMIT after %0d writes, nsid %h", writes[b], upd_nsid);
        end
        pending[b] = 1'b0;
        recent[b]  = 10;
        commits++;
      end
      default: begin
        if (expected_inject || !drained[b]) begin
          errors++;
          $display("ERROR INVALIDATE out of sequence");
        end
        pending[b] = 1'b0;
        recent[b]  = 10;
        invalidates++;
      end
    endcase
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        pending[b] = 1'b0;
        drained[b] = 1'b0;
        recent[b]  = 0;
        stale[b]   = 0;
      end
    end else begin
      if ($countones(upd_valid) > 1) begin
        errors++;
        $display("ERROR two banks addressed %b", upd_valid);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (recent[b] > 0)
          recent[b]--;
        if (stale[b] > 0)
          stale[b]--;
        if (pending[b] && !drained[b]) begin
          if (drain_delay[b] == 0)
            drained[b] = 1'b1;
          else
            drain_delay[b]--;
        end
        if (upd_valid[b] && upd_ready[b])
          bank_update(b);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      upd_drained[b] <= (pending[b] && drained[b]) || stale[b] > 0;
      upd_ready[b]   <= ($urandom_range(99) < ready_percent);
    end
  end

  // A held update must not change
  logic [BANKS-1:0] held;
  logic [1:0]       held_op;
  logic [4:0]       held_index;
  logic [127:0]     held_data;
  logic [31:0]      held_nsid;

  always @(posedge clk) begin
    if (rst_n && held != '0 && (upd_valid != held || upd_op != held_op || upd_index != held_index
                                || upd_data != held_data || upd_nsid != held_nsid)) begin
      errors++;
      $display("ERROR update changed while held");
    end
    held       <= upd_valid & ~upd_ready;
    held_op    <= upd_op;
    held_index <= upd_index;
    held_data  <= upd_data;
    held_nsid  <= upd_nsid;
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %s", message);
    end
  endtask

  task automatic expect_key(input bit [15:0] tag, input bit [31:0] nsid, input bit [255:0] tweak,
                            input bit [255:0] data);
    bit [31:0] w [60];
    expand_key(tweak, w);
    for (int r = 0; r < 15; r++)
      expected_keys[r] = round_key(w, r);
    expand_key(data, w);
    for (int r = 0; r < 15; r++)
      expected_keys[15 + r] = round_key(w, r);
    expected_bank   = int'(tag) % BANKS;
    expected_slot   = int'(tag) / BANKS;
    expected_nsid   = nsid;
    expected_inject = 1'b1;
  endtask

  // Offers a key until key_ready, counting commit pulses on the way
  task automatic inject(input bit [15:0] tag, input bit [31:0] nsid, input bit [255:0] tweak,
                        input bit [255:0] data, output int commit_pulses, output int cycles);
    expect_key(tag, nsid, tweak, data);
    key_tag       = tag;
    key_nsid      = nsid;
    key_tweak     = tweak;
    key_data      = data;
    key_valid     = 1'b1;
    commit_pulses = 0;
    cycles        = 0;
    while (!key_ready) begin
      @(negedge clk);
      cycles++;
      if (commit_valid) begin
        commit_pulses++;
        check(commit_tag == tag, $sformatf("commit_tag %h", commit_tag));
      end
      check(busy || key_ready, "not busy during a replacement");
    end
    @(negedge clk);
    key_valid = 1'b0;
    key_tweak = 'x;
    key_data  = 'x;
    check(!key_ready && !commit_valid, "key_ready or commit_valid longer than one cycle");
  endtask

  task automatic invalidate(input bit [15:0] tag, output bit rejected, output int cycles);
    expected_bank   = int'(tag) % BANKS;
    expected_slot   = int'(tag) / BANKS;
    expected_inject = 1'b0;
    inv_tag   = tag;
    inv_valid = 1'b1;
    while (!inv_ready)
      @(negedge clk);
    @(negedge clk);
    inv_valid = 1'b0;
    inv_tag   = 'x;
    cycles    = 1;
    while (!inv_done && !inv_reject && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
    rejected = inv_reject;
    check(inv_done || inv_reject, "INVALIDATE never ended");
    @(negedge clk);
    check(!inv_done && !inv_reject, "INVALIDATE result longer than one cycle");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    bit [31:0]  w [60];
    int         pulses;
    int         cycles;
    bit         rejected;
    int         commits_before;
    bit [255:0] tweak;
    bit [255:0] data;
    bit [15:0]  tag;
    bit [15:0]  bad_tags [4];

    bad_tags = '{16'(TAGS + 1), 16'h8000, 16'hffff, 16'(TAGS)};
    build_sbox();
    expand_key(A3_KEY, w);
    for (int i = 0; i < 60; i++)
      check(w[i] == A3_WORDS[i], $sformatf("model w[%0d] does not match FIPS-197 A.3", i));

    rst_n     = 1'b0;
    key_valid = 1'b0;
    inv_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!busy && inv_ready && upd_valid == '0, "not idle after reset");

    // A.3 tweak key and C.3 data key, bank ready throughout
    ready_percent = 100;
    repeat (2) @(negedge clk);
    inject(16'd77, 32'h1234_5678, A3_KEY, C3_KEY, pulses, cycles);
    check(pulses == 1 && commits == 1, "A.3 key not committed once");
    check(write_cycles == ROUND_KEYS, "write count");
    for (int r = 0; r < 15; r++) begin
      check(expected_keys[r] == {A3_WORDS[4*r], A3_WORDS[4*r+1], A3_WORDS[4*r+2], A3_WORDS[4*r+3]},
            $sformatf("A.3 round key %0d", r));
    end
    $display("FIGURE replace_cycles %0d", cycles);

    // Same bank at once, behind the stale drain flag
    ready_percent = 70;
    inject(16'd85, 32'hCAFE_0001, C3_KEY, A3_KEY, pulses, cycles);
    check(pulses == 1 && commits == 2, "second key not committed");

    // Random keys and banks with a stalling bank
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < 8; i++) begin
        tweak[32*i +: 32] = $urandom;
        data[32*i +: 32]  = $urandom;
      end
      tag = 16'($urandom_range(TAGS - 1));
      inject(tag, $urandom, tweak, data, pulses, cycles);
      check(pulses == 1, $sformatf("random key %0d commit pulses %0d", k, pulses));
    end
    check(commits == 14 && write_cycles == 14 * ROUND_KEYS, "commit count");

    // INVALIDATE twice on one bank, then unsupported tags
    invalidate(16'd13, rejected, cycles);
    check(!rejected && invalidates == 1, "INVALIDATE of tag 13");
    invalidate(16'd13, rejected, cycles);
    check(!rejected && invalidates == 2, "INVALIDATE of tag 13 again");
    foreach (bad_tags[i]) begin
      invalidate(bad_tags[i], rejected, cycles);
      check(rejected && cycles == 1, $sformatf("INVALIDATE of tag %h not rejected at once",
                                               bad_tags[i]));
    end
    check(invalidates == 2 && commits == 14, "rejected INVALIDATE reached a bank");

    // Key with an unsupported tag is taken without an update
    commits_before = commits;
    inject(16'(TAGS), 32'h0, A3_KEY, C3_KEY, pulses, cycles);
    check(pulses == 0 && commits == commits_before && cycles <= 2,
          "key with unsupported tag reached a bank");

    // INVALIDATE wins when both wait
    expect_key(16'd21, 32'h0, A3_KEY, C3_KEY);
    expected_bank   = 4;
    expected_slot   = 2;
    expected_inject = 1'b0;
    key_tag   = 16'd21;
    key_valid = 1'b1;
    inv_tag   = 16'd20;
    inv_valid = 1'b1;
    @(negedge clk);
    inv_valid = 1'b0;
    while (!inv_done)
      @(negedge clk);
    key_valid = 1'b0;
    @(negedge clk);
    check(invalidates == 3 && commits == commits_before, "INVALIDATE with a key waiting");

    // Reset during the writes
    ready_percent = 100;
    expect_key(16'd42, 32'h0, A3_KEY, C3_KEY);
    key_tag   = 16'd42;
    key_nsid  = 32'h0;
    key_tweak = A3_KEY;
    key_data  = C3_KEY;
    key_valid = 1'b1;
    cycles    = 0;
    while (!(upd_valid != '0 && upd_op == UPD_WRITE && upd_index == 5'd10) && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    rst_n     = 1'b0;
    key_valid = 1'b0;
    repeat (2) @(negedge clk);
    check(upd_valid == '0 && !busy && !key_ready && inv_ready, "update offered in reset");
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(!busy && upd_valid == '0, "busy after reset");

    if (errors != 0)
      $fatal(1, "tb_ktr_keyexp: %0d errors", errors);
    $display("tb_ktr_keyexp: PASS");
    $finish;
  end

endmodule
