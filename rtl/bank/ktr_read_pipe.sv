// ============================================================================
// ktr_read_pipe.sv : stream sequencer, macro access and key output
// ============================================================================

module ktr_read_pipe
  import ktr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Check result
  input  logic                              check_serve,
  input  logic                              check_error,
  input  logic                              check_beat,
  input  logic [2:0]                        check_status,
  input  logic [GEN_W-1:0]                  check_gen,
  input  logic [SLOT_W-1:0]                 req_slot,
  input  logic                              req_dir,
  input  logic [CMD_W-1:0]                  req_cmd,
  input  logic [PORT_W-1:0]                 req_port,

  // Round-key write from the slot writer
  input  logic                              write_request,
  input  logic [SLOT_W-1:0]                 write_slot,
  input  logic [INDEX_W-1:0]                write_index,
  output logic                              write_grant,

  // Functional side of the macros
  output logic [MACROS-1:0]                 memory_enable,
  output logic [MACROS-1:0]                 memory_write,
  output logic [MACROS-1:0][MACRO_AW-1:0]   memory_address,
  input  logic [MACROS-1:0][KEY_W-1:0]      memory_data,

  // Pipeline state
  output logic                              stream_active,
  output logic [SLOT_W-1:0]                 stream_slot,
  output logic                              busy,

  // Key stream port
  output logic                              key_valid,
  output logic [KEY_W-1:0]                  key_data,
  output logic [PORT_W-1:0]                 key_port,
  output logic [CMD_W-1:0]                  key_cmd,
  output logic                              key_last,
  output logic                              key_error,
  output logic [2:0]                        key_status,
  output logic [GEN_W-1:0]                  key_gen
);

  localparam int BEAT_W     = $clog2(STREAM_BEATS);
  localparam int TWEAK_KEYS = ROUND_KEYS / 2;
  localparam int LAST_BEAT  = STREAM_BEATS - 1;

  // --------------------------------------------------------------------------
  // Round-key striping
  // --------------------------------------------------------------------------

  function automatic logic [MACRO_SEL_W-1:0] key_macro(input logic [INDEX_W-1:0] index);
    key_macro = '0;
    for (int w = 0; w < ROUND_KEYS; w++) begin
      if (index == INDEX_W'(w)) begin
        key_macro = MACRO_SEL_W'(w % MACROS);
      end
    end
  endfunction

  function automatic logic [MACRO_AW-1:0] key_address(input logic [SLOT_W-1:0]  slot,
                                                      input logic [INDEX_W-1:0] index);
    logic [MACRO_AW-1:0] offset;
    offset = '0;
    for (int w = 0; w < ROUND_KEYS; w++) begin
      if (index == INDEX_W'(w)) begin
        offset = MACRO_AW'(w / MACROS);
      end
    end
    key_address = MACRO_AW'(slot) * MACRO_AW'(WORDS_PER_SLOT) + offset;
  endfunction

  // --------------------------------------------------------------------------
  // Stream sequencer and context
  // --------------------------------------------------------------------------

  logic [BEAT_W-1:0] beat;
  logic              stream_dir;
  logic              error_beat;
  logic [CMD_W-1:0]  context_cmd;
  logic [PORT_W-1:0] context_port;
  logic [GEN_W-1:0]  context_gen;
  logic [2:0]        context_status;
  logic              context_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      error_beat    <= 1'b0;
      beat          <= '0;
    end else begin
      error_beat <= check_error;
      if (check_serve) begin
        stream_active <= 1'b1;
        beat          <= '0;
      end else if (stream_active) begin
        beat <= beat + 1'b1;
        if (beat == BEAT_W'(LAST_BEAT)) begin
          stream_active <= 1'b0;
        end
      end
    end
  end

  // The context is read again at the output stage for the first beat, which
  // the 30-cycle spacing of lookups keeps ahead of the next check.
  ktr_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (check_beat),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    stream_slot    <= req_slot;
    stream_dir     <= req_dir;
    context_cmd    <= req_cmd;
    context_port   <= req_port;
    context_gen    <= check_serve ? check_gen : '0;
    context_status <= check_status;
  end

  // --------------------------------------------------------------------------
  // Macro access
  // --------------------------------------------------------------------------

  logic [INDEX_W-1:0]     read_index;
  logic [MACRO_SEL_W-1:0] read_macro;
  logic [MACRO_AW-1:0]    read_address;
  logic [MACRO_SEL_W-1:0] write_macro;
  logic [MACRO_AW-1:0]    write_address;
  logic                   read_first;
  logic                   read_last;
  logic                   read_mix;

  // Data keys of a read stream come in decryption order.
  always_comb begin
    if ((beat < BEAT_W'(TWEAK_KEYS)) || (stream_dir == DIR_WRITE)) begin
      read_index = INDEX_W'(beat);
    end else begin
      read_index = INDEX_W'(ROUND_KEYS - 1) - INDEX_W'(beat - BEAT_W'(TWEAK_KEYS));
    end
  end

  assign read_macro    = key_macro(read_index);
  assign read_address  = key_address(stream_slot, read_index);
  assign write_macro   = key_macro(write_index);
  assign write_address = key_address(write_slot, write_index);
  assign read_first    = (beat == '0);
  assign read_last     = (beat == BEAT_W'(LAST_BEAT));
  assign read_mix      = (stream_dir == DIR_READ) && (beat > BEAT_W'(TWEAK_KEYS)) && !read_last;

  // Reads have priority over a held round-key write.
  assign write_grant = write_request && !(stream_active && (read_macro == write_macro));

  for (genvar m = 0; m < MACROS; m++) begin : g_access
    logic read_here;
    logic write_here;

    assign read_here  = stream_active && (read_macro == MACRO_SEL_W'(m));
    assign write_here = write_grant && (write_macro == MACRO_SEL_W'(m));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        memory_enable[m] <= 1'b0;
        memory_write[m]  <= 1'b0;
      end else begin
        memory_enable[m] <= read_here || write_here;
        memory_write[m]  <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      memory_address[m] <= read_here ? read_address : write_address;
    end
  end

  // --------------------------------------------------------------------------
  // Beat pipeline
  // --------------------------------------------------------------------------

  // Stage 3 is the macro input register, stage 4 the macro read and stage 5
  // the collar register inside each macro wrapper. The macro select travels
  // one-hot and the data choice as two flags, both fanning out to 128 bits.
  logic                   beat3_valid;
  logic                   beat3_first;
  logic                   beat3_last;
  logic                   beat3_error;
  logic                   beat3_plain;
  logic                   beat3_mix;
  logic [MACROS-1:0]      beat3_select;
  logic                   beat4_valid;
  logic                   beat4_first;
  logic                   beat4_last;
  logic                   beat4_error;
  logic                   beat4_plain;
  logic                   beat4_mix;
  logic [MACROS-1:0]      beat4_select;
  logic                   beat5_valid;
  logic                   beat5_first;
  logic                   beat5_last;
  logic                   beat5_error;
  logic                   beat5_plain;
  logic                   beat5_mix;
  logic [MACROS-1:0]      beat5_select;
  logic                   beat6_valid;
  logic                   beat6_first;
  logic                   beat6_last;
  logic                   beat6_error;
  logic [MACROS-1:0]      read_select;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_select[m] = (read_macro == MACRO_SEL_W'(m));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat3_valid <= 1'b0;
      beat4_valid <= 1'b0;
      beat5_valid <= 1'b0;
      beat6_valid <= 1'b0;
    end else begin
      beat3_valid <= stream_active || error_beat;
      beat4_valid <= beat3_valid;
      beat5_valid <= beat4_valid;
      beat6_valid <= beat5_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat3_first  <= !stream_active || read_first;
    beat3_last   <= !stream_active || read_last;
    beat3_error  <= !stream_active;
    beat3_plain  <= stream_active && !read_mix;
    beat3_mix    <= stream_active && read_mix;
    beat3_select <= read_select;
    beat4_first  <= beat3_first;
    beat4_last   <= beat3_last;
    beat4_error  <= beat3_error;
    beat4_plain  <= beat3_plain;
    beat4_mix    <= beat3_mix;
    beat4_select <= beat3_select;
    beat5_first  <= beat4_first;
    beat5_last   <= beat4_last;
    beat5_error  <= beat4_error;
    beat5_plain  <= beat4_plain;
    beat5_mix    <= beat4_mix;
    beat5_select <= beat4_select;
    beat6_first  <= beat5_first;
    beat6_last   <= beat5_last;
    beat6_error  <= beat5_error;
  end

  // --------------------------------------------------------------------------
  // Macro select and InvMixColumns
  // --------------------------------------------------------------------------

  logic [KEY_W-1:0] selected;
  logic [KEY_W-1:0] mixed;
  logic [KEY_W-1:0] beat6_data;
  logic             select_clk;

  always_comb begin
    selected = '0;
    for (int m = 0; m < MACROS; m++) begin
      selected = selected | (memory_data[m] & {KEY_W{beat5_select[m]}});
    end
  end

  ktr_inv_mix_columns u_inv_mix_columns (
    .state_in  (selected),
    .state_out (mixed)
  );

  ktr_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (beat5_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // An error beat has neither flag set and carries zero.
  always_ff @(posedge select_clk) begin
    beat6_data <= (selected & {KEY_W{beat5_plain}}) | (mixed & {KEY_W{beat5_mix}});
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic output_clk;

  ktr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat6_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    key_data <= beat6_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid  <= 1'b0;
      key_last   <= 1'b0;
      key_error  <= 1'b0;
      key_port   <= '0;
      key_status <= ST_OK;
    end else begin
      key_valid <= beat6_valid;
      key_last  <= beat6_valid && beat6_last;
      key_error <= beat6_valid && beat6_error;
      if (beat6_valid && beat6_first) begin
        key_port   <= context_port;
        key_status <= context_status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat6_valid && beat6_first) begin
      key_cmd <= context_cmd;
      key_gen <= context_gen;
    end
  end

  assign busy = stream_active || error_beat || beat3_valid || beat4_valid || beat5_valid
                || beat6_valid || key_valid;

endmodule
