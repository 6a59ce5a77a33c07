# ============================================================================
# ktr_bank.toml : sign-off configuration of the key-bank partition
# ============================================================================

include = "signoff/ktr_bank.limits.toml"
design = "designs/ktr_bank.json"

# The bench run that gives the activity for power. The MBIST load takes
# -D workload=test=mbist together with signoff/ktr_bank_mbist_load.toml.
[vars]
workload = "test=workload"

[files]
synth = "build/ktr_bank/synth/ktr_bank.v"
def   = "build/ktr_bank/final/ktr_bank.def"
gds   = "build/ktr_bank/final/ktr_bank.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ktr_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ktr_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ktr_bank_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ktr_bank_mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top pipeline
# ----------------------------------------------------------------------------

# Scan links run from a lockup latch that opens on the falling edge, and
# scan_in counts from that edge.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 35]
output_pct = [0, 30]

[[timing.port]]
name       = ["*"]
input_pct  = [0, 40]
output_pct = [0, 55]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Scan and macros
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain ends on a lockup latch on the partition clock, so that the next partition's first flop holds"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition has no clock mux or test point, and its clock gates take scan_en, so scan_mode is kept only for the interface"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "$workload"
