// ============================================================================
// ktr_tb.sv : self-checking top-level testbench of ktr_top
// ============================================================================

module ktr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ktr_pkg::*;
  import ktr_aes_pkg::*;
  import ktr_scoreboard_pkg::*;

  // ==========================================================================
  // Register map and codes
  // ==========================================================================

  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_CONFIG          = 12'h004;
  localparam bit [11:0] REG_STATUS          = 12'h008;
  localparam bit [11:0] REG_KEK0            = 12'h010;
  localparam bit [11:0] REG_INJ_STATUS      = 12'h030;
  localparam bit [11:0] REG_INJ_GOOD        = 12'h034;
  localparam bit [11:0] REG_INJ_FAIL        = 12'h038;
  localparam bit [11:0] REG_SLOT_SEL        = 12'h040;
  localparam bit [11:0] REG_SLOT_STATE      = 12'h044;
  localparam bit [11:0] REG_SLOT_NSID       = 12'h048;
  localparam bit [11:0] REG_INVALIDATE      = 12'h050;
  localparam bit [11:0] REG_INV_STATUS      = 12'h054;
  localparam bit [11:0] REG_ERR_UNSUPPORTED = 12'h060;
  localparam bit [11:0] REG_ERR_RELEASE     = 12'h064;
  localparam bit [11:0] REG_ERR_CPL_TAG     = 12'h068;
  localparam bit [11:0] REG_BIST_CTRL       = 12'h070;
  localparam bit [11:0] REG_BIST_STATUS     = 12'h074;
  localparam bit [11:0] REG_BIST_FAIL0      = 12'h078;
  localparam bit [11:0] REG_BIST_ADDR0      = 12'h080;
  localparam int        BIST_FAIL_WORDS     = 2;
  localparam int        BIST_ADDR_WORDS     = 16;

  localparam bit [31:0] ID_VALUE     = 32'h4B54_5201;
  localparam bit [31:0] IDCODE_VALUE = 32'h14B5_4001;
  localparam bit [31:0] CONFIG_VALUE = {4'd0, 4'(MACROS), 8'(SLOTS), 16'(TAGS)};

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam bit [3:0] IR_IDCODE    = 4'b0001;
  localparam bit [3:0] IR_BIST      = 4'b1000;
  localparam bit [3:0] IR_SCAN_MODE = 4'b1001;
  localparam bit [3:0] IR_BYPASS    = 4'b1111;
  localparam int       BIST_DR_BITS = 3 + BIST_FAIL_W + BIST_ADDR_W;
  localparam int       DR_FAIL_LSB  = 3;
  localparam int       DR_ADDR_LSB  = 3 + BIST_FAIL_W;

  localparam int LATENCY      = 11;
  localparam int LOOKUP_RING  = 16384;
  localparam int NO_LATENCY   = -1;
  localparam int ANY          = -1;

  localparam bit [7:0] ALLOW_OK = 8'h01;

  function automatic bit [7:0] allow(int status);
    return 8'(1 << status);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real         period_ns     = 1.0;
  real         tck_period_ns = 40.2;
  logic        clk;
  logic        aclk;
  logic        tck;
  bit          clocks_on    = 1'b0;
  bit          aclk_stopped = 1'b0;
  bit          tck_on       = 1'b0;
  int unsigned cycle        = 0;

  // aclk rises with every second clk rising edge. The bench drives inputs at
  // the falling edge of clk and reads outputs in the time step of the next
  // rising edge, just before raising it, so a value read there is the one
  // that edge samples.
  initial begin : core_clock
    clk  = 1'b0;
    aclk = 1'b0;
    wait (clocks_on);
    forever begin
      clk   = 1'b1;
      aclk  = aclk_stopped ? 1'b0 : !aclk;
      cycle = cycle + 1;
      #(period_ns / 2);
      clk = 1'b0;
      drive_phase();
      #(period_ns / 2);
      sample_phase();
    end
  end

  // AXI4-Lite outputs move only on aclk edges
  logic [40:0] axi_outputs_held;

  function automatic logic [40:0] axi_outputs();
    return {axi.awready, axi.wready, axi.bvalid, axi.bresp, axi.arready, axi.rvalid,
            axi.rdata, axi.rresp};
  endfunction

  always @(negedge clk) begin
    if (!aclk && !scan_mode && clocks_on)
      check(axi_outputs() === axi_outputs_held,
            $sformatf("AXI4-Lite outputs changed at a clk edge between aclk edges, cycle %0d", cycle));
    axi_outputs_held = axi_outputs();
  end

  // tck runs off a slightly longer period, so its edges drift against clk
  initial begin : tap_clock
    tck = 1'b0;
    forever begin
      if (!tck_on) begin
        tck = 1'b0;
        wait (tck_on);
        #(tck_period_ns / 3);
      end
      #(tck_period_ns / 2);
      tck = 1'b1;
      #(tck_period_ns / 2);
      tck = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n;
  logic         axi_aresetn;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [15:0]  req_tag    [4];
  logic [31:0]  req_nsid   [4];
  logic [3:0]   req_dir;
  logic [11:0]  req_cmd    [4];
  logic [3:0]   rsp_valid;
  logic [127:0] rsp_key    [4];
  logic [11:0]  rsp_cmd    [4];
  logic [3:0]   rsp_last;
  logic [3:0]   rsp_error;
  logic [2:0]   rsp_status [4];
  logic [7:0]   rsp_gen    [4];
  logic [3:0]   cpl_valid;
  logic [3:0]   cpl_ready;
  logic [15:0]  cpl_tag    [4];

  logic         inj_valid;
  logic         inj_ready;
  logic [63:0]  inj_data;
  logic         inj_last;

  ktr_axi_if axi (.aclk(aclk), .aresetn(axi_aresetn));
  ktr_tap_if tap (.tck(tck));

  ktr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .axi_aresetn (axi_aresetn),
    .tck         (tck),
    .trst_n      (tap.trst_n),
    .tms         (tap.tms),
    .tdi         (tap.tdi),
    .tdo         (tap.tdo),
    .tdo_en      (tap.tdo_en),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req0_valid  (req_valid[0]),
    .req0_ready  (req_ready[0]),
    .req0_tag    (req_tag[0]),
    .req0_nsid   (req_nsid[0]),
    .req0_dir    (req_dir[0]),
    .req0_cmd    (req_cmd[0]),
    .rsp0_valid  (rsp_valid[0]),
    .rsp0_key    (rsp_key[0]),
    .rsp0_cmd    (rsp_cmd[0]),
    .rsp0_last   (rsp_last[0]),
    .rsp0_error  (rsp_error[0]),
    .rsp0_status (rsp_status[0]),
    .rsp0_gen    (rsp_gen[0]),
    .cpl0_valid  (cpl_valid[0]),
    .cpl0_ready  (cpl_ready[0]),
    .cpl0_tag    (cpl_tag[0]),
    .req1_valid  (req_valid[1]),
    .req1_ready  (req_ready[1]),
    .req1_tag    (req_tag[1]),
    .req1_nsid   (req_nsid[1]),
    .req1_dir    (req_dir[1]),
    .req1_cmd    (req_cmd[1]),
    .rsp1_valid  (rsp_valid[1]),
    .rsp1_key    (rsp_key[1]),
    .rsp1_cmd    (rsp_cmd[1]),
    .rsp1_last   (rsp_last[1]),
    .rsp1_error  (rsp_error[1]),
    .rsp1_status (rsp_status[1]),
    .rsp1_gen    (rsp_gen[1]),
    .cpl1_valid  (cpl_valid[1]),
    .cpl1_ready  (cpl_ready[1]),
    .cpl1_tag    (cpl_tag[1]),
    .req2_valid  (req_valid[2]),
    .req2_ready  (req_ready[2]),
    .req2_tag    (req_tag[2]),
    .req2_nsid   (req_nsid[2]),
    .req2_dir    (req_dir[2]),
    .req2_cmd    (req_cmd[2]),
    .rsp2_valid  (rsp_valid[2]),
    .rsp2_key    (rsp_key[2]),
    .rsp2_cmd    (rsp_cmd[2]),
    .rsp2_last   (rsp_last[2]),
    .rsp2_error  (rsp_error[2]),
    .rsp2_status (rsp_status[2]),
    .rsp2_gen    (rsp_gen[2]),
    .cpl2_valid  (cpl_valid[2]),
    .cpl2_ready  (cpl_ready[2]),
    .cpl2_tag    (cpl_tag[2]),
    .req3_valid  (req_valid[3]),
    .req3_ready  (req_ready[3]),
    .req3_tag    (req_tag[3]),
    .req3_nsid   (req_nsid[3]),
    .req3_dir    (req_dir[3]),
    .req3_cmd    (req_cmd[3]),
    .rsp3_valid  (rsp_valid[3]),
    .rsp3_key    (rsp_key[3]),
    .rsp3_cmd    (rsp_cmd[3]),
    .rsp3_last   (rsp_last[3]),
    .rsp3_error  (rsp_error[3]),
    .rsp3_status (rsp_status[3]),
    .rsp3_gen    (rsp_gen[3]),
    .cpl3_valid  (cpl_valid[3]),
    .cpl3_ready  (cpl_ready[3]),
    .cpl3_tag    (cpl_tag[3]),
    .inj_valid   (inj_valid),
    .inj_ready   (inj_ready),
    .inj_data    (inj_data),
    .inj_last    (inj_last),
    .axi_awvalid (axi.awvalid),
    .axi_awready (axi.awready),
    .axi_awaddr  (axi.awaddr),
    .axi_wvalid  (axi.wvalid),
    .axi_wready  (axi.wready),
    .axi_wdata   (axi.wdata),
    .axi_wstrb   (axi.wstrb),
    .axi_bvalid  (axi.bvalid),
    .axi_bready  (axi.bready),
    .axi_bresp   (axi.bresp),
    .axi_arvalid (axi.arvalid),
    .axi_arready (axi.arready),
    .axi_araddr  (axi.araddr),
    .axi_rvalid  (axi.rvalid),
    .axi_rready  (axi.rready),
    .axi_rdata   (axi.rdata),
    .axi_rresp   (axi.rresp)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    errors      = 0;
  int    error_lines = 0;
  string test_name   = "";

  function automatic void fail(string message);
    errors++;
    if (error_lines < 60) begin
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
      error_lines++;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("note %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Deterministic generator, so that a run repeats whatever the simulator
  // does with its own seeds
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic key256_t random_key();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // ==========================================================================
  // Lookups
  // ==========================================================================

  typedef struct {
    int        port;
    int        tag;
    bit [31:0] nsid;
    bit        dir;
    bit [11:0] cmd;
    bit [7:0]  allow;
    int        expect_generation;
    int        expect_latency;
    int        not_before;
    bit        may_reorder;
    bit        auto_complete;
    bit        accepted;
    int        accept_edge;
    bit        done;
    bit        aborted;
    int        first_edge;
    int        last_edge;
    int        status;
    int        generation;
  } lookup_t;

  lookup_t lookups [LOOKUP_RING];
  int      lookup_count = 0;

  int      request_queue [4][$];
  int      presenting    [4];
  bit      request_fire  [4];
  int      next_cmd      [4];
  int      cmd_owner     [4][4096];
  int      order_queue   [4][$];
  int      current       [4];
  int      beat          [4];
  stream_t current_keys  [4];
  bit      unknown_keys  [4];
  int      last_stream_start [BANKS];
  int      beats_seen    [4];
  int      pending_lookups = 0;

  // Gaps in a stream and late beats are tolerated only around a core reset
  bit      core_reset_window = 1'b0;
  int      core_reset_quiet_edge = 0;
  bit      core_in_reset = 1'b0;

  function automatic int ring(int id);
    return id % LOOKUP_RING;
  endfunction

  // Queue a lookup; its expected outcome is the scoreboard's prediction now
  function automatic int lookup(int port, int tag, bit [31:0] nsid, bit dir, int delay = 0);
    int id;
    int status;
    id = lookup_count;
    lookup_count++;
    status = predict(tag, nsid);
    lookups[ring(id)].port              = port;
    lookups[ring(id)].tag               = tag;
    lookups[ring(id)].nsid              = nsid;
    lookups[ring(id)].dir               = dir;
    lookups[ring(id)].cmd               = '0;
    lookups[ring(id)].allow             = allow(status);
    lookups[ring(id)].expect_generation = (status == ST_OK) ? int'(slot[tag].generation) : ANY;
    lookups[ring(id)].expect_latency    = NO_LATENCY;
    lookups[ring(id)].not_before        = int'(cycle) + delay;
    lookups[ring(id)].may_reorder       = (status == ST_UNSUPPORTED);
    lookups[ring(id)].auto_complete     = 1'b1;
    lookups[ring(id)].accepted          = 1'b0;
    lookups[ring(id)].accept_edge       = 0;
    lookups[ring(id)].done              = 1'b0;
    lookups[ring(id)].aborted           = 1'b0;
    lookups[ring(id)].first_edge        = 0;
    lookups[ring(id)].last_edge         = 0;
    lookups[ring(id)].status            = ANY;
    lookups[ring(id)].generation        = ANY;
    request_queue[port].push_back(id);
    pending_lookups++;
    return id;
  endfunction

  function automatic void expect_outcome(int id, bit [7:0] allowed, int generation);
    lookups[ring(id)].allow             = allowed;
    lookups[ring(id)].expect_generation = generation;
  endfunction

  function automatic bit finished(int id);
    return lookups[ring(id)].done || lookups[ring(id)].aborted;
  endfunction

  function automatic string describe(int id);
    return $sformatf("lookup %0d (port %0d tag %0d dir %0d cmd %0d)", id, lookups[ring(id)].port,
                     lookups[ring(id)].tag, lookups[ring(id)].dir, lookups[ring(id)].cmd);
  endfunction

  function automatic bit [11:0] allocate_cmd(int port);
    for (int i = 0; i < 4096; i++) begin
      next_cmd[port] = (next_cmd[port] + 1) % 4096;
      if (cmd_owner[port][next_cmd[port]] < 0)
        return 12'(next_cmd[port]);
    end
    fail($sformatf("port %0d has no free command ID", port));
    return '0;
  endfunction

  function automatic void retire(int id);
    int p;
    p = lookups[ring(id)].port;
    if (cmd_owner[p][lookups[ring(id)].cmd] == id)
      cmd_owner[p][lookups[ring(id)].cmd] = -1;
    pending_lookups--;
  endfunction

  // ==========================================================================
  // Completions and injection beats
  // ==========================================================================

  typedef struct {
    int tag;
    int not_before;
  } completion_t;

  // A beat goes out at not_before at the earliest, and gap cycles after the
  // previous beat was accepted
  typedef struct {
    bit [63:0] data;
    bit        last;
    int        not_before;
    int        gap;
  } inject_beat_t;

  completion_t  completion_queue [4][$];
  bit           completion_presenting [4];
  bit           completion_fire [4];
  int           completions_accepted = 0;
  int           completion_edge [4];

  inject_beat_t inject_queue [$];
  bit           inject_presenting = 1'b0;
  bit           inject_fire       = 1'b0;
  int           inject_beats      = 0;
  int           inject_edge       = 0;

  function automatic void complete(int port, int tag, int delay = 0);
    completion_t item;
    item.tag        = tag;
    item.not_before = int'(cycle) + delay;
    completion_queue[port].push_back(item);
  endfunction

  function automatic void inject_beat(bit [63:0] data, bit last, int delay = 0, int gap = 0);
    inject_beat_t item;
    item.data       = data;
    item.last       = last;
    item.not_before = int'(cycle) + delay;
    item.gap        = gap;
    inject_queue.push_back(item);
  endfunction

  // ==========================================================================
  // Per-cycle driver
  // ==========================================================================

  function automatic void drive_phase();
    int id;
    for (int p = 0; p < 4; p++) begin
      if (request_fire[p])
        presenting[p] = -1;
      if (presenting[p] < 0 && request_queue[p].size() > 0 &&
          lookups[ring(request_queue[p][0])].not_before <= int'(cycle)) begin
        id = request_queue[p].pop_front();
        presenting[p] = id;
        lookups[ring(id)].cmd = allocate_cmd(p);
        cmd_owner[p][lookups[ring(id)].cmd] = id;
        req_tag[p]  = 16'(lookups[ring(id)].tag);
        req_nsid[p] = lookups[ring(id)].nsid;
        req_dir[p]  = lookups[ring(id)].dir;
        req_cmd[p]  = lookups[ring(id)].cmd;
      end
      req_valid[p] = (presenting[p] >= 0);

      if (completion_fire[p]) begin
        void'(completion_queue[p].pop_front());
        completion_presenting[p] = 1'b0;
      end
      if (completion_queue[p].size() > 0 && completion_queue[p][0].not_before <= int'(cycle)) begin
        completion_presenting[p] = 1'b1;
        cpl_tag[p] = 16'(completion_queue[p][0].tag);
      end
      cpl_valid[p] = completion_presenting[p];
    end

    if (inject_fire) begin
      void'(inject_queue.pop_front());
      inject_presenting = 1'b0;
    end
    if (inject_queue.size() > 0 && inject_queue[0].not_before <= int'(cycle) &&
        inject_edge + inject_queue[0].gap <= int'(cycle)) begin
      inject_presenting = 1'b1;
      inj_data = inject_queue[0].data;
      inj_last = inject_queue[0].last;
    end
    inj_valid = inject_presenting;
  endfunction

  // ==========================================================================
  // Per-cycle monitor
  // ==========================================================================

  // Responses are watched once rst_n has been low long enough to act, and
  // every control output once the block is out of reset
  bit responses_watched = 1'b0;
  bit outputs_checked   = 1'b0;

  function automatic void sample_phase();
    int edge_index;
    edge_index = int'(cycle) + 1;
    for (int p = 0; p < 4; p++) begin
      request_fire[p] = (req_valid[p] === 1'b1 && req_ready[p] === 1'b1);
      if (request_fire[p])
        accept_lookup(p, edge_index);
      completion_fire[p] = (cpl_valid[p] === 1'b1 && cpl_ready[p] === 1'b1);
      if (completion_fire[p]) begin
        release_tag(completion_queue[p][0].tag);
        completions_accepted++;
        completion_edge[p] = edge_index;
      end
      if (responses_watched)
        monitor_response(p, edge_index);
    end
    inject_fire = (inj_valid === 1'b1 && inj_ready === 1'b1);
    if (inject_fire) begin
      inject_beats++;
      inject_edge = edge_index;
    end
    if (outputs_checked)
      check_outputs_known();
    if (core_reset_window && edge_index >= core_reset_quiet_edge)
      check_core_quiet();
  endfunction

  function automatic void check_outputs_known();
    if ($isunknown(req_ready) || $isunknown(rsp_valid) || $isunknown(cpl_ready) ||
        $isunknown(inj_ready) || $isunknown(tap.tdo_en))
      fail($sformatf("control output unknown: req_ready %b rsp_valid %b cpl_ready %b inj_ready %b",
                     req_ready, rsp_valid, cpl_ready, inj_ready));
    if (axi_aresetn === 1'b1 &&
        $isunknown({axi.awready, axi.wready, axi.bvalid, axi.arready, axi.rvalid}))
      fail("AXI4-Lite handshake output unknown");
  endfunction

  // From the third edge after rst_n falls until it rises
  function automatic void check_core_quiet();
    if (req_ready !== 4'h0 || cpl_ready !== 4'h0 || inj_ready !== 1'b0 || rsp_valid !== 4'h0)
      fail($sformatf("core in reset but req_ready %b cpl_ready %b inj_ready %b rsp_valid %b",
                     req_ready, cpl_ready, inj_ready, rsp_valid));
  endfunction

  function automatic void accept_lookup(int p, int edge_index);
    int id;
    id = presenting[p];
    lookups[ring(id)].accepted    = 1'b1;
    lookups[ring(id)].accept_edge = edge_index;
    if (!lookups[ring(id)].may_reorder)
      order_queue[p].push_back(id);
  endfunction

  function automatic void finish_lookup(int id, int edge_index);
    lookups[ring(id)].done      = 1'b1;
    lookups[ring(id)].last_edge = edge_index;
    retire(id);
  endfunction

  function automatic void monitor_response(int p, int edge_index);
    int id;
    int status;
    int latency;
    int bank;
    if (rsp_valid[p] === 1'b0) begin
      if (current[p] >= 0) begin
        if (core_reset_window) begin
          lookups[ring(current[p])].aborted = 1'b1;
          retire(current[p]);
        end else begin
          fail($sformatf("port %0d: stream of %s stopped after %0d beats", p, describe(current[p]),
                         beat[p]));
          lookups[ring(current[p])].done = 1'b1;
          retire(current[p]);
        end
        current[p] = -1;
      end
      return;
    end
    if (rsp_valid[p] !== 1'b1) begin
      if (outputs_checked)
        fail($sformatf("port %0d: rsp_valid unknown", p));
      return;
    end
    beats_seen[p]++;

    // Continuing stream
    if (current[p] >= 0) begin
      id = current[p];
      if (rsp_cmd[p] !== lookups[ring(id)].cmd || rsp_error[p] !== 1'b0 || rsp_status[p] !== ST_OK ||
          rsp_gen[p] !== 8'(lookups[ring(id)].generation))
        fail($sformatf("port %0d beat %0d of %s: cmd %0d error %b status %0d gen %0d", p, beat[p] + 1,
                       describe(id), rsp_cmd[p], rsp_error[p], rsp_status[p], rsp_gen[p]));
      if (rsp_key[p] !== current_keys[p][beat[p]] && !unknown_keys[p])
        fail($sformatf("port %0d beat %0d of %s: key %h, expected %h", p, beat[p] + 1, describe(id),
                       rsp_key[p], current_keys[p][beat[p]]));
      if (rsp_last[p] !== (beat[p] == 29))
        fail($sformatf("port %0d beat %0d of %s: last %b", p, beat[p] + 1, describe(id), rsp_last[p]));
      beat[p]++;
      if (beat[p] == 30) begin
        if (lookups[ring(id)].auto_complete)
          complete(p, lookups[ring(id)].tag);
        finish_lookup(id, edge_index);
        current[p] = -1;
      end
      return;
    end

    // First beat
    if ($isunknown(rsp_cmd[p]) || cmd_owner[p][rsp_cmd[p]] < 0) begin
      fail($sformatf("port %0d: response with cmd %0d that no lookup is waiting for", p, rsp_cmd[p]));
      return;
    end
    id = cmd_owner[p][rsp_cmd[p]];
    if (!lookups[ring(id)].accepted || lookups[ring(id)].done) begin
      fail($sformatf("port %0d: response for %s before it was accepted", p, describe(id)));
      return;
    end
    if (core_in_reset && !lookups[ring(id)].aborted && core_reset_window && edge_index >= core_reset_quiet_edge)
      fail($sformatf("port %0d: response for %s in reset", p, describe(id)));
    lookups[ring(id)].first_edge = edge_index;
    latency = edge_index - lookups[ring(id)].accept_edge;
    if (!lookups[ring(id)].may_reorder) begin
      if (order_queue[p].size() == 0 || order_queue[p][0] != id)
        fail($sformatf("port %0d: %s answered out of request order", p, describe(id)));
      for (int i = 0; i < order_queue[p].size(); i++)
        if (order_queue[p][i] == id) begin
          order_queue[p].delete(i);
          break;
        end
    end
    if (lookups[ring(id)].expect_latency != NO_LATENCY && latency != lookups[ring(id)].expect_latency)
      fail($sformatf("port %0d: %s first beat after %0d cycles, expected %0d", p, describe(id), latency,
                     lookups[ring(id)].expect_latency));
    if (latency < LATENCY && lookups[ring(id)].tag < TAGS)
      fail($sformatf("port %0d: %s first beat after %0d cycles, below the pipeline's %0d", p,
                     describe(id), latency, LATENCY));

    status = int'(rsp_status[p]);
    lookups[ring(id)].status     = status;
    lookups[ring(id)].generation = int'(rsp_gen[p]);
    if (!lookups[ring(id)].allow[status])
      fail($sformatf("port %0d: %s got status %0d, allowed mask %b", p, describe(id), status,
                     lookups[ring(id)].allow));

    if (rsp_error[p] === 1'b1) begin
      if (status == ST_OK || rsp_last[p] !== 1'b1 || rsp_key[p] !== '0 || rsp_gen[p] !== '0)
        fail($sformatf("port %0d: error beat of %s malformed: status %0d last %b gen %0d key %h", p,
                       describe(id), status, rsp_last[p], rsp_gen[p], rsp_key[p]));
      if (status == ST_UNSUPPORTED && lookups[ring(id)].allow[ST_UNSUPPORTED])
        expected_unsupported++;
      finish_lookup(id, edge_index);
      return;
    end

    if (rsp_error[p] !== 1'b0 || status != ST_OK) begin
      fail($sformatf("port %0d: first beat of %s has error %b status %0d", p, describe(id),
                     rsp_error[p], status));
      finish_lookup(id, edge_index);
      return;
    end
    if (lookups[ring(id)].expect_generation != ANY &&
        int'(rsp_gen[p]) != lookups[ring(id)].expect_generation)
      fail($sformatf("port %0d: %s streams generation %0d, expected %0d", p, describe(id), rsp_gen[p],
                     lookups[ring(id)].expect_generation));
    if (lookups[ring(id)].tag >= TAGS || !has_keys(lookups[ring(id)].tag, int'(rsp_gen[p]))) begin
      fail($sformatf("port %0d: %s streams generation %0d, which was never installed", p, describe(id),
                     rsp_gen[p]));
      lookups[ring(id)].expect_generation = int'(rsp_gen[p]);
      unknown_keys[p] = 1'b1;
      current[p] = id;
      beat[p]    = 1;
      return;
    end
    bank = lookups[ring(id)].tag % BANKS;
    if (last_stream_start[bank] > 0 && edge_index - last_stream_start[bank] < STREAM_BEATS)
      fail($sformatf("bank %0d started streams %0d cycles apart", bank,
                     edge_index - last_stream_start[bank]));
    last_stream_start[bank] = edge_index;
    count_lookup(lookups[ring(id)].tag);
    current_keys[p] = expected_stream(lookups[ring(id)].tag, int'(rsp_gen[p]), lookups[ring(id)].dir);
    unknown_keys[p] = 1'b0;
    current[p] = id;
    beat[p]    = 0;
    if (rsp_key[p] !== current_keys[p][0])
      fail($sformatf("port %0d beat 1 of %s: key %h, expected %h", p, describe(id), rsp_key[p],
                     current_keys[p][0]));
    if (rsp_last[p] !== 1'b0)
      fail($sformatf("port %0d beat 1 of %s: last set", p, describe(id)));
    beat[p] = 1;
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Wait at a drive point, half a period after a rising clk edge
  task automatic to_drive_point();
    @(posedge clk);
    #(period_ns / 2);
  endtask

  task automatic wait_lookup(int id, int limit = 4000);
    int waited;
    waited = 0;
    while (!finished(id) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!finished(id))
      fail($sformatf("%s got no response within %0d cycles", describe(id), limit));
  endtask

  task automatic wait_all_lookups(int limit = 20000);
    int waited;
    waited = 0;
    while (pending_lookups > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pending_lookups > 0)
      fail($sformatf("%0d lookups still without a response after %0d cycles", pending_lookups, limit));
  endtask

  task automatic wait_completions(int limit = 4000);
    int waited;
    bit busy;
    waited = 0;
    busy   = 1'b1;
    while (busy && waited < limit) begin
      busy = 1'b0;
      for (int p = 0; p < 4; p++)
        if (completion_queue[p].size() > 0)
          busy = 1'b1;
      @(posedge clk);
      waited++;
    end
    if (busy)
      fail("completions not accepted");
    // A completion acts on the count within 8 cycles
    wait_cycles(10);
  endtask

  task automatic wait_injection_beats(int limit = 20000);
    int waited;
    waited = 0;
    while (inject_queue.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (inject_queue.size() > 0)
      fail($sformatf("%0d injection beats not accepted", inject_queue.size()));
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [1:0] expect_resp = RESP_OKAY);
    bit [1:0] resp;
    int       timeouts;
    timeouts = axi.timeouts;
    axi.write(addr, data, resp);
    if (axi.timeouts != timeouts)
      fail(axi.last_error);
    else if (resp !== expect_resp)
      fail($sformatf("write 0x%08h to 0x%03h: response %0d, expected %0d", data, addr, resp, expect_resp));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit [1:0] expect_resp = RESP_OKAY);
    bit [1:0] resp;
    int       timeouts;
    timeouts = axi.timeouts;
    axi.read(addr, data, resp);
    if (axi.timeouts != timeouts)
      fail(axi.last_error);
    else if (resp !== expect_resp)
      fail($sformatf("read of 0x%03h: response %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, string what,
                            bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data,
                     expected, mask));
  endtask

  key256_t kek;

  task automatic write_kek(key256_t value);
    for (int i = 0; i < 8; i++)
      reg_write(REG_KEK0 + 12'(4 * i), value[255 - 32 * i -: 32]);
    kek = value;
  endtask

  // ==========================================================================
  // Slot readback
  // ==========================================================================

  typedef struct {
    bit        valid;
    bit        pending;
    bit        done;
    bit        unsupported;
    bit [7:0]  generation;
    bit [15:0] count;
    bit [31:0] nsid;
  } snapshot_t;

  // The snapshot must be complete 16 clk cycles after the write response
  task automatic read_slot(int tag, output snapshot_t snapshot);
    bit [31:0] state;
    bit [31:0] nsid;
    reg_write(REG_SLOT_SEL, 32'(tag));
    wait_cycles(17);
    reg_read(REG_SLOT_STATE, state);
    reg_read(REG_SLOT_NSID, nsid);
    snapshot.valid       = state[0];
    snapshot.pending     = state[1];
    snapshot.done        = state[2];
    snapshot.unsupported = state[3];
    snapshot.generation  = state[15:8];
    snapshot.count       = state[31:16];
    snapshot.nsid        = nsid;
    if (!snapshot.done)
      fail($sformatf("slot snapshot of tag %0d not done 16 cycles after SLOT_SEL", tag));
  endtask

  task automatic check_slot(int tag, bit pending = 1'b0);
    snapshot_t snapshot;
    read_slot(tag, snapshot);
    if (snapshot.valid !== slot[tag].valid || snapshot.pending !== pending ||
        snapshot.generation !== slot[tag].generation || snapshot.count !== 16'(slot[tag].count) ||
        snapshot.unsupported !== 1'b0 || (slot[tag].valid && snapshot.nsid !== slot[tag].nsid))
      fail($sformatf("tag %0d reads valid %b pending %b gen %0d count %0d nsid 0x%08h, expected %b %b %0d %0d 0x%08h",
                     tag, snapshot.valid, snapshot.pending, snapshot.generation, snapshot.count,
                     snapshot.nsid, slot[tag].valid, pending, slot[tag].generation, slot[tag].count,
                     slot[tag].nsid));
  endtask

  // SLOT_STATE alone, read as soon as the snapshot is done
  task automatic check_slot_quick(int tag);
    bit [31:0] state;
    int        reads;
    reg_write(REG_SLOT_SEL, 32'(tag));
    state = '0;
    reads = 0;
    while (!state[2] && reads < 4) begin
      reg_read(REG_SLOT_STATE, state);
      reads++;
    end
    check(state == {16'(slot[tag].count), slot[tag].generation, 5'b00000, 1'b1, 1'b0, slot[tag].valid},
          $sformatf("tag %0d: SLOT_STATE reads 0x%08h, expected valid %b gen %0d count %0d", tag, state,
                    slot[tag].valid, slot[tag].generation, slot[tag].count));
  endtask

  task automatic wait_slot_pending(int tag, int limit = 30000);
    snapshot_t snapshot;
    int        start;
    start = int'(cycle);
    snapshot.pending = 1'b0;
    while (!snapshot.pending && int'(cycle) - start < limit)
      read_slot(tag, snapshot);
    if (!snapshot.pending)
      fail($sformatf("tag %0d never showed replace pending", tag));
  endtask

  // ==========================================================================
  // Injection frames
  // ==========================================================================

  typedef enum {
    FRAME_GOOD,
    FRAME_CORRUPT,
    FRAME_HEADER_MISMATCH,
    FRAME_WRONG_KEK,
    FRAME_SHORT,
    FRAME_LONG
  } frame_kind_t;

  typedef struct {
    int        tag;
    bit [31:0] nsid;
  } staged_t;

  staged_t staged_commits [$];
  int      frames_failed = 0;

  function automatic semiblock_t header_of(int tag, bit [31:0] nsid);
    return {16'(tag), 16'h0000, nsid};
  endfunction

  function automatic int staged_for(int tag);
    int count;
    count = 0;
    foreach (staged_commits[i])
      if (staged_commits[i].tag == tag)
        count++;
    return count;
  endfunction

  // Build a frame and queue its beats. A good frame of a supported tag stages
  // its keys as the slot's next generation. Gap spaces the wrapped beats,
  // pause holds back beat pause_at (2 to 11).
  function automatic void send_frame(int tag, bit [31:0] nsid, key256_t tweak_key, key256_t data_key,
                                     frame_kind_t kind = FRAME_GOOD, int gap = 0, int pause = 0,
                                     int beats = 11, int flip = 0, int pause_at = 2);
    semiblock_t  header;
    semiblocks_t plain;
    semiblocks_t cipher;
    staged_t     staged;
    bit          last;
    header = header_of(tag, nsid);
    plain  = frame_plaintext(header, tweak_key, data_key);
    if (kind == FRAME_HEADER_MISMATCH)
      plain[0] = plain[0] ^ (64'h1 << flip);
    cipher = aes_model::wrap((kind == FRAME_WRONG_KEK) ? ~kek : kek, plain);
    if (kind == FRAME_CORRUPT)
      cipher[flip / 64] = cipher[flip / 64] ^ (64'h1 << (flip % 64));

    inject_beat(header, kind == FRAME_SHORT && beats == 1);
    for (int i = 0; i < 10; i++) begin
      if (kind == FRAME_SHORT && i + 2 > beats)
        break;
      if (kind == FRAME_SHORT)
        last = (i + 2 == beats);
      else
        last = (kind != FRAME_LONG) && (i == 9);
      inject_beat(cipher[i], last, 0, (i + 2 == pause_at) ? pause : gap);
    end

    if (kind == FRAME_GOOD && tag < TAGS) begin
      stage_keys(tag, (int'(slot[tag].generation) + staged_for(tag) + 1) % 256, nsid, tweak_key, data_key);
      staged.tag  = tag;
      staged.nsid = nsid;
      staged_commits.push_back(staged);
    end else begin
      frames_failed++;
    end
  endfunction

  // Commit staged frames as INJ_GOOD counts them. Returns once every frame
  // is accounted for, or fails after the limit. With pending above zero it
  // returns as soon as no more than that many good frames are outstanding.
  task automatic wait_injections(int limit = 60000, int pending = 0);
    bit [31:0] good;
    bit [31:0] failed;
    int        start;
    start = int'(cycle);
    wait_injection_beats(limit);
    forever begin
      reg_read(REG_INJ_GOOD, good);
      reg_read(REG_INJ_FAIL, failed);
      while (good > expected_inj_good && staged_commits.size() > 0) begin
        commit(staged_commits[0].tag, staged_commits[0].nsid);
        void'(staged_commits.pop_front());
      end
      if (good > expected_inj_good) begin
        fail($sformatf("INJ_GOOD reads %0d, only %0d frames were good", good, expected_inj_good));
        expected_inj_good = good;
      end
      if (failed > expected_inj_fail + frames_failed) begin
        fail($sformatf("INJ_FAIL reads %0d, only %0d frames were bad", failed,
                       expected_inj_fail + frames_failed));
        frames_failed = 0;
        expected_inj_fail = failed;
      end
      if (pending > 0 && staged_commits.size() <= pending)
        return;
      if (staged_commits.size() == 0 && failed == expected_inj_fail + frames_failed) begin
        expected_inj_fail = failed;
        frames_failed = 0;
        return;
      end
      if (int'(cycle) - start > limit) begin
        fail($sformatf("injections unfinished: INJ_GOOD %0d INJ_FAIL %0d, %0d good frames outstanding",
                       good, failed, staged_commits.size()));
        staged_commits.delete();
        frames_failed = 0;
        return;
      end
      wait_cycles(40);
    end
  endtask

  // Install fresh keys in every listed tag and wait for the commits
  task automatic install(int tags [$], bit [31:0] nsid_base = 32'h1000_0000);
    foreach (tags[i])
      send_frame(tags[i], nsid_base + 32'(tags[i]), random_key(), random_key());
    wait_injections(20000 + 8000 * tags.size());
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  function automatic void clear_traffic();
    for (int p = 0; p < 4; p++) begin
      request_queue[p].delete();
      order_queue[p].delete();
      completion_queue[p].delete();
      presenting[p]            = -1;
      request_fire[p]          = 1'b0;
      completion_presenting[p] = 1'b0;
      completion_fire[p]       = 1'b0;
      current[p]               = -1;
      beat[p]                  = 0;
      req_valid[p]             = 1'b0;
      cpl_valid[p]             = 1'b0;
      for (int c = 0; c < 4096; c++)
        cmd_owner[p][c] = -1;
    end
    for (int b = 0; b < BANKS; b++)
      last_stream_start[b] = 0;
    inject_queue.delete();
    inject_presenting = 1'b0;
    inject_fire       = 1'b0;
    inj_valid         = 1'b0;
    pending_lookups   = 0;
  endfunction

  function automatic void init_inputs();
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    tap.trst_n  = 1'b0;
    tap.tms     = 1'b1;
    tap.tdi     = 1'b0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    axi.idle();
    for (int p = 0; p < 4; p++) begin
      req_tag[p]  = '0;
      req_nsid[p] = '0;
      req_dir[p]  = 1'b0;
      req_cmd[p]  = '0;
      cpl_tag[p]  = '0;
      next_cmd[p] = 0;
      beats_seen[p] = 0;
      completion_edge[p] = 0;
    end
    inj_data = '0;
    inj_last = 1'b0;
    clear_traffic();
  endfunction

  // Every port must show ready within the limit. A port may drop ready
  // again once it has taken a transfer, so each is watched on its own.
  task automatic wait_ports_ready(int limit = 100);
    int waited;
    int first_ready [6];
    bit all_seen;
    foreach (first_ready[i])
      first_ready[i] = -1;
    waited   = 0;
    all_seen = 1'b0;
    while (!all_seen && waited < limit + 2000) begin
      for (int p = 0; p < 4; p++)
        if (req_ready[p] === 1'b1 && first_ready[p] < 0)
          first_ready[p] = waited;
      if (cpl_ready === 4'hf && first_ready[4] < 0)
        first_ready[4] = waited;
      if (inj_ready === 1'b1 && first_ready[5] < 0)
        first_ready[5] = waited;
      all_seen = 1'b1;
      foreach (first_ready[i])
        if (first_ready[i] < 0)
          all_seen = 1'b0;
      if (!all_seen) begin
        @(posedge clk);
        waited++;
      end
    end
    if (waited > limit)
      fail($sformatf("ports ready %0d cycles after reset, limit %0d: requests %0d %0d %0d %0d, completions %0d, injection %0d",
                     waited, limit, first_ready[0], first_ready[1], first_ready[2], first_ready[3],
                     first_ready[4], first_ready[5]));
  endtask

  // Power-up: every reset low from time zero, then released in turn
  task automatic start_block(bit program_kek = 1'b1);
    clocks_on = 1'b1;
    tck_on    = 1'b1;
    wait_cycles(20);
    responses_watched = 1'b1;

    // trst_n may start low without an edge in simulation, so two tck edges
    // pass before it rises. Otherwise the TAP keeps its start state.
    repeat (2)
      @(posedge tck);
    #(tck_period_ns / 4);
    tap.trst_n = 1'b1;
    tap.move(1'b0);
    to_drive_point();
    axi_aresetn = 1'b1;
    wait_cycles(3);
    to_drive_point();
    rst_n = 1'b1;
    wait_ports_ready();
    reset_core();
    reset_counters();
    outputs_checked = 1'b1;
    if (program_kek)
      write_kek(random_key());
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Every lookup accepted before the reset is dropped, and a frame cut
  // short is not continued
  function automatic void drop_accepted_lookups();
    int id;
    for (int p = 0; p < 4; p++) begin
      if (current[p] >= 0) begin
        lookups[ring(current[p])].aborted = 1'b1;
        retire(current[p]);
        current[p] = -1;
      end
      while (order_queue[p].size() > 0) begin
        id = order_queue[p].pop_front();
        if (!finished(id)) begin
          lookups[ring(id)].aborted = 1'b1;
          retire(id);
        end
      end
      for (int c = 0; c < 4096; c++) begin
        id = cmd_owner[p][c];
        if (id >= 0 && lookups[ring(id)].accepted && !finished(id)) begin
          lookups[ring(id)].aborted = 1'b1;
          retire(id);
        end
      end
    end
  endfunction

  // Lookups not yet accepted will meet a reset slot table. Queued
  // completions and injection beats are dropped.
  function automatic void start_core_reset();
    core_reset_window     = 1'b1;
    core_in_reset         = 1'b1;
    core_reset_quiet_edge = int'(cycle) + 4;
    rst_n = 1'b0;
    staged_commits.delete();
    frames_failed = 0;
    for (int p = 0; p < 4; p++) begin
      if (presenting[p] >= 0 && !request_fire[p])
        expect_outcome(presenting[p], allow(ST_INVALID), ANY);
      for (int i = 0; i < request_queue[p].size(); i++)
        expect_outcome(request_queue[p][i], allow(ST_INVALID), ANY);
      while (completion_queue[p].size() > (completion_fire[p] ? 1 : 0))
        void'(completion_queue[p].pop_back());
      if (!completion_fire[p]) begin
        completion_presenting[p] = 1'b0;
        cpl_valid[p] = 1'b0;
      end
    end
    while (inject_queue.size() > (inject_fire ? 1 : 0))
      void'(inject_queue.pop_back());
    if (!inject_fire) begin
      inject_presenting = 1'b0;
      inj_valid = 1'b0;
    end
    reset_core();
  endfunction

  // Streams that started between the assertion and the third edge counted
  // on the old table
  function automatic void end_core_reset();
    rst_n             = 1'b1;
    core_in_reset     = 1'b0;
    core_reset_window = 1'b0;
    drop_accepted_lookups();
    clear_counts();
  endfunction

  // rst_n falls now and rises at the drive point after length rising edges
  task automatic core_reset(int length);
    start_core_reset();
    repeat (length)
      @(posedge clk);
    #(period_ns / 2);
    end_core_reset();
  endtask

  // Counters are kept by rst_n, but frames cut by it may or may not have
  // been counted
  task automatic resync_injection_counters();
    bit [31:0] value;
    reg_read(REG_INJ_GOOD, value);
    expected_inj_good = value;
    reg_read(REG_INJ_FAIL, value);
    expected_inj_fail = value;
  endtask

  // ==========================================================================
  // Test state
  // ==========================================================================

  bit             count_limit_run = 1'b0;
  bit             ram_fault       = 1'b0;
  int             workload_cycles = 6000;
  int             outcome [$];
  bit             feed_on [4];
  int             bist_mode_edge;
  real            bist_mode_ns;
  real            bist_busy_ns;
  bit [BIST_DR_BITS-1:0] tap_out;
  bit [3:0]       bypass_codes [$] = '{4'b1111, 4'b0000, 4'b0101, 4'b1110};

  // tms from Run-Test/Idle through Capture-IR and Capture-DR, each left at
  // once for Update, and back
  bit             empty_shifts [$] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};

  // Release of the held command to the replay's first beat: completion
  // and drain 20, writes under a stream 60, COMMIT and the grant 70, and
  // the pipeline 11, doubled for margin
  localparam int REPLAY_BOUND = 320;

  // The start state is random in Verilator with +verilator+rand+reset+2
  // and unknown in the four-state simulator. A bench variable without an
  // initial value shows which of the two happened.
  logic [63:0]    start_probe;

  // ==========================================================================
  // Test: streams
  // ==========================================================================

  // One tag per bank, at different slots
  function automatic int bank_tag(int bank, int variant = 0);
    return bank + BANKS * ((5 * bank + 3 + 7 * variant) % SLOTS);
  endfunction

  function automatic int slot_tag(int bank, int slot_index);
    return bank + BANKS * slot_index;
  endfunction

  // Lowest unsupported tag whose bank and slot fields, cut to SLOT_W bits,
  // name the given supported tag
  function automatic int alias_tag(int tag);
    return tag + (BANKS << SLOT_W);
  endfunction

  task automatic test_streams();
    int tags [$];
    int ids  [$];
    int other;
    int first;
    int second;
    int id;
    int tag;

    start_block();
    for (int b = 0; b < BANKS; b++) begin
      tags.push_back(bank_tag(b));
      send_frame(tags[b], 32'h1000_0000 + 32'(tags[b]), random_key(), random_key());
    end

    // Isolated lookups: every port, bank and direction at the stated
    // latency, each bank as soon as its key is in. The later frames write
    // other banks meanwhile, which must not disturb the latency.
    for (int b = 0; b < BANKS; b++) begin
      wait_injections(20000, BANKS - 1 - b);
      tag = tags[b];
      check_slot(tag);
      for (int p = 0; p < 4; p++)
        for (int dir = 0; dir < 2; dir++) begin
          id = lookup(p, tag, slot[tag].nsid, dir[0]);
          lookups[ring(id)].expect_latency = LATENCY;
          wait_lookup(id);
          wait_cycles(2);
        end
    end
    wait_completions();

    // Every requester on one bank, bank by bank
    for (int b = 0; b < BANKS; b++) begin
      ids.delete();
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 4; k++)
          ids.push_back(lookup(p, tags[b], slot[tags[b]].nsid, 1'(k % 2)));
      wait_all_lookups();
      check_round_robin(ids);
    end
    wait_completions();

    // Rotation after an idle bank: the requester after the one served last
    // goes first. A gap of one more cycle moves the arbitration by one
    // cycle against the last grant.
    for (int b = 0; b < BANKS; b++)
      for (int gap = 0; gap < 2; gap++) begin
        int last_port;
        last_port = (b + 3 * gap) % 4;
        id = lookup(last_port, tags[b], slot[tags[b]].nsid, 1'b0);
        wait_lookup(id);
        wait_cycles(gap);
        ids.delete();
        for (int k = 1; k < 4; k++)
          ids.push_back(lookup((last_port + k) % 4, tags[b], slot[tags[b]].nsid, 1'(k % 2)));
        wait_all_lookups();
        for (int k = 1; k < ids.size(); k++)
          check(lookups[ring(ids[k])].first_edge > lookups[ring(ids[k - 1])].first_edge,
                $sformatf("bank %0d after port %0d: port %0d served before port %0d", b, last_port,
                          lookups[ring(ids[k])].port, lookups[ring(ids[k - 1])].port));
      end
    wait_completions();

    // Two lookups of a slot that already holds one command, one served and
    // one with the wrong namespace, while another slot of the bank is
    // released in every cycle. Every release finds a zero count, and the
    // looked-up slot must end at two.
    for (int b = 0; b < BANKS; b++) begin
      hold_command(3, tags[b]);
      to_drive_point();
      id = lookup(0, tags[b], slot[tags[b]].nsid, 1'b0, 12);
      lookups[ring(id)].auto_complete = 1'b0;
      other = lookup(2, tags[b], ~slot[tags[b]].nsid, 1'b0, 44);
      for (int i = 0; i < 70; i++)
        complete(1, bank_tag(b, 1));
      wait_lookup(id);
      wait_lookup(other);
      wait_completions();
      check_slot(tags[b]);
      complete(2, tags[b]);
      complete(3, tags[b]);
    end
    wait_completions();
    reg_expect(REG_ERR_RELEASE, expected_release, "ERR_RELEASE after releases around lookups");
    ids.delete();

    // A lookup of a slot without a key and a release of a held slot of the
    // same bank near the same cycle, on every bank. The error leaves its own
    // count at zero, and the release takes the other count to zero.
    for (int b = 0; b < BANKS; b++)
      for (int offset = 0; offset <= 6; offset++) begin
        hold_command(3, tags[b]);
        to_drive_point();
        id = lookup(0, bank_tag(b, 2), 32'h0, 1'b0, 6);
        lookups[ring(id)].auto_complete = 1'b0;
        complete(2, tags[b], offset);
        wait_lookup(id);
        wait_completions();
        check_slot(bank_tag(b, 2));
        check_slot(tags[b]);
      end
    reg_expect(REG_ERR_RELEASE, expected_release, "ERR_RELEASE after lookups and releases of two slots");

    // One requester to two banks back to back: no gap between the streams
    for (int p = 0; p < 4; p++) begin
      first  = lookup(p, tags[p], slot[tags[p]].nsid, 1'b0);
      second = lookup(p, tags[(p + 3) % BANKS], slot[tags[(p + 3) % BANKS]].nsid, 1'b1);
      lookups[ring(first)].expect_latency = LATENCY;
      wait_lookup(second);
      check(lookups[ring(second)].first_edge == lookups[ring(first)].first_edge + STREAM_BEATS,
            $sformatf("port %0d: second stream started %0d cycles after the first, expected %0d", p,
                      lookups[ring(second)].first_edge - lookups[ring(first)].first_edge, STREAM_BEATS));
      wait_cycles(5);
    end

    // One requester to one bank back to back, spaced by the bank itself
    first  = lookup(2, tags[6], slot[tags[6]].nsid, 1'b1);
    second = lookup(2, tags[6], slot[tags[6]].nsid, 1'b0);
    wait_lookup(second);
    wait_completions();

    // Every port over every bank at once, in a shuffled order
    for (int p = 0; p < 4; p++) begin
      int order [$];
      for (int k = 0; k < 2 * BANKS; k++)
        order.push_back(k);
      order.shuffle();
      foreach (order[k]) begin
        tag = tags[order[k] % BANKS];
        ids.push_back(lookup(p, tag, slot[tag].nsid, order[k] >= BANKS, random_below(4)));
      end
    end
    wait_all_lookups(8000);
    wait_completions();

    // Two slots of one bank from two ports in the same cycle
    tags.delete();
    tags.push_back(bank_tag(5, 1));
    install(tags);
    first  = lookup(0, bank_tag(5), slot[bank_tag(5)].nsid, 1'b1);
    second = lookup(1, bank_tag(5, 1), slot[bank_tag(5, 1)].nsid, 1'b1);
    wait_all_lookups();
    wait_completions();

    for (int b = 0; b < BANKS; b++)
      check_slot(bank_tag(b));
    check_slot(bank_tag(5, 1));
  endtask

  // Round-robin per bank: while a request is held, each other requester is
  // served at most once ahead of it
  function automatic void check_round_robin(int ids [$]);
    int passed [4];
    foreach (ids[y]) begin
      passed = '{0, 0, 0, 0};
      foreach (ids[x])
        if (lookups[ring(ids[x])].port != lookups[ring(ids[y])].port &&
            lookups[ring(ids[x])].accept_edge > lookups[ring(ids[y])].accept_edge &&
            lookups[ring(ids[x])].first_edge < lookups[ring(ids[y])].first_edge)
          passed[lookups[ring(ids[x])].port]++;
      foreach (passed[p])
        check(passed[p] <= 1, $sformatf("round-robin: port %0d served %0d times ahead of %s", p, passed[p],
                                        describe(ids[y])));
    end
  endfunction

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  task automatic test_errors();
    int        tags [$];
    int        keyed [$];
    int        id;
    int        held;
    int        waiting [$];
    int        busy;
    int        other [$];
    int        unsupported [$];
    int        tag;
    int        pending_tag;
    int        old_generation;
    bit [31:0] old_nsid;
    bit [31:0] new_nsid;

    // The queue is filled in the last bank, whose queue no other run fills.
    // The fourth tag holds a key only for the count limit.
    start_block();
    tags = '{bank_tag(0), bank_tag(1), slot_tag(BANKS - 1, SLOTS - 4), bank_tag(3), bank_tag(BANKS - 1, 1)};
    keyed = '{tags[0], tags[1], tags[2], tags[4]};
    if (count_limit_run)
      keyed.push_back(tags[3]);
    install(keyed);

    // Unsupported tags are answered by the top
    unsupported = '{TAGS, TAGS + 5, 16'h8000, 16'hffff, alias_tag(tags[0])};
    for (int p = 0; p < 4; p++)
      foreach (unsupported[i]) begin
        id = lookup(p, unsupported[i], 32'h1, 1'(i));
        wait_lookup(id);
      end
    reg_expect(REG_ERR_UNSUPPORTED, expected_unsupported, "ERR_UNSUPPORTED");

    // Slot without a key, and namespace mismatch, at the stated latency. A
    // bank takes a lookup at most every 30 cycles, whatever its outcome.
    for (int p = 0; p < 4; p++) begin
      tag = bank_tag(p, 2);
      id  = lookup(p, tag, 32'h1000_0000 + 32'(tag), 1'b0);
      lookups[ring(id)].expect_latency = LATENCY;
      wait_lookup(id);
      wait_cycles(STREAM_BEATS);
      tag = tags[p % 3];
      id  = lookup(p, tag, slot[tag].nsid ^ 32'h0001_0000, 1'b1);
      lookups[ring(id)].expect_latency = LATENCY;
      wait_lookup(id);
      wait_cycles(STREAM_BEATS);
    end
    check_slot(tags[0]);

    // BUSY: a command of the slot stays in flight, so the replacement
    // cannot drain and every lookup to the slot waits. The new key takes
    // the complement of the old namespace, which the slot keeps until
    // COMMIT. The waiting lookups alternate between the two, and those with
    // the old namespace get NSID when they are replayed.
    pending_tag = tags[2];
    held = lookup(3, pending_tag, slot[pending_tag].nsid, 1'b0);
    lookups[ring(held)].auto_complete = 1'b0;
    wait_lookup(held);
    old_generation = slot[pending_tag].generation;
    old_nsid = slot[pending_tag].nsid;
    new_nsid = ~old_nsid;
    send_frame(pending_tag, new_nsid, random_key(), random_key());
    wait_injection_beats();
    wait_slot_pending(pending_tag);

    for (int i = 0; i < 9; i++) begin
      id = lookup(i % 3, pending_tag, (i % 2) ? old_nsid : new_nsid, 1'(i % 2));
      lookups[ring(id)].may_reorder = 1'b1;
      if (i < QUEUE_DEPTH) begin
        if (i % 2)
          expect_outcome(id, allow(ST_NSID), ANY);
        else
          expect_outcome(id, ALLOW_OK, (old_generation + 1) % 256);
        waiting.push_back(id);
      end else begin
        expect_outcome(id, allow(ST_BUSY), ANY);
        busy = id;
      end
      while (!lookups[ring(id)].accepted)
        @(posedge clk);
      wait_cycles(6);
      // Other slots of the bank and other banks are served meanwhile
      tag = (i % 2) ? tags[4] : tags[i % 2];
      other.push_back(lookup(3, tag, slot[tag].nsid, 1'(i % 2)));
    end
    wait_lookup(busy);
    foreach (other[i])
      wait_lookup(other[i]);
    foreach (waiting[i])
      check(!finished(waiting[i]), $sformatf("%s answered before the replacement", describe(waiting[i])));
    wait_completions();
    check_slot(pending_tag, 1'b1);

    // Release the held command: drain, writes, COMMIT, then eight replays
    // in arrival order
    complete(3, pending_tag);
    foreach (waiting[i])
      wait_lookup(waiting[i], 20000);
    for (int i = 1; i < waiting.size(); i++)
      check(lookups[ring(waiting[i])].first_edge > lookups[ring(waiting[i - 1])].first_edge,
            $sformatf("replay of %s before an earlier arrival", describe(waiting[i])));
    wait_injections();
    wait_completions();
    check_slot(pending_tag);

    reg_expect(REG_ERR_UNSUPPORTED, expected_unsupported, "ERR_UNSUPPORTED");
    reg_expect(REG_ERR_RELEASE, 0, "ERR_RELEASE");

    if (count_limit_run)
      test_count_limit(tags[3]);
  endtask

  // ==========================================================================
  // Count limit
  // ==========================================================================

  // 65535 commands in flight on one slot; the next lookup gets COUNT
  task automatic test_count_limit(int tag);
    int id;
    int issued;
    int started;
    started = int'(cycle);
    issued  = slot[tag].count;
    while (issued < 65535) begin
      for (int p = 0; p < 4 && issued < 65535; p++) begin
        if (request_queue[p].size() < 2) begin
          id = lookup(p, tag, slot[tag].nsid, 1'(issued % 2));
          lookups[ring(id)].auto_complete = 1'b0;
          issued++;
        end
      end
      @(posedge clk);
    end
    wait_all_lookups();
    note($sformatf("65535 lookups in %0d cycles", int'(cycle) - started));
    check_slot(tag);

    id = lookup(1, tag, slot[tag].nsid, 1'b0);
    expect_outcome(id, allow(ST_COUNT), ANY);
    wait_lookup(id);

    complete(2, tag);
    wait_completions();
    id = lookup(0, tag, slot[tag].nsid, 1'b1);
    lookups[ring(id)].auto_complete = 1'b0;
    wait_lookup(id);
    check_slot(tag);
  endtask

  // ==========================================================================
  // Test: complete
  // ==========================================================================

  task automatic test_complete();
    int        tags [$];
    int        ids  [$];
    int        id;
    int        a;
    int        c;
    int        empty;
    int        release_before;
    bit [31:0] value;

    start_block();
    a = slot_tag(0, 2 * SLOTS / 3);
    c = slot_tag(0, 1);
    tags = '{a, bank_tag(1), c};
    install(tags);
    empty = bank_tag(6, 4);

    // Five commands in flight, counted at lookup
    for (int i = 0; i < 5; i++) begin
      id = lookup(i % 4, a, slot[a].nsid, 1'(i % 2));
      lookups[ring(id)].auto_complete = 1'b0;
      ids.push_back(id);
    end
    wait_all_lookups();
    check_slot(a);

    // Three completions of one bank in the same cycle, one per cycle at the bank
    to_drive_point();
    complete(0, a);
    complete(1, a);
    complete(2, a);
    complete(3, c);
    wait_completions();
    check_slot(a);
    check_slot(c);

    // Four more: two release, two find a zero count
    for (int p = 0; p < 4; p++)
      complete(p, a, 3 * p);
    wait_completions();
    check_slot(a);
    reg_expect(REG_ERR_RELEASE, expected_release, "ERR_RELEASE");

    // A slot that never held a key
    complete(1, empty);
    wait_completions();
    reg_expect(REG_ERR_RELEASE, expected_release, "ERR_RELEASE");
    check_slot(empty);

    // Unsupported tags
    complete(0, TAGS);
    complete(3, 16'hffff);
    complete(2, 16'h4000 | a);
    complete(1, alias_tag(a));
    wait_completions();
    reg_expect(REG_ERR_CPL_TAG, expected_cpl_tag, "ERR_CPL_TAG");
    check_slot(a);

    // Lookup and release of one slot near the same cycle, from a count of
    // zero: release first gives count 1 and an error, release after the
    // lookup gives count 0 and no error. Either order is legal, the
    // outcome must be one of the two, and the order must follow the offset.
    outcome.delete();
    for (int offset = -3; offset <= 14; offset++) begin
      reg_read(REG_ERR_RELEASE, value);
      release_before = value;
      expected_release = value;
      to_drive_point();
      id = lookup(1, c, slot[c].nsid, 1'b0, 3 + (offset < 0 ? -offset : 0));
      lookups[ring(id)].auto_complete = 1'b0;
      completion_edge[2] = 0;
      complete(2, c, 3 + (offset > 0 ? offset : 0));
      wait_lookup(id);
      wait_completions();
      reg_read(REG_ERR_RELEASE, value);
      check_slot_count(c, value - release_before, offset);
      // Bring the count back to zero for the next step
      if (slot[c].count > 0) begin
        complete(0, c);
        wait_completions();
      end
      reg_read(REG_ERR_RELEASE, value);
      expected_release = value;
    end
    for (int i = 1; i < outcome.size(); i++)
      check(outcome[i] <= outcome[i - 1],
            $sformatf("lookup and release of one slot: outcome %0d after outcome %0d as the release moves later",
                      outcome[i], outcome[i - 1]));
    check(outcome[0] == 1 && outcome[outcome.size() - 1] == 0,
          "lookup and release sweep did not reach both orders");

    // A lookup of one slot and a release of another slot of the same bank
    // near the same cycle. Each acts on its own count: a served lookup adds
    // one, a namespace error adds nothing, and the release takes one away.
    id = lookup(3, c, slot[c].nsid, 1'b0);
    lookups[ring(id)].auto_complete = 1'b0;
    wait_lookup(id);
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = -3; offset <= 14; offset++) begin
        reg_read(REG_ERR_RELEASE, value);
        release_before = value;
        to_drive_point();
        id = lookup(1, a, (variant == 0) ? slot[a].nsid : ~slot[a].nsid, 1'b0,
                    3 + (offset < 0 ? -offset : 0));
        lookups[ring(id)].auto_complete = 1'b0;
        completion_edge[2] = 0;
        complete(2, c, 3 + (offset > 0 ? offset : 0));
        wait_lookup(id);
        wait_completions();
        check_slot(a);
        check_slot(c);
        reg_expect(REG_ERR_RELEASE, release_before, "ERR_RELEASE after a lookup and a release of two slots");
        // Restore both counts
        if (variant == 0) begin
          complete(0, a);
          wait_completions();
        end
        id = lookup(3, c, slot[c].nsid, 1'b0);
        lookups[ring(id)].auto_complete = 1'b0;
        wait_lookup(id);
      end
    end
    complete(0, c);
    wait_completions();

    // Traffic on every port with completions from all ports
    for (int i = 0; i < 24; i++) begin
      id = lookup(i % 4, tags[i % 3], slot[tags[i % 3]].nsid, 1'(i / 4));
      lookups[ring(id)].auto_complete = 1'b0;
      ids.push_back(id);
    end
    wait_all_lookups();
    foreach (tags[i])
      check_slot(tags[i]);
    for (int i = 0; i < 24; i++)
      complete((i + 1) % 4, tags[i % 3], i % 5);
    wait_completions();
    foreach (tags[i])
      check_slot(tags[i]);
    reg_expect(REG_ERR_RELEASE, expected_release, "ERR_RELEASE");

    // Counters clear on any write
    reg_write(REG_ERR_RELEASE, 32'h1234);
    reg_expect(REG_ERR_RELEASE, 0, "ERR_RELEASE after clear");
    reg_write(REG_ERR_CPL_TAG, 32'h0);
    reg_expect(REG_ERR_CPL_TAG, 0, "ERR_CPL_TAG after clear");
    expected_release = 0;
    expected_cpl_tag = 0;
  endtask

  // Outcome 1: release judged first (count 1, one error). Outcome 0: lookup
  // first (count 0, no error). The model's count follows the outcome seen.
  task automatic check_slot_count(int tag, int new_errors, int offset);
    snapshot_t snapshot;
    read_slot(tag, snapshot);
    if (new_errors == 1 && snapshot.count == 1) begin
      outcome.push_back(1);
      slot[tag].count = 1;
    end else if (new_errors == 0 && snapshot.count == 0) begin
      outcome.push_back(0);
      slot[tag].count = 0;
    end else begin
      fail($sformatf("lookup and release at offset %0d: count %0d with %0d release errors", offset,
                     snapshot.count, new_errors));
      outcome.push_back(outcome.size() > 0 ? outcome[outcome.size() - 1] : 1);
      slot[tag].count = snapshot.count;
    end
  endtask

  // ==========================================================================
  // Test: inject
  // ==========================================================================

  // INJ_STATUS after a rejected frame: present, not good, reason and tag
  task automatic expect_rejected(int tag, int reason);
    reg_expect(REG_INJ_STATUS, {16'(tag), 12'h0, 2'(reason), 1'b0, 1'b1}, "INJ_STATUS after a rejected frame",
               32'hffff_000f);
  endtask

  task automatic expect_accepted(int tag);
    reg_expect(REG_INJ_STATUS, {16'(tag), 14'h0, 1'b1, 1'b1}, "INJ_STATUS after a good frame",
               32'hffff_0003);
  endtask

  // Both directions of a tag return its current keys
  task automatic probe(int tag, int port = 0);
    int id;
    id = lookup(port, tag, slot[tag].nsid, 1'b0);
    wait_lookup(id);
    id = lookup(port, tag, slot[tag].nsid, 1'b1);
    wait_lookup(id);
  endtask

  task automatic test_inject();
    int        tags [$];
    key256_t   second_kek;
    key256_t   tweak_key;
    key256_t   data_key;
    int        beats_before;
    int        id;

    start_block();
    reg_expect(REG_INJ_STATUS, 0, "INJ_STATUS after reset");
    reg_expect(REG_INJ_GOOD, 0, "INJ_GOOD after reset");
    reg_expect(REG_INJ_FAIL, 0, "INJ_FAIL after reset");

    // Good frames back to back, to five of the banks and the last slot
    tags = '{0, 9, 18, 36, TAGS - 1};
    install(tags);
    expect_accepted(TAGS - 1);
    foreach (tags[i]) begin
      probe(tags[i], i % 4);
      check_slot(tags[i]);
    end

    // Slots of one bank filled from the highest down. Each COMMIT writes
    // the namespace of its own slot alone, so the earlier ones keep theirs.
    tags = '{slot_tag(0, 21), slot_tag(0, 19), slot_tag(0, 17)};
    install(tags, 32'h2100_0000);
    foreach (tags[i]) begin
      id = lookup(i, tags[i], slot[tags[i]].nsid, 1'(i % 2));
      wait_lookup(id);
      check_slot(tags[i]);
    end

    // A second generation over a valid slot; STATUS shows the injection
    // busy while the frame is unwrapped
    send_frame(9, 32'h5555_0009, random_key(), random_key());
    wait_injection_beats();
    reg_expect(REG_STATUS, 32'h2, "STATUS during an unwrap", 32'h2);
    wait_injections();
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a commit", 32'h2);
    expect_accepted(9);
    probe(9, 1);
    check_slot(9);

    // Integrity: a flipped bit in the integrity value and in the last semiblock
    send_frame(18, slot[18].nsid, random_key(), random_key(), FRAME_CORRUPT, 0, 0, 11, 5);
    wait_injections();
    expect_rejected(18, 0);
    send_frame(18, slot[18].nsid, random_key(), random_key(), FRAME_CORRUPT, 0, 0, 11, 639);
    wait_injections();
    expect_rejected(18, 0);
    probe(18, 2);
    check_slot(18);

    // Wrong key-encryption key
    send_frame(18, slot[18].nsid, random_key(), random_key(), FRAME_WRONG_KEK);
    wait_injections();
    expect_rejected(18, 0);
    probe(18, 3);
    check_slot(18);

    // Header mismatch: P1 differs from the header in the namespace and in the tag
    send_frame(36, slot[36].nsid, random_key(), random_key(), FRAME_HEADER_MISMATCH, 0, 0, 11, 0);
    wait_injections();
    expect_rejected(36, 2);
    send_frame(36, slot[36].nsid, random_key(), random_key(), FRAME_HEADER_MISMATCH, 0, 0, 11, 50);
    wait_injections();
    expect_rejected(36, 2);
    probe(36, 0);
    check_slot(36);

    // Unsupported header tags must not touch the slot that their low bits name
    send_frame(TAGS, slot[0].nsid, random_key(), random_key());
    wait_injections();
    expect_rejected(TAGS, 1);
    send_frame(alias_tag(0), slot[0].nsid, random_key(), random_key());
    wait_injections();
    expect_rejected(alias_tag(0), 1);
    send_frame(16'h8000 | 9, slot[9].nsid, random_key(), random_key());
    wait_injections();
    expect_rejected(16'h8000 | 9, 1);
    probe(0, 1);
    probe(9, 2);
    check_slot(0);
    check_slot(9);

    // Framing: inj_last early, inj_last missing, header alone; each is
    // followed at once by a good frame that must still be read correctly
    send_frame(54, slot[54].nsid, random_key(), random_key(), FRAME_SHORT, 0, 0, 6);
    send_frame(54, 32'h5400_0001, random_key(), random_key());
    wait_injections();
    probe(54, 3);
    check_slot(54);
    send_frame(63, slot[63].nsid, random_key(), random_key(), FRAME_LONG);
    wait_injections();
    expect_rejected(63, 3);
    send_frame(63, 32'h6300_0001, random_key(), random_key());
    wait_injections();
    probe(63, 0);
    send_frame(0, slot[0].nsid, random_key(), random_key(), FRAME_SHORT, 0, 0, 1);
    wait_injections();
    expect_rejected(0, 3);
    send_frame(0, slot[0].nsid, random_key(), random_key(), FRAME_SHORT, 0, 0, 10);
    wait_injections();
    expect_rejected(0, 3);
    probe(0, 1);
    check_slot(0);

    // Beats with gaps between them
    send_frame(27, 32'h2700_0002, random_key(), random_key(), FRAME_GOOD, 3);
    wait_injections();
    probe(27, 2);

    // The KEK is latched with the header: a new KEK written during the frame
    // applies from the next frame on
    second_kek = random_key();
    tweak_key  = random_key();
    data_key   = random_key();
    beats_before = inject_beats;
    send_frame(36, 32'h3600_0002, tweak_key, data_key, FRAME_GOOD, 0, 300);
    while (inject_beats == beats_before)
      @(posedge clk);
    write_kek(second_kek);
    check(inject_beats == beats_before + 1, "frame went on before the new KEK was written");
    wait_injections();
    probe(36, 3);
    send_frame(45, 32'h4500_0002, random_key(), random_key());
    wait_injections();
    probe(45, 0);
    check_slot(36);
    check_slot(45);

    reg_expect(REG_INJ_GOOD, expected_inj_good, "INJ_GOOD");
    reg_expect(REG_INJ_FAIL, expected_inj_fail, "INJ_FAIL");
  endtask

  // ==========================================================================
  // Test: replace
  // ==========================================================================

  // Keep a port busy with back-to-back lookups to one tag until stopped
  task automatic feed(int port, int tag, int dir_mode, int start_delay = 0);
    int count;
    count = 0;
    wait_cycles(start_delay);
    while (feed_on[port]) begin
      if (request_queue[port].size() == 0) begin
        void'(lookup(port, tag, slot[tag].nsid, (dir_mode == 2) ? 1'(count % 2) : 1'(dir_mode)));
        count++;
      end
      @(posedge clk);
    end
  endtask

  // Hold one command of the tag in flight, so that a replacement waits for it
  task automatic hold_command(int port, int tag);
    int id;
    id = lookup(port, tag, slot[tag].nsid, 1'b0);
    lookups[ring(id)].auto_complete = 1'b0;
    wait_lookup(id);
  endtask

  task automatic test_replace();
    int        tags [$];
    int        waiting;
    int        waiting_old;
    int        other;
    int        id;
    int        x;
    int        y;
    int        n;
    int        v;
    int        f;
    int        s;
    int        p;
    int        q;
    int        ids [$];
    int        released_edge;
    int        first_ok;
    int        last_invalid;

    start_block();
    x = bank_tag(1);
    y = bank_tag(3);
    n = bank_tag(4);
    v = bank_tag(5);
    f = bank_tag(6, 2);
    s = bank_tag(0);
    p = bank_tag(7);
    q = bank_tag(7, 1);
    tags = '{x, y, v, s, bank_tag(0, 1), p};
    install(tags);
    send_frame(n, 32'h1, random_key(), random_key());
    wait_injections();

    // Replay returns after a later lookup of the same port
    hold_command(2, x);
    send_frame(x, slot[x].nsid, random_key(), random_key());
    wait_injection_beats();
    wait_slot_pending(x);
    waiting = lookup(0, x, slot[x].nsid, 1'b1);
    lookups[ring(waiting)].may_reorder = 1'b1;
    expect_outcome(waiting, ALLOW_OK, (slot[x].generation + 1) % 256);
    other = lookup(0, y, slot[y].nsid, 1'b0);
    wait_lookup(other);
    wait_cycles(20);
    check(!finished(waiting), "lookup of a slot under replacement answered before COMMIT");
    complete(2, x);
    wait_lookup(waiting, 20000);
    check(lookups[ring(waiting)].first_edge > lookups[ring(other)].first_edge,
          "replayed response did not come after the later lookup");
    wait_injections();
    check_slot(x);

    // Namespace change 1 to 2: a lookup with the new namespace waits and is
    // served, one with the old namespace waits and gets NSID
    hold_command(1, n);
    send_frame(n, 32'h2, random_key(), random_key());
    wait_injection_beats();
    wait_slot_pending(n);
    waiting = lookup(3, n, 32'h2, 1'b0);
    lookups[ring(waiting)].may_reorder = 1'b1;
    expect_outcome(waiting, ALLOW_OK, (slot[n].generation + 1) % 256);
    waiting_old = lookup(2, n, 32'h1, 1'b1);
    lookups[ring(waiting_old)].may_reorder = 1'b1;
    expect_outcome(waiting_old, allow(ST_NSID), ANY);
    wait_cycles(60);
    check(!finished(waiting) && !finished(waiting_old),
          "lookup during the drain was answered before COMMIT: replace pending must be checked first");
    complete(1, n);
    wait_lookup(waiting, 20000);
    wait_lookup(waiting_old, 20000);
    wait_injections();
    check_slot(n);

    // INVALIDATE with a full queue of waiting lookups and one BUSY, a
    // second INVALIDATE while busy, an unsupported tag
    hold_command(0, v);
    reg_write(REG_INVALIDATE, 32'(v));
    wait_slot_pending(v);
    reg_expect(REG_INV_STATUS, 32'h1, "INV_STATUS while busy", 32'h1);
    reg_expect(REG_STATUS, 32'h4, "STATUS while INVALIDATE busy", 32'h4);
    ids.delete();
    for (int i = 0; i <= QUEUE_DEPTH; i++) begin
      id = lookup(1, v, slot[v].nsid, 1'(i % 2));
      lookups[ring(id)].may_reorder = 1'b1;
      expect_outcome(id, allow((i < QUEUE_DEPTH) ? ST_INVALID : ST_BUSY), ANY);
      ids.push_back(id);
    end
    reg_write(REG_INVALIDATE, 32'(y));
    reg_expect(REG_INV_STATUS, 32'h9, "INV_STATUS after an INVALIDATE while busy", 32'h9);
    wait_lookup(ids[QUEUE_DEPTH]);
    wait_cycles(40);
    for (int i = 0; i < QUEUE_DEPTH; i++)
      check(!finished(ids[i]), "lookup of a slot under INVALIDATE answered before it ended");
    complete(0, v);
    foreach (ids[i])
      wait_lookup(ids[i], 20000);
    wait_cycles(20);
    reg_expect(REG_INV_STATUS, 32'h2, "INV_STATUS after INVALIDATE", 32'h3);
    invalidate(v);
    check_slot(v);
    reg_write(REG_INVALIDATE, 32'(TAGS + 3));
    reg_expect(REG_INV_STATUS, 32'h4, "INV_STATUS after INVALIDATE of an unsupported tag", 32'h5);
    reg_write(REG_INVALIDATE, 32'(alias_tag(y)));
    reg_expect(REG_INV_STATUS, 32'h4, "INV_STATUS after INVALIDATE of an unsupported tag", 32'h5);
    wait_cycles(20);
    check_slot(y);
    probe(y, 2);
    id = lookup(2, v, slot[v].nsid, 1'b1);
    wait_lookup(id);
    send_frame(v, 32'h5500_0000, random_key(), random_key());
    wait_injections();
    probe(v, 3);
    check_slot(v);

    // First fill of an empty slot under a stream of lookups: every lookup
    // gets INVALID before the fill and the new key after it, and those that
    // arrive during the fill wait for COMMIT
    ids.delete();
    send_frame(f, 32'h6600_0006, random_key(), random_key());
    begin
      int  count;
      bit  served;
      count  = 0;
      served = 1'b0;
      while (count < 2000 && !(served && count > 12)) begin
        id = lookup(2, f, 32'h6600_0006, 1'(count % 2));
        lookups[ring(id)].may_reorder = 1'b1;
        expect_outcome(id, ALLOW_OK | allow(ST_INVALID) | allow(ST_BUSY), ANY);
        ids.push_back(id);
        wait_lookup(id, 20000);
        wait_cycles(6);
        if (lookups[ring(id)].status == ST_OK && !served) begin
          served = 1'b1;
          count  = 0;
        end
        count++;
      end
    end
    wait_injections();
    first_ok     = -1;
    last_invalid = -1;
    foreach (ids[i]) begin
      if (lookups[ring(ids[i])].status == ST_OK && first_ok < 0)
        first_ok = i;
      if (lookups[ring(ids[i])].status == ST_INVALID)
        last_invalid = i;
    end
    check(first_ok >= 0 && last_invalid >= 0 && last_invalid < first_ok,
          $sformatf("first fill: last INVALID at lookup %0d, first key at lookup %0d", last_invalid, first_ok));
    if (first_ok >= 0)
      check(lookups[ring(ids[first_ok])].first_edge - lookups[ring(ids[first_ok])].accept_edge > LATENCY,
            "first fill: no lookup waited for COMMIT");
    wait_completions();
    check_slot(f);

    // Replay starvation: port 0 streams from bank 1 back to back, port 1
    // from bank 0 offset by 15 cycles. A port-0 lookup waiting in bank 0 can
    // only be served if its replay is granted ahead of both streams.
    hold_command(2, s);
    send_frame(s, slot[s].nsid, random_key(), random_key());
    wait_injection_beats();
    wait_slot_pending(s);
    waiting = lookup(0, s, slot[s].nsid, 1'b1);
    lookups[ring(waiting)].may_reorder = 1'b1;
    expect_outcome(waiting, ALLOW_OK, (slot[s].generation + 1) % 256);
    while (!lookups[ring(waiting)].accepted)
      @(posedge clk);
    feed_on[0] = 1'b1;
    feed_on[1] = 1'b1;
    fork
      feed(0, x, 2);
      feed(1, bank_tag(0, 1), 2, 15);
    join_none
    wait_cycles(300);
    check(!finished(waiting), "lookup of a slot under replacement answered before COMMIT");
    complete(2, s);
    released_edge = int'(cycle);
    while (!finished(waiting) && int'(cycle) - released_edge < 1500)
      @(posedge clk);
    check(finished(waiting), "replay starved by streams on its bank and its port");
    if (finished(waiting))
      check(lookups[ring(waiting)].first_edge - released_edge <= REPLAY_BOUND,
            $sformatf("replay served %0d cycles after the release, bound %0d",
                      lookups[ring(waiting)].first_edge - released_edge, REPLAY_BOUND));
    feed_on[0] = 1'b0;
    feed_on[1] = 1'b0;
    wait_all_lookups();
    wait_injections();
    wait_completions();
    check_slot(s);

    // Injection into one slot while another slot of the bank streams, in
    // both orders and in decryption order alone
    for (int mode = 2; mode >= 1; mode--) begin
      feed_on[3] = 1'b1;
      fork
        feed(3, p, mode);
      join_none
      wait_cycles(50);
      send_frame(q, 32'h7700_0000 + 32'(mode), random_key(), random_key());
      wait_injections(20000);
      feed_on[3] = 1'b0;
      wait_all_lookups();
      probe(q, 1);
      wait_completions();
      check_slot(q);
      check_slot(p);
    end

    // Replay age across banks: bank 7's eight replays on port 2 go out one
    // per stream window, and bank 0's replay on port 1 is raised while they
    // run. Replays are granted one at a time, oldest first, so bank 0's may
    // only follow a bank-7 grant, or come in the few cycles after one before
    // bank 7 raises its next head. The second trial releases bank 0 half a
    // window later.
    for (int trial = 0; trial < 2; trial++)
      replay_age_trial(trial ? q : p, trial ? bank_tag(0, 1) : s, 15 * trial);
  endtask

  // Most cycles from an older replay's first beat to the younger one's. A
  // bank raises its next head a few cycles after each grant, and a younger
  // replay raised before that may go out at once.
  localparam int REPLAY_FOLLOW = 10;

  task automatic replay_age_trial(int older_tag, int younger_tag, int delay);
    int older [$];
    int younger;
    int id;
    int answered;
    int edge_index;
    int preceding;
    int following;

    hold_command(3, older_tag);
    hold_command(3, younger_tag);
    reg_write(REG_INVALIDATE, 32'(older_tag));
    wait_slot_pending(older_tag);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      id = lookup(2, older_tag, slot[older_tag].nsid, 1'(i % 2));
      lookups[ring(id)].may_reorder = 1'b1;
      expect_outcome(id, allow(ST_INVALID), ANY);
      older.push_back(id);
    end
    while (!lookups[ring(older[QUEUE_DEPTH - 1])].accepted)
      @(posedge clk);
    wait_cycles(STREAM_BEATS + 10);
    complete(3, older_tag);
    wait_invalidate_idle(0, "the older replays' INVALIDATE");
    invalidate(older_tag);

    // The younger slot waits for its own INVALIDATE behind a held command
    reg_write(REG_INVALIDATE, 32'(younger_tag));
    wait_slot_pending(younger_tag);
    younger = lookup(1, younger_tag, slot[younger_tag].nsid, 1'b0);
    lookups[ring(younger)].may_reorder = 1'b1;
    expect_outcome(younger, allow(ST_INVALID), ANY);
    wait_cycles(STREAM_BEATS);

    // Release it at a fixed point of bank 7's replay window
    answered = 0;
    foreach (older[i])
      if (finished(older[i]))
        answered++;
    check(answered < QUEUE_DEPTH - 2, "older replays nearly over when the younger one was to be raised");
    preceding = answered;
    while (answered == preceding) begin
      @(posedge clk);
      answered = 0;
      foreach (older[i])
        if (finished(older[i]))
          answered++;
    end
    wait_cycles(delay);
    complete(3, younger_tag);
    wait_lookup(younger, 2000);
    foreach (older[i])
      wait_lookup(older[i], 2000);
    wait_invalidate_idle(0, "the younger replay's INVALIDATE");
    invalidate(younger_tag);

    preceding = -1;
    following = -1;
    foreach (older[i]) begin
      edge_index = lookups[ring(older[i])].first_edge;
      if (edge_index < lookups[ring(younger)].first_edge && edge_index > preceding)
        preceding = edge_index;
      if (edge_index > lookups[ring(younger)].first_edge && following < 0)
        following = edge_index;
    end
    note($sformatf("replay of bank %0d answered %0d cycles after one of bank %0d", younger_tag % BANKS,
                   lookups[ring(younger)].first_edge - preceding, older_tag % BANKS));
    check(preceding >= 0 && following >= 0, "younger replay not answered between two older ones");
    if (preceding >= 0 && following >= 0)
      check(lookups[ring(younger)].first_edge - preceding <= REPLAY_FOLLOW,
            $sformatf("bank %0d replay answered %0d cycles after one of bank %0d, ahead of an older replay",
                      younger_tag % BANKS, lookups[ring(younger)].first_edge - preceding, older_tag % BANKS));
    wait_completions();
    check_slot(older_tag);
    check_slot(younger_tag);
  endtask

  // ==========================================================================
  // Test: axi
  // ==========================================================================

  // Write and read presented in the same aclk cycle
  task automatic write_read_together(bit [11:0] addr, bit [31:0] data, output bit [31:0] read_data,
                                     output bit same_cycle);
    bit [1:0]    write_resp;
    bit [1:0]    read_resp;
    bit          write_ok;
    bit          read_ok;
    int unsigned write_ticket;
    int unsigned read_ticket;
    write_ticket = axi.post_write(addr, data, 4'hf, 0, 0, 0, 1'b0);
    read_ticket  = axi.post_read(addr, 0, 1'b0);
    axi.wait_write(write_ticket, write_resp, write_ok);
    axi.wait_read(read_ticket, read_data, read_resp, read_ok);
    check(write_ok && read_ok && write_resp == RESP_OKAY && read_resp == RESP_OKAY,
          $sformatf("write and read of 0x%03h together failed", addr));
    same_cycle = (axi.aw_edge == axi.ar_edge) && (axi.w_edge == axi.ar_edge);
  endtask

  task automatic test_axi();
    bit [31:0] value;
    bit [31:0] read_data;
    bit [1:0]  resp;
    bit        ok;
    bit        same_cycle;
    int        tags [$];
    int        id;
    int        outcome_list [$];
    bit [11:0] unlisted [$];
    bit [11:0] read_only [$];
    bit [11:0] write_only [$];

    // The keys unwrap while the register map is checked
    start_block();
    tags = '{bank_tag(0), bank_tag(3)};
    foreach (tags[i])
      send_frame(tags[i], 32'h1000_0000 + 32'(tags[i]), random_key(), random_key());

    // Every other slot reads empty after reset
    for (int t = 0; t < TAGS; t++)
      if (t != tags[0] && t != tags[1])
        check_slot_quick(t);

    // Fixed values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS before a run", 32'h3f);
    check_bist_registers('0, '0, "before a run");

    // Read-only registers ignore writes with OKAY
    read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_INJ_STATUS, REG_INJ_GOOD, REG_INJ_FAIL,
                  REG_SLOT_STATE, REG_SLOT_NSID, REG_INV_STATUS, REG_BIST_STATUS, REG_BIST_FAIL0,
                  REG_BIST_FAIL0 + 12'h4, REG_BIST_ADDR0, REG_BIST_ADDR0 + 12'h1c,
                  REG_BIST_ADDR0 + 12'h3c};
    foreach (read_only[i])
      reg_write(read_only[i], 32'hffff_ffff);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS after a write", 32'h3f);
    check_bist_registers('0, '0, "after a write");

    // Write-only registers read zero
    write_only = '{REG_KEK0, REG_KEK0 + 12'h4, REG_KEK0 + 12'h8, REG_KEK0 + 12'hc, REG_KEK0 + 12'h10,
                   REG_KEK0 + 12'h14, REG_KEK0 + 12'h18, REG_KEK0 + 12'h1c, REG_INVALIDATE, REG_BIST_CTRL};
    foreach (write_only[i])
      reg_expect(write_only[i], 0, $sformatf("write-only register 0x%03h", write_only[i]));

    // Unlisted addresses: SLVERR, reads return zero
    unlisted = '{12'h00c, 12'h03c, 12'h04c, 12'h058, 12'h05c, 12'h06c, 12'h0c0, 12'h0fc, 12'h100,
                 12'h800, 12'hffc};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'h1, RESP_SLVERR);
      reg_read(unlisted[i], value, RESP_SLVERR);
      check(value == 0, $sformatf("read of unlisted 0x%03h returned 0x%08h", unlisted[i], value));
    end

    // Partial strobes: SLVERR and no effect
    reg_write(REG_SLOT_SEL, 32'(tags[0]));
    for (int s = 0; s < 15; s++) begin
      axi.write_ex(REG_SLOT_SEL, 32'(tags[1]), 4'(s), 0, 0, 0, 1'b0, resp, ok);
      check(ok && resp == RESP_SLVERR, $sformatf("write with strobe %b: response %0d", 4'(s), resp));
    end
    reg_expect(REG_SLOT_SEL, tags[0], "SLOT_SEL after writes with partial strobes", 32'hffff);
    axi.write_ex(REG_KEK0, ~kek[255:224], 4'b0111, 0, 0, 0, 1'b0, resp, ok);
    check(ok && resp == RESP_SLVERR, "KEK0 write with a partial strobe not refused");
    axi.write_ex(REG_KEK0 + 12'h1c, ~kek[31:0], 4'b1110, 0, 0, 0, 1'b0, resp, ok);
    check(ok && resp == RESP_SLVERR, "KEK7 write with a partial strobe not refused");
    axi.write_ex(REG_BIST_CTRL, 32'h1, 4'b0001, 0, 0, 0, 1'b0, resp, ok);
    check(ok && resp == RESP_SLVERR, "BIST_CTRL write with a partial strobe not refused");
    wait_cycles(50);
    reg_expect(REG_BIST_STATUS, 0, "BIST_STATUS after a refused start", 32'h3);

    // The KEK is unchanged and still write-only. INJ_GOOD counts every
    // commit, so the write above left it alone.
    send_frame(bank_tag(6), 32'h66, random_key(), random_key());
    wait_injections();
    reg_expect(REG_INJ_GOOD, expected_inj_good, "INJ_GOOD after a write");
    wait_cycles(20);
    reg_expect(REG_STATUS, 0, "STATUS when idle", 32'h1f);
    probe(bank_tag(6), 1);

    // Channel orders and back-pressure on the responses
    axi.write_ex(REG_SLOT_SEL, 32'(tags[1]), 4'hf, 3, 0, 0, 1'b0, resp, ok);
    check(ok && resp == RESP_OKAY, "write with data before address failed");
    reg_expect(REG_SLOT_SEL, tags[1], "SLOT_SEL after data before address", 32'hffff);
    axi.write_ex(REG_SLOT_SEL, 32'(tags[0]), 4'hf, 0, 4, 0, 1'b0, resp, ok);
    check(ok && resp == RESP_OKAY, "write with address before data failed");
    axi.write_ex(REG_SLOT_SEL, 32'(tags[1]), 4'hf, 0, 0, 5, 1'b0, resp, ok);
    check(ok && resp == RESP_OKAY, "write with a late bready failed");
    axi.read_ex(REG_SLOT_SEL, 6, 1'b0, value, resp, ok);
    check(ok && resp == RESP_OKAY && value[15:0] == 16'(tags[1]), "read with a late rready failed");
    check(axi.protocol_errors == 0, axi.last_error);

    // Slot readback of a valid slot, an empty one and an unsupported tag
    check_slot(tags[0]);
    check_slot(bank_tag(7, 3));
    reg_write(REG_SLOT_SEL, 32'(TAGS + 1));
    wait_cycles(17);
    reg_expect(REG_SLOT_STATE, 32'h0000_000c, "SLOT_STATE of an unsupported tag");
    id = lookup(2, tags[0], slot[tags[0]].nsid, 1'b0);
    lookups[ring(id)].auto_complete = 1'b0;
    wait_lookup(id);
    check_slot(tags[0]);
    complete(2, tags[0]);
    wait_completions();
    check_slot(tags[0]);

    // A read and a write of one register in one cycle: the read sees the old value
    reg_write(REG_SLOT_SEL, 32'(tags[0]));
    write_read_together(REG_SLOT_SEL, 32'(tags[1]), read_data, same_cycle);
    if (same_cycle)
      check(read_data[15:0] == 16'(tags[0]), "read in the cycle of a write did not return the old value");
    else
      note("write and read of SLOT_SEL were not accepted in one cycle");
    reg_expect(REG_SLOT_SEL, tags[1], "SLOT_SEL after a write and read together", 32'hffff);

    id = lookup(0, TAGS, 32'h0, 1'b0);
    wait_lookup(id);
    reg_read(REG_ERR_UNSUPPORTED, value);
    check(value == expected_unsupported, "ERR_UNSUPPORTED count");
    write_read_together(REG_ERR_UNSUPPORTED, 32'h0, read_data, same_cycle);
    if (same_cycle)
      check(read_data == value, "counter read in the cycle of its clear did not return the old value");
    reg_expect(REG_ERR_UNSUPPORTED, 0, "ERR_UNSUPPORTED after clear");
    expected_unsupported = 0;

    // Clear in the cycle of a counted event: sweep the event across the
    // clear. Each step must read 0 (event before the clear) or 1 (event in
    // the cycle of the clear or after it), in that order.
    outcome_list.delete();
    for (int offset = 0; offset < 44; offset++) begin
      reg_write(REG_ERR_UNSUPPORTED, 32'h0);
      wait_cycles(8);
      axi.to_drive_point();
      id = lookup(3, TAGS + offset, 32'h0, 1'b0, offset);
      axi.write_ex(REG_ERR_UNSUPPORTED, 32'h0, 4'hf, 10, 10, 0, 1'b0, resp, ok);
      wait_lookup(id);
      wait_cycles(20);
      reg_read(REG_ERR_UNSUPPORTED, value);
      check(value <= 1, $sformatf("counter reads %0d after a clear around one event", value));
      outcome_list.push_back(value);
    end
    note($sformatf("counter clear sweep: %p", outcome_list));
    for (int i = 1; i < outcome_list.size(); i++)
      check(outcome_list[i] >= outcome_list[i - 1], "counter clear sweep not monotonic");
    check(outcome_list[0] == 0 && outcome_list[outcome_list.size() - 1] == 1,
          "counter clear sweep did not straddle the event");
    reg_write(REG_ERR_UNSUPPORTED, 32'h0);
    expected_unsupported = 0;

    // Reads and clears in one cycle under unsupported lookups on every port.
    // Each read returns the events before its clear and the counter keeps
    // the events from the clear on, so the reads and the final value add up
    // to every event.
    begin
      int events_read;
      int clears;
      events_read = 0;
      clears      = 0;
      wait_cycles(8);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 60; i++)
          void'(lookup(p, TAGS + 4 * i + p, 32'h0, 1'(i % 2), 2 * p));
      wait_cycles(20);
      for (int k = 0; k < 6; k++) begin
        write_read_together(REG_ERR_UNSUPPORTED, 32'h0, read_data, same_cycle);
        if (same_cycle) begin
          events_read += int'(read_data);
          clears++;
        end
        wait_cycles(3 + k);
      end
      wait_all_lookups();
      wait_cycles(20);
      reg_read(REG_ERR_UNSUPPORTED, value);
      check(clears == 6, $sformatf("only %0d of 6 counter reads came in the cycle of the clear", clears));
      check(events_read + int'(value) == expected_unsupported,
            $sformatf("counter reads across clears add up to %0d plus %0d, %0d events", events_read, value,
                      expected_unsupported));
      reg_write(REG_ERR_UNSUPPORTED, 32'h0);
      expected_unsupported = 0;
    end

    // Counters hold their value under partial strobes
    complete(1, TAGS);
    wait_completions();
    axi.write_ex(REG_ERR_CPL_TAG, 32'h0, 4'b1100, 0, 0, 0, 1'b0, resp, ok);
    check(ok && resp == RESP_SLVERR, "counter write with a partial strobe not refused");
    reg_expect(REG_ERR_CPL_TAG, expected_cpl_tag, "ERR_CPL_TAG after a refused clear");
    check(axi.timeouts == 0, axi.last_error);
  endtask

  // ==========================================================================
  // Test: tap
  // ==========================================================================

  task automatic tap_expect_idcode(string when);
    tap.shift_dr(32, '0, tap_out);
    check(tap_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE %s reads 0x%08h", when, tap_out[31:0]));
  endtask

  // Instruction shifted in two halves, with a pause after each
  task automatic tap_paused_ir(bit [3:0] instruction);
    logic tdo_value;
    logic enable_value;
    tap.move(1'b1);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    for (int half = 0; half < 2; half++) begin
      tap.step(1'b0, instruction[2 * half], tdo_value, enable_value);
      tap.step(1'b1, instruction[2 * half + 1], tdo_value, enable_value);
      tap.move(1'b0);
      tap.move(1'b0);
      tap.move(1'b1);
      tap.move(half == 1);
    end
    tap.move(1'b0);
  endtask

  // IDCODE read in two halves, with a pause between them
  task automatic tap_paused_idcode();
    logic        tdo_value;
    logic        enable_value;
    bit [31:0]   value;
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    for (int i = 0; i < 32; i++) begin
      tap.step(i == 15 || i == 31, 1'b0, tdo_value, enable_value);
      value[i] = (tdo_value === 1'b1);
      if (i == 15) begin
        tap.move(1'b0);
        tap.move(1'b1);
        tap.move(1'b0);
      end
    end
    tap.move(1'b1);
    tap.move(1'b0);
    check(value == IDCODE_VALUE, $sformatf("IDCODE read across Pause-DR: 0x%08h", value));
  endtask

  // Stop tck, pulse trst_n for the given time, start tck again
  task automatic trst_without_tck(real low_ns);
    tck_on = 1'b0;
    #(tck_period_ns);
    tap.trst_n = 1'b0;
    #(low_ns);
    tap.trst_n = 1'b1;
    #(tck_period_ns / 3);
    tck_on = 1'b1;
  endtask

  task automatic tap_bist_capture(output bit [BIST_DR_BITS-1:0] captured);
    tap.shift_dr(BIST_DR_BITS, '0, tap_out);
    captured = tap_out;
  endtask

  // Three bits read busy, done and pass. Update-DR then loads bit 0 with
  // the fail flag of macro 0, which is low after a passing run, so the read
  // starts nothing. With failing macros the shift runs on to bit 0 of the
  // first address, which is even.
  task automatic tap_bist_status(output bit [2:0] status);
    bit [3:0] ir;
    tap.shift_ir(IR_BIST, ir);
    tap.shift_dr(ram_fault ? DR_ADDR_LSB : 3, '0, tap_out);
    status = tap_out[2:0];
  endtask

  // Start MBIST through the TAP's BIST register and wait for done on
  // AXI4-Lite. A full-length start shifts a 1 into bit 0 and returns what
  // the register captured before the run. Once a run has finished, a
  // one-bit shift moves its captured done flag into bit 0, which starts the
  // next run in a fraction of the time. With check_during, a capture taken
  // while the run is busy must show busy and zero results.
  task automatic tap_bist_run(output bit [BIST_DR_BITS-1:0] previous, input int start_bits = BIST_DR_BITS,
                              input bit check_during = 1'b0);
    bit [3:0]              ir;
    bit [BIST_DR_BITS-1:0] during;
    bit [31:0]             status;
    bit [2:0]              after;
    int                    start;
    int unsigned           ticket;
    tap.shift_ir(IR_BIST, ir);
    tap.shift_dr(start_bits, (start_bits == BIST_DR_BITS) ? 1 : 0, tap_out);
    previous = tap_out;
    if (start_bits == 1)
      check(tap_out[0] == 1'b0, "TAP capture before a start shows busy");
    start  = int'(cycle);
    status = '0;
    while (!status[0] && int'(cycle) - start < 400)
      reg_read(REG_BIST_STATUS, status);
    check(status[0], "MBIST start from the TAP not taken");
    if (check_during) begin
      ticket = tap.post_shift(1'b0, DR_ADDR_LSB, '0);
      wait_bist_done();
      tap.wait_shift(ticket, tap_out);
      during = tap_out;
      check(during[0] && !during[1] && during[DR_ADDR_LSB-1:2] == '0,
            $sformatf("TAP capture during a run: busy %b done %b pass %b fail 0x%h", during[0],
                      during[1], during[2], during[DR_FAIL_LSB +: BIST_FAIL_W]));
    end else begin
      wait_bist_done();
    end
    tap_bist_status(after);
    check(after == {!ram_fault, 2'b10}, $sformatf("TAP capture after the run: pass %b done %b busy %b", after[2],
                                                  after[1], after[0]));
  endtask

  // Shift from Shift-DR to Exit1-DR, reading the captured bits from bit 0.
  // Only the first bit shifted in may be 1, and it ends in bit 0 after a
  // full-length shift.
  task automatic tap_shift_bits(input int length, input bit first_in, output bit [BIST_DR_BITS-1:0] data_out);
    logic tdo_value;
    logic enable_value;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap.step(i == length - 1, (i == 0) && first_in, tdo_value, enable_value);
      check(enable_value === 1'b1 && (tdo_value === 1'b0 || tdo_value === 1'b1),
            $sformatf("tdo_en %b tdo %b in shift bit %0d", enable_value, tdo_value, i));
      data_out[i] = (tdo_value === 1'b1);
    end
  endtask

  // A start at Update-DR, then Select-DR-Scan and Capture-DR on the next two
  // tck edges, which IEEE 1149.1 allows. A full-length start shifts a 1 into
  // bit 0. A one-bit start moves the captured done flag into bit 0. The read
  // shifts zeros in, so its own Update-DR starts nothing.
  task automatic tap_start_then_capture(input int start_bits, input int read_bits,
                                        output bit [BIST_DR_BITS-1:0] previous,
                                        output bit [BIST_DR_BITS-1:0] captured);
    bit [3:0] ir;
    tap.shift_ir(IR_BIST, ir);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    tap_shift_bits(start_bits, start_bits == BIST_DR_BITS, previous);

    // Update-DR, Select-DR-Scan, Capture-DR, Shift-DR
    tap.move(1'b1);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    tap_shift_bits(read_bits, 1'b0, captured);
    tap.move(1'b1);
    tap.move(1'b0);
  endtask

  // The start is in flight or taken: busy, not done, every result bit zero
  function automatic void check_capture_after_start(bit [BIST_DR_BITS-1:0] captured, string when);
    check(captured == BIST_DR_BITS'(1),
          $sformatf("TAP capture two tck edges after a start, %s: busy %b done %b pass %b, %0d fail bits and %0d address bits set",
                    when, captured[0], captured[1], captured[2], $countones(captured[DR_FAIL_LSB +: BIST_FAIL_W]),
                    $countones(captured[DR_ADDR_LSB +: BIST_ADDR_W])));
  endfunction

  // The whole BIST register as captured after a finished run
  function automatic bit [BIST_DR_BITS-1:0] expected_capture();
    bit [BIST_DR_BITS-1:0] value;
    value = '0;
    value[1] = 1'b1;
    value[2] = !ram_fault;
    value[DR_FAIL_LSB +: BIST_FAIL_W] = expected_fail_bits();
    value[DR_ADDR_LSB +: BIST_ADDR_W] = expected_fail_addr();
    return value;
  endfunction

  // Busy, done and pass as the TAP captures them, and with failing macros
  // the fail bits, which read zero unless done is expected
  task automatic expect_tap_status(bit [2:0] expected, string when);
    bit [2:0]             status_bits;
    bit [BIST_FAIL_W-1:0] fail_bits;
    tap_bist_status(status_bits);
    fail_bits = expected[1] ? expected_fail_bits() : '0;
    check(status_bits == expected && tap_out[DR_FAIL_LSB +: BIST_FAIL_W] == fail_bits,
          $sformatf("TAP capture %s: busy %b done %b pass %b, %0d fail bits set; expected busy %b done %b pass %b, %0d fail bits",
                    when, status_bits[0], status_bits[1], status_bits[2],
                    $countones(tap_out[DR_FAIL_LSB +: BIST_FAIL_W]), expected[0], expected[1], expected[2],
                    $countones(fail_bits)));
  endtask

  // rst_n alone keeps the last results in the register file and the TAP.
  // axi_aresetn alone clears them from the register file until the next
  // accepted start, and the TAP keeps them.
  task automatic tap_results_across_resets();
    bit [31:0] finished_status;
    finished_status = {27'h0, 2'b11, !ram_fault, 2'b10};

    note("MBIST results across rst_n alone");
    core_reset(10);
    wait_cycles(40);
    reg_expect(REG_BIST_STATUS, finished_status, "BIST_STATUS after rst_n alone");
    check_bist_registers(expected_fail_bits(), expected_fail_addr(), "after rst_n alone");
    expect_tap_status({!ram_fault, 2'b10}, "after rst_n alone");

    note("MBIST results across axi_aresetn alone");
    axi_reset(8);
    wait_cycles(20);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after axi_aresetn alone");
    check_bist_registers('0, '0, "after axi_aresetn alone");
    expect_tap_status({!ram_fault, 2'b10}, "after axi_aresetn alone");

    // Still cleared after a later rst_n alone
    core_reset(10);
    wait_cycles(40);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after axi_aresetn, then rst_n alone");
    check_bist_registers('0, '0, "after axi_aresetn, then rst_n alone");
    expect_tap_status({!ram_fault, 2'b10}, "after axi_aresetn, then rst_n alone");

    // The next accepted start shows its results again
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done();
    check_bist_results(1'b0);
    invalidate_all();
  endtask

  // AXI4-Lite read driven on clk edges, for scan_mode high with aclk stopped
  task automatic clk_domain_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
                                 output bit answered);
    bit address_taken;
    answered      = 1'b0;
    address_taken = 1'b0;
    to_drive_point();
    axi.araddr  = addr;
    axi.arvalid = 1'b1;
    axi.rready  = 1'b1;
    for (int i = 0; i < 40 && !answered; i++) begin
      #(period_ns * 0.4);
      if (address_taken && axi.rvalid === 1'b1) begin
        answered = 1'b1;
        data     = axi.rdata;
        resp     = axi.rresp;
      end
      if (axi.arvalid && axi.arready === 1'b1)
        address_taken = 1'b1;
      #(period_ns * 0.6);
      if (address_taken)
        axi.arvalid = 1'b0;
    end
    axi.idle();
  endtask

  task automatic test_tap();
    bit [3:0]              ir;
    bit [BIST_DR_BITS-1:0] captured;
    int                    tags [$];
    int                    id;

    // The keys unwrap while the TAP is exercised
    start_block();
    tags = '{bank_tag(1), bank_tag(4)};
    foreach (tags[i])
      send_frame(tags[i], 32'h1000_0000 + 32'(tags[i]), random_key(), random_key());

    // After trst_n: Test-Logic-Reset with IDCODE selected
    tap.move(1'b0);
    tap_expect_idcode("after trst_n");
    tap.shift_ir(IR_IDCODE, ir);
    check(ir == 4'b0001, $sformatf("instruction register captures %b", ir));
    tap_expect_idcode("selected");

    // BYPASS and unassigned codes: one bit that captures 0
    foreach (bypass_codes[i]) begin
      tap.shift_ir(bypass_codes[i], ir);
      tap.shift_dr(8, 8'hb5, tap_out);
      check(tap_out[7:0] == 8'(8'hb5 << 1),
            $sformatf("code %b: BYPASS shifts out 0x%02h", bypass_codes[i], tap_out[7:0]));
    end

    // Shifts broken by Pause-IR and Pause-DR, and captures left at once.
    // Capture-IR loads 0001, so leaving it at once selects IDCODE as well.
    tap.shift_ir(IR_BYPASS, ir);
    tap_paused_ir(IR_IDCODE);
    tap_paused_idcode();
    tap.shift_ir(IR_BYPASS, ir);
    foreach (empty_shifts[i])
      tap.move(empty_shifts[i]);
    tap_expect_idcode("after an empty IR and DR shift");

    // SCAN_MODE captures scan_mode and bist_mode
    tap.shift_ir(IR_SCAN_MODE, ir);
    tap.shift_dr(2, '0, tap_out);
    check(tap_out[1:0] == 2'b00, $sformatf("SCAN_MODE captures %b in function mode", tap_out[1:0]));

    // Test-Logic-Reset by tms selects IDCODE again
    tap.shift_ir(IR_BYPASS, ir);
    tap.reset_by_tms();
    tap_expect_idcode("after five tms cycles");

    // trst_n alone with tck stopped
    tap.shift_ir(IR_BYPASS, ir);
    trst_without_tck(tck_period_ns);
    tap.move(1'b0);
    tap_expect_idcode("after trst_n with no tck edge");

    // A run from AXI4-Lite, whose results the TAP then reads in full with
    // the shift that starts its own run
    wait_injections();
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done();
    check_bist_results(1'b0);
    invalidate_all();
    tap_bist_run(captured, BIST_DR_BITS, 1'b1);
    check(captured[2:0] == {!ram_fault, 2'b10} && captured[DR_FAIL_LSB +: BIST_FAIL_W] == expected_fail_bits() &&
          captured[DR_ADDR_LSB +: BIST_ADDR_W] == expected_fail_addr(),
          $sformatf("TAP read of the results: busy %b done %b pass %b fail 0x%h", captured[0], captured[1],
                    captured[2], captured[DR_FAIL_LSB +: BIST_FAIL_W]));
    reg_expect(REG_BIST_STATUS, {27'h0, 2'b11, !ram_fault, 2'b10}, "BIST_STATUS after a TAP run", 32'h1f);

    // A full-length start read back right after its Update-DR. The first
    // shift reads the last run's results, the second the new run's start.
    begin
      bit [BIST_DR_BITS-1:0] previous;
      tap_start_then_capture(BIST_DR_BITS, BIST_DR_BITS, previous, captured);
      check(previous == expected_capture(),
            $sformatf("TAP read of the results before a start: busy %b done %b pass %b fail 0x%h", previous[0],
                      previous[1], previous[2], previous[DR_FAIL_LSB +: BIST_FAIL_W]));
      check_capture_after_start(captured, "after a run from the TAP");
      wait_bist_idle();
      check_bist_results(1'b1);
      invalidate_all();
    end

    // A start shifted in but cut off by trst_n before Update-DR leaves
    // nothing pending. One shift puts the captured done flag in bit 0.
    tap.shift_ir(IR_BIST, ir);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    begin
      logic tdo_value;
      logic enable_value;
      tap.step(1'b0, 1'b0, tdo_value, enable_value);
    end
    trst_without_tck(tck_period_ns);
    tap.move(1'b0);
    wait_cycles(200);
    reg_expect(REG_BIST_STATUS, 32'h2, "BIST_STATUS after a start cut off by trst_n", 32'h3);
    reg_expect(REG_STATUS, 0, "STATUS after a start cut off by trst_n", 32'h18);
    invalidate_all();
    foreach (tags[i]) begin
      id = lookup(i, tags[i], slot[tags[i]].nsid, 1'b0);
      wait_lookup(id);
      check_slot(tags[i]);
    end
    tap.shift_ir(IR_SCAN_MODE, ir);
    tap.shift_dr(2, '0, tap_out);
    check(tap_out[1:0] == 2'b00, "bist_mode still set after the run");

    // A start updated less than one clk cycle before trst_n falls has not
    // reached the core, and trst_n alone must drop it. tck stops at the
    // Update-DR edge. Both clocks keep to a 100 ps grid in this run, so no
    // clk edge falls in the 10 ps before trst_n.
    tap.shift_ir(IR_BIST, ir);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    begin
      logic tdo_value;
      logic enable_value;
      int   update_cycle;
      tap.step(1'b1, 1'b0, tdo_value, enable_value);
      tap.move(1'b1);
      tap.move(1'b0);
      tck_on       = 1'b0;
      update_cycle = int'(cycle);
      #(period_ns / 100);
      tap.trst_n = 1'b0;
      check(int'(cycle) == update_cycle, "a clk edge fell between Update-DR and trst_n");
      #(tck_period_ns);
      tap.trst_n = 1'b1;
    end
    wait_cycles(300);
    reg_expect(REG_BIST_STATUS, 32'h2, "BIST_STATUS after a start cut off by trst_n after Update-DR", 32'h3);
    reg_expect(REG_STATUS, 0, "STATUS after a start cut off by trst_n after Update-DR", 32'h18);
    #(tck_period_ns / 3);
    tck_on = 1'b1;
    tap.move(1'b0);
    tap_expect_idcode("after trst_n at Update-DR");

    // A TAP start updated while the core is in reset cannot be taken, and
    // trst_n must drop it before the core comes out. The register is
    // loaded before the reset, while the capture still shows done.
    tap.shift_ir(IR_BIST, ir);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    begin
      logic tdo_value;
      logic enable_value;
      tap.step(1'b1, 1'b0, tdo_value, enable_value);
    end
    tap.move(1'b0);
    start_core_reset();
    wait_cycles(8);
    tap.move(1'b1);
    tap.move(1'b1);
    tap.move(1'b0);
    wait_cycles(20);
    trst_without_tck(tck_period_ns);
    tap.move(1'b0);
    to_drive_point();
    end_core_reset();
    wait_cycles(300);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a TAP start dropped by trst_n", 32'h1);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a TAP start dropped by trst_n", 32'h18);
    tap_results_across_resets();

    // SCAN_MODE sees scan_mode; the block is reset afterwards because the
    // aclk domain switched clocks
    tap.shift_ir(IR_SCAN_MODE, ir);
    scan_mode = 1'b1;
    wait_cycles(20);
    tap.shift_dr(2, '0, tap_out);
    check(tap_out[1:0] == 2'b01, $sformatf("SCAN_MODE captures %b with scan_mode high", tap_out[1:0]));

    // The AXI4-Lite registers run on clk while scan_mode is high, so a read
    // is answered with aclk stopped
    aclk_stopped = 1'b1;
    wait_cycles(4);
    begin
      bit [31:0] data;
      bit [1:0]  resp;
      bit        answered;
      clk_domain_read(REG_ID, data, resp, answered);
      check(answered && resp == RESP_OKAY && data == ID_VALUE,
            $sformatf("ID read on clk with scan_mode high: answered %b response %0d data 0x%08h", answered,
                      resp, data));
    end
    aclk_stopped = 1'b0;
    wait_cycles(4);
    scan_mode = 1'b0;
    wait_cycles(20);
    outputs_checked = 1'b0;
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    wait_cycles(20);
    axi_aresetn = 1'b1;
    rst_n       = 1'b1;
    wait_ports_ready();
    outputs_checked = 1'b1;
    reset_core();
    reset_counters();
    reg_expect(REG_ID, ID_VALUE, "ID after scan mode");
    check(tap.errors == 0, tap.last_error);
  endtask

  // ==========================================================================
  // Test: mbist
  // ==========================================================================

  // Poll BIST_STATUS until the run is over. No response beat may appear
  // between two STATUS reads that both show bist_mode, and bist_mode_edge
  // keeps the first edge at which a read showed it.
  //
  // bist_mode_ns and bist_busy_ns bound a window that lies wholly inside the
  // run. The first is taken when a read has returned bist_mode, the second
  // when the last read that returned busy was issued.
  task automatic wait_bist_done(int limit = 60000);
    bit [31:0] status;
    bit [31:0] bist_status;
    int        start;
    int        beats_before;
    bit        mode_before;
    real       issued_ns;
    start          = int'(cycle);
    bist_mode_edge = -1;
    bist_mode_ns   = -1.0;
    bist_busy_ns   = -1.0;
    mode_before    = 1'b0;
    bist_status    = 32'h1;
    while (bist_status[0] && int'(cycle) - start < limit) begin
      reg_read(REG_STATUS, status);
      if (status[4] && mode_before)
        check(beats_seen[0] + beats_seen[1] + beats_seen[2] + beats_seen[3] == beats_before,
              "response beats while bist_mode is set");
      if (status[4] && bist_mode_edge < 0) begin
        bist_mode_edge = int'(cycle);
        bist_mode_ns   = $realtime;
      end
      mode_before  = status[4];
      beats_before = beats_seen[0] + beats_seen[1] + beats_seen[2] + beats_seen[3];
      issued_ns    = $realtime;
      reg_read(REG_BIST_STATUS, bist_status);
      if (bist_status[0] && bist_mode_ns >= 0.0)
        bist_busy_ns = issued_ns;
      wait_cycles(20);
    end
    check(!bist_status[0], "MBIST run never finished");
    check(bist_mode_edge >= 0, "bist_mode never seen set during the run");
  endtask

  // For a run that may have finished before the first read
  task automatic wait_bist_idle(int limit = 60000);
    bit [31:0] bist_status;
    int        start;
    start       = int'(cycle);
    bist_status = 32'h1;
    while (bist_status[0] && int'(cycle) - start < limit)
      reg_read(REG_BIST_STATUS, bist_status);
    check(!bist_status[0], "MBIST run never finished");
  endtask

  // Lookups not yet accepted may meet the quiesce: served before it, or
  // INVALID after the run
  function automatic void allow_invalid_after_bist();
    for (int p = 0; p < 4; p++) begin
      if (presenting[p] >= 0)
        expect_outcome(presenting[p], ALLOW_OK | allow(ST_INVALID), ANY);
      for (int i = 0; i < request_queue[p].size(); i++)
        expect_outcome(request_queue[p][i], ALLOW_OK | allow(ST_INVALID), ANY);
    end
  endfunction

  // Macro k of the block is macro k mod M of bank k / M. Bits and bytes
  // beyond the 8M macros read zero.
  task automatic check_bist_registers(bit [BIST_FAIL_W-1:0] fail_bits, bit [BIST_ADDR_W-1:0] fail_addr,
                                      string when);
    bit [32*BIST_FAIL_WORDS-1:0] fail_window;
    bit [32*BIST_ADDR_WORDS-1:0] addr_window;
    fail_window = '0;
    addr_window = '0;
    fail_window[BIST_FAIL_W-1:0] = fail_bits;
    addr_window[BIST_ADDR_W-1:0] = fail_addr;
    for (int w = 0; w < BIST_FAIL_WORDS; w++)
      reg_expect(REG_BIST_FAIL0 + 12'(4 * w), fail_window[32 * w +: 32],
                 $sformatf("BIST_FAIL%0d %s", w, when));
    for (int w = 0; w < BIST_ADDR_WORDS; w++)
      reg_expect(REG_BIST_ADDR0 + 12'(4 * w), addr_window[32 * w +: 32],
                 $sformatf("BIST_ADDR%0d %s", w, when));
  endtask

  // With +ram_fault the macro model holds bit 0 of words 16 + 2b and
  // 200 + 2b stuck in every macro of bank b, at 1 or at 0. The March C-
  // elements that first read each value run in ascending order, so the
  // lower word is the first failing address.
  function automatic bit [BIST_FAIL_W-1:0] expected_fail_bits();
    return ram_fault ? '1 : '0;
  endfunction

  function automatic bit [BIST_ADDR_W-1:0] expected_fail_addr();
    bit [BIST_ADDR_W-1:0] value;
    value = '0;
    if (ram_fault)
      for (int k = 0; k < BANKS * MACROS; k++)
        value[8 * k +: 8] = 8'(16 + 2 * (k / MACROS));
    return value;
  endfunction

  task automatic check_bist_results(bit tap_owner);
    reg_expect(REG_BIST_STATUS, {27'h0, 1'b1, tap_owner, !ram_fault, 1'b1, 1'b0}, "BIST_STATUS after a run",
               32'h1f);
    check_bist_registers(expected_fail_bits(), expected_fail_addr(), "after a run");
    reg_expect(REG_STATUS, 0, "STATUS after a run", 32'h18);
  endtask

  // Every tag that held a key is now invalid with its generation advanced
  task automatic check_after_bist(int tags [$]);
    int id;
    invalidate_all();
    foreach (tags[i]) begin
      id = lookup(i % 4, tags[i], slot[tags[i]].nsid, 1'(i % 2));
      expect_outcome(id, allow(ST_INVALID), ANY);
      wait_lookup(id);
      check_slot(tags[i]);
    end
  endtask

  // rst_n alone keeps the results of a finished run, and a start rejected
  // two runs earlier must not show again as BIST_STATUS bit 5
  task automatic bist_results_across_core_reset();
    note("MBIST results across rst_n alone");
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done();
    reg_expect(REG_BIST_STATUS, 32'h16, "BIST_STATUS after a run");
    invalidate_all();
    core_reset(10);
    wait_cycles(40);
    reg_expect(REG_BIST_STATUS, 32'h16, "BIST_STATUS after rst_n alone");
    expect_tap_status(3'b110, "after rst_n alone");

    // A run with a start rejected, a clean run, then rst_n alone
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(50);
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done();
    reg_expect(REG_BIST_STATUS, 32'h36, "BIST_STATUS after a run with a start rejected");
    invalidate_all();
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done();
    reg_expect(REG_BIST_STATUS, 32'h16, "BIST_STATUS after the run that follows");
    invalidate_all();
    core_reset(10);
    wait_cycles(40);
    reg_expect(REG_BIST_STATUS, 32'h16, "BIST_STATUS after rst_n alone, two runs after a rejected start");
    expect_tap_status(3'b110, "after rst_n alone, two runs after a rejected start");
  endtask

  // rst_n in the middle of the March abandons the run: the ports are
  // released, nothing is busy or done, and no result appears later
  task automatic bist_run_abandoned();
    bit [31:0] status;
    int        start;
    note("MBIST run abandoned by rst_n");
    reg_write(REG_BIST_CTRL, 32'h1);
    start  = int'(cycle);
    status = '0;
    while (!status[4] && int'(cycle) - start < 2000)
      reg_read(REG_STATUS, status);
    check(status[4], "bist_mode never seen set before rst_n");
    wait_cycles(500);
    #(period_ns * 0.3);
    core_reset(10);
    wait_ports_ready(6);
    wait_cycles(40);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a run abandoned by rst_n", 32'h37);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a run abandoned by rst_n", 32'h18);
    check_bist_registers('0, '0, "after a run abandoned by rst_n");
    expect_tap_status(3'b000, "after a run abandoned by rst_n");

    // Longer than a whole run
    wait_cycles(3000);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS long after a run abandoned by rst_n", 32'h37);

    // The next start runs in full
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done();
    reg_expect(REG_BIST_STATUS, 32'h16, "BIST_STATUS after the run that follows an abandoned one");
    invalidate_all();
  endtask

  // Capture-DR through Select-DR-Scan right after the start's Update-DR.
  // A one-bit start and a three-bit read keep it short. The last run
  // passed, so its fail bits are zero whether masked or not.
  task automatic tap_capture_after_start(string when);
    bit [BIST_DR_BITS-1:0] previous;
    bit [BIST_DR_BITS-1:0] captured;
    tap_start_then_capture(1, 3, previous, captured);
    check(previous[0] == 1'b0, $sformatf("TAP capture before a start %s shows busy", when));
    check_capture_after_start(captured, when);
    wait_bist_done();
    reg_expect(REG_BIST_STATUS, 32'h1e, $sformatf("BIST_STATUS of a TAP run started %s", when));
    invalidate_all();
  endtask

  // rst_n and axi_aresetn together, as at power-up, clear the results. tck
  // runs and trst_n stays high, so the TAP reads the core as it is.
  task automatic bist_results_at_power_up();
    int unsigned aclk_edges;
    note("MBIST results across rst_n and axi_aresetn together");
    reset_counters();
    kek = '0;
    #(period_ns * 0.2);
    start_core_reset();
    axi_aresetn = 1'b0;
    aclk_edges  = axi.edge_count;
    while (axi.edge_count - aclk_edges < 8)
      @(posedge aclk);
    #(period_ns / 2);
    end_core_reset();
    axi_aresetn = 1'b1;
    wait_ports_ready(6);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after rst_n and axi_aresetn together");
    expect_tap_status(3'b000, "after rst_n and axi_aresetn together");
    write_kek(random_key());
  endtask

  task automatic test_mbist();
    int                    tags [$];
    int                    id;
    int                    waiting [$];
    int                    r;
    int                    t;
    int                    start_edge;
    int                    ready_low_edge;
    bit [3:0]              ir;
    bit [BIST_DR_BITS-1:0] captured;
    bit [2:0]              status_bits;
    key256_t               tweak_key;
    key256_t               data_key;

    start_block();

    // Results across each reset, and TAP captures right after a start
    bist_results_across_core_reset();
    bist_run_abandoned();
    tap_capture_after_start("after a run from AXI4-Lite");
    tap_capture_after_start("after a run from the TAP");
    bist_results_at_power_up();

    for (int b = 0; b < 4; b++)
      tags.push_back(bank_tag(b));
    install(tags);

    // Start from AXI4-Lite under four streams and an unwrap in progress
    for (int p = 0; p < 4; p++) begin
      feed_on[p] = 1'b1;
      fork
        automatic int port = p;
        feed(port, tags[port], 2, 3 * port);
      join_none
    end
    send_frame(bank_tag(5), 32'h5000_0005, random_key(), random_key());
    wait_injection_beats();
    wait_cycles(300);
    for (int p = 0; p < 4; p++)
      feed_on[p] = 1'b0;
    // Lookups presented now may meet the quiesce: served before, or INVALID after
    allow_invalid_after_bist();
    reg_write(REG_BIST_CTRL, 32'h1);
    start_edge = int'(cycle);
    ready_low_edge = -1;
    while (ready_low_edge < 0 && int'(cycle) - start_edge < 200) begin
      @(posedge clk);
      if (req_ready == 4'h0)
        ready_low_edge = int'(cycle);
    end
    check(ready_low_edge >= 0, "requester ports still ready after an MBIST start");
    reg_expect(REG_BIST_STATUS, 32'h1, "BIST_STATUS during a run", 32'h1);
    reg_expect(REG_STATUS, 32'h8, "STATUS during a run", 32'h8);

    // A second start while busy is rejected
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_BIST_STATUS, 32'h21, "BIST_STATUS after a start while busy", 32'h29);

    wait_bist_done();
    check_bist_results(1'b0);

    // Window of the first run, from which power takes its activity
    $display("FIGURE mbist_start_ns %0.1f", bist_mode_ns);
    $display("FIGURE mbist_end_ns %0.1f", bist_busy_ns);

    // The TAP reads the results of a run that AXI4-Lite started
    tap_bist_status(status_bits);
    check(status_bits == {!ram_fault, 2'b10}, $sformatf("TAP capture after a run from AXI4-Lite: pass %b done %b busy %b",
                                           status_bits[2], status_bits[1], status_bits[0]));

    wait_all_lookups();
    for (int i = 0; i < lookup_count; i++)
      if (lookups[ring(i)].accepted && lookups[ring(i)].status == ST_OK && bist_mode_edge >= 0 &&
          lookups[ring(i)].first_edge >= bist_mode_edge)
        fail($sformatf("lookup %0d streamed at edge %0d, after bist_mode was seen at %0d", i,
                       lookups[ring(i)].first_edge, bist_mode_edge));
    wait_injections();
    tags.push_back(bank_tag(5));
    wait_completions();
    check_after_bist(tags);

    // Start with lookups waiting on a slot under replacement and a frame
    // cut after 5 of its 11 beats. Nothing may hang: the waiting lookups are
    // served once the held command completes, the frame finishes when its
    // beats arrive, and only then is bist_mode set.
    tags.delete();
    r = bank_tag(2, 1);
    t = bank_tag(6, 1);
    tags = '{r};
    install(tags);
    hold_command(3, r);
    send_frame(r, slot[r].nsid, random_key(), random_key());
    wait_injection_beats();
    wait_slot_pending(r);
    for (int i = 0; i < 3; i++) begin
      id = lookup(i, r, slot[r].nsid, 1'(i % 2));
      lookups[ring(id)].may_reorder = 1'b1;
      expect_outcome(id, ALLOW_OK, (slot[r].generation + 1) % 256);
      waiting.push_back(id);
    end
    tweak_key = random_key();
    data_key  = random_key();
    send_frame(t, 32'h7000_0007, tweak_key, data_key, FRAME_GOOD, 0, 800, 11, 0, 6);
    while (inject_queue.size() > 6)
      @(posedge clk);
    wait_cycles(20);
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(400);
    reg_expect(REG_STATUS, 32'h0, "bist_mode set with a replacement and a frame in progress", 32'h10);
    foreach (waiting[i])
      check(!finished(waiting[i]), "lookup waiting on a replacement answered before COMMIT");
    complete(3, r);
    foreach (waiting[i])
      wait_lookup(waiting[i], 20000);
    wait_bist_done(80000);
    foreach (waiting[i])
      check(lookups[ring(waiting[i])].last_edge < bist_mode_edge,
            $sformatf("%s finished after bist_mode was set", describe(waiting[i])));
    check_bist_results(1'b0);
    wait_injections();
    tags.push_back(t);
    check_after_bist(tags);

    // From the TAP, under a stream. The full-length start and the TAP's
    // own result read are in the tap test.
    tags.delete();
    tags.push_back(bank_tag(1, 3));
    install(tags);
    feed_on[1] = 1'b1;
    fork
      feed(1, tags[0], 2);
    join_none
    wait_cycles(100);
    feed_on[1] = 1'b0;
    allow_invalid_after_bist();
    tap_bist_run(captured, 1);
    check_bist_results(1'b1);
    wait_all_lookups();
    wait_completions();
    check_after_bist(tags);

    // A TAP start that reaches Update-DR during a run from AXI4-Lite is
    // rejected, and the run keeps its owner. The loaded register, with the
    // last run's done flag shifted into bit 0, waits in Pause-DR while the
    // run starts.
    tap.shift_ir(IR_BIST, ir);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    begin
      logic tdo_value;
      logic enable_value;
      tap.step(1'b1, 1'b0, tdo_value, enable_value);
    end
    tap.move(1'b0);
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_BIST_STATUS, 32'h1, "BIST_STATUS during a run", 32'h1);
    tap.move(1'b1);
    tap.move(1'b1);
    tap.move(1'b0);
    wait_cycles(200);
    reg_expect(REG_BIST_STATUS, 32'h21, "BIST_STATUS after a TAP start while busy", 32'h29);
    wait_bist_done();
    check_bist_results(1'b0);
    invalidate_all();

    // The block works normally afterwards
    tags.delete();
    tags.push_back(bank_tag(3, 5));
    install(tags);
    probe(bank_tag(3, 5), 2);
    check(tap.errors == 0, tap.last_error);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // A port transfer held through a reset must be accepted at the first edge
  // at which its ready is high, within 6 cycles of the release. The two
  // synchronizer stages and the two plain flops hold the core in reset
  // through the fourth edge after rst_n rises, so no port may take a
  // transfer before the fifth.
  localparam int FIRST_TRANSFER_EDGE = 5;

  function automatic bit first_transfer_in_window(int accept_edge, int release_cycle);
    return accept_edge - release_cycle >= FIRST_TRANSFER_EDGE && accept_edge - release_cycle <= 6;
  endfunction

  task automatic check_first_transfer(int id, int release_cycle, string what);
    int waited;
    waited = 0;
    while (!lookups[ring(id)].accepted && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    check(lookups[ring(id)].accepted && first_transfer_in_window(lookups[ring(id)].accept_edge, release_cycle),
          $sformatf("%s: first lookup accepted %0d cycles after the release", what,
                    lookups[ring(id)].accept_edge - release_cycle));
  endtask

  task automatic start_traffic(int tags [$]);
    for (int p = 0; p < 4; p++) begin
      feed_on[p] = 1'b1;
      fork
        automatic int port = p;
        feed(port, tags[port], 2, 5 * port);
      join_none
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++)
      feed_on[p] = 1'b0;
    wait_cycles(2);
  endtask

  // rst_n alone at its minimum length in mid-traffic, with a transfer held
  // on every port through it
  task automatic core_reset_in_traffic(int tags [$], int length, string what);
    int first [4];
    int release_cycle;
    int beats_before;
    start_traffic(tags);
    send_frame(tags[4], 32'h4444, random_key(), random_key(), FRAME_GOOD, 7);
    wait_cycles(150 + random_below(30));
    stop_traffic();
    #(period_ns * 0.37);
    start_core_reset();
    wait_cycles(4);
    for (int p = 0; p < 4; p++)
      expect_outcome(lookup(p, tags[p], 32'h1000_0000 + 32'(tags[p]), 1'b0), allow(ST_INVALID), ANY);
    complete(1, tags[1]);
    send_frame(tags[0], 32'h0000_0a0a, random_key(), random_key());
    repeat (length - 4)
      @(posedge clk);
    #(period_ns / 2);
    end_core_reset();
    release_cycle = int'(cycle);
    beats_before  = inject_beats;
    for (int p = 0; p < 4; p++)
      first[p] = presenting[p];
    for (int p = 0; p < 4; p++)
      check_first_transfer(first[p], release_cycle, what);
    check(first_transfer_in_window(completion_edge[1], release_cycle),
          $sformatf("%s: completion accepted %0d cycles after the release", what,
                    completion_edge[1] - release_cycle));
    while (inject_beats == beats_before && int'(cycle) - release_cycle < 40)
      @(posedge clk);
    check(inject_beats > beats_before && first_transfer_in_window(inject_edge, release_cycle),
          $sformatf("%s: injection header accepted %0d cycles after the release", what,
                    inject_edge - release_cycle));
    wait_all_lookups();
    wait_completions();
    reg_read(REG_ERR_RELEASE, expected_release);
  endtask

  // Only the first two tags hold keys at the start, so that the traffic
  // mixes streams with INVALID beats. The random start covers each reset
  // alone and all together, and leaves the longer cases to the resets run.
  task automatic test_reset_sequence(bit all_cases);
    int tags [$];
    int keyed [$];

    for (int b = 0; b < 5; b++)
      tags.push_back(bank_tag(b));
    keyed = '{tags[0], tags[1]};
    install(keyed);

    note("rst_n alone");
    // rst_n alone at 8 clk in mid-traffic. The frame sent in reset is
    // wrapped under the KEK from before, which rst_n keeps.
    core_reset_in_traffic(tags, 8, "rst_n alone");
    wait_injections();
    for (int i = 1; i < tags.size(); i++)
      check_slot(tags[i]);
    probe(tags[0], 3);

    if (all_cases) begin
      long_core_reset(tags[1]);
      tags[0] = tags[1];
    end

    note("axi_aresetn alone");
    // axi_aresetn alone at 8 aclk: streams go on, the register file clears
    start_traffic(tags);
    wait_cycles(40);
    axi_reset(8);
    wait_cycles(40);
    stop_traffic();
    wait_all_lookups();
    wait_completions();
    reg_expect(REG_INJ_GOOD, 0, "INJ_GOOD after axi_aresetn");
    reg_expect(REG_ERR_RELEASE, 0, "ERR_RELEASE after axi_aresetn");
    reset_counters();
    kek = '0;
    foreach (tags[i])
      check_slot(tags[i]);
    send_frame(tags[2], 32'h0000_0c0c, random_key(), random_key());
    wait_injections();
    probe(tags[2], 1);

    if (all_cases) begin
      axi_reset_in_invalidate(tags[3]);
      axi_reset_in_mbist(tags);
      note("access held through axi_aresetn");
      axi_reset_with_access();
    end

    note("trst_n alone");
    // trst_n alone in a BIST scan: no start is left pending
    tap_reset_in_scan();

    note("all resets");
    // All three together at their minimum lengths, in mid-traffic
    send_frame(tags[4], 32'h4545, random_key(), random_key());
    wait_injections();
    start_traffic(tags);
    wait_cycles(77);
    stop_traffic();
    #(period_ns * 0.29);
    all_resets(tags);

    if (all_cases) begin
      note("reset sweep");
      reset_sweep(tags);
    end
  endtask

  // A longer rst_n: registers stay readable, STATUS bit 0 is set,
  // INVALIDATE and BIST_CTRL are rejected, a new KEK is taken
  task automatic long_core_reset(int tag);
    note("long rst_n");
    #(period_ns * 0.61);
    start_core_reset();
    wait_cycles(4);
    reg_expect(REG_STATUS, 32'h1, "STATUS in core reset", 32'h1);
    reg_expect(REG_ID, ID_VALUE, "ID in core reset");
    reg_write(REG_INVALIDATE, 32'(tag));
    reg_write(REG_BIST_CTRL, 32'h1);
    write_kek(random_key());
    wait_cycles(20);
    reg_expect(REG_INV_STATUS, 32'h8, "INV_STATUS after an INVALIDATE in core reset", 32'hb);
    reg_expect(REG_BIST_STATUS, 32'h20, "BIST_STATUS after a start in core reset", 32'h23);
    to_drive_point();
    end_core_reset();
    wait_ports_ready(6);
    reg_expect(REG_STATUS, 32'h0, "STATUS after core reset", 32'h1f);
    send_frame(tag, 32'h0000_0b0b, random_key(), random_key());
    wait_injections();
    probe(tag, 0);
  endtask

  // A running INVALIDATE completes through axi_aresetn and its result is lost
  task automatic axi_reset_in_invalidate(int tag);
    note("axi_aresetn during INVALIDATE");
    hold_command(2, tag);
    reg_write(REG_INVALIDATE, 32'(tag));
    wait_cycles(30);
    axi_reset(8);
    complete(2, tag);
    wait_completions();
    wait_cycles(100);
    reg_expect(REG_INV_STATUS, 0, "INV_STATUS after axi_aresetn during INVALIDATE");
    invalidate(tag);
    check_slot(tag);
  endtask

  // A running MBIST completes through axi_aresetn, invalidates every slot
  // and releases the ports, and its result is lost
  task automatic axi_reset_in_mbist(int tags [$]);
    int waited;
    note("axi_aresetn during MBIST");
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_BIST_STATUS, 32'h1, "BIST_STATUS during a run", 32'h1);
    axi_reset(8);
    waited = 0;
    while (req_ready !== 4'hf && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(req_ready === 4'hf, "ports not released after an MBIST run through axi_aresetn");
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0, "STATUS after an MBIST run through axi_aresetn", 32'h18);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after axi_aresetn during a run", 32'h1f);
    invalidate_all();
    foreach (tags[i])
      check_slot(tags[i]);
    write_kek(random_key());
    send_frame(tags[1], 32'h0000_0d0d, random_key(), random_key());
    wait_injections();
    probe(tags[1], 2);
  endtask

  // The register file clears, the KEK included
  task automatic axi_reset(int length);
    reset_counters();
    kek = '0;
    #(period_ns * 0.4);
    axi_aresetn = 1'b0;
    repeat (3)
      @(posedge aclk);
    repeat (length - 3) begin
      #(period_ns * 1.5);
      check(axi.awready !== 1'b1 && axi.wready !== 1'b1 && axi.arready !== 1'b1 &&
            axi.bvalid !== 1'b1 && axi.rvalid !== 1'b1, "AXI4-Lite ready or valid high in reset");
      @(posedge aclk);
    end
    #(period_ns / 2);
    axi_aresetn = 1'b1;
  endtask

  task automatic axi_reset_with_access();
    bit [1:0]    resp;
    bit          ok;
    int          release_edge;
    int unsigned ticket;
    reset_counters();
    kek = '0;
    #(period_ns * 0.4);
    axi_aresetn = 1'b0;
    @(posedge aclk);
    ticket = axi.post_write(REG_SLOT_SEL, 32'h55, 4'hf, 0, 0, 0, 1'b0);
    repeat (7)
      @(posedge aclk);
    #(period_ns / 2);
    axi_aresetn  = 1'b1;
    release_edge = axi.edge_count;
    axi.wait_write(ticket, resp, ok);
    check(ok && resp == RESP_OKAY, "write presented in AXI4-Lite reset failed");
    check(int'(axi.aw_edge) - release_edge <= 6 && int'(axi.aw_edge) > release_edge,
          $sformatf("write presented in reset accepted %0d aclk edges after the release",
                    int'(axi.aw_edge) - release_edge));
    reg_expect(REG_SLOT_SEL, 32'h55, "SLOT_SEL written after reset", 32'hffff);
    write_kek(random_key());
  endtask

  task automatic tap_reset_in_scan();
    bit [3:0] ir;
    tap.move(1'b0);
    tap.shift_ir(IR_BIST, ir);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    for (int i = 0; i < 8; i++) begin
      logic tdo_value;
      logic enable_value;
      tap.step(1'b0, 1'b1, tdo_value, enable_value);
    end
    @(negedge tck);
    #(tck_period_ns * 0.1);
    tap.trst_n = 1'b0;
    #(tck_period_ns);
    tap.trst_n = 1'b1;
    tap.move(1'b0);
    tap_expect_idcode("after trst_n in a scan");
    wait_cycles(100);
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after trst_n in a BIST scan", 32'h1);
  endtask

  task automatic all_resets(int tags [$]);
    real         asserted_ns;
    int unsigned aclk_edges;
    start_core_reset();
    axi_aresetn = 1'b0;
    tap.trst_n  = 1'b0;
    asserted_ns = $realtime;
    aclk_edges  = axi.edge_count;
    repeat (8)
      @(posedge clk);
    #(period_ns / 2);
    end_core_reset();
    wait_ports_ready(6);
    while (axi.edge_count - aclk_edges < 8)
      @(posedge aclk);
    #(period_ns / 2);
    axi_aresetn = 1'b1;
    if ($realtime - asserted_ns < tck_period_ns)
      #(tck_period_ns - ($realtime - asserted_ns));
    tap.trst_n = 1'b1;
    reset_counters();
    kek = '0;
    reg_expect(REG_ID, ID_VALUE, "ID after all resets");
    reg_expect(REG_INJ_GOOD, 0, "INJ_GOOD after all resets");
    reg_expect(REG_STATUS, 0, "STATUS after all resets", 32'h1f);
    foreach (tags[i])
      check_slot(tags[i]);
    tap.move(1'b0);
    tap_expect_idcode("after all resets");
    write_kek(random_key());
    send_frame(tags[3], 32'h3333, random_key(), random_key());
    wait_injections();
    probe(tags[3], 2);
  endtask

  // Reset of one domain in each of the cycles that follow a register access
  // whose effect crosses into the core
  task automatic reset_sweep(int tags [$]);
    snapshot_t snapshot;
    int        tag;
    for (int k = 0; k < 12; k++) begin
      tag = tags[k % 4];

      // rst_n k cycles after SLOT_SEL
      reg_write(REG_SLOT_SEL, 32'(tag));
      wait_cycles(k);
      #(period_ns * 0.3);
      core_reset(8);
      wait_ports_ready(8);
      read_slot(tag, snapshot);
      check(!snapshot.valid && snapshot.generation == 0 && snapshot.count == 0,
            $sformatf("slot not reset after rst_n at cycle %0d of a snapshot", k));

      // rst_n k cycles after INVALIDATE
      reg_write(REG_INVALIDATE, 32'(tag));
      wait_cycles(k);
      #(period_ns * 0.3);
      core_reset(8);
      wait_ports_ready(8);
      wait_invalidate_idle(k, "rst_n");
      check_slot(tag);
    end

    // axi_aresetn k aclk cycles after SLOT_SEL, then after INVALIDATE: the
    // snapshot is lost, the INVALIDATE is finished by the core, which
    // advances the generation
    for (int k = 0; k < 6; k++) begin
      tag = tags[k % 4];
      reg_write(REG_SLOT_SEL, 32'(tag));
      repeat (k)
        @(posedge aclk);
      axi_reset(8);
      check_slot(tag);
      reg_write(REG_INVALIDATE, 32'(tag));
      repeat (k)
        @(posedge aclk);
      axi_reset(8);
      wait_cycles(60);
      wait_invalidate_idle(k, "axi_aresetn");
      invalidate(tag);
      check_slot(tag);
      check_slot(0);
      write_kek(random_key());
    end
  endtask

  task automatic wait_invalidate_idle(int k, string what);
    bit [31:0] value;
    int        start;
    start = int'(cycle);
    value = 32'h1;
    while (value[0] && int'(cycle) - start < 2000)
      reg_read(REG_INV_STATUS, value);
    check(!value[0], $sformatf("INVALIDATE stuck busy after %s at cycle %0d", what, k));
  endtask

  task automatic test_resets();
    start_block();
    test_reset_sequence(1'b1);
  endtask

  task automatic test_random_start();
    if (start_probe === 64'h0)
      fail("start state all zero: run with +verilator+rand+reset+2");
    else
      note($sformatf("start state probe %h", start_probe));
    start_block();
    test_reset_sequence(1'b0);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int  tags [$];
    int  id;
    int  worst;
    int  window_start;
    int  window_cycles;
    int  beats_start;
    int  beats_end;
    int  frames;
    real beats_per_cycle;
    real window_start_ns;

    start_block();
    for (int b = 0; b < 4; b++)
      tags.push_back(bank_tag(b));
    install(tags);

    // First-key latency on requests that meet no contention
    worst = 0;
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++) begin
        id = lookup(p, tags[b], slot[tags[b]].nsid, 1'((p + b) % 2));
        wait_lookup(id);
        if (lookups[ring(id)].first_edge - lookups[ring(id)].accept_edge > worst)
          worst = lookups[ring(id)].first_edge - lookups[ring(id)].accept_edge;
        wait_cycles(2);
      end
    check(worst == LATENCY, $sformatf("first key after %0d cycles without contention, stated %0d", worst,
                                      LATENCY));
    $display("FIGURE first_key_cycles %0d", worst);
    wait_completions();

    // Sustained streams on four banks with injections into the other four
    for (int p = 0; p < 4; p++) begin
      feed_on[p] = 1'b1;
      fork
        automatic int port = p;
        feed(port, tags[port], 2);
      join_none
    end
    frames = 0;
    wait_cycles(200);
    window_start    = int'(cycle);
    window_start_ns = $realtime;
    beats_start     = beats_seen[0] + beats_seen[1] + beats_seen[2] + beats_seen[3];
    while (int'(cycle) - window_start < workload_cycles) begin
      if (inject_queue.size() == 0 && staged_commits.size() < 2) begin
        send_frame(bank_tag(4 + frames % 4, 1 + frames / 4), 32'hface_0000 + 32'(frames), random_key(),
                   random_key());
        frames++;
      end
      wait_cycles(50);
    end
    window_cycles = int'(cycle) - window_start;
    beats_end = beats_seen[0] + beats_seen[1] + beats_seen[2] + beats_seen[3];
    for (int p = 0; p < 4; p++)
      feed_on[p] = 1'b0;
    beats_per_cycle = real'(beats_end - beats_start) / real'(window_cycles);
    $display("FIGURE beats_per_cycle %0.3f", beats_per_cycle);
    $display("FIGURE workload_cycles %0d", window_cycles);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    check(beats_per_cycle >= 3.8, $sformatf("%0.3f beats per cycle, target 3.8", beats_per_cycle));
    wait_all_lookups();
    wait_injections();
    check(expected_inj_good >= 1, "no injection committed under the workload");
    wait_completions();
    foreach (tags[i])
      check_slot(tags[i]);
  endtask


  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_names [11] = '{"streams", "errors", "complete", "inject", "replace", "axi", "tap",
                             "mbist", "resets", "random_start", "workload"};
  int    test_id = -2;
  event  test_selected;

  // Clock cycles per run, two to three times what each needs, so that a
  // run that hangs ends soon
  function automatic real watchdog_cycles(string name);
    case (name)
      "streams"      : return 1.0e5;
      "errors"       : return count_limit_run ? 4.0e6 : 8.0e4;
      "complete"     : return 6.0e4;
      "inject"       : return 1.6e5;
      "replace"      : return 1.6e5;
      "axi"          : return 6.0e4;
      "tap"          : return 2.5e5;
      "mbist"        : return 2.0e5;
      "resets"       : return 1.6e5;
      "random_start" : return 1.6e5;
      default        : return 6.0e4 + 2.0 * workload_cycles;
    endcase
  endfunction

  task automatic end_run();
    wait_cycles(20);
    finish_run();
  endtask

  task automatic finish_run();
    check(axi.timeouts == 0 && axi.protocol_errors == 0, axi.last_error);
    check(tap.errors == 0, tap.last_error);
    $display("run %s: %0d cycles, %0d lookups, %0d errors", test_name, cycle, lookup_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin : watchdog
    real limit;
    wait (test_name != "");
    limit = watchdog_cycles(test_name) * period_ns;
    #(limit);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit));
    finish_run();
  end

  initial begin : main
    string name;
    int    model_failures;

    init_inputs();
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.0;
    axi.period_ns      = 2.0 * period_ns;
    tap.half_period_ns = tck_period_ns / 2;
    if ($value$plusargs("test=%s", name) == 0)
      name = "streams";
    if ($test$plusargs("count_limit"))
      count_limit_run = 1'b1;
    if ($test$plusargs("ram_fault"))
      ram_fault = 1'b1;
    void'($value$plusargs("workload_cycles=%d", workload_cycles));

    model_failures = aes_model::self_test();
    if (model_failures != 0)
      fail($sformatf("reference model fails %0d known-answer tests", model_failures));
    test_name = name;
    $display("run %s, clk period %0.3f ns", name, period_ns);

    #(period_ns / 8);
    test_id = -1;
    foreach (test_names[i])
      if (test_names[i] == name)
        test_id = i;
    if (test_id < 0) begin
      fail($sformatf("unknown test %s", name));
      finish_run();
    end
    -> test_selected;
  end

  // Each run has a process of its own, which keeps the generated code of
  // the runs apart

  initial begin : run_streams
    while (test_id != 0)
      @(test_selected);
    test_streams();
    end_run();
  end

  initial begin : run_errors
    while (test_id != 1)
      @(test_selected);
    test_errors();
    end_run();
  end

  initial begin : run_complete
    while (test_id != 2)
      @(test_selected);
    test_complete();
    end_run();
  end

  initial begin : run_inject
    while (test_id != 3)
      @(test_selected);
    test_inject();
    end_run();
  end

  initial begin : run_replace
    while (test_id != 4)
      @(test_selected);
    test_replace();
    end_run();
  end

  initial begin : run_axi
    while (test_id != 5)
      @(test_selected);
    test_axi();
    end_run();
  end

  initial begin : run_tap
    while (test_id != 6)
      @(test_selected);
    test_tap();
    end_run();
  end

  initial begin : run_mbist
    while (test_id != 7)
      @(test_selected);
    test_mbist();
    end_run();
  end

  initial begin : run_resets
    while (test_id != 8)
      @(test_selected);
    test_resets();
    end_run();
  end

  initial begin : run_random_start
    while (test_id != 9)
      @(test_selected);
    test_random_start();
    end_run();
  end

  initial begin : run_workload
    while (test_id != 10)
      @(test_selected);
    test_workload();
    end_run();
  end

endmodule
