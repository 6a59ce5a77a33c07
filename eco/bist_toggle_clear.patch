# ============================================================================
# bist_toggle_clear.patch : BIST toggles cleared while axi_rst_n is low
# ============================================================================
#
# Applied with patch -p1 to a copy of rtl/ and tb/ (make eco-source). The
# routed top takes the same change from flow/ktr_top/rtl_eco.tcl.

diff --git a/rtl/top/ktr_bist_ctrl.sv b/rtl/top/ktr_bist_ctrl.sv
index 1e12a38..467274d 100644
--- a/rtl/top/ktr_bist_ctrl.sv
+++ b/rtl/top/ktr_bist_ctrl.sv
@@ -123,7 +123,10 @@ module ktr_bist_ctrl
 
   // rst_n alone abandons a run in progress and keeps the last run's results,
   // whose toggles the register file would otherwise read as a new run or
-  // rejection. Both resets together, as at power-up, clear them.
+  // rejection. Both resets together, as at power-up, clear the results.
+  // The toggles are cleared at every edge at which axi_rst_n is low, so
+  // that the register file's copies, taken at each of its edges in reset,
+  // always match them when it leaves reset (end of this block).
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state_q      <= S_IDLE;
@@ -136,8 +139,6 @@ module ktr_bist_ctrl
         done_q              <= 1'b0;
         owner_q             <= 1'b0;
         slots_invalidated_q <= 1'b0;
-        run_toggle_q        <= 1'b0;
-        reject_toggle_q     <= 1'b0;
       end
     end else begin
       bist_start_q <= 1'b0;
@@ -203,6 +204,13 @@ module ktr_bist_ctrl
         end
       endcase
     end
+
+    // Every clk edge inside the AXI4-Lite reset, whatever rst_n: a start
+    // or rejection there is not reported, as the register file is cleared
+    if (!axi_rst_n) begin
+      run_toggle_q    <= 1'b0;
+      reject_toggle_q <= 1'b0;
+    end
   end
 
   // ==========================================================================
diff --git a/tb/ktr_tb.sv b/tb/ktr_tb.sv
index 9475cd4..97b7ec8 100644
--- a/tb/ktr_tb.sv
+++ b/tb/ktr_tb.sv
@@ -3147,6 +3147,41 @@ module ktr_tb;
     write_kek(random_key());
   endtask
 
+  // rst_n asserted while the AXI4-Lite side leaves reset. A is the first
+  // aclk edge after axi_aresetn rises, and rst_n falls between clk edges
+  // A + offset - 1 and A + offset. The two count as asserted together up
+  // to offset 4, where their synchronized copies are both low at edge A + 6,
+  // the register file's last edge in reset: the TAP's results are then
+  // cleared. At offset 5 they do not overlap and the TAP keeps them. In
+  // either case no start has been rejected since the register file was
+  // cleared, so BIST_STATUS bit 5 stays clear.
+  task automatic bist_reset_overlap(int offset);
+    bit together;
+    together = offset <= 4;
+    note($sformatf("rst_n at A + %0d after axi_aresetn, with a start rejected before", offset));
+    reg_write(REG_BIST_CTRL, 32'h1);
+    wait_cycles(50);
+    reg_write(REG_BIST_CTRL, 32'h1);
+    wait_bist_done();
+    reg_expect(REG_BIST_STATUS, {26'h0, 2'b11, 1'b0, !ram_fault, 2'b10},
+               "BIST_STATUS after a run with a start rejected");
+    invalidate_all();
+    // axi_reset releases at the falling clk edge after an aclk edge, so A
+    // is the second rising clk edge after the release
+    axi_reset(10);
+    repeat (offset + 1)
+      @(posedge clk);
+    #(period_ns / 2);
+    core_reset(10);
+    wait_ports_ready(6);
+    wait_cycles(60);
+    reg_expect(REG_BIST_STATUS, 32'h0,
+               $sformatf("BIST_STATUS after rst_n at A + %0d after axi_aresetn", offset));
+    expect_tap_status(together ? 3'b000 : {!ram_fault, 2'b10},
+                      $sformatf("after rst_n at A + %0d after axi_aresetn", offset));
+    write_kek(random_key());
+  endtask
+
   task automatic test_mbist();
     int                    tags [$];
     int                    id;
@@ -3169,6 +3204,10 @@ module ktr_tb;
     tap_capture_after_start("after a run from AXI4-Lite");
     tap_capture_after_start("after a run from the TAP");
     bist_results_at_power_up();
+    // The offset of the fault first, then one each side of it
+    bist_reset_overlap(4);
+    bist_reset_overlap(3);
+    bist_reset_overlap(5);
 
     for (int b = 0; b < 4; b++)
       tags.push_back(bank_tag(b));
