# ============================================================================
# ktr_top.toml : sign-off configuration of the key-tag resolver top
# ============================================================================

include = "signoff/ktr_top.limits.toml"
design = "design.json"

# aclk rises on every second clk edge at the block's pins
related_clocks = [["clk", "aclk"]]

# The partition's views. An early run can take views of a placed partition
# from elsewhere with -D bank_views=FOLDER.
#
# Each partition counts with the power of the report named by bank_report.
# It is pinned because a run with its own --out would otherwise take the
# newest partition report beside it, whatever its load. The MBIST load sets
# workload and bank_report with -D, together with
# signoff/ktr_top_mbist_load.toml.
[vars]
bank_views  = "build/ktr_bank/final/views"
bank_report = "build/signoff/ktr_bank/report.json"
workload    = "test=workload"
top         = "build/ktr_top"

[files]
synth = "$top/synth/ktr_top.v"
def   = "$top/final/ktr_top.def"
gds   = "$top/final/ktr_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ktr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ktr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ktr_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ktr_top_mbist.sdc"]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_aresetn"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage reset synchronizer on the domain's own clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_aresetn"]
modes  = ["shift", "capture", "mbist"]
reason = "the reset synchronizers have no test bypass and stay out of the scan chains, so they keep their structure in the test modes"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 TAP reset: it clears the TAP flops directly and is released with TMS high, which holds Test-Logic-Reset whatever the tck phase"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.start_req*"]
to     = ["u_bist_ctrl.u_start_sync.*"]
reason = "MBIST start request from the TAP, a level held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_ctrl.*"]
to     = ["u_tap.u_status_sync.*"]
reason = "bist_mode, busy, done and the start acknowledge, levels read by the TAP"

[[crossing]]
scheme = "qualified"
from   = ["u_bist_ctrl.*"]
to     = ["u_tap.dr_q*"]
reason = "MBIST results hold while done is high, and the TAP captures them only with its synchronized done flag"

# ----------------------------------------------------------------------------
# Scan, hardened partition and macros
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_top_*", "scan_lockup_axi_*"]
reason = "lockup latches where a chain crosses between clock trees: one stands where a top segment passes from the AXI4-Lite tree to the core tree, and one ahead of the chain-end flop where a segment ends on the AXI4-Lite tree"

