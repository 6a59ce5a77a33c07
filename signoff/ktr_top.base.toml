# ============================================================================
# ktr_top.base.toml : top sign-off settings of the frozen and ECO designs
# ============================================================================

# signoff/ktr_top.toml adds the frozen design's RTL and netlist, and
# signoff/ktr_top_eco.toml those of the functional ECO.
include = "signoff/ktr_top.limits.toml"

# aclk rises on every second clk edge at the block's pins
related_clocks = [["clk", "aclk"]]

# The partition's views. An early run can take views of a placed partition
# from elsewhere with -D bank_views=FOLDER.
#
# Each partition counts with the power of the report named by bank_report.
# It is pinned because a run with its own --out would otherwise take the
# newest partition report beside it, whatever its load. The MBIST load sets
# workload and bank_report with -D, together with
# signoff/ktr_top_eco_mbist_load.toml.
[vars]
bank_views  = "build/ktr_bank/final/views"
bank_report = "build/signoff/ktr_bank/report.json"
workload    = "test=workload"
top         = "build/ktr_top"

[files]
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
scheme = "other"
from   = ["scan_in"]
to     = ["u_bank0.scan_in"]
modes  = ["func", "capture", "mbist"]
reason = "scan data: each block chain enters u_bank0 straight from its port, and the partition's first scan flop takes it only with scan_en high, which these modes hold low"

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
reason = "lockup latches where a chain crosses between clock trees: one stands at each change between the core and AXI4-Lite trees in a top segment, a segment's first AXI4-Lite flop included, and one ahead of the chain-end flop where a segment ends on the AXI4-Lite tree"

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

