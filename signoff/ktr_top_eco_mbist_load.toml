# ============================================================================
# ktr_top_eco_mbist_load.toml : ECO top power and IR drop under MBIST
# ============================================================================

# Run with -D workload=test=mbist and bank_report set to the partition's
# MBIST-load report, which the make target passes. Each partition then
# counts with the power of that run, its macros' 6 mW included. The SRAMs
# are not macros of the top layout, so no macro_mw is given here.
include = "signoff/ktr_top_eco.toml"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
from_ns = "mbist_start_ns"
to_ns   = "mbist_end_ns"
