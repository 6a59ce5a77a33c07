// ============================================================================
// ktr_axi_regs.sv : AXI4-Lite slave and register file
// ============================================================================

module ktr_axi_regs
  import ktr_pkg::*;
(
  // Clocks and resets
  input  logic                          aclk,
  input  logic                          axi_rst_n,
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // AXI4-Lite
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [11:0]                   axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [31:0]                   axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [11:0]                   axi_araddr,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp,

  // Key-encryption key
  output logic [255:0]                  kek,

  // Injection, clk domain
  input  logic                          inject_busy,
  input  logic                          unwrap_busy,
  input  logic                          keyexp_busy,
  input  logic                          fail_valid,
  input  logic [1:0]                    fail_reason,
  input  logic [TAG_W-1:0]              fail_tag,
  input  logic                          commit_valid,
  input  logic [TAG_W-1:0]              commit_tag,

  // Invalidate, clk domain
  output logic                          inv_valid,
  input  logic                          inv_ready,
  output logic [TAG_W-1:0]              inv_tag,
  input  logic                          inv_done,
  input  logic                          inv_reject,

  // Slot status, clk domain
  output logic [BANKS-1:0]              sts_req,
  output logic [SLOT_W-1:0]             sts_slot,
  input  logic [BANKS-1:0]              sts_valid,
  input  logic [BANKS-1:0][STS_W-1:0]   sts_data,

  // Error events, clk domain
  input  logic [PORTS-1:0]              unsupported_event,
  input  logic [PORTS-1:0]              cpl_tag_event,
  input  logic [BANKS-1:0]              rel_error,

  // MBIST
  output logic                          bist_start_strobe,
  input  logic                          bist_mode,
  input  logic                          bist_busy,
  input  logic                          bist_done,
  input  logic                          bist_pass,
  input  logic                          bist_owner,
  input  logic                          bist_slots_invalidated,
  input  logic                          bist_run_toggle,
  input  logic                          bist_reject_toggle,
  input  logic [BIST_FAIL_W-1:0]        bist_fail,
  input  logic [BIST_ADDR_W-1:0]        bist_fail_addr
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4B54_5201;

  localparam int W_ID           = 'h000;
  localparam int W_CONFIG       = 'h001;
  localparam int W_STATUS       = 'h002;
  localparam int W_KEK          = 'h004;
  localparam int W_INJ_STATUS   = 'h00C;
  localparam int W_INJ_GOOD     = 'h00D;
  localparam int W_INJ_FAIL     = 'h00E;
  localparam int W_SLOT_SEL     = 'h010;
  localparam int W_SLOT_STATE   = 'h011;
  localparam int W_SLOT_NSID    = 'h012;
  localparam int W_INVALIDATE   = 'h014;
  localparam int W_INV_STATUS   = 'h015;
  localparam int W_ERR_UNSUP    = 'h018;
  localparam int W_ERR_RELEASE  = 'h019;
  localparam int W_ERR_CPL_TAG  = 'h01A;
  localparam int W_BIST_CTRL    = 'h01C;
  localparam int W_BIST_STATUS  = 'h01D;
  localparam int W_BIST_FAIL    = 'h01E;
  localparam int W_BIST_ADDR    = 'h020;

  // The result windows hold up to 64 macros, which covers every SLOTS value
  localparam int KEK_WORDS  = 8;
  localparam int FAIL_WORDS = 2;
  localparam int ADDR_WORDS = 16;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic listed(input logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    return word == W_ID || word == W_CONFIG || word == W_STATUS
        || (word >= W_KEK && word < W_KEK + KEK_WORDS)
        || word == W_INJ_STATUS || word == W_INJ_GOOD || word == W_INJ_FAIL
        || word == W_SLOT_SEL || word == W_SLOT_STATE || word == W_SLOT_NSID
        || word == W_INVALIDATE || word == W_INV_STATUS
        || word == W_ERR_UNSUP || word == W_ERR_RELEASE || word == W_ERR_CPL_TAG
        || word == W_BIST_CTRL || word == W_BIST_STATUS
        || (word >= W_BIST_FAIL && word < W_BIST_FAIL + FAIL_WORDS)
        || (word >= W_BIST_ADDR && word < W_BIST_ADDR + ADDR_WORDS);
  endfunction

  function automatic logic tag_supported(input logic [TAG_W-1:0] tag);
    return tag < TAG_W'(TAGS);
  endfunction

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        aw_full_q;
  logic [11:0] aw_addr_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        write_fire;
  logic        write_ok;
  int          write_word;

  assign axi_awready = axi_rst_n & ~aw_full_q;
  assign axi_wready  = axi_rst_n & ~w_full_q;
  assign axi_bvalid  = b_valid_q & axi_rst_n;
  assign axi_bresp   = b_resp_q;

  // The write is performed once both halves are held and the last response
  // has been taken.
  assign write_fire = aw_full_q & w_full_q & ~b_valid_q;
  assign write_ok   = write_fire & (w_strb_q == 4'hF) & listed(aw_addr_q);
  assign write_word = int'(aw_addr_q[11:2]);

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      b_valid_q <= 1'b0;
      b_resp_q  <= RESP_OKAY;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_full_q <= 1'b1;
      end else if (write_fire) begin
        aw_full_q <= 1'b0;
      end

      if (axi_wvalid && axi_wready) begin
        w_full_q <= 1'b1;
      end else if (write_fire) begin
        w_full_q <= 1'b0;
      end

      if (write_fire) begin
        b_valid_q <= 1'b1;
        b_resp_q  <= write_ok ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr_q <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
  end

  logic write_slot_sel;
  logic write_invalidate;
  logic write_bist_ctrl;
  logic write_err_unsup;
  logic write_err_release;
  logic write_err_cpl_tag;

  assign write_slot_sel    = write_ok && write_word == W_SLOT_SEL;
  assign write_invalidate  = write_ok && write_word == W_INVALIDATE;
  assign write_bist_ctrl   = write_ok && write_word == W_BIST_CTRL;
  assign write_err_unsup   = write_ok && write_word == W_ERR_UNSUP;
  assign write_err_release = write_ok && write_word == W_ERR_RELEASE;
  assign write_err_cpl_tag = write_ok && write_word == W_ERR_CPL_TAG;

  // ==========================================================================
  // Key-encryption key
  // ==========================================================================

  // KEK0 holds key bytes 0 to 3, which lie at the top of the bus. Each word
  // is clocked only by its own write and by reset.
  logic [KEK_WORDS-1:0][31:0] kek_q;

  for (genvar w = 0; w < KEK_WORDS; w++) begin : g_kek
    logic        word_write;
    logic        word_clk;
    logic [31:0] word_q;

    assign word_write = !axi_rst_n || (write_ok && write_word == W_KEK + w);

    ktr_clock_gate u_kek_gate (
      .clk         (aclk),
      .enable      (word_write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= axi_rst_n ? w_data_q : '0;
    end

    assign kek_q[KEK_WORDS-1-w] = word_q;
  end

  assign kek = kek_q;

  // ==========================================================================
  // Core reset seen from the register file
  // ==========================================================================

  logic core_in_reset;

  assign core_in_reset = ~core_rst_n;

  // ==========================================================================
  // Injection status and counters (clk)
  // ==========================================================================

  logic             inj_present_q;
  logic             inj_good_q;
  logic [1:0]       inj_reason_q;
  logic [TAG_W-1:0] inj_tag_q;
  logic [31:0]      inj_good_count_q;
  logic [31:0]      inj_fail_count_q;

  // A rejection and a commit in one cycle belong to different frames. The
  // rejection is of the later frame, so it is the one reported.
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      inj_present_q    <= 1'b0;
      inj_good_q       <= 1'b0;
      inj_reason_q     <= '0;
      inj_tag_q        <= '0;
      inj_good_count_q <= '0;
      inj_fail_count_q <= '0;
    end else begin
      if (fail_valid) begin
        inj_present_q <= 1'b1;
        inj_good_q    <= 1'b0;
        inj_reason_q  <= fail_reason;
        inj_tag_q     <= fail_tag;
      end else if (commit_valid) begin
        inj_present_q <= 1'b1;
        inj_good_q    <= 1'b1;
        inj_reason_q  <= '0;
        inj_tag_q     <= commit_tag;
      end
      inj_good_count_q <= inj_good_count_q + 32'(commit_valid);
      inj_fail_count_q <= inj_fail_count_q + 32'(fail_valid);
    end
  end

  // ==========================================================================
  // Error counters (clk)
  // ==========================================================================

  // A clear strobe lasts one aclk cycle, so the counter acts on its first
  // clk edge only. Events in that cycle are counted after the clear.
  logic       clear_unsup_q;
  logic       clear_release_q;
  logic       clear_cpl_tag_q;
  logic       clear_unsup_seen_q;
  logic       clear_release_seen_q;
  logic       clear_cpl_tag_seen_q;
  logic       clear_unsup;
  logic       clear_release;
  logic       clear_cpl_tag;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      clear_unsup_q   <= 1'b0;
      clear_release_q <= 1'b0;
      clear_cpl_tag_q <= 1'b0;
    end else begin
      clear_unsup_q   <= write_err_unsup;
      clear_release_q <= write_err_release;
      clear_cpl_tag_q <= write_err_cpl_tag;
    end
  end

  always_ff @(posedge clk) begin
    clear_unsup_seen_q   <= clear_unsup_q;
    clear_release_seen_q <= clear_release_q;
    clear_cpl_tag_seen_q <= clear_cpl_tag_q;
  end

  assign clear_unsup   = clear_unsup_q & ~clear_unsup_seen_q;
  assign clear_release = clear_release_q & ~clear_release_seen_q;
  assign clear_cpl_tag = clear_cpl_tag_q & ~clear_cpl_tag_seen_q;

  logic [BANKS-1:0] rel_error_q;
  logic [3:0]       unsup_events;
  logic [3:0]       release_events;
  logic [3:0]       cpl_tag_events;
  logic [31:0]      err_unsup_q;
  logic [31:0]      err_release_q;
  logic [31:0]      err_cpl_tag_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rel_error_q <= '0;
    end else begin
      rel_error_q <= rel_error;
    end
  end

  always_comb begin
    unsup_events   = '0;
    cpl_tag_events = '0;
    release_events = '0;
    for (int p = 0; p < PORTS; p++) begin
      unsup_events   = unsup_events + 4'(unsupported_event[p]);
      cpl_tag_events = cpl_tag_events + 4'(cpl_tag_event[p]);
    end
    for (int b = 0; b < BANKS; b++) begin
      release_events = release_events + 4'(rel_error_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      err_unsup_q   <= '0;
      err_release_q <= '0;
      err_cpl_tag_q <= '0;
    end else begin
      err_unsup_q   <= (clear_unsup   ? '0 : err_unsup_q)   + 32'(unsup_events);
      err_release_q <= (clear_release ? '0 : err_release_q) + 32'(release_events);
      err_cpl_tag_q <= (clear_cpl_tag ? '0 : err_cpl_tag_q) + 32'(cpl_tag_events);
    end
  end

  // ==========================================================================
  // Slot snapshot
  // ==========================================================================

  // Each SLOT_SEL write of a supported tag flips snap_request_q. The clk side
  // sends one status request at a time and records which flip it answered.
  logic [TAG_W-1:0] slot_sel_q;
  logic             snap_request_q;
  logic             snap_shown_q;
  logic             snap_unsupported_q;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      slot_sel_q         <= '0;
      snap_request_q     <= 1'b0;
      snap_shown_q       <= 1'b0;
      snap_unsupported_q <= 1'b0;
    end else if (write_slot_sel) begin
      slot_sel_q         <= w_data_q[TAG_W-1:0];
      snap_unsupported_q <= ~tag_supported(w_data_q[TAG_W-1:0]);
      snap_shown_q       <= tag_supported(w_data_q[TAG_W-1:0]);
      if (tag_supported(w_data_q[TAG_W-1:0])) begin
        snap_request_q <= ~snap_request_q;
      end
    end
  end

  logic             snap_sent_q;
  logic             snap_in_flight_q;
  logic             snap_answered_q;
  logic             snap_issue;
  logic [BANKS-1:0] sts_req_q;
  logic [SLOT_W-1:0] sts_slot_q;
  logic [STS_W-1:0] snap_data_q;
  logic [STS_W-1:0] sts_answer;

  assign snap_issue = (snap_request_q != snap_sent_q) & ~snap_in_flight_q & core_rst_n;

  always_comb begin
    sts_answer = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (sts_valid[b]) begin
        sts_answer = sts_answer | sts_data[b];
      end
    end
  end

  // A core reset loses the request in flight, which is then sent again
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      snap_sent_q      <= 1'b0;
      snap_in_flight_q <= 1'b0;
      snap_answered_q  <= 1'b0;
      sts_req_q        <= '0;
    end else if (!core_rst_n) begin
      snap_sent_q      <= snap_answered_q;
      snap_in_flight_q <= 1'b0;
      sts_req_q        <= '0;
    end else begin
      sts_req_q <= '0;
      if (snap_issue) begin
        snap_sent_q      <= snap_request_q;
        snap_in_flight_q <= 1'b1;
        sts_req_q        <= BANKS'(1) << slot_sel_q[BANK_W-1:0];
      end else if (snap_in_flight_q && |sts_valid) begin
        snap_in_flight_q <= 1'b0;
        snap_answered_q  <= snap_sent_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_issue) begin
      sts_slot_q <= slot_sel_q[BANK_W +: SLOT_W];
    end
    if (snap_in_flight_q && |sts_valid) begin
      snap_data_q <= sts_answer;
    end
  end

  assign sts_req  = sts_req_q;
  assign sts_slot = sts_slot_q;

  logic        snap_done;
  logic [31:0] slot_state_value;
  logic [31:0] slot_nsid_value;

  assign snap_done = snap_shown_q & (snap_answered_q == snap_request_q) & ~snap_in_flight_q;

  always_comb begin
    slot_state_value = '0;
    slot_nsid_value  = '0;
    if (snap_unsupported_q) begin
      slot_state_value[2] = 1'b1;
      slot_state_value[3] = 1'b1;
    end else if (snap_done) begin
      slot_state_value[0]     = snap_data_q[56];
      slot_state_value[1]     = snap_data_q[57];
      slot_state_value[2]     = 1'b1;
      slot_state_value[15:8]  = snap_data_q[55:48];
      slot_state_value[31:16] = snap_data_q[47:32];
      slot_nsid_value         = snap_data_q[31:0];
    end
  end

  // ==========================================================================
  // Invalidate
  // ==========================================================================

  // Four-phase exchange with the clk side. The register file holds
  // inv_pending_q, also while a replacement runs ahead of it, the clk side
  // sends the request once and raises a result flag, and each side clears
  // when it has seen the other.
  logic             inv_pending_q;
  logic [TAG_W-1:0] inv_tag_q;
  logic             inv_done_q;
  logic             inv_reject_unsupported_q;
  logic             inv_reject_busy_q;
  logic             inv_sent_q;
  logic             inv_result_done_q;
  logic             inv_result_reject_q;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      inv_pending_q            <= 1'b0;
      inv_tag_q                <= '0;
      inv_done_q               <= 1'b0;
      inv_reject_unsupported_q <= 1'b0;
      inv_reject_busy_q        <= 1'b0;
    end else if (write_invalidate) begin
      inv_done_q               <= 1'b0;
      inv_reject_unsupported_q <= 1'b0;
      inv_reject_busy_q        <= 1'b0;
      if (!tag_supported(w_data_q[TAG_W-1:0])) begin
        inv_reject_unsupported_q <= 1'b1;
      end else if (inv_pending_q || bist_busy || core_in_reset) begin
        inv_reject_busy_q <= 1'b1;
      end else begin
        inv_pending_q <= 1'b1;
        inv_tag_q     <= w_data_q[TAG_W-1:0];
      end
    end else if (inv_pending_q) begin
      if (inv_result_done_q) begin
        inv_pending_q <= 1'b0;
        inv_done_q    <= 1'b1;
      end else if (inv_result_reject_q) begin
        inv_pending_q     <= 1'b0;
        inv_reject_busy_q <= 1'b1;
      end else if (core_in_reset) begin
        inv_pending_q <= 1'b0;
      end
    end
  end

  // The result may come in the cycle of the handshake
  logic inv_taken;
  logic inv_owned;

  assign inv_taken = inv_valid & inv_ready;
  assign inv_owned = inv_sent_q | inv_taken;

  always_ff @(posedge clk) begin
    if (!inv_pending_q) begin
      inv_sent_q          <= 1'b0;
      inv_result_done_q   <= 1'b0;
      inv_result_reject_q <= 1'b0;
    end else begin
      if (inv_taken) begin
        inv_sent_q <= 1'b1;
      end
      if (inv_owned && inv_done) begin
        inv_result_done_q <= 1'b1;
      end
      if (inv_owned && inv_reject) begin
        inv_result_reject_q <= 1'b1;
      end
    end
  end

  assign inv_valid = inv_pending_q & ~inv_sent_q & core_rst_n;
  assign inv_tag   = inv_tag_q;

  // ==========================================================================
  // MBIST
  // ==========================================================================

  // A BIST_CTRL write during a core reset is rejected here, since the
  // controller is held in reset. Results of a run started before an AXI
  // reset stay hidden until the next accepted start.
  logic bist_strobe_q;
  logic bist_run_seen_q;
  logic bist_reject_seen_q;
  logic bist_shown_q;
  logic bist_rejected_q;
  logic bist_new_run;
  logic bist_new_reject;

  assign bist_new_run    = bist_run_toggle != bist_run_seen_q;
  assign bist_new_reject = bist_reject_toggle != bist_reject_seen_q;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      bist_strobe_q      <= 1'b0;
      bist_run_seen_q    <= bist_run_toggle;
      bist_reject_seen_q <= bist_reject_toggle;
      bist_shown_q       <= 1'b0;
      bist_rejected_q    <= 1'b0;
    end else begin
      bist_strobe_q      <= write_bist_ctrl & w_data_q[0] & ~core_in_reset;
      bist_run_seen_q    <= bist_run_toggle;
      bist_reject_seen_q <= bist_reject_toggle;
      if (bist_new_run) begin
        bist_shown_q <= 1'b1;
      end
      if (bist_new_reject || (write_bist_ctrl && w_data_q[0] && core_in_reset)) begin
        bist_rejected_q <= 1'b1;
      end else if (bist_new_run) begin
        bist_rejected_q <= 1'b0;
      end
    end
  end

  assign bist_start_strobe = bist_strobe_q;

  logic [31:0]              bist_status_value;
  logic                     bist_result_valid;
  logic [FAIL_WORDS*32-1:0] fail_words;
  logic [ADDR_WORDS*32-1:0] addr_words;

  assign bist_result_valid = bist_shown_q & bist_done;

  always_comb begin
    bist_status_value    = '0;
    bist_status_value[0] = bist_busy;
    bist_status_value[1] = bist_result_valid;
    bist_status_value[2] = bist_result_valid & bist_pass;
    bist_status_value[3] = bist_shown_q & bist_owner;
    bist_status_value[4] = bist_result_valid & bist_slots_invalidated;
    bist_status_value[5] = bist_rejected_q;
  end

  always_comb begin
    fail_words = '0;
    addr_words = '0;
    if (bist_result_valid) begin
      fail_words[BIST_FAIL_W-1:0] = bist_fail;
      addr_words[BIST_ADDR_W-1:0] = bist_fail_addr;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        ar_full_q;
  logic [11:0] ar_addr_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        read_fire;
  int          read_word;
  logic [31:0] read_value;

  assign axi_arready = axi_rst_n & ~ar_full_q;
  assign axi_rvalid  = r_valid_q & axi_rst_n;
  assign axi_rdata   = r_data_q;
  assign axi_rresp   = r_resp_q;

  assign read_fire = ar_full_q & ~r_valid_q;
  assign read_word = int'(ar_addr_q[11:2]);

  always_comb begin
    case (read_word)
      W_ID:          read_value = ID_VALUE;
      W_CONFIG:      read_value = {4'd0, 4'(MACROS), 8'(SLOTS), 16'(TAGS)};
      W_STATUS:      read_value = {27'd0, bist_mode, bist_busy, inv_pending_q,
                                   inject_busy | unwrap_busy | keyexp_busy, core_in_reset};
      W_INJ_STATUS:  read_value = {inj_tag_q, 12'd0, inj_reason_q, inj_good_q, inj_present_q};
      W_INJ_GOOD:    read_value = inj_good_count_q;
      W_INJ_FAIL:    read_value = inj_fail_count_q;
      W_SLOT_SEL:    read_value = 32'(slot_sel_q);
      W_SLOT_STATE:  read_value = slot_state_value;
      W_SLOT_NSID:   read_value = slot_nsid_value;
      W_INV_STATUS:  read_value = {28'd0, inv_reject_busy_q, inv_reject_unsupported_q,
                                   inv_done_q, inv_pending_q};
      W_ERR_UNSUP:   read_value = err_unsup_q;
      W_ERR_RELEASE: read_value = err_release_q;
      W_ERR_CPL_TAG: read_value = err_cpl_tag_q;
      W_BIST_STATUS: read_value = bist_status_value;
      default:       read_value = '0;
    endcase
    for (int w = 0; w < FAIL_WORDS; w++) begin
      if (read_word == W_BIST_FAIL + w) begin
        read_value = fail_words[w*32 +: 32];
      end
    end
    for (int w = 0; w < ADDR_WORDS; w++) begin
      if (read_word == W_BIST_ADDR + w) begin
        read_value = addr_words[w*32 +: 32];
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      ar_full_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        ar_full_q <= 1'b1;
      end else if (read_fire) begin
        ar_full_q <= 1'b0;
      end

      if (read_fire) begin
        r_valid_q <= 1'b1;
      end else if (axi_rready) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_arvalid && axi_arready) begin
      ar_addr_q <= axi_araddr;
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      r_data_q <= '0;
      r_resp_q <= RESP_OKAY;
    end else if (read_fire) begin
      r_data_q <= listed(ar_addr_q) ? read_value : '0;
      r_resp_q <= listed(ar_addr_q) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
