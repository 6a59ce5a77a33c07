// ============================================================================
// ktr_inv_mix_columns.sv : AES InvMixColumns on one round key
// ============================================================================

module ktr_inv_mix_columns
  import ktr_pkg::*;
(
  input  logic [KEY_W-1:0] state_in,
  output logic [KEY_W-1:0] state_out
);

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] times_09(input logic [7:0] value);
    logic [7:0] x2;
    logic [7:0] x4;
    logic [7:0] x8;
    x2 = xtime(value);
    x4 = xtime(x2);
    x8 = xtime(x4);
    times_09 = x8 ^ value;
  endfunction

  function automatic logic [7:0] times_0b(input logic [7:0] value);
    logic [7:0] x2;
    logic [7:0] x4;
    logic [7:0] x8;
    x2 = xtime(value);
    x4 = xtime(x2);
    x8 = xtime(x4);
    times_0b = x8 ^ x2 ^ value;
  endfunction

  function automatic logic [7:0] times_0d(input logic [7:0] value);
    logic [7:0] x2;
    logic [7:0] x4;
    logic [7:0] x8;
    x2 = xtime(value);
    x4 = xtime(x2);
    x8 = xtime(x4);
    times_0d = x8 ^ x4 ^ value;
  endfunction

  function automatic logic [7:0] times_0e(input logic [7:0] value);
    logic [7:0] x2;
    logic [7:0] x4;
    logic [7:0] x8;
    x2 = xtime(value);
    x4 = xtime(x2);
    x8 = xtime(x4);
    times_0e = x8 ^ x4 ^ x2;
  endfunction

  // Byte 0 of each column sits in its most significant byte.
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;

    assign a0 = state_in[KEY_W-1-32*c -: 8];
    assign a1 = state_in[KEY_W-9-32*c -: 8];
    assign a2 = state_in[KEY_W-17-32*c -: 8];
    assign a3 = state_in[KEY_W-25-32*c -: 8];

    assign state_out[KEY_W-1-32*c -: 8]  = times_0e(a0) ^ times_0b(a1) ^ times_0d(a2) ^ times_09(a3);
    assign state_out[KEY_W-9-32*c -: 8]  = times_09(a0) ^ times_0e(a1) ^ times_0b(a2) ^ times_0d(a3);
    assign state_out[KEY_W-17-32*c -: 8] = times_0d(a0) ^ times_09(a1) ^ times_0e(a2) ^ times_0b(a3);
    assign state_out[KEY_W-25-32*c -: 8] = times_0b(a0) ^ times_0d(a1) ^ times_09(a2) ^ times_0e(a3);
  end

endmodule
