// ============================================================================
// ktr_xbar.sv : bank arbitration, response mux and completion routing
// ============================================================================

module ktr_xbar
  import ktr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Held requests
  input  logic [PORTS-1:0]                   held_valid,
  input  logic [PORTS-1:0]                   held_unsupported,
  input  logic [PORTS-1:0][BANKS-1:0]        held_bank,
  input  logic [PORTS-1:0][SLOT_W-1:0]       held_slot,
  input  logic [PORTS-1:0][NSID_W-1:0]       held_nsid,
  input  logic [PORTS-1:0]                   held_dir,
  input  logic [PORTS-1:0][CMD_W-1:0]        held_cmd,
  output logic [PORTS-1:0]                   held_take,

  // Bank lookup
  output logic [BANKS-1:0]                   lkp_valid,
  input  logic [BANKS-1:0]                   lkp_ready,
  output logic [BANKS-1:0][SLOT_W-1:0]       lkp_slot,
  output logic [BANKS-1:0][NSID_W-1:0]       lkp_nsid,
  output logic [BANKS-1:0]                   lkp_dir,
  output logic [BANKS-1:0][CMD_W-1:0]        lkp_cmd,
  output logic [BANKS-1:0][PORT_W-1:0]       lkp_port,

  // Bank replay
  input  logic [BANKS-1:0]                   rpl_valid,
  input  logic [BANKS-1:0][PORT_W-1:0]       rpl_port,
  output logic [BANKS-1:0]                   rpl_grant,

  // Bank key stream
  input  logic [BANKS-1:0]                   key_valid,
  input  logic [BANKS-1:0][KEY_W-1:0]        key_data,
  input  logic [BANKS-1:0][PORT_W-1:0]       key_port,
  input  logic [BANKS-1:0][CMD_W-1:0]        key_cmd,
  input  logic [BANKS-1:0]                   key_last,
  input  logic [BANKS-1:0]                   key_error,
  input  logic [BANKS-1:0][2:0]              key_status,
  input  logic [BANKS-1:0][GEN_W-1:0]        key_gen,

  // Response beats to the port output registers
  output logic [PORTS-1:0]                   beat_valid,
  output logic [PORTS-1:0][KEY_W-1:0]        beat_key,
  output logic [PORTS-1:0][CMD_W-1:0]        beat_cmd,
  output logic [PORTS-1:0]                   beat_last,
  output logic [PORTS-1:0]                   beat_error,
  output logic [PORTS-1:0][2:0]              beat_status,
  output logic [PORTS-1:0][GEN_W-1:0]        beat_gen,

  // Held completions
  input  logic [PORTS-1:0]                   release_valid,
  input  logic [PORTS-1:0]                   release_unsupported,
  input  logic [PORTS-1:0][BANKS-1:0]        release_bank,
  input  logic [PORTS-1:0][SLOT_W-1:0]       release_slot,
  output logic [PORTS-1:0]                   release_take,

  // Bank release
  output logic [BANKS-1:0]                   rel_valid,
  input  logic [BANKS-1:0]                   rel_ready,
  output logic [BANKS-1:0][SLOT_W-1:0]       rel_slot,

  // Error events and quiesce status
  output logic [PORTS-1:0]                   unsupported_event,
  output logic [PORTS-1:0]                   cpl_tag_event,
  output logic                               idle
);

  localparam int RESERVE_W = $clog2(STREAM_BEATS);

  // Lookup grant to key beat at the response mux input, so that an
  // unsupported tag is answered in the same cycle as a bank would answer.
  localparam int ERROR_STAGES = 8;

  // ==========================================================================
  // Reservations
  // ==========================================================================

  // A granted lookup or replay holds its bank and its requester channel for
  // a whole stream window, because the bank decides errors only later.
  logic [BANKS-1:0][RESERVE_W-1:0] bank_busy_q;
  logic [PORTS-1:0][RESERVE_W-1:0] channel_busy_q;
  logic [BANKS-1:0]                bank_free;
  logic [PORTS-1:0]                channel_free;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_free[b] = bank_busy_q[b] == '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      channel_free[p] = channel_busy_q[p] == '0;
    end
  end

  // ==========================================================================
  // Replay order
  // ==========================================================================

  // older_q[i][j] (i < j) is set when bank i's replay has waited longer than
  // bank j's. Only the oldest pending replay may be granted, which bounds the
  // wait of every replay by the stream windows in front of it.
  logic [BANKS-1:0]                rpl_valid_q;
  logic [BANKS-1:0][PORT_W-1:0]    rpl_port_q;
  logic [BANKS-1:0]                rpl_grant_q;
  logic [BANKS-1:0]                rpl_granted_q;
  logic [BANKS-1:0]                rpl_tracked_q;
  logic [BANKS-1:0][BANKS-1:0]     older_q;
  logic [BANKS-1:0][BANKS-1:0]     older_d;
  logic [BANKS-1:0]                rpl_pending;
  logic [BANKS-1:0]                rpl_arrive;
  logic [BANKS-1:0]                rpl_oldest;
  logic [BANKS-1:0]                rpl_go;
  logic [PORTS-1:0]                channel_blocked;

  // The replay requests are registered here, because the north row's
  // rpl_valid arrives too late for the grant logic in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_valid_q <= '0;
    end else begin
      rpl_valid_q <= rpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    rpl_port_q <= rpl_port;
  end

  // The bank drops rpl_valid at the edge after it sees the grant, so the
  // register still shows the granted head for two cycles after rpl_go.
  // Both are masked. The bank reservation would also refuse a second grant.
  assign rpl_pending = rpl_valid_q & ~rpl_grant_q & ~rpl_granted_q;
  assign rpl_arrive  = rpl_pending & ~rpl_tracked_q;

  function automatic logic is_older(input logic [BANKS-1:0][BANKS-1:0] table_q,
                                    input int i, input int j);
    if (i < j) begin
      return table_q[i][j];
    end
    return ~table_q[j][i];
  endfunction

  always_comb begin
    older_d = older_q;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        if (rpl_arrive[i] && rpl_arrive[j]) begin
          older_d[i][j] = 1'b1;
        end else if (rpl_arrive[i]) begin
          older_d[i][j] = 1'b0;
        end else if (rpl_arrive[j]) begin
          older_d[i][j] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      rpl_oldest[i] = rpl_tracked_q[i] & rpl_pending[i];
      for (int j = 0; j < BANKS; j++) begin
        if (j != i && rpl_tracked_q[j] && rpl_pending[j] && !is_older(older_q, i, j)) begin
          rpl_oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rpl_go[b] = rpl_oldest[b] & bank_free[b] & channel_free[rpl_port_q[b]];
    end
  end

  // A pending replay holds back new grants on its requester channel
  always_comb begin
    channel_blocked = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (rpl_pending[b]) begin
        channel_blocked[rpl_port_q[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_tracked_q <= '0;
      rpl_grant_q   <= '0;
      rpl_granted_q <= '0;
    end else begin
      rpl_tracked_q <= rpl_pending & ~rpl_go;
      rpl_grant_q   <= rpl_go;
      rpl_granted_q <= rpl_grant_q;
    end
  end

  always_ff @(posedge clk) begin
    older_q <= older_d;
  end

  assign rpl_grant = rpl_grant_q;

  // ==========================================================================
  // Lookup arbitration
  // ==========================================================================

  logic [BANKS-1:0][PORTS-1:0]     lookup_want;
  logic [BANKS-1:0][PORTS-1:0]     lookup_grant;
  logic [BANKS-1:0][PORT_W-1:0]    lookup_port;
  logic [BANKS-1:0][PORT_W-1:0]    lookup_last_q;
  logic [PORTS-1:0]                error_go;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        lookup_want[b][p] = held_valid[p] & ~held_unsupported[p] & held_bank[p][b]
                          & channel_free[p] & ~channel_blocked[p]
                          & bank_free[b] & ~rpl_pending[b] & lkp_ready[b];
      end
    end
  end

  // Round robin per bank, starting after the last requester served
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic found;
      found           = 1'b0;
      lookup_grant[b] = '0;
      lookup_port[b]  = '0;
      for (int offset = 1; offset <= PORTS; offset++) begin
        logic [PORT_W-1:0] candidate;
        candidate = lookup_last_q[b] + PORT_W'(offset);
        if (!found && lookup_want[b][candidate]) begin
          found                      = 1'b1;
          lookup_grant[b][candidate] = 1'b1;
          lookup_port[b]             = candidate;
        end
      end
    end
  end

  // An unsupported tag takes one beat of its channel and no bank
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      error_go[p] = held_valid[p] & held_unsupported[p] & channel_free[p] & ~channel_blocked[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      held_take[p] = error_go[p];
      for (int b = 0; b < BANKS; b++) begin
        held_take[p] = held_take[p] | lookup_grant[b][p];
      end
    end
  end

  // ==========================================================================
  // Reservation counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (|lookup_grant[b] || rpl_go[b]) begin
          bank_busy_q[b] <= RESERVE_W'(STREAM_BEATS - 1);
        end else if (!bank_free[b]) begin
          bank_busy_q[b] <= bank_busy_q[b] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_busy_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic taken;
        taken = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          taken = taken | lookup_grant[b][p] | (rpl_go[b] & (rpl_port_q[b] == PORT_W'(p)));
        end
        if (taken) begin
          channel_busy_q[p] <= RESERVE_W'(STREAM_BEATS - 1);
        end else if (!channel_free[p]) begin
          channel_busy_q[p] <= channel_busy_q[p] - 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Lookup registers toward the banks
  // ==========================================================================

  logic [BANKS-1:0] lkp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_valid_q   <= '0;
      lookup_last_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        lkp_valid_q[b] <= |lookup_grant[b];
        if (|lookup_grant[b]) begin
          lookup_last_q[b] <= lookup_port[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (|lookup_grant[b]) begin
        lkp_slot[b] <= held_slot[lookup_port[b]];
        lkp_nsid[b] <= held_nsid[lookup_port[b]];
        lkp_dir[b]  <= held_dir[lookup_port[b]];
        lkp_cmd[b]  <= held_cmd[lookup_port[b]];
        lkp_port[b] <= lookup_port[b];
      end
    end
  end

  assign lkp_valid = lkp_valid_q;

  // ==========================================================================
  // Unsupported tag beats
  // ==========================================================================

  logic [PORTS-1:0][ERROR_STAGES-1:0]            error_valid_q;
  logic [PORTS-1:0][ERROR_STAGES-1:0][CMD_W-1:0] error_cmd_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        error_valid_q[p] <= {error_valid_q[p][ERROR_STAGES-2:0], error_go[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      error_cmd_q[p] <= {error_cmd_q[p][ERROR_STAGES-2:0], held_cmd[p]};
    end
  end

  // ==========================================================================
  // Response mux
  // ==========================================================================

  // The reservations leave at most one source per channel in any cycle, and
  // the mux is a plain AND-OR.
  logic [PORTS-1:0]              mux_valid;
  logic [PORTS-1:0][KEY_W-1:0]   mux_key;
  logic [PORTS-1:0][CMD_W-1:0]   mux_cmd;
  logic [PORTS-1:0]              mux_last;
  logic [PORTS-1:0]              mux_error;
  logic [PORTS-1:0][2:0]         mux_status;
  logic [PORTS-1:0][GEN_W-1:0]   mux_gen;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic error_beat;
      error_beat    = error_valid_q[p][ERROR_STAGES-1];
      mux_valid[p]  = error_beat;
      mux_key[p]    = '0;
      mux_cmd[p]    = error_beat ? error_cmd_q[p][ERROR_STAGES-1] : '0;
      mux_last[p]   = error_beat;
      mux_error[p]  = error_beat;
      mux_status[p] = error_beat ? ST_UNSUPPORTED : 3'd0;
      mux_gen[p]    = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (key_valid[b] && key_port[b] == PORT_W'(p)) begin
          mux_valid[p]  = 1'b1;
          mux_key[p]    = mux_key[p] | key_data[b];
          mux_cmd[p]    = mux_cmd[p] | key_cmd[b];
          mux_last[p]   = mux_last[p] | key_last[b];
          mux_error[p]  = mux_error[p] | key_error[b];
          mux_status[p] = mux_status[p] | key_status[b];
          mux_gen[p]    = mux_gen[p] | key_gen[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= mux_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_key    <= mux_key;
    beat_cmd    <= mux_cmd;
    beat_last   <= mux_last;
    beat_error  <= mux_error;
    beat_status <= mux_status;
    beat_gen    <= mux_gen;
  end

  // ==========================================================================
  // Completion routing
  // ==========================================================================

  logic [BANKS-1:0][PORTS-1:0]  release_want;
  logic [BANKS-1:0][PORTS-1:0]  release_grant;
  logic [BANKS-1:0][PORT_W-1:0] release_port;
  logic [BANKS-1:0][PORT_W-1:0] release_last_q;
  logic [BANKS-1:0]             rel_valid_q;
  logic [BANKS-1:0]             rel_load;
  logic [PORTS-1:0]             release_drop;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rel_load[b] = ~rel_valid_q[b] | rel_ready[b];
      for (int p = 0; p < PORTS; p++) begin
        release_want[b][p] = release_valid[p] & ~release_unsupported[p]
                           & release_bank[p][b] & rel_load[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic found;
      found            = 1'b0;
      release_grant[b] = '0;
      release_port[b]  = '0;
      for (int offset = 1; offset <= PORTS; offset++) begin
        logic [PORT_W-1:0] candidate;
        candidate = release_last_q[b] + PORT_W'(offset);
        if (!found && release_want[b][candidate]) begin
          found                       = 1'b1;
          release_grant[b][candidate] = 1'b1;
          release_port[b]             = candidate;
        end
      end
    end
  end

  assign release_drop = release_valid & release_unsupported;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      release_take[p] = release_drop[p];
      for (int b = 0; b < BANKS; b++) begin
        release_take[p] = release_take[p] | release_grant[b][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid_q    <= '0;
      release_last_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (rel_load[b]) begin
          rel_valid_q[b] <= |release_grant[b];
        end
        if (|release_grant[b]) begin
          release_last_q[b] <= release_port[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (|release_grant[b]) begin
        rel_slot[b] <= release_slot[release_port[b]];
      end
    end
  end

  assign rel_valid = rel_valid_q;

  // ==========================================================================
  // Error events and idle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsupported_event <= '0;
      cpl_tag_event     <= '0;
    end else begin
      unsupported_event <= error_go;
      cpl_tag_event     <= release_drop;
    end
  end

  always_comb begin
    idle = ~|lkp_valid_q & ~|rpl_grant_q & ~|rpl_granted_q & ~|rpl_valid_q & ~|error_valid_q;
    for (int b = 0; b < BANKS; b++) begin
      idle = idle & bank_free[b];
    end
    for (int p = 0; p < PORTS; p++) begin
      idle = idle & channel_free[p];
    end
  end

endmodule