[[macro]]
name   = "ktr_bank"
lef    = "$bank_views/ktr_bank.lef"
gds    = "build/ktr_bank/final/ktr_bank.gds"
lib    = { slow = "$bank_views/ktr_bank_ss.lib", typical = "$bank_views/ktr_bank_tt.lib", fast = "$bank_views/ktr_bank_ff.lib" }
report = "$bank_report"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps stand on a 50 um pitch, VDD and VSS in a checkerboard, each 16 um
# pad over one VDD and one VSS strap of M9. Each bump feeds its own net's
# strap at three points under the pad. The columns start at x = 7.68 um,
# between the first pair of straps, and the rows at y = 16 um.
[power]
workload = "$workload"
sources.VDD = [
    ["M9", 9.28, 10.0], ["M9", 9.28, 16.0], ["M9", 9.28, 22.0],
    ["M9", 9.28, 110.0], ["M9", 9.28, 116.0], ["M9", 9.28, 122.0],
    ["M9", 9.28, 210.0], ["M9", 9.28, 216.0], ["M9", 9.28, 222.0],
    ["M9", 59.28, 60.0], ["M9", 59.28, 66.0], ["M9", 59.28, 72.0],
    ["M9", 59.28, 160.0], ["M9", 59.28, 166.0], ["M9", 59.28, 172.0],
    ["M9", 59.28, 260.0], ["M9", 59.28, 266.0], ["M9", 59.28, 272.0],
    ["M9", 109.28, 10.0], ["M9", 109.28, 16.0], ["M9", 109.28, 22.0],
    ["M9", 109.28, 110.0], ["M9", 109.28, 116.0], ["M9", 109.28, 122.0],
    ["M9", 109.28, 210.0], ["M9", 109.28, 216.0], ["M9", 109.28, 222.0],
    ["M9", 159.28, 60.0], ["M9", 159.28, 66.0], ["M9", 159.28, 72.0],
    ["M9", 159.28, 160.0], ["M9", 159.28, 166.0], ["M9", 159.28, 172.0],
    ["M9", 159.28, 260.0], ["M9", 159.28, 266.0], ["M9", 159.28, 272.0],
    ["M9", 209.28, 10.0], ["M9", 209.28, 16.0], ["M9", 209.28, 22.0],
    ["M9", 209.28, 110.0], ["M9", 209.28, 116.0], ["M9", 209.28, 122.0],
    ["M9", 209.28, 210.0], ["M9", 209.28, 216.0], ["M9", 209.28, 222.0],
    ["M9", 259.28, 60.0], ["M9", 259.28, 66.0], ["M9", 259.28, 72.0],
    ["M9", 259.28, 160.0], ["M9", 259.28, 166.0], ["M9", 259.28, 172.0],
    ["M9", 259.28, 260.0], ["M9", 259.28, 266.0], ["M9", 259.28, 272.0],
    ["M9", 309.28, 10.0], ["M9", 309.28, 16.0], ["M9", 309.28, 22.0],
    ["M9", 309.28, 110.0], ["M9", 309.28, 116.0], ["M9", 309.28, 122.0],
    ["M9", 309.28, 210.0], ["M9", 309.28, 216.0], ["M9", 309.28, 222.0],
    ["M9", 359.28, 60.0], ["M9", 359.28, 66.0], ["M9", 359.28, 72.0],
    ["M9", 359.28, 160.0], ["M9", 359.28, 166.0], ["M9", 359.28, 172.0],
    ["M9", 359.28, 260.0], ["M9", 359.28, 266.0], ["M9", 359.28, 272.0],
    ["M9", 409.28, 10.0], ["M9", 409.28, 16.0], ["M9", 409.28, 22.0],
    ["M9", 409.28, 110.0], ["M9", 409.28, 116.0], ["M9", 409.28, 122.0],
    ["M9", 409.28, 210.0], ["M9", 409.28, 216.0], ["M9", 409.28, 222.0],
    ["M9", 459.28, 60.0], ["M9", 459.28, 66.0], ["M9", 459.28, 72.0],
    ["M9", 459.28, 160.0], ["M9", 459.28, 166.0], ["M9", 459.28, 172.0],
    ["M9", 459.28, 260.0], ["M9", 459.28, 266.0], ["M9", 459.28, 272.0],
    ["M9", 509.28, 10.0], ["M9", 509.28, 16.0], ["M9", 509.28, 22.0],
    ["M9", 509.28, 110.0], ["M9", 509.28, 116.0], ["M9", 509.28, 122.0],
    ["M9", 509.28, 210.0], ["M9", 509.28, 216.0], ["M9", 509.28, 222.0],
    ["M9", 559.28, 60.0], ["M9", 559.28, 66.0], ["M9", 559.28, 72.0],
    ["M9", 559.28, 160.0], ["M9", 559.28, 166.0], ["M9", 559.28, 172.0],
    ["M9", 559.28, 260.0], ["M9", 559.28, 266.0], ["M9", 559.28, 272.0],
    ["M9", 609.28, 10.0], ["M9", 609.28, 16.0], ["M9", 609.28, 22.0],
    ["M9", 609.28, 110.0], ["M9", 609.28, 116.0], ["M9", 609.28, 122.0],
    ["M9", 609.28, 210.0], ["M9", 609.28, 216.0], ["M9", 609.28, 222.0],
    ["M9", 659.28, 60.0], ["M9", 659.28, 66.0], ["M9", 659.28, 72.0],
    ["M9", 659.28, 160.0], ["M9", 659.28, 166.0], ["M9", 659.28, 172.0],
    ["M9", 659.28, 260.0], ["M9", 659.28, 266.0], ["M9", 659.28, 272.0],
    ["M9", 709.28, 10.0], ["M9", 709.28, 16.0], ["M9", 709.28, 22.0],
    ["M9", 709.28, 110.0], ["M9", 709.28, 116.0], ["M9", 709.28, 122.0],
    ["M9", 709.28, 210.0], ["M9", 709.28, 216.0], ["M9", 709.28, 222.0],
    ["M9", 759.28, 60.0], ["M9", 759.28, 66.0], ["M9", 759.28, 72.0],
    ["M9", 759.28, 160.0], ["M9", 759.28, 166.0], ["M9", 759.28, 172.0],
    ["M9", 759.28, 260.0], ["M9", 759.28, 266.0], ["M9", 759.28, 272.0],
    ["M9", 809.28, 10.0], ["M9", 809.28, 16.0], ["M9", 809.28, 22.0],
    ["M9", 809.28, 110.0], ["M9", 809.28, 116.0], ["M9", 809.28, 122.0],
    ["M9", 809.28, 210.0], ["M9", 809.28, 216.0], ["M9", 809.28, 222.0],
]
sources.VSS = [
    ["M9", 6.08, 60.0], ["M9", 6.08, 66.0], ["M9", 6.08, 72.0],
    ["M9", 6.08, 160.0], ["M9", 6.08, 166.0], ["M9", 6.08, 172.0],
    ["M9", 6.08, 260.0], ["M9", 6.08, 266.0], ["M9", 6.08, 272.0],
    ["M9", 56.08, 10.0], ["M9", 56.08, 16.0], ["M9", 56.08, 22.0],
    ["M9", 56.08, 110.0], ["M9", 56.08, 116.0], ["M9", 56.08, 122.0],
    ["M9", 56.08, 210.0], ["M9", 56.08, 216.0], ["M9", 56.08, 222.0],
    ["M9", 106.08, 60.0], ["M9", 106.08, 66.0], ["M9", 106.08, 72.0],
    ["M9", 106.08, 160.0], ["M9", 106.08, 166.0], ["M9", 106.08, 172.0],
    ["M9", 106.08, 260.0], ["M9", 106.08, 266.0], ["M9", 106.08, 272.0],
    ["M9", 156.08, 10.0], ["M9", 156.08, 16.0], ["M9", 156.08, 22.0],
    ["M9", 156.08, 110.0], ["M9", 156.08, 116.0], ["M9", 156.08, 122.0],
    ["M9", 156.08, 210.0], ["M9", 156.08, 216.0], ["M9", 156.08, 222.0],
    ["M9", 206.08, 60.0], ["M9", 206.08, 66.0], ["M9", 206.08, 72.0],
    ["M9", 206.08, 160.0], ["M9", 206.08, 166.0], ["M9", 206.08, 172.0],
    ["M9", 206.08, 260.0], ["M9", 206.08, 266.0], ["M9", 206.08, 272.0],
    ["M9", 256.08, 10.0], ["M9", 256.08, 16.0], ["M9", 256.08, 22.0],
    ["M9", 256.08, 110.0], ["M9", 256.08, 116.0], ["M9", 256.08, 122.0],
    ["M9", 256.08, 210.0], ["M9", 256.08, 216.0], ["M9", 256.08, 222.0],
    ["M9", 306.08, 60.0], ["M9", 306.08, 66.0], ["M9", 306.08, 72.0],
    ["M9", 306.08, 160.0], ["M9", 306.08, 166.0], ["M9", 306.08, 172.0],
    ["M9", 306.08, 260.0], ["M9", 306.08, 266.0], ["M9", 306.08, 272.0],
    ["M9", 356.08, 10.0], ["M9", 356.08, 16.0], ["M9", 356.08, 22.0],
    ["M9", 356.08, 110.0], ["M9", 356.08, 116.0], ["M9", 356.08, 122.0],
    ["M9", 356.08, 210.0], ["M9", 356.08, 216.0], ["M9", 356.08, 222.0],
    ["M9", 406.08, 60.0], ["M9", 406.08, 66.0], ["M9", 406.08, 72.0],
    ["M9", 406.08, 160.0], ["M9", 406.08, 166.0], ["M9", 406.08, 172.0],
    ["M9", 406.08, 260.0], ["M9", 406.08, 266.0], ["M9", 406.08, 272.0],
    ["M9", 456.08, 10.0], ["M9", 456.08, 16.0], ["M9", 456.08, 22.0],
    ["M9", 456.08, 110.0], ["M9", 456.08, 116.0], ["M9", 456.08, 122.0],
    ["M9", 456.08, 210.0], ["M9", 456.08, 216.0], ["M9", 456.08, 222.0],
    ["M9", 506.08, 60.0], ["M9", 506.08, 66.0], ["M9", 506.08, 72.0],
    ["M9", 506.08, 160.0], ["M9", 506.08, 166.0], ["M9", 506.08, 172.0],
    ["M9", 506.08, 260.0], ["M9", 506.08, 266.0], ["M9", 506.08, 272.0],
    ["M9", 556.08, 10.0], ["M9", 556.08, 16.0], ["M9", 556.08, 22.0],
    ["M9", 556.08, 110.0], ["M9", 556.08, 116.0], ["M9", 556.08, 122.0],
    ["M9", 556.08, 210.0], ["M9", 556.08, 216.0], ["M9", 556.08, 222.0],
    ["M9", 606.08, 60.0], ["M9", 606.08, 66.0], ["M9", 606.08, 72.0],
    ["M9", 606.08, 160.0], ["M9", 606.08, 166.0], ["M9", 606.08, 172.0],
    ["M9", 606.08, 260.0], ["M9", 606.08, 266.0], ["M9", 606.08, 272.0],
    ["M9", 656.08, 10.0], ["M9", 656.08, 16.0], ["M9", 656.08, 22.0],
    ["M9", 656.08, 110.0], ["M9", 656.08, 116.0], ["M9", 656.08, 122.0],
    ["M9", 656.08, 210.0], ["M9", 656.08, 216.0], ["M9", 656.08, 222.0],
    ["M9", 706.08, 60.0], ["M9", 706.08, 66.0], ["M9", 706.08, 72.0],
    ["M9", 706.08, 160.0], ["M9", 706.08, 166.0], ["M9", 706.08, 172.0],
    ["M9", 706.08, 260.0], ["M9", 706.08, 266.0], ["M9", 706.08, 272.0],
    ["M9", 756.08, 10.0], ["M9", 756.08, 16.0], ["M9", 756.08, 22.0],
    ["M9", 756.08, 110.0], ["M9", 756.08, 116.0], ["M9", 756.08, 122.0],
    ["M9", 756.08, 210.0], ["M9", 756.08, 216.0], ["M9", 756.08, 222.0],
    ["M9", 806.08, 60.0], ["M9", 806.08, 66.0], ["M9", 806.08, 72.0],
    ["M9", 806.08, 160.0], ["M9", 806.08, 166.0], ["M9", 806.08, 172.0],
    ["M9", 806.08, 260.0], ["M9", 806.08, 266.0], ["M9", 806.08, 272.0],
]
