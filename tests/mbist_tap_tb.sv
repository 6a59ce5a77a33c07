// ============================================================================
// mbist_tap_tb.sv : MBIST of every SRAM, results read through the TAP
// ============================================================================

`timescale 1ns/1ps

module mbist_tap_tb;

  import ktr_pkg::*;

  localparam real PERIOD_NS   = 1.0;
  localparam real TCK_HALF_NS = 20.0;
  localparam int  DR_BITS     = 3 + BIST_FAIL_W + BIST_ADDR_W;
  localparam int  FAIL_LSB    = 3;
  localparam int  ADDR_LSB    = 3 + BIST_FAIL_W;

  // March C- takes ten passes over the 256 words of every macro at once
  localparam int  MARCH_CYCLES = 10 * MACRO_WORDS;
  localparam int  TIMEOUT      = 20 * MARCH_CYCLES;

  localparam logic [3:0] IR_BIST = 4'b1000;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic aclk = 1'b0;
  logic tck  = 1'b0;
  int   cycle = 0;

  // aclk rises with every second clk rising edge
  initial begin : core_clock
    forever begin
      #(PERIOD_NS / 2);
      clk  = 1'b1;
      aclk = !aclk;
      cycle++;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  initial begin : tap_clock
    #(TCK_HALF_NS / 3);
    forever begin
      #TCK_HALF_NS tck = 1'b1;
      #TCK_HALF_NS tck = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic rst_n       = 1'b0;
  logic axi_aresetn = 1'b0;

  ktr_tap_if tap (.tck(tck));

  ktr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .axi_aresetn (axi_aresetn),
    .tck         (tck),
    .trst_n      (tap.trst_n),
    .tms         (tap.tms),
    .tdi         (tap.tdi),
    .tdo         (tap.tdo),
    .tdo_en      (tap.tdo_en),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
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
    .axi_bready  (1'b1),
    .axi_arvalid (1'b0),
    .axi_araddr  ('0),
    .axi_rready  (1'b1)
  );

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("MBIST: %s", message);
    end
  endtask

  task automatic status(output bit [2:0] flags);
    bit [3:0]         ir;
    bit [DR_BITS-1:0] captured;
    tap.shift_ir(IR_BIST, ir);
    tap.shift_dr(3, '0, captured);
    flags = captured[2:0];
  endtask

  initial begin : run
    bit [3:0]         ir;
    bit [DR_BITS-1:0] captured;
    bit [2:0]         flags;
    int               start;
    int               finish;

    tap.half_period_ns = TCK_HALF_NS;
    tap.trst_n = 1'b0;
    tap.tms    = 1'b1;
    tap.tdi    = 1'b0;

    // Power-up reset
    repeat (20) @(posedge clk);
    tap.trst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    tap.move(1'b0);

    // Start through the BIST register
    tap.shift_ir(IR_BIST, ir);
    check(ir == 4'b0001, $sformatf("instruction register captured %b", ir));
    tap.shift_dr(DR_BITS, DR_BITS'(1), captured);
    start = cycle;

    // Busy, then done
    flags = '0;
    while (!flags[1] && cycle - start < TIMEOUT)
      status(flags);
    finish = cycle;
    check(flags[1], $sformatf("no done within %0d cycles", TIMEOUT));
    check(finish - start >= MARCH_CYCLES,
          $sformatf("done %0d cycles after the start, shorter than March C- (%0d)",
                    finish - start, MARCH_CYCLES));

    // Results of every macro
    tap.shift_ir(IR_BIST, ir);
    tap.shift_dr(DR_BITS, '0, captured);
    check(captured[0] == 1'b0, "busy after done");
    check(captured[1] == 1'b1, "done lost");
    check(captured[2] == 1'b1, "pass flag low");
    for (int k = 0; k < BIST_FAIL_W; k++) begin
      check(captured[FAIL_LSB + k] == 1'b0, $sformatf("macro %0d (bank %0d) failed at 0x%02h",
            k, k / MACROS, captured[ADDR_LSB + MACRO_AW * k +: MACRO_AW]));
    end
    check(captured[ADDR_LSB +: BIST_ADDR_W] == '0, "a first failing address is set");
    check(tap.errors == 0, $sformatf("TAP protocol: %s", tap.last_error));

    $display("mbist: %0d macros, done %0d cycles after the start, pass %b, %0d errors",
             BIST_FAIL_W, finish - start, captured[2], errors);
    if (errors != 0)
      $fatal(1, "MBIST FAIL");
    $display("MBIST PASS");
    $finish;
  end

  initial begin : watchdog
    #(2.0 * TIMEOUT * PERIOD_NS + 100_000.0);
    $fatal(1, "MBIST FAIL: watchdog");
  end

endmodule
