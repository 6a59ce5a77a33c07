# ============================================================================
# ktr_top.toml : sign-off configuration of the frozen top
# ============================================================================

include = "signoff/ktr_top.base.toml"
design  = "design.json"

[files]
synth = "$top/synth/ktr_top.v"
