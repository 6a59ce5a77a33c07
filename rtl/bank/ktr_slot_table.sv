// ============================================================================
// ktr_slot_table.sv : per-slot state and single-cycle lookup
// ============================================================================

module ktr_slot_table
  import ktr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Lookup or replay under check
  input  logic                 req_valid,
  input  logic                 req_replay,
  input  logic [SLOT_W-1:0]    req_slot,
  input  logic [NSID_W-1:0]    req_nsid,
  input  logic                 queue_full,
  output logic                 check_serve,
  output logic                 check_error,
  output logic                 check_beat,
  output logic [2:0]           check_status,
  output logic [GEN_W-1:0]     check_gen,
  output logic                 check_push,
  output logic                 check_pop,

  // Release port
  input  logic                 rel_valid,
  output logic                 rel_ready,
  input  logic [SLOT_W-1:0]    rel_slot,
  output logic                 rel_error,

  // Status port
  input  logic                 sts_req,
  input  logic [SLOT_W-1:0]    sts_slot,
  output logic                 sts_valid,
  output logic [STS_W-1:0]     sts_data,

  // Slot operations from the writer and the end of MBIST
  input  logic                 control_valid,
  input  logic [1:0]           control_op,
  input  logic [SLOT_W-1:0]    control_slot,
  input  logic [NSID_W-1:0]    control_nsid,
  input  logic                 sweep_valid,
  input  logic [SLOT_W-1:0]    sweep_slot,

  // Replacement and queue views
  input  logic [SLOT_W-1:0]    pending_slot,
  output logic                 pending_count_zero,
  output logic [SLOTS-1:0]     slot_pending
);

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]  valid;
  logic [SLOTS-1:0]  pending;
  logic [GEN_W-1:0]  generation [SLOTS];
  logic [NSID_W-1:0] nsid       [SLOTS];
  logic [CNT_W-1:0]  count      [SLOTS];
  logic [SLOTS-1:0]  count_zero;

  assign slot_pending = pending;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      count_zero[i] = (count[i] == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Lookup check
  // --------------------------------------------------------------------------

  logic              hit_slot_ok;
  logic              hit_valid;
  logic              hit_pending;
  logic [NSID_W-1:0] hit_nsid;
  logic [CNT_W-1:0]  hit_count;

  // A slot index at or above SLOTS reads as zero here and below, so that no
  // read passes the end of the tables.
  assign hit_slot_ok = (32'(req_slot) < SLOTS);

  assign hit_valid   = hit_slot_ok ? valid[req_slot]      : 1'b0;
  assign hit_pending = hit_slot_ok ? pending[req_slot]    : 1'b0;
  assign hit_nsid    = hit_slot_ok ? nsid[req_slot]       : '0;
  assign hit_count   = hit_slot_ok ? count[req_slot]      : '0;
  assign check_gen   = hit_slot_ok ? generation[req_slot] : '0;

  // check_beat is the same as check_serve or check_error, written without
  // the namespace compare for the stream context clock gate.
  assign check_beat = req_valid && (!hit_pending || (!req_replay && queue_full));

  // A replay that meets a new replacement stays at the queue head without a beat.
  always_comb begin
    check_serve  = 1'b0;
    check_error  = 1'b0;
    check_status = ST_OK;
    check_push   = 1'b0;
    check_pop    = 1'b0;
    if (req_valid) begin
      if (hit_pending) begin
        if (!req_replay) begin
          if (queue_full) begin
            check_error  = 1'b1;
            check_status = ST_BUSY;
          end else begin
            check_push = 1'b1;
          end
        end
      end else begin
        check_pop = req_replay;
        if (!hit_valid) begin
          check_error  = 1'b1;
          check_status = ST_INVALID;
        end else if (hit_nsid != req_nsid) begin
          check_error  = 1'b1;
          check_status = ST_NSID;
        end else if (hit_count == COUNT_MAX) begin
          check_error  = 1'b1;
          check_status = ST_COUNT;
        end else begin
          check_serve = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  logic              release_valid;
  logic [SLOTS-1:0]  release_select;
  logic              release_hit_zero;
  logic [CNT_W-1:0]  release_count;
  logic              release_zero;
  logic              release_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_ready     <= 1'b0;
      release_valid <= 1'b0;
      release_zero  <= 1'b0;
      rel_error     <= 1'b0;
    end else begin
      rel_ready     <= 1'b1;
      release_valid <= rel_valid && rel_ready;
      release_zero  <= release_valid && release_hit_zero;
      rel_error     <= release_zero;
    end
  end

  // The slot is decoded at the port to keep the decoder off the count path.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      release_select[i] <= (rel_slot == SLOT_W'(i));
    end
  end

  always_comb begin
    release_hit_zero = 1'b0;
    release_count    = '0;
    for (int i = 0; i < SLOTS; i++) begin
      release_hit_zero = release_hit_zero | (release_select[i] & count_zero[i]);
      release_count    = release_count | (count[i] & {CNT_W{release_select[i]}});
    end
  end

  assign release_take = release_valid && !release_hit_zero;

  // --------------------------------------------------------------------------
  // Count update
  // --------------------------------------------------------------------------

  // Every slot addressed by the request or the release has its clock enabled,
  // so the lookup decision reaches only flop data pins. Lookup and release are
  // both judged on the count before the cycle. When both address one slot the
  // request side carries the sum.
  logic [SLOTS-1:0] request_select;
  logic             release_same;
  logic [CNT_W-1:0] count_plus;
  logic [CNT_W-1:0] count_minus;
  logic [CNT_W-1:0] request_count;
  logic [CNT_W-1:0] release_next;
  logic [SLOTS-1:0] count_write;

  always_comb begin
    release_same = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      request_select[i] = req_valid && (req_slot == SLOT_W'(i));
      release_same      = release_same | (request_select[i] & release_select[i]);
      count_write[i]    = !rst_n || request_select[i] || (release_valid && release_select[i]);
    end
  end

  assign count_plus  = hit_count + 1'b1;
  assign count_minus = hit_count - 1'b1;

  always_comb begin
    request_count = hit_count;
    if (check_serve && !(release_same && release_take)) begin
      request_count = count_plus;
    end else if (!check_serve && release_same && release_take) begin
      request_count = count_minus;
    end
    if (!rst_n) begin
      request_count = '0;
    end
  end

  always_comb begin
    release_next = release_take ? release_count - 1'b1 : release_count;
    if (!rst_n) begin
      release_next = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Slot operations
  // --------------------------------------------------------------------------

  logic              operation_valid;
  logic [SLOT_W-1:0] operation_slot;
  logic              operation_slot_ok;
  logic              operation_begin;
  logic              operation_commit;
  logic              next_valid;
  logic              next_pending;
  logic [GEN_W-1:0]  next_generation;
  logic [NSID_W-1:0] next_nsid;
  logic [SLOTS-1:0]  state_write;
  logic [SLOTS-1:0]  nsid_write;

  assign operation_valid   = sweep_valid || control_valid;
  assign operation_slot    = sweep_valid ? sweep_slot : control_slot;
  assign operation_slot_ok = (32'(operation_slot) < SLOTS);
  assign operation_begin   = !sweep_valid && (control_op == UPD_BEGIN);
  assign operation_commit  = !sweep_valid && (control_op == UPD_COMMIT);

  // BEGIN keeps valid and generation, COMMIT and INVALIDATE advance the generation.
  always_comb begin
    next_valid      = 1'b0;
    next_pending    = 1'b0;
    next_generation = '0;
    next_nsid       = '0;
    if (rst_n) begin
      if (operation_slot_ok) begin
        next_valid      = operation_begin ? valid[operation_slot] : operation_commit;
        next_generation = generation[operation_slot] + GEN_W'(!operation_begin);
      end
      next_pending    = operation_begin;
      next_nsid       = control_nsid;
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      state_write[i] = !rst_n || (operation_valid && (operation_slot == SLOT_W'(i)));
      nsid_write[i]  = !rst_n || (control_valid && operation_commit && (operation_slot == SLOT_W'(i)));
    end
  end

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic              state_clk;
    logic              nsid_clk;
    logic              count_clk;
    logic              slot_valid;
    logic              slot_replace;
    logic [GEN_W-1:0]  slot_generation;
    logic [NSID_W-1:0] slot_nsid;
    logic [CNT_W-1:0]  slot_count;

    ktr_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_write[i]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    ktr_clock_gate u_nsid_gate (
      .clk         (clk),
      .enable      (nsid_write[i]),
      .test_enable (scan_en),
      .gated_clk   (nsid_clk)
    );

    ktr_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_write[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge state_clk) begin
      slot_valid      <= next_valid;
      slot_replace    <= next_pending;
      slot_generation <= next_generation;
    end

    always_ff @(posedge nsid_clk) begin
      slot_nsid <= next_nsid;
    end

    always_ff @(posedge count_clk) begin
      slot_count <= request_select[i] ? request_count : release_next;
    end

    assign valid[i]      = slot_valid;
    assign pending[i]    = slot_replace;
    assign generation[i] = slot_generation;
    assign nsid[i]       = slot_nsid;
    assign count[i]      = slot_count;
  end

  // --------------------------------------------------------------------------
  // Status read
  // --------------------------------------------------------------------------

  // The second slot register lets the read see updates made at E+1.
  logic              status_request;
  logic              status_read;
  logic [SLOT_W-1:0] status_slot;
  logic [SLOT_W-1:0] status_read_slot;
  logic              status_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      status_read    <= 1'b0;
      sts_valid      <= 1'b0;
    end else begin
      status_request <= sts_req;
      status_read    <= status_request;
      sts_valid      <= status_read;
    end
  end

  always_ff @(posedge clk) begin
    status_slot      <= sts_slot;
    status_read_slot <= status_slot;
  end

  ktr_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_read),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (32'(status_read_slot) < SLOTS) begin
      sts_data <= {pending[status_read_slot],
                   valid[status_read_slot],
                   generation[status_read_slot],
                   count[status_read_slot],
                   nsid[status_read_slot]};
    end else begin
      sts_data <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Replacement drain view
  // --------------------------------------------------------------------------

  assign pending_count_zero = (32'(pending_slot) < SLOTS) ? count_zero[pending_slot] : 1'b0;

endmodule
