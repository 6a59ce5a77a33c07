# ============================================================================
# ktr_top.toml : sign-off configuration of the key-tag resolver top
# ============================================================================

include = "signoff/ktr_top.limits.toml"
design = "design.json"

# aclk rises on every second clk edge at the block's pins
related_clocks = [["clk", "aclk"]]

# The partition's views. An early run can take views of a placed partition
# from elsewhere with -D bank_views=FOLDER.
[vars]
bank_views = "build/ktr_bank/views"

[files]
synth = "build/ktr_top/synth/ktr_top.v"
def   = "build/ktr_top/final/ktr_top.def"
gds   = "build/ktr_top/final/ktr_top.gds"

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
names  = ["scan_lockup_*"]
reason = "each top segment ends on a lockup latch on the top clock, so that the first flop of u_bank0 holds"

[[macro]]
name = "ktr_bank"
lef  = "$bank_views/ktr_bank.lef"
gds  = "build/ktr_bank/final/ktr_bank.gds"
lib  = { slow = "$bank_views/ktr_bank_ss.lib", typical = "$bank_views/ktr_bank_tt.lib", fast = "$bank_views/ktr_bank_ff.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump sources on the 50 um pitch are added once the M9 grid exists.
[power]
workload = "test=workload"
