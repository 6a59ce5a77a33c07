// ============================================================================
// ktr_wait_queue.sv : lookups waiting for a slot replacement
// ============================================================================

module ktr_wait_queue
  import ktr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Check stage
  input  logic                 push,
  input  logic                 pop,
  input  logic [SLOT_W-1:0]    push_slot,
  input  logic [NSID_W-1:0]    push_nsid,
  input  logic                 push_dir,
  input  logic [CMD_W-1:0]     push_cmd,
  input  logic [PORT_W-1:0]    push_port,
  output logic                 full,
  output logic                 empty,

  // Queue head
  output logic [SLOT_W-1:0]    head_slot,
  output logic [NSID_W-1:0]    head_nsid,
  output logic                 head_dir,
  output logic [CMD_W-1:0]     head_cmd,
  output logic [PORT_W-1:0]    head_port,

  // Replay port
  input  logic [SLOTS-1:0]     slot_pending,
  input  logic                 rpl_grant,
  input  logic                 replay_busy,
  output logic                 rpl_valid,
  output logic [PORT_W-1:0]    rpl_port
);

  localparam int USED_W = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [NSID_W-1:0] nsid;
    logic              dir;
    logic [CMD_W-1:0]  cmd;
    logic [PORT_W-1:0] port;
  } entry_t;

  entry_t             entry [QUEUE_DEPTH];
  entry_t             incoming;
  logic [USED_W-1:0]  used;
  logic [USED_W-1:0]  write_index;

  assign incoming = '{slot: push_slot, nsid: push_nsid, dir: push_dir, cmd: push_cmd, port: push_port};

  assign full  = (used == USED_W'(QUEUE_DEPTH));
  assign empty = (used == '0);

  assign head_slot = entry[0].slot;
  assign head_nsid = entry[0].nsid;
  assign head_dir  = entry[0].dir;
  assign head_cmd  = entry[0].cmd;
  assign head_port = entry[0].port;

  // --------------------------------------------------------------------------
  // Fill level
  // --------------------------------------------------------------------------

  assign write_index = pop ? used - 1'b1 : used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else if (push && !pop) begin
      used <= used + 1'b1;
    end else if (pop && !push) begin
      used <= used - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // The head is always entry 0, so a pop shifts every entry down by one.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic   load_here;
    logic   entry_clk;
    entry_t next_entry;
    entry_t stored;

    assign load_here = push && (write_index == USED_W'(i));

    if (i == QUEUE_DEPTH - 1) begin : g_last
      assign next_entry = incoming;
    end else begin : g_inner
      assign next_entry = load_here ? incoming : entry[i+1];
    end

    ktr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (pop || load_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= next_entry;
    end

    assign entry[i] = stored;
  end

  // --------------------------------------------------------------------------
  // Replay request
  // --------------------------------------------------------------------------

  logic head_pending;

  assign head_pending = (32'(entry[0].slot) < SLOTS) ? slot_pending[entry[0].slot] : 1'b0;

  // Dropped from the grant until the check has popped or kept the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_valid <= 1'b0;
      rpl_port  <= '0;
    end else begin
      rpl_valid <= !empty && !head_pending && !rpl_grant && !replay_busy;
      rpl_port  <= empty ? '0 : entry[0].port;
    end
  end

endmodule
