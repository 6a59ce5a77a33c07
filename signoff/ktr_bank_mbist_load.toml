# ============================================================================
# ktr_bank_mbist_load.toml : partition power and IR drop under MBIST
# ============================================================================

# Run with -D workload=test=mbist, which the make target passes. Without it
# the run fails, since the workload run prints no MBIST window.
include = "signoff/ktr_bank.toml"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Activity is counted over the first march of the mbist run only, which
# drives every macro of the bank every cycle. Each macro then adds the
# 6 mW of a macro accessed every cycle on top of its own Liberty power,
# about 2.8 mW at 1 GHz, so the load is pessimistic by that much.
[power]
from_ns                    = "mbist_start_ns"
to_ns                      = "mbist_end_ns"
macro_mw.fakeram_256x128   = 6
