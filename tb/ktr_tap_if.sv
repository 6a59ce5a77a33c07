// ============================================================================
// ktr_tap_if.sv : IEEE 1149.1 TAP master
// ============================================================================

interface ktr_tap_if (
  input logic tck
);

  timeunit 1ns;
  timeprecision 1ps;

  logic tms;
  logic tdi;
  logic tdo;
  logic tdo_en;
  logic trst_n;

  // Longest data register, the BIST register at 3 + 72M bits
  localparam int DR_MAX = 3 + 72 * ktr_pkg::MACROS;

  // Set by the bench
  real half_period_ns = 20.0;

  int    errors = 0;
  string last_error = "";

  function automatic void note_error(string message);
    errors++;
    last_error = message;
    $display("ERROR %0.3f ns: TAP: %s", $realtime, message);
  endfunction

  // One tck cycle: tms and tdi change on the falling edge, tdo and tdo_en
  // are read shortly before the rising edge that samples tms and tdi
  task automatic step(input bit tms_value, input bit tdi_value,
                      output logic tdo_value, output logic enable_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(half_period_ns - 2.0);
    tdo_value    = tdo;
    enable_value = tdo_en;
    @(posedge tck);
  endtask

  // Step outside Shift-IR and Shift-DR, where tdo_en must be low
  task automatic move(input bit tms_value);
    logic tdo_value;
    logic enable_value;
    step(tms_value, 1'b0, tdo_value, enable_value);
    if (enable_value !== 1'b0 && trst_n === 1'b1)
      note_error("tdo_en not low outside a shift state");
  endtask

  // Test-Logic-Reset by tms from any state, then Run-Test/Idle
  task automatic reset_by_tms();
    logic tdo_value;
    logic enable_value;
    for (int i = 0; i < 5; i++)
      step(1'b1, 1'b0, tdo_value, enable_value);
    move(1'b0);
  endtask

  // Shift through the selected register from Run-Test/Idle back to it. The
  // first step of the shift reads the captured bit 0 and the last one leaves
  // for Exit1 with tms high.
  task automatic run_shift(input bit ir, input int length, input bit [DR_MAX-1:0] data_in,
                           output bit [DR_MAX-1:0] data_out);
    logic tdo_value;
    logic enable_value;
    data_out  = '0;
    move(1'b1);
    if (ir)
      move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], tdo_value, enable_value);
      if (trst_n !== 1'b1)
        return;
      if (enable_value !== 1'b1)
        note_error($sformatf("tdo_en low in shift bit %0d", i));
      if (tdo_value === 1'bx || tdo_value === 1'bz)
        note_error($sformatf("tdo unknown in shift bit %0d", i));
      data_out[i] = (tdo_value === 1'b1);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // One process runs every scan, so that the scan code exists once
  bit              request_ir;
  int              request_length;
  bit [DR_MAX-1:0] request_data;
  bit [DR_MAX-1:0] result_data;
  int unsigned     issued = 0;
  int unsigned     served = 0;
  event            done;

  initial begin : scan_server
    forever begin
      wait (issued != served);
      run_shift(request_ir, request_length, request_data, result_data);
      served++;
      -> done;
    end
  end

  function automatic int unsigned post_shift(bit ir, int length, bit [DR_MAX-1:0] data_in);
    request_ir     = ir;
    request_length = length;
    request_data   = data_in;
    issued++;
    return issued;
  endfunction

  task automatic wait_shift(input int unsigned ticket, output bit [DR_MAX-1:0] data_out);
    while (served != ticket)
      @(done);
    data_out = result_data;
  endtask

  task automatic shift(input bit ir, input int length, input bit [DR_MAX-1:0] data_in,
                       output bit [DR_MAX-1:0] data_out);
    wait_shift(post_shift(ir, length, data_in), data_out);
  endtask

  task automatic shift_ir(input bit [3:0] instruction, output bit [3:0] captured);
    bit [DR_MAX-1:0] data_out;
    shift(1'b1, 4, DR_MAX'(instruction), data_out);
    captured = data_out[3:0];
  endtask

  task automatic shift_dr(input int length, input bit [DR_MAX-1:0] data_in,
                          output bit [DR_MAX-1:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

endinterface
