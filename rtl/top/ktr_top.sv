// ============================================================================
// ktr_top.sv : Lericia-KTR key-tag resolver top level
// ============================================================================

module ktr_top
  import ktr_pkg::*;
(
  // Clocks and resets
  input  logic                clk,
  input  logic                rst_n,
  input  logic                aclk,
  input  logic                axi_aresetn,

  // Test access port
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  output logic                tdo_en,

  // Scan
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,

  // Requester 0
  input  logic                req0_valid,
  output logic                req0_ready,
  input  logic [TAG_W-1:0]    req0_tag,
  input  logic [NSID_W-1:0]   req0_nsid,
  input  logic                req0_dir,
  input  logic [CMD_W-1:0]    req0_cmd,
  output logic                rsp0_valid,
  output logic [KEY_W-1:0]    rsp0_key,
  output logic [CMD_W-1:0]    rsp0_cmd,
  output logic                rsp0_last,
  output logic                rsp0_error,
  output logic [2:0]          rsp0_status,
  output logic [GEN_W-1:0]    rsp0_gen,
  input  logic                cpl0_valid,
  output logic                cpl0_ready,
  input  logic [TAG_W-1:0]    cpl0_tag,

  // Requester 1
  input  logic                req1_valid,
  output logic                req1_ready,
  input  logic [TAG_W-1:0]    req1_tag,
  input  logic [NSID_W-1:0]   req1_nsid,
  input  logic                req1_dir,
  input  logic [CMD_W-1:0]    req1_cmd,
  output logic                rsp1_valid,
  output logic [KEY_W-1:0]    rsp1_key,
  output logic [CMD_W-1:0]    rsp1_cmd,
  output logic                rsp1_last,
  output logic                rsp1_error,
  output logic [2:0]          rsp1_status,
  output logic [GEN_W-1:0]    rsp1_gen,
  input  logic                cpl1_valid,
  output logic                cpl1_ready,
  input  logic [TAG_W-1:0]    cpl1_tag,

  // Requester 2
  input  logic                req2_valid,
  output logic                req2_ready,
  input  logic [TAG_W-1:0]    req2_tag,
  input  logic [NSID_W-1:0]   req2_nsid,
  input  logic                req2_dir,
  input  logic [CMD_W-1:0]    req2_cmd,
  output logic                rsp2_valid,
  output logic [KEY_W-1:0]    rsp2_key,
  output logic [CMD_W-1:0]    rsp2_cmd,
  output logic                rsp2_last,
  output logic                rsp2_error,
  output logic [2:0]          rsp2_status,
  output logic [GEN_W-1:0]    rsp2_gen,
  input  logic                cpl2_valid,
  output logic                cpl2_ready,
  input  logic [TAG_W-1:0]    cpl2_tag,

  // Requester 3
  input  logic                req3_valid,
  output logic                req3_ready,
  input  logic [TAG_W-1:0]    req3_tag,
  input  logic [NSID_W-1:0]   req3_nsid,
  input  logic                req3_dir,
  input  logic [CMD_W-1:0]    req3_cmd,
  output logic                rsp3_valid,
  output logic [KEY_W-1:0]    rsp3_key,
  output logic [CMD_W-1:0]    rsp3_cmd,
  output logic                rsp3_last,
  output logic                rsp3_error,
  output logic [2:0]          rsp3_status,
  output logic [GEN_W-1:0]    rsp3_gen,
  input  logic                cpl3_valid,
  output logic                cpl3_ready,
  input  logic [TAG_W-1:0]    cpl3_tag,

  // Key injection
  input  logic                inj_valid,
  output logic                inj_ready,
  input  logic [63:0]         inj_data,
  input  logic                inj_last,

  // AXI4-Lite
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The AXI4-Lite domain runs on clk in the scan modes
  logic aclk_domain;
  logic core_rst_n;
  logic axi_rst_n;

  ktr_clock_mux u_aclk_mux (
    .clk_functional (aclk),
    .clk_test       (clk),
    .select_test    (scan_mode),
    .clk_out        (aclk_domain)
  );

  ktr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  ktr_reset_sync u_axi_reset_sync (
    .clk       (aclk_domain),
    .rst_in_n  (axi_aresetn),
    .rst_out_n (axi_rst_n)
  );

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // Held requests and completions
  logic [PORTS-1:0]                       held_valid;
  logic [PORTS-1:0]                       held_unsupported;
  logic [PORTS-1:0][BANKS-1:0]            held_bank;
  logic [PORTS-1:0][SLOT_W-1:0]           held_slot;
  logic [PORTS-1:0][NSID_W-1:0]           held_nsid;
  logic [PORTS-1:0]                       held_dir;
  logic [PORTS-1:0][CMD_W-1:0]            held_cmd;
  logic [PORTS-1:0]                       held_take;
  logic [PORTS-1:0]                       release_valid;
  logic [PORTS-1:0]                       release_unsupported;
  logic [PORTS-1:0][BANKS-1:0]            release_bank;
  logic [PORTS-1:0][SLOT_W-1:0]           release_slot;
  logic [PORTS-1:0]                       release_take;

  // Response beats
  logic [PORTS-1:0]                       beat_valid;
  logic [PORTS-1:0][KEY_W-1:0]            beat_key;
  logic [PORTS-1:0][CMD_W-1:0]            beat_cmd;
  logic [PORTS-1:0]                       beat_last;
  logic [PORTS-1:0]                       beat_error;
  logic [PORTS-1:0][2:0]                  beat_status;
  logic [PORTS-1:0][GEN_W-1:0]            beat_gen;

  // Bank lookup, replay and key stream
  logic [BANKS-1:0]                       lkp_valid;
  logic [BANKS-1:0]                       lkp_ready;
  logic [BANKS-1:0][SLOT_W-1:0]           lkp_slot;
  logic [BANKS-1:0][NSID_W-1:0]           lkp_nsid;
  logic [BANKS-1:0]                       lkp_dir;
  logic [BANKS-1:0][CMD_W-1:0]            lkp_cmd;
  logic [BANKS-1:0][PORT_W-1:0]           lkp_port;
  logic [BANKS-1:0]                       rpl_valid;
  logic [BANKS-1:0][PORT_W-1:0]           rpl_port;
  logic [BANKS-1:0]                       rpl_grant;
  logic [BANKS-1:0]                       key_valid;
  logic [BANKS-1:0][KEY_W-1:0]            key_data;
  logic [BANKS-1:0][PORT_W-1:0]           key_port;
  logic [BANKS-1:0][CMD_W-1:0]            key_cmd;
  logic [BANKS-1:0]                       key_last;
  logic [BANKS-1:0]                       key_error;
  logic [BANKS-1:0][2:0]                  key_status;
  logic [BANKS-1:0][GEN_W-1:0]            key_gen;

  // Bank release and slot status
  logic [BANKS-1:0]                       rel_valid;
  logic [BANKS-1:0]                       rel_ready;
  logic [BANKS-1:0][SLOT_W-1:0]           rel_slot;
  logic [BANKS-1:0]                       rel_error;
  logic [BANKS-1:0]                       sts_req;
  logic [SLOT_W-1:0]                      sts_slot;
  logic [BANKS-1:0]                       sts_valid;
  logic [BANKS-1:0][STS_W-1:0]            sts_data;

  // Bank slot update
  logic [BANKS-1:0]                       upd_valid;
  logic [BANKS-1:0]                       upd_ready;
  logic [1:0]                             upd_op;
  logic [SLOT_W-1:0]                      upd_slot;
  logic [4:0]                             upd_index;
  logic [KEY_W-1:0]                       upd_data;
  logic [NSID_W-1:0]                      upd_nsid;
  logic [BANKS-1:0]                       upd_drained;
  logic [BANKS-1:0]                       bank_idle;

  // MBIST and scan
  logic                                   bist_mode_ctrl;
  logic                                   bist_mode;
  logic                                   bist_start;
  logic [BANKS-1:0]                       bist_done;
  logic [BANKS-1:0][MACROS-1:0]           bist_fail;
  logic [BANKS-1:0][MACROS*MACRO_AW-1:0]  bist_fail_addr;
  logic [BANKS-1:0][15:0]                 bank_scan_out;

  // Injection path
  logic                                   inject_ready;
  logic                                   inject_busy;
  logic                                   frame_valid;
  logic                                   frame_ready;
  logic [63:0]                            frame_header;
  logic [639:0]                           frame_wrapped;
  logic                                   frame_bad;
  logic [255:0]                           kek;
  logic [255:0]                           frame_kek;
  logic                                   unwrap_key_valid;
  logic                                   unwrap_key_ready;
  logic [TAG_W-1:0]                       unwrap_key_tag;
  logic [NSID_W-1:0]                      unwrap_key_nsid;
  logic [255:0]                           unwrap_key_tweak;
  logic [255:0]                           unwrap_key_data;
  logic                                   fail_valid;
  logic [1:0]                             fail_reason;
  logic [TAG_W-1:0]                       fail_tag;
  logic                                   unwrap_busy;
  logic                                   inv_valid;
  logic                                   inv_ready;
  logic [TAG_W-1:0]                       inv_tag;
  logic                                   commit_valid;
  logic [TAG_W-1:0]                       commit_tag;
  logic                                   inv_done;
  logic                                   inv_reject;
  logic                                   keyexp_busy;

  // Control and status
  logic                                   quiesce;
  logic                                   xbar_idle;
  logic [PORTS-1:0]                       unsupported_event;
  logic [PORTS-1:0]                       cpl_tag_event;
  logic                                   axi_bist_strobe;
  logic                                   tap_start_req;
  logic                                   tap_start_ack;
  logic                                   bist_busy;
  logic                                   bist_done_flag;
  logic                                   bist_pass;
  logic                                   bist_owner;
  logic                                   bist_slots_invalidated;
  logic                                   bist_run_toggle;
  logic                                   bist_reject_toggle;
  logic [BIST_FAIL_W-1:0]                 bist_fail_result;
  logic [BIST_ADDR_W-1:0]                 bist_addr_result;

  // ==========================================================================
  // Requester ports
  // ==========================================================================

  ktr_req_port u_req_port0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .quiesce             (quiesce),
    .req_valid           (req0_valid),
    .req_ready           (req0_ready),
    .req_tag             (req0_tag),
    .req_nsid            (req0_nsid),
    .req_dir             (req0_dir),
    .req_cmd             (req0_cmd),
    .held_valid          (held_valid[0]),
    .held_unsupported    (held_unsupported[0]),
    .held_bank           (held_bank[0]),
    .held_slot           (held_slot[0]),
    .held_nsid           (held_nsid[0]),
    .held_dir            (held_dir[0]),
    .held_cmd            (held_cmd[0]),
    .held_take           (held_take[0]),
    .cpl_valid           (cpl0_valid),
    .cpl_ready           (cpl0_ready),
    .cpl_tag             (cpl0_tag),
    .release_valid       (release_valid[0]),
    .release_unsupported (release_unsupported[0]),
    .release_bank        (release_bank[0]),
    .release_slot        (release_slot[0]),
    .release_take        (release_take[0]),
    .beat_valid          (beat_valid[0]),
    .beat_key            (beat_key[0]),
    .beat_cmd            (beat_cmd[0]),
    .beat_last           (beat_last[0]),
    .beat_error          (beat_error[0]),
    .beat_status         (beat_status[0]),
    .beat_gen            (beat_gen[0]),
    .rsp_valid           (rsp0_valid),
    .rsp_key             (rsp0_key),
    .rsp_cmd             (rsp0_cmd),
    .rsp_last            (rsp0_last),
    .rsp_error           (rsp0_error),
    .rsp_status          (rsp0_status),
    .rsp_gen             (rsp0_gen)
  );

  ktr_req_port u_req_port1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .quiesce             (quiesce),
    .req_valid           (req1_valid),
    .req_ready           (req1_ready),
    .req_tag             (req1_tag),
    .req_nsid            (req1_nsid),
    .req_dir             (req1_dir),
    .req_cmd             (req1_cmd),
    .held_valid          (held_valid[1]),
    .held_unsupported    (held_unsupported[1]),
    .held_bank           (held_bank[1]),
    .held_slot           (held_slot[1]),
    .held_nsid           (held_nsid[1]),
    .held_dir            (held_dir[1]),
    .held_cmd            (held_cmd[1]),
    .held_take           (held_take[1]),
    .cpl_valid           (cpl1_valid),
    .cpl_ready           (cpl1_ready),
    .cpl_tag             (cpl1_tag),
    .release_valid       (release_valid[1]),
    .release_unsupported (release_unsupported[1]),
    .release_bank        (release_bank[1]),
    .release_slot        (release_slot[1]),
    .release_take        (release_take[1]),
    .beat_valid          (beat_valid[1]),
    .beat_key            (beat_key[1]),
    .beat_cmd            (beat_cmd[1]),
    .beat_last           (beat_last[1]),
    .beat_error          (beat_error[1]),
    .beat_status         (beat_status[1]),
    .beat_gen            (beat_gen[1]),
    .rsp_valid           (rsp1_valid),
    .rsp_key             (rsp1_key),
    .rsp_cmd             (rsp1_cmd),
    .rsp_last            (rsp1_last),
    .rsp_error           (rsp1_error),
    .rsp_status          (rsp1_status),
    .rsp_gen             (rsp1_gen)
  );

  ktr_req_port u_req_port2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .quiesce             (quiesce),
    .req_valid           (req2_valid),
    .req_ready           (req2_ready),
    .req_tag             (req2_tag),
    .req_nsid            (req2_nsid),
    .req_dir             (req2_dir),
    .req_cmd             (req2_cmd),
    .held_valid          (held_valid[2]),
    .held_unsupported    (held_unsupported[2]),
    .held_bank           (held_bank[2]),
    .held_slot           (held_slot[2]),
    .held_nsid           (held_nsid[2]),
    .held_dir            (held_dir[2]),
    .held_cmd            (held_cmd[2]),
    .held_take           (held_take[2]),
    .cpl_valid           (cpl2_valid),
    .cpl_ready           (cpl2_ready),
    .cpl_tag             (cpl2_tag),
    .release_valid       (release_valid[2]),
    .release_unsupported (release_unsupported[2]),
    .release_bank        (release_bank[2]),
    .release_slot        (release_slot[2]),
    .release_take        (release_take[2]),
    .beat_valid          (beat_valid[2]),
    .beat_key            (beat_key[2]),
    .beat_cmd            (beat_cmd[2]),
    .beat_last           (beat_last[2]),
    .beat_error          (beat_error[2]),
    .beat_status         (beat_status[2]),
    .beat_gen            (beat_gen[2]),
    .rsp_valid           (rsp2_valid),
    .rsp_key             (rsp2_key),
    .rsp_cmd             (rsp2_cmd),
    .rsp_last            (rsp2_last),
    .rsp_error           (rsp2_error),
    .rsp_status          (rsp2_status),
    .rsp_gen             (rsp2_gen)
  );

  ktr_req_port u_req_port3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .quiesce             (quiesce),
    .req_valid           (req3_valid),
    .req_ready           (req3_ready),
    .req_tag             (req3_tag),
    .req_nsid            (req3_nsid),
    .req_dir             (req3_dir),
    .req_cmd             (req3_cmd),
    .held_valid          (held_valid[3]),
    .held_unsupported    (held_unsupported[3]),
    .held_bank           (held_bank[3]),
    .held_slot           (held_slot[3]),
    .held_nsid           (held_nsid[3]),
    .held_dir            (held_dir[3]),
    .held_cmd            (held_cmd[3]),
    .held_take           (held_take[3]),
    .cpl_valid           (cpl3_valid),
    .cpl_ready           (cpl3_ready),
    .cpl_tag             (cpl3_tag),
    .release_valid       (release_valid[3]),
    .release_unsupported (release_unsupported[3]),
    .release_bank        (release_bank[3]),
    .release_slot        (release_slot[3]),
    .release_take        (release_take[3]),
    .beat_valid          (beat_valid[3]),
    .beat_key            (beat_key[3]),
    .beat_cmd            (beat_cmd[3]),
    .beat_last           (beat_last[3]),
    .beat_error          (beat_error[3]),
    .beat_status         (beat_status[3]),
    .beat_gen            (beat_gen[3]),
    .rsp_valid           (rsp3_valid),
    .rsp_key             (rsp3_key),
    .rsp_cmd             (rsp3_cmd),
    .rsp_last            (rsp3_last),
    .rsp_error           (rsp3_error),
    .rsp_status          (rsp3_status),
    .rsp_gen             (rsp3_gen)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  ktr_xbar u_xbar (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .held_valid          (held_valid),
    .held_unsupported    (held_unsupported),
    .held_bank           (held_bank),
    .held_slot           (held_slot),
    .held_nsid           (held_nsid),
    .held_dir            (held_dir),
    .held_cmd            (held_cmd),
    .held_take           (held_take),
    .lkp_valid           (lkp_valid),
    .lkp_ready           (lkp_ready),
    .lkp_slot            (lkp_slot),
    .lkp_nsid            (lkp_nsid),
    .lkp_dir             (lkp_dir),
    .lkp_cmd             (lkp_cmd),
    .lkp_port            (lkp_port),
    .rpl_valid           (rpl_valid),
    .rpl_port            (rpl_port),
    .rpl_grant           (rpl_grant),
    .key_valid           (key_valid),
    .key_data            (key_data),
    .key_port            (key_port),
    .key_cmd             (key_cmd),
    .key_last            (key_last),
    .key_error           (key_error),
    .key_status          (key_status),
    .key_gen             (key_gen),
    .beat_valid          (beat_valid),
    .beat_key            (beat_key),
    .beat_cmd            (beat_cmd),
    .beat_last           (beat_last),
    .beat_error          (beat_error),
    .beat_status         (beat_status),
    .beat_gen            (beat_gen),
    .release_valid       (release_valid),
    .release_unsupported (release_unsupported),
    .release_bank        (release_bank),
    .release_slot        (release_slot),
    .release_take        (release_take),
    .rel_valid           (rel_valid),
    .rel_ready           (rel_ready),
    .rel_slot            (rel_slot),
    .unsupported_event   (unsupported_event),
    .cpl_tag_event       (cpl_tag_event),
    .idle                (xbar_idle)
  );

  // ==========================================================================
  // Key banks
  // ==========================================================================

  ktr_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (bank_scan_out[0]),
    .bist_mode      (bist_mode),
    .lkp_valid      (lkp_valid[0]),
    .lkp_ready      (lkp_ready[0]),
    .lkp_slot       (lkp_slot[0]),
    .lkp_nsid       (lkp_nsid[0]),
    .lkp_dir        (lkp_dir[0]),
    .lkp_cmd        (lkp_cmd[0]),
    .lkp_port       (lkp_port[0]),
    .rpl_valid      (rpl_valid[0]),
    .rpl_port       (rpl_port[0]),
    .rpl_grant      (rpl_grant[0]),
    .key_valid      (key_valid[0]),
    .key_data       (key_data[0]),
    .key_port       (key_port[0]),
    .key_cmd        (key_cmd[0]),
    .key_last       (key_last[0]),
    .key_error      (key_error[0]),
    .key_status     (key_status[0]),
    .key_gen        (key_gen[0]),
    .rel_valid      (rel_valid[0]),
    .rel_ready      (rel_ready[0]),
    .rel_slot       (rel_slot[0]),
    .rel_error      (rel_error[0]),
    .sts_req        (sts_req[0]),
    .sts_slot       (sts_slot),
    .sts_valid      (sts_valid[0]),
    .sts_data       (sts_data[0]),
    .upd_valid      (upd_valid[0]),
    .upd_ready      (upd_ready[0]),
    .upd_op         (upd_op),
    .upd_slot       (upd_slot),
    .upd_index      (upd_index),
    .upd_data       (upd_data),
    .upd_nsid       (upd_nsid),
    .upd_drained    (upd_drained[0]),
    .bank_idle      (bank_idle[0]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[0])
  );

  ktr_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_out[0]),
    .scan_out       (bank_scan_out[1]),
    .bist_mode      (bist_mode),
    .lkp_valid      (lkp_valid[1]),
    .lkp_ready      (lkp_ready[1]),
    .lkp_slot       (lkp_slot[1]),
    .lkp_nsid       (lkp_nsid[1]),
    .lkp_dir        (lkp_dir[1]),
    .lkp_cmd        (lkp_cmd[1]),
    .lkp_port       (lkp_port[1]),
    .rpl_valid      (rpl_valid[1]),
    .rpl_port       (rpl_port[1]),
    .rpl_grant      (rpl_grant[1]),
    .key_valid      (key_valid[1]),
    .key_data       (key_data[1]),
    .key_port       (key_port[1]),
    .key_cmd        (key_cmd[1]),
    .key_last       (key_last[1]),
    .key_error      (key_error[1]),
    .key_status     (key_status[1]),
    .key_gen        (key_gen[1]),
    .rel_valid      (rel_valid[1]),
    .rel_ready      (rel_ready[1]),
    .rel_slot       (rel_slot[1]),
    .rel_error      (rel_error[1]),
    .sts_req        (sts_req[1]),
    .sts_slot       (sts_slot),
    .sts_valid      (sts_valid[1]),
    .sts_data       (sts_data[1]),
    .upd_valid      (upd_valid[1]),
    .upd_ready      (upd_ready[1]),
    .upd_op         (upd_op),
    .upd_slot       (upd_slot),
    .upd_index      (upd_index),
    .upd_data       (upd_data),
    .upd_nsid       (upd_nsid),
    .upd_drained    (upd_drained[1]),
    .bank_idle      (bank_idle[1]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[1])
  );

  ktr_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_out[1]),
    .scan_out       (bank_scan_out[2]),
    .bist_mode      (bist_mode),
    .lkp_valid      (lkp_valid[2]),
    .lkp_ready      (lkp_ready[2]),
    .lkp_slot       (lkp_slot[2]),
    .lkp_nsid       (lkp_nsid[2]),
    .lkp_dir        (lkp_dir[2]),
    .lkp_cmd        (lkp_cmd[2]),
    .lkp_port       (lkp_port[2]),
    .rpl_valid      (rpl_valid[2]),
    .rpl_port       (rpl_port[2]),
    .rpl_grant      (rpl_grant[2]),
    .key_valid      (key_valid[2]),
    .key_data       (key_data[2]),
    .key_port       (key_port[2]),
    .key_cmd        (key_cmd[2]),
    .key_last       (key_last[2]),
    .key_error      (key_error[2]),
    .key_status     (key_status[2]),
    .key_gen        (key_gen[2]),
    .rel_valid      (rel_valid[2]),
    .rel_ready      (rel_ready[2]),
    .rel_slot       (rel_slot[2]),
    .rel_error      (rel_error[2]),
    .sts_req        (sts_req[2]),
    .sts_slot       (sts_slot),
    .sts_valid      (sts_valid[2]),
    .sts_data       (sts_data[2]),
    .upd_valid      (upd_valid[2]),
    .upd_ready      (upd_ready[2]),
    .upd_op         (upd_op),
    .upd_slot       (upd_slot),
    .upd_index      (upd_index),
    .upd_data       (upd_data),
    .upd_nsid       (upd_nsid),
    .upd_drained    (upd_drained[2]),
    .bank_idle      (bank_idle[2]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2]),
    .bist_fail_addr (bist_fail_addr[2])
  );

  ktr_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_out[2]),
    .scan_out       (bank_scan_out[3]),
    .bist_mode      (bist_mode),
    .lkp_valid      (lkp_valid[3]),
    .lkp_ready      (lkp_ready[3]),
    .lkp_slot       (lkp_slot[3]),
    .lkp_nsid       (lkp_nsid[3]),
    .lkp_dir        (lkp_dir[3]),
    .lkp_cmd        (lkp_cmd[3]),
    .lkp_port       (lkp_port[3]),
    .rpl_valid      (rpl_valid[3]),
    .rpl_port       (rpl_port[3]),
    .rpl_grant      (rpl_grant[3]),
    .key_valid      (key_valid[3]),
    .key_data       (key_data[3]),
    .key_port       (key_port[3]),
    .key_cmd        (key_cmd[3]),
    .key_last       (key_last[3]),
    .key_error      (key_error[3]),
    .key_status     (key_status[3]),
    .key_gen        (key_gen[3]),
    .rel_valid      (rel_valid[3]),
    .rel_ready      (rel_ready[3]),
    .rel_slot       (rel_slot[3]),
    .rel_error      (rel_error[3]),
    .sts_req        (sts_req[3]),
    .sts_slot       (sts_slot),
    .sts_valid      (sts_valid[3]),
    .sts_data       (sts_data[3]),
    .upd_valid      (upd_valid[3]),
    .upd_ready      (upd_ready[3]),
    .upd_op         (upd_op),
    .upd_slot       (upd_slot),
    .upd_index      (upd_index),
    .upd_data       (upd_data),
    .upd_nsid       (upd_nsid),
    .upd_drained    (upd_drained[3]),
    .bank_idle      (bank_idle[3]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3]),
    .bist_fail_addr (bist_fail_addr[3])
  );

  ktr_bank u_bank4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_out[3]),
    .scan_out       (bank_scan_out[4]),
    .bist_mode      (bist_mode),
    .lkp_valid      (lkp_valid[4]),
    .lkp_ready      (lkp_ready[4]),
    .lkp_slot       (lkp_slot[4]),
    .lkp_nsid       (lkp_nsid[4]),
    .lkp_dir        (lkp_dir[4]),
    .lkp_cmd        (lkp_cmd[4]),
    .lkp_port       (lkp_port[4]),
    .rpl_valid      (rpl_valid[4]),
    .rpl_port       (rpl_port[4]),
    .rpl_grant      (rpl_grant[4]),
    .key_valid      (key_valid[4]),
    .key_data       (key_data[4]),
    .key_port       (key_port[4]),
    .key_cmd        (key_cmd[4]),
    .key_last       (key_last[4]),
    .key_error      (key_error[4]),
    .key_status     (key_status[4]),
    .key_gen        (key_gen[4]),
    .rel_valid      (rel_valid[4]),
    .rel_ready      (rel_ready[4]),
    .rel_slot       (rel_slot[4]),
    .rel_error      (rel_error[4]),
    .sts_req        (sts_req[4]),
    .sts_slot       (sts_slot),
    .sts_valid      (sts_valid[4]),
    .sts_data       (sts_data[4]),
    .upd_valid      (upd_valid[4]),
    .upd_ready      (upd_ready[4]),
    .upd_op         (upd_op),
    .upd_slot       (upd_slot),
    .upd_index      (upd_index),
    .upd_data       (upd_data),
    .upd_nsid       (upd_nsid),
    .upd_drained    (upd_drained[4]),
    .bank_idle      (bank_idle[4]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[4]),
    .bist_fail      (bist_fail[4]),
    .bist_fail_addr (bist_fail_addr[4])
  );

  ktr_bank u_bank5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_out[4]),
    .scan_out       (bank_scan_out[5]),
    .bist_mode      (bist_mode),
    .lkp_valid      (lkp_valid[5]),
    .lkp_ready      (lkp_ready[5]),
    .lkp_slot       (lkp_slot[5]),
    .lkp_nsid       (lkp_nsid[5]),
    .lkp_dir        (lkp_dir[5]),
    .lkp_cmd        (lkp_cmd[5]),
    .lkp_port       (lkp_port[5]),
    .rpl_valid      (rpl_valid[5]),
    .rpl_port       (rpl_port[5]),
    .rpl_grant      (rpl_grant[5]),
    .key_valid      (key_valid[5]),
    .key_data       (key_data[5]),
    .key_port       (key_port[5]),
    .key_cmd        (key_cmd[5]),
    .key_last       (key_last[5]),
    .key_error      (key_error[5]),
    .key_status     (key_status[5]),
    .key_gen        (key_gen[5]),
    .rel_valid      (rel_valid[5]),
    .rel_ready      (rel_ready[5]),
    .rel_slot       (rel_slot[5]),
    .rel_error      (rel_error[5]),
    .sts_req        (sts_req[5]),
    .sts_slot       (sts_slot),
    .sts_valid      (sts_valid[5]),
    .sts_data       (sts_data[5]),
    .upd_valid      (upd_valid[5]),
    .upd_ready      (upd_ready[5]),
    .upd_op         (upd_op),
    .upd_slot       (upd_slot),
    .upd_index      (upd_index),
    .upd_data       (upd_data),
    .upd_nsid       (upd_nsid),
    .upd_drained    (upd_drained[5]),
    .bank_idle      (bank_idle[5]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[5]),
    .bist_fail      (bist_fail[5]),
    .bist_fail_addr (bist_fail_addr[5])
  );

  ktr_bank u_bank6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_out[5]),
    .scan_out       (bank_scan_out[6]),
    .bist_mode      (bist_mode),
    .lkp_valid      (lkp_valid[6]),
    .lkp_ready      (lkp_ready[6]),
    .lkp_slot       (lkp_slot[6]),
    .lkp_nsid       (lkp_nsid[6]),
    .lkp_dir        (lkp_dir[6]),
    .lkp_cmd        (lkp_cmd[6]),
    .lkp_port       (lkp_port[6]),
    .rpl_valid      (rpl_valid[6]),
    .rpl_port       (rpl_port[6]),
    .rpl_grant      (rpl_grant[6]),
    .key_valid      (key_valid[6]),
    .key_data       (key_data[6]),
    .key_port       (key_port[6]),
    .key_cmd        (key_cmd[6]),
    .key_last       (key_last[6]),
    .key_error      (key_error[6]),
    .key_status     (key_status[6]),
    .key_gen        (key_gen[6]),
    .rel_valid      (rel_valid[6]),
    .rel_ready      (rel_ready[6]),
    .rel_slot       (rel_slot[6]),
    .rel_error      (rel_error[6]),
    .sts_req        (sts_req[6]),
    .sts_slot       (sts_slot),
    .sts_valid      (sts_valid[6]),
    .sts_data       (sts_data[6]),
    .upd_valid      (upd_valid[6]),
    .upd_ready      (upd_ready[6]),
    .upd_op         (upd_op),
    .upd_slot       (upd_slot),
    .upd_index      (upd_index),
    .upd_data       (upd_data),
    .upd_nsid       (upd_nsid),
    .upd_drained    (upd_drained[6]),
    .bank_idle      (bank_idle[6]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[6]),
    .bist_fail      (bist_fail[6]),
    .bist_fail_addr (bist_fail_addr[6])
  );

  ktr_bank u_bank7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_out[6]),
    .scan_out       (bank_scan_out[7]),
    .bist_mode      (bist_mode),
    .lkp_valid      (lkp_valid[7]),
    .lkp_ready      (lkp_ready[7]),
    .lkp_slot       (lkp_slot[7]),
    .lkp_nsid       (lkp_nsid[7]),
    .lkp_dir        (lkp_dir[7]),
    .lkp_cmd        (lkp_cmd[7]),
    .lkp_port       (lkp_port[7]),
    .rpl_valid      (rpl_valid[7]),
    .rpl_port       (rpl_port[7]),
    .rpl_grant      (rpl_grant[7]),
    .key_valid      (key_valid[7]),
    .key_data       (key_data[7]),
    .key_port       (key_port[7]),
    .key_cmd        (key_cmd[7]),
    .key_last       (key_last[7]),
    .key_error      (key_error[7]),
    .key_status     (key_status[7]),
    .key_gen        (key_gen[7]),
    .rel_valid      (rel_valid[7]),
    .rel_ready      (rel_ready[7]),
    .rel_slot       (rel_slot[7]),
    .rel_error      (rel_error[7]),
    .sts_req        (sts_req[7]),
    .sts_slot       (sts_slot),
    .sts_valid      (sts_valid[7]),
    .sts_data       (sts_data[7]),
    .upd_valid      (upd_valid[7]),
    .upd_ready      (upd_ready[7]),
    .upd_op         (upd_op),
    .upd_slot       (upd_slot),
    .upd_index      (upd_index),
    .upd_data       (upd_data),
    .upd_nsid       (upd_nsid),
    .upd_drained    (upd_drained[7]),
    .bank_idle      (bank_idle[7]),
    .bist_start     (bist_start),
    .bist_done      (bist_done[7]),
    .bist_fail      (bist_fail[7]),
    .bist_fail_addr (bist_fail_addr[7])
  );

  // Chains are stitched after synthesis. Only the bank-to-bank links exist
  // in RTL, and the block outputs stay low until the top segments are added.
  assign scan_out = '0;

  // ==========================================================================
  // Key injection, unwrap and expansion
  // ==========================================================================

  // These units idle between replacements, so each runs on a clock of its
  // own. An enable must cover every cycle in which a register of its unit
  // can change: reset, an offered transfer, the unit's own activity and the
  // edge that clears each of its one-cycle pulses. A change to one of these
  // units has to keep its enable complete.
  logic inject_clk;
  logic unwrap_clk;
  logic keyexp_clk;
  logic inject_enable;
  logic unwrap_enable;
  logic keyexp_enable;

  // Idle, the injection port's ready only follows quiesce
  assign inject_enable = !core_rst_n || inj_valid || inject_busy || (inject_ready == quiesce);
  assign unwrap_enable = !core_rst_n || frame_valid || unwrap_busy || fail_valid;
  assign keyexp_enable = !core_rst_n || unwrap_key_valid || inv_valid || keyexp_busy
                         || commit_valid || inv_done || inv_reject;

  ktr_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inject_enable),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  ktr_clock_gate u_unwrap_gate (
    .clk         (clk),
    .enable      (unwrap_enable),
    .test_enable (scan_en),
    .gated_clk   (unwrap_clk)
  );

  ktr_clock_gate u_keyexp_gate (
    .clk         (clk),
    .enable      (keyexp_enable),
    .test_enable (scan_en),
    .gated_clk   (keyexp_clk)
  );

  ktr_inject u_inject (
    .clk           (inject_clk),
    .rst_n         (core_rst_n),
    .inj_valid     (inj_valid),
    .inj_ready     (inject_ready),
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

  assign inj_ready = inject_ready & core_rst_n;

  ktr_unwrap u_unwrap (
    .clk           (unwrap_clk),
    .rst_n         (core_rst_n),
    .kek           (frame_kek),
    .frame_valid   (frame_valid),
    .frame_ready   (frame_ready),
    .frame_header  (frame_header),
    .frame_wrapped (frame_wrapped),
    .frame_bad     (frame_bad),
    .key_valid     (unwrap_key_valid),
    .key_ready     (unwrap_key_ready),
    .key_tag       (unwrap_key_tag),
    .key_nsid      (unwrap_key_nsid),
    .key_tweak     (unwrap_key_tweak),
    .key_data      (unwrap_key_data),
    .fail_valid    (fail_valid),
    .fail_reason   (fail_reason),
    .fail_tag      (fail_tag),
    .busy          (unwrap_busy)
  );

  ktr_keyexp u_keyexp (
    .clk           (keyexp_clk),
    .rst_n         (core_rst_n),
    .key_valid     (unwrap_key_valid),
    .key_ready     (unwrap_key_ready),
    .key_tag       (unwrap_key_tag),
    .key_nsid      (unwrap_key_nsid),
    .key_tweak     (unwrap_key_tweak),
    .key_data      (unwrap_key_data),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_tag       (inv_tag),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_op        (upd_op),
    .upd_slot      (upd_slot),
    .upd_index     (upd_index),
    .upd_data      (upd_data),
    .upd_nsid      (upd_nsid),
    .upd_drained   (upd_drained),
    .commit_valid  (commit_valid),
    .commit_tag    (commit_tag),
    .inv_done      (inv_done),
    .inv_reject    (inv_reject),
    .busy          (keyexp_busy)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  ktr_axi_regs u_axi_regs (
    .aclk                   (aclk_domain),
    .axi_rst_n              (axi_rst_n),
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awaddr             (axi_awaddr),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bresp              (axi_bresp),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .kek                    (kek),
    .inject_busy            (inject_busy),
    .unwrap_busy            (unwrap_busy),
    .keyexp_busy            (keyexp_busy),
    .fail_valid             (fail_valid),
    .fail_reason            (fail_reason),
    .fail_tag               (fail_tag),
    .commit_valid           (commit_valid),
    .commit_tag             (commit_tag),
    .inv_valid              (inv_valid),
    .inv_ready              (inv_ready),
    .inv_tag                (inv_tag),
    .inv_done               (inv_done),
    .inv_reject             (inv_reject),
    .sts_req                (sts_req),
    .sts_slot               (sts_slot),
    .sts_valid              (sts_valid),
    .sts_data               (sts_data),
    .unsupported_event      (unsupported_event),
    .cpl_tag_event          (cpl_tag_event),
    .rel_error              (rel_error),
    .bist_start_strobe      (axi_bist_strobe),
    .bist_mode              (bist_mode),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done_flag),
    .bist_pass              (bist_pass),
    .bist_owner             (bist_owner),
    .bist_slots_invalidated (bist_slots_invalidated),
    .bist_run_toggle        (bist_run_toggle),
    .bist_reject_toggle     (bist_reject_toggle),
    .bist_fail              (bist_fail_result),
    .bist_fail_addr         (bist_addr_result)
  );

  // ==========================================================================
  // Test access port
  // ==========================================================================

  ktr_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .scan_mode      (scan_mode),
    .bist_mode      (bist_mode),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done_flag),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail_result),
    .bist_fail_addr (bist_addr_result),
    .start_req      (tap_start_req),
    .start_ack      (tap_start_ack)
  );

  // ==========================================================================
  // MBIST control
  // ==========================================================================

  logic [PORTS-1:0] port_busy;

  assign port_busy = held_valid;

  ktr_bist_ctrl u_bist_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .scan_mode         (scan_mode),
    .axi_start_strobe  (axi_bist_strobe),
    .tap_start_req     (tap_start_req),
    .tap_start_ack     (tap_start_ack),
    .port_busy         (port_busy),
    .xbar_idle         (xbar_idle),
    .bank_idle         (bank_idle),
    .inject_busy       (inject_busy),
    .unwrap_busy       (unwrap_busy),
    .keyexp_busy       (keyexp_busy),
    .quiesce           (quiesce),
    .bist_mode         (bist_mode_ctrl),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_addr    (bist_fail_addr),
    .busy              (bist_busy),
    .done              (bist_done_flag),
    .pass              (bist_pass),
    .owner             (bist_owner),
    .slots_invalidated (bist_slots_invalidated),
    .run_toggle        (bist_run_toggle),
    .reject_toggle     (bist_reject_toggle),
    .fail              (bist_fail_result),
    .fail_addr         (bist_addr_result)
  );

  // The constraints set the mode's case analysis on this buffer's output,
  // which must keep its name through synthesis and layout.
  BUFx4_ASAP7_75t_R u_bist_mode_buf (
    .A (bist_mode_ctrl),
    .Y (bist_mode)
  );

endmodule
