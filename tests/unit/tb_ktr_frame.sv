// ============================================================================
// tb_ktr_frame.sv : unit testbench of frame intake and unwrap
// ============================================================================

module tb_ktr_frame;

  import ktr_pkg::*;
  import ktr_unit_aes_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         inj_valid;
  logic         inj_ready;
  logic [63:0]  inj_data;
  logic         inj_last;
  logic [255:0] kek;
  logic         quiesce;
  logic         frame_valid;
  logic         frame_ready;
  logic [63:0]  frame_header;
  logic [639:0] frame_wrapped;
  logic [255:0] frame_kek;
  logic         frame_bad;
  logic         inject_busy;
  logic         key_valid;
  logic         key_ready;
  logic [15:0]  key_tag;
  logic [31:0]  key_nsid;
  logic [255:0] key_tweak;
  logic [255:0] key_data;
  logic         fail_valid;
  logic [1:0]   fail_reason;
  logic [15:0]  fail_tag;
  logic         unwrap_busy;

  int errors = 0;

  always #5 clk = ~clk;

  ktr_inject u_inject (
    .clk           (clk),
    .rst_n         (rst_n),
    .inj_valid     (inj_valid),
    .inj_ready     (inj_ready),
    .inj_data      (inj_data),
    .inj_last      (inj_last),
    .kek           (kek),
    .quiesce       (quiesce),
    .frame_valid   (frame_valid),
    .frame_ready   (frame_ready),
    .frame_header  (frame_header),
    .frame_wrapped (frame_wrapped),
    .frame_kek     (frame_kek),
    .frame_bad     (frame_bad),
    .busy          (inject_busy)
  );

  ktr_unwrap u_unwrap (
    .clk           (clk),
    .rst_n         (rst_n),
    .kek           (frame_kek),
    .frame_valid   (frame_valid),
    .frame_ready   (frame_ready),
    .frame_header  (frame_header),
    .frame_wrapped (frame_wrapped),
    .frame_bad     (frame_bad),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_tag       (key_tag),
    .key_nsid      (key_nsid),
    .key_tweak     (key_tweak),
    .key_data      (key_data),
    .fail_valid    (fail_valid),
    .fail_reason   (fail_reason),
    .fail_tag      (fail_tag),
    .busy          (unwrap_busy)
  );

  // ---------------------------------------------------------------------------
  // Frames and outcomes
  // ---------------------------------------------------------------------------

  typedef struct {
    bit         good;
    bit [1:0]   reason;
    bit [15:0]  tag;
    bit [31:0]  nsid;
    bit [255:0] tweak;
    bit [255:0] data;
  } outcome_t;

  outcome_t   expected [$];
  int         outcomes = 0;
  int         ready_percent = 30;
  int         gap_percent = 20;
  int         last_beat_cycle;
  int         first_outcome_cycle;
  int         cycle = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %s", message);
    end
  endtask

  // Header beat, then C0 to C9, with P1 as given
  function automatic void make_frame(input bit [255:0] key_encryption_key, input bit [15:0] tag,
                                     input bit [31:0] nsid, input bit [255:0] tweak,
                                     input bit [255:0] data, input bit [63:0] first_plain,
                                     output semiblock_t beats [$]);
    semiblock_t plain [$];
    semiblock_t wrapped [$];
    plain.push_back(first_plain);
    for (int i = 0; i < 4; i++)
      plain.push_back(tweak[255 - 64*i -: 64]);
    for (int i = 0; i < 4; i++)
      plain.push_back(data[255 - 64*i -: 64]);
    wrap(key_encryption_key, plain, wrapped);
    beats = {{tag, 16'h0, nsid}};
    foreach (wrapped[i])
      beats.push_back(wrapped[i]);
  endfunction

  function automatic outcome_t good_outcome(input bit [15:0] tag, input bit [31:0] nsid,
                                            input bit [255:0] tweak, input bit [255:0] data);
    return '{good: 1'b1, reason: 2'd0, tag: tag, nsid: nsid, tweak: tweak, data: data};
  endfunction

  function automatic outcome_t fail_outcome(input bit [1:0] reason, input bit [15:0] tag);
    return '{good: 1'b0, reason: reason, tag: tag, nsid: 32'h0, tweak: '0, data: '0};
  endfunction

  // Sends beats with random gaps, inj_last on beat last_beat (0 for none).
  // The KEK input changes to kek_after once the header has been taken.
  task automatic send(input semiblock_t beats [$], input int last_beat,
                      input bit [255:0] kek_after);
    int stalled;
    foreach (beats[i]) begin
      while ($urandom_range(99) < gap_percent) begin
        inj_valid = 1'b0;
        inj_data  = 'x;
        inj_last  = 1'bx;
        @(negedge clk);
      end
      inj_valid = 1'b1;
      inj_data  = beats[i];
      inj_last  = (i + 1 == last_beat);
      stalled   = 0;
      while (!inj_ready) begin
        @(negedge clk);
        stalled++;
        if (stalled > 20000)
          $fatal(1, "tb_ktr_frame: inj_ready low for 20000 cycles at beat %0d", i + 1);
      end
      @(negedge clk);
      if (i == 0)
        kek = kek_after;
    end
    last_beat_cycle = cycle;
    inj_valid = 1'b0;
    inj_data  = 'x;
    inj_last  = 1'bx;
  endtask

  task automatic wait_outcomes();
    int limit = 0;
    while ((expected.size() != 0 || inject_busy || unwrap_busy) && limit < 40000) begin
      @(negedge clk);
      limit++;
    end
    check(expected.size() == 0, $sformatf("%0d outcomes missing", expected.size()));
  endtask

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  // key_ready is set on the falling edge, so a key with key_ready high here
  // is taken at the next rising edge
  always @(negedge clk) begin
    cycle++;
    key_ready = rst_n && key_valid && $urandom_range(99) < ready_percent;
    if (!rst_n) begin
      expected.delete();
    end else begin
      if (key_valid && key_ready) begin
        outcomes++;
        first_outcome_cycle = cycle;
        if (expected.size() == 0 || !expected[0].good) begin
          errors++;
          $display("ERROR unexpected key for tag %h", key_tag);
        end else begin
          check(key_tag == expected[0].tag && key_nsid == expected[0].nsid,
                $sformatf("key tag %h nsid %h", key_tag, key_nsid));
          check(key_tweak == expected[0].tweak, $sformatf("tweak key %h", key_tweak));
          check(key_data == expected[0].data, $sformatf("data key %h", key_data));
        end
        if (expected.size() != 0)
          void'(expected.pop_front());
      end
      if (fail_valid) begin
        outcomes++;
        first_outcome_cycle = cycle;
        if (expected.size() == 0 || expected[0].good) begin
          errors++;
          $display("ERROR unexpected failure %0d for tag %h", fail_reason, fail_tag);
        end else begin
          check(fail_reason == expected[0].reason && fail_tag == expected[0].tag,
                $sformatf("failure %0d tag %h, expected %0d %h", fail_reason, fail_tag,
                          expected[0].reason, expected[0].tag));
        end
        if (expected.size() != 0)
          void'(expected.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    semiblock_t beats [$];
    semiblock_t second [$];
    bit [255:0] kek1;
    bit [255:0] kek2;
    bit [255:0] tweak;
    bit [255:0] data;
    bit [15:0]  tag;
    bit [31:0]  nsid;
    bit [15:0]  bad_tags [4];
    int         unwrap_cycles;
    int         flip;

    bad_tags = '{16'(TAGS + 1), 16'h8000, 16'hffff, 16'(TAGS)};
    build_sbox();
    for (int i = 0; i < 8; i++) begin
      kek1[32*i +: 32] = $urandom;
      kek2[32*i +: 32] = $urandom;
    end

    rst_n     = 1'b0;
    inj_valid = 1'b0;
    quiesce   = 1'b0;
    kek       = kek1;
    repeat (4) @(negedge clk);
    check(!inj_ready, "inj_ready in reset");
    rst_n = 1'b1;
    @(negedge clk);
    check(inj_ready, "inj_ready one cycle after reset");

    // Good frames under random keys
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 8; i++) begin
        tweak[32*i +: 32] = $urandom;
        data[32*i +: 32]  = $urandom;
      end
      tag  = 16'($urandom_range(TAGS - 1));
      nsid = $urandom;
      make_frame(kek1, tag, nsid, tweak, data, {tag, 16'h0, nsid}, beats);
      expected.push_back(good_outcome(tag, nsid, tweak, data));
      send(beats, 11, kek1);
      wait_outcomes();
      unwrap_cycles = first_outcome_cycle - last_beat_cycle;
    end
    $display("FIGURE unwrap_cycles %0d", unwrap_cycles);

    // Integrity failure from one bit in any wrapped semiblock
    for (int b = 1; b <= 10; b++) begin
      make_frame(kek1, 16'd9, 32'h99, tweak, data, {16'd9, 16'h0, 32'h99}, beats);
      flip = $urandom_range(63);
      beats[b][flip] = ~beats[b][flip];
      expected.push_back(fail_outcome(FAIL_INTEGRITY, 16'd9));
      send(beats, 11, kek1);
    end
    wait_outcomes();

    // Header mismatch, in the namespace and in the zero field
    make_frame(kek1, 16'd12, 32'h1000, tweak, data, {16'd12, 16'h0, 32'h1001}, beats);
    expected.push_back(fail_outcome(FAIL_HEADER, 16'd12));
    send(beats, 11, kek1);
    make_frame(kek1, 16'd12, 32'h1000, tweak, data, {16'd12, 16'h0, 32'h1000}, beats);
    beats[0][40] = 1'b1;
    expected.push_back(fail_outcome(FAIL_HEADER, 16'd12));
    send(beats, 11, kek1);
    wait_outcomes();

    // Unsupported tags, with a header that matches P1, rejected at once
    foreach (bad_tags[i]) begin
      make_frame(kek1, bad_tags[i], 32'h5, tweak, data, {bad_tags[i], 16'h0, 32'h5}, beats);
      expected.push_back(fail_outcome(FAIL_TAG, bad_tags[i]));
      send(beats, 11, kek1);
      wait_outcomes();
      check(first_outcome_cycle - last_beat_cycle <= 4,
            $sformatf("tag %h rejected after %0d cycles", bad_tags[i],
                      first_outcome_cycle - last_beat_cycle));
    end

    // Framing: early inj_last, none on beat 11, early with a bad tag
    make_frame(kek1, 16'd30, 32'h7, tweak, data, {16'd30, 16'h0, 32'h7}, beats);
    expected.push_back(fail_outcome(FAIL_FRAMING, 16'd30));
    send(beats[0:5], 6, kek1);
    expected.push_back(fail_outcome(FAIL_FRAMING, 16'd30));
    send(beats[0:0], 1, kek1);
    expected.push_back(fail_outcome(FAIL_FRAMING, 16'd30));
    send(beats, 0, kek1);
    make_frame(kek1, 16'hff00, 32'h7, tweak, data, {16'hff00, 16'h0, 32'h7}, second);
    expected.push_back(fail_outcome(FAIL_FRAMING, 16'hff00));
    send(second[0:9], 10, kek1);
    expected.push_back(good_outcome(16'd30, 32'h7, tweak, data));
    send(beats, 11, kek1);
    wait_outcomes();

    // KEK taken with the header, two frames back to back
    kek = kek2;
    make_frame(kek2, 16'd40, 32'h40, tweak, data, {16'd40, 16'h0, 32'h40}, beats);
    make_frame(kek1, 16'd41, 32'h41, data, tweak, {16'd41, 16'h0, 32'h41}, second);
    expected.push_back(good_outcome(16'd40, 32'h40, tweak, data));
    expected.push_back(good_outcome(16'd41, 32'h41, data, tweak));
    send(beats, 11, kek1);
    send(second, 11, ~kek1);
    check(inject_busy && unwrap_busy, "second frame not held during the first unwrap");
    wait_outcomes();
    kek = kek1;

    // Quiesce after five beats completes the frame and then holds inj_ready
    make_frame(kek1, 16'd50, 32'h50, tweak, data, {16'd50, 16'h0, 32'h50}, beats);
    expected.push_back(good_outcome(16'd50, 32'h50, tweak, data));
    send(beats[0:4], 0, kek1);
    quiesce = 1'b1;
    send(beats[5:10], 6, kek1);
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      check(!inj_ready, "inj_ready under quiesce");
    end
    wait_outcomes();
    check(!inject_busy && !unwrap_busy && !inj_ready, "busy or ready after quiesce drained");
    quiesce = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(inj_ready, "inj_ready after quiesce");

    // Reset during a frame and during an unwrap leaves no outcome
    make_frame(kek1, 16'd60, 32'h60, tweak, data, {16'd60, 16'h0, 32'h60}, beats);
    send(beats[0:2], 0, kek1);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!inj_ready && !inject_busy && !unwrap_busy, "reset during a frame");
    rst_n = 1'b1;
    @(negedge clk);
    send(beats, 11, kek1);
    repeat (200) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!inject_busy && !unwrap_busy && !key_valid, "reset during an unwrap");
    rst_n = 1'b1;
    @(negedge clk);
    expected.push_back(good_outcome(16'd60, 32'h60, tweak, data));
    send(beats, 11, kek1);
    wait_outcomes();

    $display("FIGURE frames %0d", outcomes);
    if (errors != 0)
      $fatal(1, "tb_ktr_frame: %0d errors", errors);
    $display("tb_ktr_frame: PASS");
    $finish;
  end

endmodule
