// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and inversions from the layout's chain definition
  `include "scan_chains.svh"

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      result = (LENGTH[chain] > result) ? LENGTH[chain] : result;
    return result;
  endfunction

  function automatic int shortest();
    int result = LENGTH[0];
    for (int chain = 0; chain < CHAINS; chain++)
      result = (LENGTH[chain] < result) ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int MAX_LENGTH = longest();
  localparam int MIN_LENGTH = shortest();
  localparam int FLUSH      = MAX_LENGTH + 8;
  localparam int CYCLES     = 4 * (FLUSH + 1) + 2 * MAX_LENGTH + 8;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift clock of the shift mode, 100 MHz
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  ktr_top dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .aclk        (1'b0),
    .axi_aresetn (1'b0),
    .tck         (1'b0),
    .trst_n      (1'b0),
    .tms         (1'b0),
    .tdi         (1'b0),
    .tdo         (),
    .tdo_en      (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req0_valid  (1'b0), .req0_tag ('0), .req0_nsid ('0), .req0_dir (1'b0), .req0_cmd ('0),
    .req1_valid  (1'b0), .req1_tag ('0), .req1_nsid ('0), .req1_dir (1'b0), .req1_cmd ('0),
    .req2_valid  (1'b0), .req2_tag ('0), .req2_nsid ('0), .req2_dir (1'b0), .req2_cmd ('0),
    .req3_valid  (1'b0), .req3_tag ('0), .req3_nsid ('0), .req3_dir (1'b0), .req3_cmd ('0),
    .cpl0_valid  (1'b0), .cpl0_tag ('0),
    .cpl1_valid  (1'b0), .cpl1_tag ('0),
    .cpl2_valid  (1'b0), .cpl2_tag ('0),
    .cpl3_valid  (1'b0), .cpl3_tag ('0),
    .inj_valid   (1'b0),
    .inj_data    ('0),
    .inj_last    (1'b0),
    .axi_awvalid (1'b0),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bready  (1'b0),
    .axi_arvalid (1'b0),
    .axi_araddr  ('0),
    .axi_rready  (1'b0)
  );
`else
  ktr_bank dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_mode   (1'b0),
    .bist_start  (1'b0),
    .lkp_valid   (1'b0),
    .lkp_slot    ('0),
    .lkp_nsid    ('0),
    .lkp_dir     (1'b0),
    .lkp_cmd     ('0),
    .lkp_port    ('0),
    .rpl_grant   (1'b0),
    .rel_valid   (1'b0),
    .rel_slot    ('0),
    .sts_req     (1'b0),
    .sts_slot    ('0),
    .upd_valid   (1'b0),
    .upd_op      ('0),
    .upd_slot    ('0),
    .upd_index   ('0),
    .upd_data    ('0),
    .upd_nsid    ('0)
  );
`endif

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------

  // Every bit shifted in is kept, so that the bit sampled at cycle t is
  // checked against the bit shifted in at t - LENGTH, inverted where the
  // chain inverts. The first LENGTH samples of a chain are its power-up
  // contents and go unchecked.
  logic [CHAINS-1:0] shifted [CYCLES];
  int                cycle      = 0;
  int                errors     = 0;
  int                measured [CHAINS];
  int                walk_start = -1;

  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clk);
    scan_in = value;
    shifted[cycle] = value;
    #4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain]) begin
        logic expected;
        expected = shifted[cycle - LENGTH[chain]][chain] ^ INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
      if (walk_start >= 0 && measured[chain] < 0 && cycle > walk_start
          && scan_out[chain] === !INVERTED[chain])
        measured[chain] = cycle - walk_start;
    end
    @(posedge clk);
    cycle++;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      measured[chain] = -1;

    // Walking one through zeros
    repeat (FLUSH) shift('0);
    walk_start = cycle;
    shift('1);
    repeat (FLUSH) shift('0);
    walk_start = -1;

    // Walking zero through ones
    repeat (FLUSH) shift('1);
    shift('0);
    repeat (FLUSH) shift('1);

    // Random pattern
    repeat (2 * MAX_LENGTH) shift(CHAINS'($urandom));

    // Lengths from the walking one
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != LENGTH[chain]) begin
        errors++;
        $display("chain %0d: the walking one took %0d shifts, and the definition has %0d flops",
                 chain, measured[chain], LENGTH[chain]);
      end
    end

    $display("scan shift: %0d chains of %0d to %0d flops, %0d shifts, %0d mismatches",
             CHAINS, MIN_LENGTH, MAX_LENGTH, cycle, errors);
    if (errors != 0)
      $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
