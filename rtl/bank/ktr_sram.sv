// ============================================================================
// ktr_sram.sv : round-key macro with its MBIST collar
// ============================================================================

module ktr_sram
  import ktr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_mode,

  // Functional side, from registers
  input  logic                 func_enable,
  input  logic                 func_write,
  input  logic [MACRO_AW-1:0]  func_address,
  input  logic [KEY_W-1:0]     func_data,

  // MBIST side, from the engine's registers
  input  logic                 bist_enable,
  input  logic                 bist_write,
  input  logic [MACRO_AW-1:0]  bist_address,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  input  logic                 bist_check,
  input  logic                 bist_expect,
  input  logic [MACRO_AW-1:0]  bist_check_address,

  // Collar register and results
  output logic [KEY_W-1:0]     read_data,
  output logic                 bist_fail,
  output logic [MACRO_AW-1:0]  bist_fail_address
);

  // --------------------------------------------------------------------------
  // Input mux and macro
  // --------------------------------------------------------------------------

  logic                macro_enable;
  logic                macro_write;
  logic [MACRO_AW-1:0] macro_address;
  logic [KEY_W-1:0]    macro_data_in;
  logic [KEY_W-1:0]    macro_data_out;

  assign macro_enable  = bist_mode ? bist_enable  : func_enable;
  assign macro_write   = bist_mode ? bist_write   : func_write;
  assign macro_address = bist_mode ? bist_address : func_address;
  assign macro_data_in = bist_mode ? {KEY_W{bist_data}} : func_data;

  fakeram_256x128 u_ram (
    .rd_out  (macro_data_out),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_data_in),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

  // --------------------------------------------------------------------------
  // Collar register
  // --------------------------------------------------------------------------

  // Loaded only after a read, because the macro output is undefined after a
  // cycle without one.
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_enable && !macro_write;
    end
  end

  ktr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data_out;
  end

  // --------------------------------------------------------------------------
  // Compare and first-fail capture
  // --------------------------------------------------------------------------

  logic mismatch;

  assign mismatch = bist_check && (read_data != {KEY_W{bist_expect}});

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail         <= 1'b0;
      bist_fail_address <= '0;
    end else if (mismatch && !bist_fail) begin
      bist_fail         <= 1'b1;
      bist_fail_address <= bist_check_address;
    end
  end

endmodule
