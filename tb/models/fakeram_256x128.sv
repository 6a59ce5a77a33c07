// ============================================================================
// fakeram_256x128.sv : behavioural model of the 256x128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // Fault injection
  // With +ram_fault, bit 0 of two words is stuck in every macro, at 0 in
  // g_macro[1] of each bank and at 1 in the others, so that both kinds of
  // fault reach the march and the first-address capture of most collars
  // sees the kind that it saw before. The words depend on the bank
  // (u_bankB), so that the first failing addresses differ from bank to bank.
  localparam int FAULT_FIRST  = 16;
  localparam int FAULT_SECOND = 200;

  bit       faulty = 1'b0;
  bit       stuck_value;
  bit [7:0] fault_first;
  bit [7:0] fault_second;

  function automatic int bank_in_path(string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_bank" && path[i + 6] >= "0" && path[i + 6] <= "9")
        return path[i + 6] - "0";
    return -1;
  endfunction

  function automatic int macro_in_path(string path);
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 7) == "g_macro[" && path[i + 8] >= "0" && path[i + 8] <= "9")
        return path[i + 8] - "0";
    return -1;
  endfunction

  initial begin
    int bank;
    bank = bank_in_path($sformatf("%m"));
    if ($test$plusargs("ram_fault") && bank >= 0) begin
      faulty       = 1'b1;
      stuck_value  = (macro_in_path($sformatf("%m")) != 1);
      fault_first  = 8'(FAULT_FIRST + 2 * bank);
      fault_second = 8'(FAULT_SECOND + 2 * bank);
    end
  end

  function automatic logic [127:0] read_word(logic [7:0] addr);
    if (!faulty || (addr != fault_first && addr != fault_second))
      return mem[addr];
    return {mem[addr][127:1], stuck_value};
  endfunction

  // A write replaces the word and the read port returns the old one. An
  // unknown address or write enable spoils the whole array, and a cycle
  // without ce_in leaves the output unknown, as in the kit's view.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++)
          mem[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= read_word(addr_in);
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // Reads of unwritten words
  // The block reads only words that a WRITE or the MBIST march has written
  // since power-up, so any other read is an error. The check arms after
  // eight cycles in a row without ce_in, which every reset gives, because a
  // random start state can enable the macro until reset reaches the bank.
  // A scan shift loads the enable registers with chain data, and its
  // simulation defines FAKERAM_ANY_READ.
`ifndef FAKERAM_ANY_READ
  localparam int QUIET_CYCLES = 8;

  bit written [256] = '{default: 1'b0};
  int quiet         = 0;
  bit armed         = 1'b0;

  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      if (quiet < QUIET_CYCLES)
        quiet <= quiet + 1;
      if (quiet == QUIET_CYCLES - 1)
        armed <= 1'b1;
    end else begin
      quiet <= 0;
    end

    if (armed && ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in) && !written[addr_in])
      $error("%m: read of word %0d, which was never written", addr_in);

    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
      written[addr_in] <= 1'b1;
  end
`endif

endmodule
