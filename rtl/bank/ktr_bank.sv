// ============================================================================
// ktr_bank.sv : key-bank partition
// ============================================================================

module ktr_bank
  import ktr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [15:0]                 scan_in,
  output logic [15:0]                 scan_out,
  input  logic                        bist_mode,

  input  logic                        lkp_valid,
  output logic                        lkp_ready,
  input  logic [SLOT_W-1:0]           lkp_slot,
  input  logic [NSID_W-1:0]           lkp_nsid,
  input  logic                        lkp_dir,
  input  logic [CMD_W-1:0]            lkp_cmd,
  input  logic [PORT_W-1:0]           lkp_port,

  output logic                        rpl_valid,
  output logic [PORT_W-1:0]           rpl_port,
  input  logic                        rpl_grant,

  output logic                        key_valid,
  output logic [KEY_W-1:0]            key_data,
  output logic [PORT_W-1:0]           key_port,
  output logic [CMD_W-1:0]            key_cmd,
  output logic                        key_last,
  output logic                        key_error,
  output logic [2:0]                  key_status,
  output logic [GEN_W-1:0]            key_gen,

  input  logic                        rel_valid,
  output logic                        rel_ready,
  input  logic [SLOT_W-1:0]           rel_slot,
  output logic                        rel_error,

  input  logic                        sts_req,
  input  logic [SLOT_W-1:0]           sts_slot,
  output logic                        sts_valid,
  output logic [STS_W-1:0]            sts_data,

  input  logic                        upd_valid,
  output logic                        upd_ready,
  input  logic [1:0]                  upd_op,
  input  logic [SLOT_W-1:0]           upd_slot,
  input  logic [INDEX_W-1:0]          upd_index,
  input  logic [KEY_W-1:0]            upd_data,
  input  logic [NSID_W-1:0]           upd_nsid,
  output logic                        upd_drained,

  output logic                        bank_idle,

  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [MACROS-1:0]           bist_fail,
  output logic [MACRO_AW*MACROS-1:0]  bist_fail_addr
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Lookup input register
  // --------------------------------------------------------------------------

  logic              lookup_take;
  logic              lookup_valid;
  logic              replay_valid;
  logic              lookup_clk;
  logic [SLOT_W-1:0] lookup_slot;
  logic [NSID_W-1:0] lookup_nsid;
  logic              lookup_dir;
  logic [CMD_W-1:0]  lookup_cmd;
  logic [PORT_W-1:0] lookup_port;

  assign lookup_take = lkp_valid && lkp_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lkp_ready    <= 1'b0;
      lookup_valid <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      lkp_ready    <= !bist_mode;
      lookup_valid <= lookup_take;
      replay_valid <= rpl_grant;
    end
  end

  ktr_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_take),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_slot <= lkp_slot;
    lookup_nsid <= lkp_nsid;
    lookup_dir  <= lkp_dir;
    lookup_cmd  <= lkp_cmd;
    lookup_port <= lkp_port;
  end

  // --------------------------------------------------------------------------
  // Request under check: a new lookup or the queue head
  // --------------------------------------------------------------------------

  logic              head_empty;
  logic              head_full;
  logic [SLOT_W-1:0] head_slot;
  logic [NSID_W-1:0] head_nsid;
  logic              head_dir;
  logic [CMD_W-1:0]  head_cmd;
  logic [PORT_W-1:0] head_port;
  logic              req_valid;
  logic [SLOT_W-1:0] req_slot;
  logic [NSID_W-1:0] req_nsid;
  logic              req_dir;
  logic [CMD_W-1:0]  req_cmd;
  logic [PORT_W-1:0] req_port;

  assign req_valid = lookup_valid || replay_valid;
  assign req_slot  = replay_valid ? head_slot : lookup_slot;
  assign req_nsid  = replay_valid ? head_nsid : lookup_nsid;
  assign req_dir   = replay_valid ? head_dir  : lookup_dir;
  assign req_cmd   = replay_valid ? head_cmd  : lookup_cmd;
  assign req_port  = replay_valid ? head_port : lookup_port;

  // --------------------------------------------------------------------------
  // Slot table
  // --------------------------------------------------------------------------

  logic              check_serve;
  logic              check_error;
  logic              check_beat;
  logic [2:0]        check_status;
  logic [GEN_W-1:0]  check_gen;
  logic              check_push;
  logic              check_pop;
  logic              control_valid;
  logic [1:0]        control_op;
  logic [SLOT_W-1:0] control_slot;
  logic [NSID_W-1:0] control_nsid;
  logic              sweep_valid;
  logic [SLOT_W-1:0] sweep_slot;
  logic [SLOT_W-1:0] pending_slot;
  logic              pending_count_zero;
  logic [SLOTS-1:0]  slot_pending;

  ktr_slot_table u_slot_table (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_replay         (replay_valid),
    .req_slot           (req_slot),
    .req_nsid           (req_nsid),
    .queue_full         (head_full),
    .check_serve        (check_serve),
    .check_error        (check_error),
    .check_beat         (check_beat),
    .check_status       (check_status),
    .check_gen          (check_gen),
    .check_push         (check_push),
    .check_pop          (check_pop),
    .rel_valid          (rel_valid),
    .rel_ready          (rel_ready),
    .rel_slot           (rel_slot),
    .rel_error          (rel_error),
    .sts_req            (sts_req),
    .sts_slot           (sts_slot),
    .sts_valid          (sts_valid),
    .sts_data           (sts_data),
    .control_valid      (control_valid),
    .control_op         (control_op),
    .control_slot       (control_slot),
    .control_nsid       (control_nsid),
    .sweep_valid        (sweep_valid),
    .sweep_slot         (sweep_slot),
    .pending_slot       (pending_slot),
    .pending_count_zero (pending_count_zero),
    .slot_pending       (slot_pending)
  );

  // --------------------------------------------------------------------------
  // Wait queue
  // --------------------------------------------------------------------------

  ktr_wait_queue u_wait_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push         (check_push),
    .pop          (check_pop),
    .push_slot    (lookup_slot),
    .push_nsid    (lookup_nsid),
    .push_dir     (lookup_dir),
    .push_cmd     (lookup_cmd),
    .push_port    (lookup_port),
    .full         (head_full),
    .empty        (head_empty),
    .head_slot    (head_slot),
    .head_nsid    (head_nsid),
    .head_dir     (head_dir),
    .head_cmd     (head_cmd),
    .head_port    (head_port),
    .slot_pending (slot_pending),
    .rpl_grant    (rpl_grant),
    .replay_busy  (replay_valid),
    .rpl_valid    (rpl_valid),
    .rpl_port     (rpl_port)
  );

  // --------------------------------------------------------------------------
  // Slot writer
  // --------------------------------------------------------------------------

  logic               write_request;
  logic [SLOT_W-1:0]  write_slot;
  logic [INDEX_W-1:0] write_index;
  logic [KEY_W-1:0]   write_data;
  logic               write_grant;
  logic               stream_active;
  logic [SLOT_W-1:0]  stream_slot;
  logic               writer_busy;

  ktr_slot_writer u_slot_writer (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .bist_mode          (bist_mode),
    .upd_valid          (upd_valid),
    .upd_ready          (upd_ready),
    .upd_op             (upd_op),
    .upd_slot           (upd_slot),
    .upd_index          (upd_index),
    .upd_data           (upd_data),
    .upd_nsid           (upd_nsid),
    .upd_drained        (upd_drained),
    .write_request      (write_request),
    .write_slot         (write_slot),
    .write_index        (write_index),
    .write_data         (write_data),
    .write_grant        (write_grant),
    .control_valid      (control_valid),
    .control_op         (control_op),
    .control_slot       (control_slot),
    .control_nsid       (control_nsid),
    .pending_slot       (pending_slot),
    .pending_count_zero (pending_count_zero),
    .stream_active      (stream_active),
    .stream_slot        (stream_slot),
    .sweep_valid        (sweep_valid),
    .busy               (writer_busy)
  );

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]               memory_enable;
  logic [MACROS-1:0]               memory_write;
  logic [MACROS-1:0][MACRO_AW-1:0] memory_address;
  logic [MACROS-1:0][KEY_W-1:0]    memory_data;
  logic                            pipe_busy;

  ktr_read_pipe u_read_pipe (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .check_serve    (check_serve),
    .check_error    (check_error),
    .check_beat     (check_beat),
    .check_status   (check_status),
    .check_gen      (check_gen),
    .req_slot       (req_slot),
    .req_dir        (req_dir),
    .req_cmd        (req_cmd),
    .req_port       (req_port),
    .write_request  (write_request),
    .write_slot     (write_slot),
    .write_index    (write_index),
    .write_grant    (write_grant),
    .memory_enable  (memory_enable),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .memory_data    (memory_data),
    .stream_active  (stream_active),
    .stream_slot    (stream_slot),
    .busy           (pipe_busy),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .key_port       (key_port),
    .key_cmd        (key_cmd),
    .key_last       (key_last),
    .key_error      (key_error),
    .key_status     (key_status),
    .key_gen        (key_gen)
  );

  // --------------------------------------------------------------------------
  // MBIST engine and macros
  // --------------------------------------------------------------------------

  logic                op_enable;
  logic                op_write;
  logic [MACRO_AW-1:0] op_address;
  logic                op_data;
  logic                bist_clear;
  logic                bist_check;
  logic                bist_expect;
  logic [MACRO_AW-1:0] bist_check_address;

  ktr_bist_engine u_bist_engine (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .op_enable     (op_enable),
    .op_write      (op_write),
    .op_address    (op_address),
    .op_data       (op_data),
    .clear         (bist_clear),
    .check         (bist_check),
    .check_expect  (bist_expect),
    .check_address (bist_check_address),
    .sweep_valid   (sweep_valid),
    .sweep_slot    (sweep_slot)
  );

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    ktr_sram u_sram (
      .clk                (clk),
      .rst_n              (reset_n),
      .scan_en            (scan_en),
      .bist_mode          (bist_mode),
      .func_enable        (memory_enable[m]),
      .func_write         (memory_write[m]),
      .func_address       (memory_address[m]),
      .func_data          (write_data),
      .bist_enable        (op_enable),
      .bist_write         (op_write),
      .bist_address       (op_address),
      .bist_data          (op_data),
      .bist_clear         (bist_clear),
      .bist_check         (bist_check),
      .bist_expect        (bist_expect),
      .bist_check_address (bist_check_address),
      .read_data          (memory_data[m]),
      .bist_fail          (bist_fail[m]),
      .bist_fail_address  (bist_fail_addr[MACRO_AW*m +: MACRO_AW])
    );
  end

  // --------------------------------------------------------------------------
  // Idle flag
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_idle <= 1'b0;
    end else begin
      bank_idle <= !(lookup_take || rpl_grant || req_valid || !head_empty || pipe_busy
                     || writer_busy);
    end
  end

endmodule
