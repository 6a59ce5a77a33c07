// ============================================================================
// reset_check_tb.sv : no unknown control output after power-up reset
// ============================================================================

`timescale 1ns/1ps

module reset_check_tb;

  localparam real PERIOD_NS  = 1.0;
  localparam int  RESET_CLK  = 8;        // rst_n, clk cycles
  localparam int  RESET_ACLK = 8;        // axi_aresetn, aclk cycles
  localparam real RESET_TCK  = 40.0;     // trst_n, one tck period
  localparam int  WATCH      = 200;      // clk cycles watched after the last release

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         axi_aresetn;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [3:0]   req_valid;
  logic [3:0]   req_dir;
  logic [15:0]  req_tag  [4];
  logic [31:0]  req_nsid [4];
  logic [11:0]  req_cmd  [4];
  logic [3:0]   cpl_valid;
  logic [15:0]  cpl_tag  [4];
  logic         inj_valid;
  logic [63:0]  inj_data;
  logic         inj_last;
  logic         axi_awvalid;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [11:0]  axi_araddr;
  logic         axi_rready;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  logic         tdo;
  logic         tdo_en;
  logic [15:0]  scan_out;
  logic [3:0]   req_ready;
  logic [3:0]   rsp_valid;
  logic [127:0] rsp_key [4];
  logic [11:0]  rsp_cmd [4];
  logic [3:0]   rsp_last;
  logic [3:0]   rsp_error;
  logic [2:0]   rsp_status [4];
  logic [7:0]   rsp_gen [4];
  logic [3:0]   cpl_ready;
  logic         inj_ready;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  ktr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .axi_aresetn (axi_aresetn),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req0_valid  (req_valid[0]), .req0_ready (req_ready[0]), .req0_tag (req_tag[0]),
    .req0_nsid   (req_nsid[0]),  .req0_dir   (req_dir[0]),   .req0_cmd (req_cmd[0]),
    .rsp0_valid  (rsp_valid[0]), .rsp0_key   (rsp_key[0]),   .rsp0_cmd (rsp_cmd[0]),
    .rsp0_last   (rsp_last[0]),  .rsp0_error (rsp_error[0]), .rsp0_status (rsp_status[0]),
    .rsp0_gen    (rsp_gen[0]),
    .cpl0_valid  (cpl_valid[0]), .cpl0_ready (cpl_ready[0]), .cpl0_tag (cpl_tag[0]),
    .req1_valid  (req_valid[1]), .req1_ready (req_ready[1]), .req1_tag (req_tag[1]),
    .req1_nsid   (req_nsid[1]),  .req1_dir   (req_dir[1]),   .req1_cmd (req_cmd[1]),
    .rsp1_valid  (rsp_valid[1]), .rsp1_key   (rsp_key[1]),   .rsp1_cmd (rsp_cmd[1]),
    .rsp1_last   (rsp_last[1]),  .rsp1_error (rsp_error[1]), .rsp1_status (rsp_status[1]),
    .rsp1_gen    (rsp_gen[1]),
    .cpl1_valid  (cpl_valid[1]), .cpl1_ready (cpl_ready[1]), .cpl1_tag (cpl_tag[1]),
    .req2_valid  (req_valid[2]), .req2_ready (req_ready[2]), .req2_tag (req_tag[2]),
    .req2_nsid   (req_nsid[2]),  .req2_dir   (req_dir[2]),   .req2_cmd (req_cmd[2]),
    .rsp2_valid  (rsp_valid[2]), .rsp2_key   (rsp_key[2]),   .rsp2_cmd (rsp_cmd[2]),
    .rsp2_last   (rsp_last[2]),  .rsp2_error (rsp_error[2]), .rsp2_status (rsp_status[2]),
    .rsp2_gen    (rsp_gen[2]),
    .cpl2_valid  (cpl_valid[2]), .cpl2_ready (cpl_ready[2]), .cpl2_tag (cpl_tag[2]),
    .req3_valid  (req_valid[3]), .req3_ready (req_ready[3]), .req3_tag (req_tag[3]),
    .req3_nsid   (req_nsid[3]),  .req3_dir   (req_dir[3]),   .req3_cmd (req_cmd[3]),
    .rsp3_valid  (rsp_valid[3]), .rsp3_key   (rsp_key[3]),   .rsp3_cmd (rsp_cmd[3]),
    .rsp3_last   (rsp_last[3]),  .rsp3_error (rsp_error[3]), .rsp3_status (rsp_status[3]),
    .rsp3_gen    (rsp_gen[3]),
    .cpl3_valid  (cpl_valid[3]), .cpl3_ready (cpl_ready[3]), .cpl3_tag (cpl_tag[3]),
    .inj_valid   (inj_valid),
    .inj_ready   (inj_ready),
    .inj_data    (inj_data),
    .inj_last    (inj_last),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // The mode buffer keeps its instance name through synthesis and layout,
  // so the same reference reaches the RTL and every netlist.
  wire bist_mode = dut.u_bist_mode_buf.Y;

  // --------------------------------------------------------------------------
  // Watched outputs
  // --------------------------------------------------------------------------

  // Each group is watched from the release of the reset behind it.
  bit core_watched = 1'b0;
  bit axi_watched  = 1'b0;
  bit tap_watched  = 1'b0;
  int errors       = 0;

  task automatic check(string name, logic value, string when);
    if (!$isunknown(value))
      return;
    errors++;
    if (errors <= 40)
      $error("%s is %b %s, at %0t", name, value, when, $time);
  endtask

  task automatic look(string when);
    if (core_watched) begin
      for (int p = 0; p < 4; p++) begin
        check($sformatf("req%0d_ready", p), req_ready[p], when);
        check($sformatf("rsp%0d_valid", p), rsp_valid[p], when);
        check($sformatf("rsp%0d_last", p),  rsp_last[p],  when);
        check($sformatf("rsp%0d_error", p), rsp_error[p], when);
        check($sformatf("cpl%0d_ready", p), cpl_ready[p], when);
      end
      check("inj_ready", inj_ready, when);
      check("bist_mode", bist_mode, when);
    end
    if (axi_watched) begin
      check("axi_awready", axi_awready, when);
      check("axi_wready",  axi_wready,  when);
      check("axi_bvalid",  axi_bvalid,  when);
      check("axi_arready", axi_arready, when);
      check("axi_rvalid",  axi_rvalid,  when);
    end
    if (tap_watched) begin
      check("tdo",    tdo,    when);
      check("tdo_en", tdo_en, when);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // aclk rises with every second clk rising edge, and tck stays low.
  // Outputs are read in the middle of each half period.
  int clk_edges  = 0;
  int aclk_edges = 0;

  initial begin : clocks
    clk  = 1'b0;
    aclk = 1'b0;
    #(PERIOD_NS / 2);
    forever begin
      clk  = 1'b1;
      aclk = !aclk;
      clk_edges++;
      if (aclk)
        aclk_edges++;
      #(PERIOD_NS / 4);
      look("after a rising clk edge");
      #(PERIOD_NS / 4);
      clk = 1'b0;
      #(PERIOD_NS / 4);
      look("after a falling clk edge");
      #(PERIOD_NS / 4);
    end
  end

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

  // Every input is held idle from time zero, every reset low. The resets
  // fall from unknown in the first time step, which the asynchronous stages
  // see as their falling edge.
  initial begin : inputs
    tck         = 1'b0;
    tms         = 1'b1;
    tdi         = 1'b0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    req_valid   = '0;
    req_dir     = '0;
    cpl_valid   = '0;
    for (int p = 0; p < 4; p++) begin
      req_tag[p]  = '0;
      req_nsid[p] = '0;
      req_cmd[p]  = '0;
      cpl_tag[p]  = '0;
    end
    inj_valid   = 1'b0;
    inj_data    = '0;
    inj_last    = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    rst_n       <= 1'b0;
    axi_aresetn <= 1'b0;
    trst_n      <= 1'b0;
  end

  initial begin : tap_reset
    #(RESET_TCK);
    trst_n      = 1'b1;
    tap_watched = 1'b1;
  end

  // Released at the falling edge after the last edge of the minimum length
  initial begin : core_reset
    wait (clk_edges == RESET_CLK);
    @(negedge clk);
    rst_n        = 1'b1;
    core_watched = 1'b1;
  end

  initial begin : axi_reset
    wait (aclk_edges == RESET_ACLK);
    @(negedge clk);
    axi_aresetn = 1'b1;
    axi_watched = 1'b1;
  end

  initial begin : finish
    wait (core_watched && axi_watched && tap_watched);
    repeat (WATCH) @(posedge clk);
    $display("reset check: %0d unknown control outputs seen over %0d clk cycles", errors, clk_edges);
    if (errors != 0)
      $fatal(1, "RESET CHECK FAIL");
    $display("RESET CHECK PASS");
    $finish;
  end

endmodule