# Bumps stand on a 50 um pitch, VDD and VSS in a checkerboard, with the
# columns at x = 7.68 um and the rows at y = 16 um. Each 16 um pad covers
# three VDD and two VSS straps of M9, and three VSS and two VDD straps of
# M8. A bump feeds its net at the six crossings of its own straps under
# the pad.
[power]
workload = "$workload"
sources.VDD = [
    ["M9", 1.43, 12.75], ["M9", 7.68, 12.75], ["M9", 13.93, 12.75],
    ["M9", 1.43, 19.0], ["M9", 7.68, 19.0], ["M9", 13.93, 19.0],
    ["M9", 1.43, 112.75], ["M9", 7.68, 112.75], ["M9", 13.93, 112.75],
    ["M9", 1.43, 119.0], ["M9", 7.68, 119.0], ["M9", 13.93, 119.0],
    ["M9", 1.43, 212.75], ["M9", 7.68, 212.75], ["M9", 13.93, 212.75],
    ["M9", 1.43, 219.0], ["M9", 7.68, 219.0], ["M9", 13.93, 219.0],
    ["M9", 51.43, 62.75], ["M9", 57.68, 62.75], ["M9", 63.93, 62.75],
    ["M9", 51.43, 69.0], ["M9", 57.68, 69.0], ["M9", 63.93, 69.0],
    ["M9", 51.43, 162.75], ["M9", 57.68, 162.75], ["M9", 63.93, 162.75],
    ["M9", 51.43, 169.0], ["M9", 57.68, 169.0], ["M9", 63.93, 169.0],
    ["M9", 51.43, 262.75], ["M9", 57.68, 262.75], ["M9", 63.93, 262.75],
    ["M9", 51.43, 269.0], ["M9", 57.68, 269.0], ["M9", 63.93, 269.0],
    ["M9", 101.43, 12.75], ["M9", 107.68, 12.75], ["M9", 113.93, 12.75],
    ["M9", 101.43, 19.0], ["M9", 107.68, 19.0], ["M9", 113.93, 19.0],
    ["M9", 101.43, 112.75], ["M9", 107.68, 112.75], ["M9", 113.93, 112.75],
    ["M9", 101.43, 119.0], ["M9", 107.68, 119.0], ["M9", 113.93, 119.0],
    ["M9", 101.43, 212.75], ["M9", 107.68, 212.75], ["M9", 113.93, 212.75],
    ["M9", 101.43, 219.0], ["M9", 107.68, 219.0], ["M9", 113.93, 219.0],
    ["M9", 151.43, 62.75], ["M9", 157.68, 62.75], ["M9", 163.93, 62.75],
    ["M9", 151.43, 69.0], ["M9", 157.68, 69.0], ["M9", 163.93, 69.0],
    ["M9", 151.43, 162.75], ["M9", 157.68, 162.75], ["M9", 163.93, 162.75],
    ["M9", 151.43, 169.0], ["M9", 157.68, 169.0], ["M9", 163.93, 169.0],
    ["M9", 151.43, 262.75], ["M9", 157.68, 262.75], ["M9", 163.93, 262.75],
    ["M9", 151.43, 269.0], ["M9", 157.68, 269.0], ["M9", 163.93, 269.0],
    ["M9", 201.43, 12.75], ["M9", 207.68, 12.75], ["M9", 213.93, 12.75],
    ["M9", 201.43, 19.0], ["M9", 207.68, 19.0], ["M9", 213.93, 19.0],
    ["M9", 201.43, 112.75], ["M9", 207.68, 112.75], ["M9", 213.93, 112.75],
    ["M9", 201.43, 119.0], ["M9", 207.68, 119.0], ["M9", 213.93, 119.0],
    ["M9", 201.43, 212.75], ["M9", 207.68, 212.75], ["M9", 213.93, 212.75],
    ["M9", 201.43, 219.0], ["M9", 207.68, 219.0], ["M9", 213.93, 219.0],
    ["M9", 251.43, 62.75], ["M9", 257.68, 62.75], ["M9", 263.93, 62.75],
    ["M9", 251.43, 69.0], ["M9", 257.68, 69.0], ["M9", 263.93, 69.0],
    ["M9", 251.43, 162.75], ["M9", 257.68, 162.75], ["M9", 263.93, 162.75],
    ["M9", 251.43, 169.0], ["M9", 257.68, 169.0], ["M9", 263.93, 169.0],
    ["M9", 251.43, 262.75], ["M9", 257.68, 262.75], ["M9", 263.93, 262.75],
    ["M9", 251.43, 269.0], ["M9", 257.68, 269.0], ["M9", 263.93, 269.0],
    ["M9", 301.43, 12.75], ["M9", 307.68, 12.75], ["M9", 313.93, 12.75],
    ["M9", 301.43, 19.0], ["M9", 307.68, 19.0], ["M9", 313.93, 19.0],
    ["M9", 301.43, 112.75], ["M9", 307.68, 112.75], ["M9", 313.93, 112.75],
    ["M9", 301.43, 119.0], ["M9", 307.68, 119.0], ["M9", 313.93, 119.0],
    ["M9", 301.43, 212.75], ["M9", 307.68, 212.75], ["M9", 313.93, 212.75],
    ["M9", 301.43, 219.0], ["M9", 307.68, 219.0], ["M9", 313.93, 219.0],
    ["M9", 351.43, 62.75], ["M9", 357.68, 62.75], ["M9", 363.93, 62.75],
    ["M9", 351.43, 69.0], ["M9", 357.68, 69.0], ["M9", 363.93, 69.0],
    ["M9", 351.43, 162.75], ["M9", 357.68, 162.75], ["M9", 363.93, 162.75],
    ["M9", 351.43, 169.0], ["M9", 357.68, 169.0], ["M9", 363.93, 169.0],
    ["M9", 351.43, 262.75], ["M9", 357.68, 262.75], ["M9", 363.93, 262.75],
    ["M9", 351.43, 269.0], ["M9", 357.68, 269.0], ["M9", 363.93, 269.0],
    ["M9", 401.43, 12.75], ["M9", 407.68, 12.75], ["M9", 413.93, 12.75],
    ["M9", 401.43, 19.0], ["M9", 407.68, 19.0], ["M9", 413.93, 19.0],
    ["M9", 401.43, 112.75], ["M9", 407.68, 112.75], ["M9", 413.93, 112.75],
    ["M9", 401.43, 119.0], ["M9", 407.68, 119.0], ["M9", 413.93, 119.0],
    ["M9", 401.43, 212.75], ["M9", 407.68, 212.75], ["M9", 413.93, 212.75],
    ["M9", 401.43, 219.0], ["M9", 407.68, 219.0], ["M9", 413.93, 219.0],
    ["M9", 451.43, 62.75], ["M9", 457.68, 62.75], ["M9", 463.93, 62.75],
    ["M9", 451.43, 69.0], ["M9", 457.68, 69.0], ["M9", 463.93, 69.0],
    ["M9", 451.43, 162.75], ["M9", 457.68, 162.75], ["M9", 463.93, 162.75],
    ["M9", 451.43, 169.0], ["M9", 457.68, 169.0], ["M9", 463.93, 169.0],
    ["M9", 451.43, 262.75], ["M9", 457.68, 262.75], ["M9", 463.93, 262.75],
    ["M9", 451.43, 269.0], ["M9", 457.68, 269.0], ["M9", 463.93, 269.0],
    ["M9", 501.43, 12.75], ["M9", 507.68, 12.75], ["M9", 513.93, 12.75],
    ["M9", 501.43, 19.0], ["M9", 507.68, 19.0], ["M9", 513.93, 19.0],
    ["M9", 501.43, 112.75], ["M9", 507.68, 112.75], ["M9", 513.93, 112.75],
    ["M9", 501.43, 119.0], ["M9", 507.68, 119.0], ["M9", 513.93, 119.0],
    ["M9", 501.43, 212.75], ["M9", 507.68, 212.75], ["M9", 513.93, 212.75],
    ["M9", 501.43, 219.0], ["M9", 507.68, 219.0], ["M9", 513.93, 219.0],
    ["M9", 551.43, 62.75], ["M9", 557.68, 62.75], ["M9", 563.93, 62.75],
    ["M9", 551.43, 69.0], ["M9", 557.68, 69.0], ["M9", 563.93, 69.0],
    ["M9", 551.43, 162.75], ["M9", 557.68, 162.75], ["M9", 563.93, 162.75],
    ["M9", 551.43, 169.0], ["M9", 557.68, 169.0], ["M9", 563.93, 169.0],
    ["M9", 551.43, 262.75], ["M9", 557.68, 262.75], ["M9", 563.93, 262.75],
    ["M9", 551.43, 269.0], ["M9", 557.68, 269.0], ["M9", 563.93, 269.0],
    ["M9", 601.43, 12.75], ["M9", 607.68, 12.75], ["M9", 613.93, 12.75],
    ["M9", 601.43, 19.0], ["M9", 607.68, 19.0], ["M9", 613.93, 19.0],
    ["M9", 601.43, 112.75], ["M9", 607.68, 112.75], ["M9", 613.93, 112.75],
    ["M9", 601.43, 119.0], ["M9", 607.68, 119.0], ["M9", 613.93, 119.0],
    ["M9", 601.43, 212.75], ["M9", 607.68, 212.75], ["M9", 613.93, 212.75],
    ["M9", 601.43, 219.0], ["M9", 607.68, 219.0], ["M9", 613.93, 219.0],
    ["M9", 651.43, 62.75], ["M9", 657.68, 62.75], ["M9", 663.93, 62.75],
    ["M9", 651.43, 69.0], ["M9", 657.68, 69.0], ["M9", 663.93, 69.0],
    ["M9", 651.43, 162.75], ["M9", 657.68, 162.75], ["M9", 663.93, 162.75],
    ["M9", 651.43, 169.0], ["M9", 657.68, 169.0], ["M9", 663.93, 169.0],
    ["M9", 651.43, 262.75], ["M9", 657.68, 262.75], ["M9", 663.93, 262.75],
    ["M9", 651.43, 269.0], ["M9", 657.68, 269.0], ["M9", 663.93, 269.0],
    ["M9", 701.43, 12.75], ["M9", 707.68, 12.75], ["M9", 713.93, 12.75],
    ["M9", 701.43, 19.0], ["M9", 707.68, 19.0], ["M9", 713.93, 19.0],
    ["M9", 701.43, 112.75], ["M9", 707.68, 112.75], ["M9", 713.93, 112.75],
    ["M9", 701.43, 119.0], ["M9", 707.68, 119.0], ["M9", 713.93, 119.0],
    ["M9", 701.43, 212.75], ["M9", 707.68, 212.75], ["M9", 713.93, 212.75],
    ["M9", 701.43, 219.0], ["M9", 707.68, 219.0], ["M9", 713.93, 219.0],
    ["M9", 751.43, 62.75], ["M9", 757.68, 62.75], ["M9", 763.93, 62.75],
    ["M9", 751.43, 69.0], ["M9", 757.68, 69.0], ["M9", 763.93, 69.0],
    ["M9", 751.43, 162.75], ["M9", 757.68, 162.75], ["M9", 763.93, 162.75],
    ["M9", 751.43, 169.0], ["M9", 757.68, 169.0], ["M9", 763.93, 169.0],
    ["M9", 751.43, 262.75], ["M9", 757.68, 262.75], ["M9", 763.93, 262.75],
    ["M9", 751.43, 269.0], ["M9", 757.68, 269.0], ["M9", 763.93, 269.0],
    ["M9", 801.43, 12.75], ["M9", 807.68, 12.75], ["M9", 813.93, 12.75],
    ["M9", 801.43, 19.0], ["M9", 807.68, 19.0], ["M9", 813.93, 19.0],
    ["M9", 801.43, 112.75], ["M9", 807.68, 112.75], ["M9", 813.93, 112.75],
    ["M9", 801.43, 119.0], ["M9", 807.68, 119.0], ["M9", 813.93, 119.0],
    ["M9", 801.43, 212.75], ["M9", 807.68, 212.75], ["M9", 813.93, 212.75],
    ["M9", 801.43, 219.0], ["M9", 807.68, 219.0], ["M9", 813.93, 219.0],
]
sources.VSS = [
    ["M9", 4.43, 59.75], ["M9", 4.43, 66.0], ["M9", 4.43, 72.25],
    ["M9", 10.68, 59.75], ["M9", 10.68, 66.0], ["M9", 10.68, 72.25],
    ["M9", 4.43, 159.75], ["M9", 4.43, 166.0], ["M9", 4.43, 172.25],
    ["M9", 10.68, 159.75], ["M9", 10.68, 166.0], ["M9", 10.68, 172.25],
    ["M9", 4.43, 259.75], ["M9", 4.43, 266.0], ["M9", 4.43, 272.25],
    ["M9", 10.68, 259.75], ["M9", 10.68, 266.0], ["M9", 10.68, 272.25],
    ["M9", 54.43, 9.75], ["M9", 54.43, 16.0], ["M9", 54.43, 22.25],
    ["M9", 60.68, 9.75], ["M9", 60.68, 16.0], ["M9", 60.68, 22.25],
    ["M9", 54.43, 109.75], ["M9", 54.43, 116.0], ["M9", 54.43, 122.25],
    ["M9", 60.68, 109.75], ["M9", 60.68, 116.0], ["M9", 60.68, 122.25],
    ["M9", 54.43, 209.75], ["M9", 54.43, 216.0], ["M9", 54.43, 222.25],
    ["M9", 60.68, 209.75], ["M9", 60.68, 216.0], ["M9", 60.68, 222.25],
    ["M9", 104.43, 59.75], ["M9", 104.43, 66.0], ["M9", 104.43, 72.25],
    ["M9", 110.68, 59.75], ["M9", 110.68, 66.0], ["M9", 110.68, 72.25],
    ["M9", 104.43, 159.75], ["M9", 104.43, 166.0], ["M9", 104.43, 172.25],
    ["M9", 110.68, 159.75], ["M9", 110.68, 166.0], ["M9", 110.68, 172.25],
    ["M9", 104.43, 259.75], ["M9", 104.43, 266.0], ["M9", 104.43, 272.25],
    ["M9", 110.68, 259.75], ["M9", 110.68, 266.0], ["M9", 110.68, 272.25],
    ["M9", 154.43, 9.75], ["M9", 154.43, 16.0], ["M9", 154.43, 22.25],
    ["M9", 160.68, 9.75], ["M9", 160.68, 16.0], ["M9", 160.68, 22.25],
    ["M9", 154.43, 109.75], ["M9", 154.43, 116.0], ["M9", 154.43, 122.25],
    ["M9", 160.68, 109.75], ["M9", 160.68, 116.0], ["M9", 160.68, 122.25],
    ["M9", 154.43, 209.75], ["M9", 154.43, 216.0], ["M9", 154.43, 222.25],
    ["M9", 160.68, 209.75], ["M9", 160.68, 216.0], ["M9", 160.68, 222.25],
    ["M9", 204.43, 59.75], ["M9", 204.43, 66.0], ["M9", 204.43, 72.25],
    ["M9", 210.68, 59.75], ["M9", 210.68, 66.0], ["M9", 210.68, 72.25],
    ["M9", 204.43, 159.75], ["M9", 204.43, 166.0], ["M9", 204.43, 172.25],
    ["M9", 210.68, 159.75], ["M9", 210.68, 166.0], ["M9", 210.68, 172.25],
    ["M9", 204.43, 259.75], ["M9", 204.43, 266.0], ["M9", 204.43, 272.25],
    ["M9", 210.68, 259.75], ["M9", 210.68, 266.0], ["M9", 210.68, 272.25],
    ["M9", 254.43, 9.75], ["M9", 254.43, 16.0], ["M9", 254.43, 22.25],
    ["M9", 260.68, 9.75], ["M9", 260.68, 16.0], ["M9", 260.68, 22.25],
    ["M9", 254.43, 109.75], ["M9", 254.43, 116.0], ["M9", 254.43, 122.25],
    ["M9", 260.68, 109.75], ["M9", 260.68, 116.0], ["M9", 260.68, 122.25],
    ["M9", 254.43, 209.75], ["M9", 254.43, 216.0], ["M9", 254.43, 222.25],
    ["M9", 260.68, 209.75], ["M9", 260.68, 216.0], ["M9", 260.68, 222.25],
    ["M9", 304.43, 59.75], ["M9", 304.43, 66.0], ["M9", 304.43, 72.25],
    ["M9", 310.68, 59.75], ["M9", 310.68, 66.0], ["M9", 310.68, 72.25],
    ["M9", 304.43, 159.75], ["M9", 304.43, 166.0], ["M9", 304.43, 172.25],
    ["M9", 310.68, 159.75], ["M9", 310.68, 166.0], ["M9", 310.68, 172.25],
    ["M9", 304.43, 259.75], ["M9", 304.43, 266.0], ["M9", 304.43, 272.25],
    ["M9", 310.68, 259.75], ["M9", 310.68, 266.0], ["M9", 310.68, 272.25],
    ["M9", 354.43, 9.75], ["M9", 354.43, 16.0], ["M9", 354.43, 22.25],
    ["M9", 360.68, 9.75], ["M9", 360.68, 16.0], ["M9", 360.68, 22.25],
    ["M9", 354.43, 109.75], ["M9", 354.43, 116.0], ["M9", 354.43, 122.25],
    ["M9", 360.68, 109.75], ["M9", 360.68, 116.0], ["M9", 360.68, 122.25],
    ["M9", 354.43, 209.75], ["M9", 354.43, 216.0], ["M9", 354.43, 222.25],
    ["M9", 360.68, 209.75], ["M9", 360.68, 216.0], ["M9", 360.68, 222.25],
    ["M9", 404.43, 59.75], ["M9", 404.43, 66.0], ["M9", 404.43, 72.25],
    ["M9", 410.68, 59.75], ["M9", 410.68, 66.0], ["M9", 410.68, 72.25],
    ["M9", 404.43, 159.75], ["M9", 404.43, 166.0], ["M9", 404.43, 172.25],
    ["M9", 410.68, 159.75], ["M9", 410.68, 166.0], ["M9", 410.68, 172.25],
    ["M9", 404.43, 259.75], ["M9", 404.43, 266.0], ["M9", 404.43, 272.25],
    ["M9", 410.68, 259.75], ["M9", 410.68, 266.0], ["M9", 410.68, 272.25],
    ["M9", 454.43, 9.75], ["M9", 454.43, 16.0], ["M9", 454.43, 22.25],
    ["M9", 460.68, 9.75], ["M9", 460.68, 16.0], ["M9", 460.68, 22.25],
    ["M9", 454.43, 109.75], ["M9", 454.43, 116.0], ["M9", 454.43, 122.25],
    ["M9", 460.68, 109.75], ["M9", 460.68, 116.0], ["M9", 460.68, 122.25],
    ["M9", 454.43, 209.75], ["M9", 454.43, 216.0], ["M9", 454.43, 222.25],
    ["M9", 460.68, 209.75], ["M9", 460.68, 216.0], ["M9", 460.68, 222.25],
    ["M9", 504.43, 59.75], ["M9", 504.43, 66.0], ["M9", 504.43, 72.25],
    ["M9", 510.68, 59.75], ["M9", 510.68, 66.0], ["M9", 510.68, 72.25],
    ["M9", 504.43, 159.75], ["M9", 504.43, 166.0], ["M9", 504.43, 172.25],
    ["M9", 510.68, 159.75], ["M9", 510.68, 166.0], ["M9", 510.68, 172.25],
    ["M9", 504.43, 259.75], ["M9", 504.43, 266.0], ["M9", 504.43, 272.25],
    ["M9", 510.68, 259.75], ["M9", 510.68, 266.0], ["M9", 510.68, 272.25],
    ["M9", 554.43, 9.75], ["M9", 554.43, 16.0], ["M9", 554.43, 22.25],
    ["M9", 560.68, 9.75], ["M9", 560.68, 16.0], ["M9", 560.68, 22.25],
    ["M9", 554.43, 109.75], ["M9", 554.43, 116.0], ["M9", 554.43, 122.25],
    ["M9", 560.68, 109.75], ["M9", 560.68, 116.0], ["M9", 560.68, 122.25],
    ["M9", 554.43, 209.75], ["M9", 554.43, 216.0], ["M9", 554.43, 222.25],
    ["M9", 560.68, 209.75], ["M9", 560.68, 216.0], ["M9", 560.68, 222.25],
    ["M9", 604.43, 59.75], ["M9", 604.43, 66.0], ["M9", 604.43, 72.25],
    ["M9", 610.68, 59.75], ["M9", 610.68, 66.0], ["M9", 610.68, 72.25],
    ["M9", 604.43, 159.75], ["M9", 604.43, 166.0], ["M9", 604.43, 172.25],
    ["M9", 610.68, 159.75], ["M9", 610.68, 166.0], ["M9", 610.68, 172.25],
    ["M9", 604.43, 259.75], ["M9", 604.43, 266.0], ["M9", 604.43, 272.25],
    ["M9", 610.68, 259.75], ["M9", 610.68, 266.0], ["M9", 610.68, 272.25],
    ["M9", 654.43, 9.75], ["M9", 654.43, 16.0], ["M9", 654.43, 22.25],
    ["M9", 660.68, 9.75], ["M9", 660.68, 16.0], ["M9", 660.68, 22.25],
    ["M9", 654.43, 109.75], ["M9", 654.43, 116.0], ["M9", 654.43, 122.25],
    ["M9", 660.68, 109.75], ["M9", 660.68, 116.0], ["M9", 660.68, 122.25],
    ["M9", 654.43, 209.75], ["M9", 654.43, 216.0], ["M9", 654.43, 222.25],
    ["M9", 660.68, 209.75], ["M9", 660.68, 216.0], ["M9", 660.68, 222.25],
    ["M9", 704.43, 59.75], ["M9", 704.43, 66.0], ["M9", 704.43, 72.25],
    ["M9", 710.68, 59.75], ["M9", 710.68, 66.0], ["M9", 710.68, 72.25],
    ["M9", 704.43, 159.75], ["M9", 704.43, 166.0], ["M9", 704.43, 172.25],
    ["M9", 710.68, 159.75], ["M9", 710.68, 166.0], ["M9", 710.68, 172.25],
    ["M9", 704.43, 259.75], ["M9", 704.43, 266.0], ["M9", 704.43, 272.25],
    ["M9", 710.68, 259.75], ["M9", 710.68, 266.0], ["M9", 710.68, 272.25],
    ["M9", 754.43, 9.75], ["M9", 754.43, 16.0], ["M9", 754.43, 22.25],
    ["M9", 760.68, 9.75], ["M9", 760.68, 16.0], ["M9", 760.68, 22.25],
    ["M9", 754.43, 109.75], ["M9", 754.43, 116.0], ["M9", 754.43, 122.25],
    ["M9", 760.68, 109.75], ["M9", 760.68, 116.0], ["M9", 760.68, 122.25],
    ["M9", 754.43, 209.75], ["M9", 754.43, 216.0], ["M9", 754.43, 222.25],
    ["M9", 760.68, 209.75], ["M9", 760.68, 216.0], ["M9", 760.68, 222.25],
    ["M9", 804.43, 59.75], ["M9", 804.43, 66.0], ["M9", 804.43, 72.25],
    ["M9", 810.68, 59.75], ["M9", 810.68, 66.0], ["M9", 810.68, 72.25],
    ["M9", 804.43, 159.75], ["M9", 804.43, 166.0], ["M9", 804.43, 172.25],
    ["M9", 810.68, 159.75], ["M9", 810.68, 166.0], ["M9", 810.68, 172.25],
    ["M9", 804.43, 259.75], ["M9", 804.43, 266.0], ["M9", 804.43, 272.25],
    ["M9", 810.68, 259.75], ["M9", 810.68, 266.0], ["M9", 810.68, 272.25],
]
