// ============================================================================
// fakeram_stuck_bit.sv : SRAM model with one stuck bit in one macro
// ============================================================================

// Bit 0 of word 0x5A reads 1 in macro 2 of u_bank3 (k = 20) and nowhere
// else, so MBIST must fail that macro alone.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  bit           faulty;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial
    faulty = contains($sformatf("%m"), "u_bank3") && contains($sformatf("%m"), "g_macro[2]");

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in] | ((faulty && addr_in == 8'h5a) ? 128'h1 : 128'h0);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
