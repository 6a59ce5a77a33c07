# ============================================================================
# ktr_top_eco.toml : sign-off of the top with the BIST toggle-clear ECO
# ============================================================================

# The top's settings and locked limits, with the RTL and bench of the ECO
# source (eco/ patched into a copy of rtl/ and tb/) and the layout that the
# ECO stage and the finishing stage leave in build/ktr_top. The netlist
# synthesized from the ECO source is the reference of equivalence.
include = "signoff/ktr_top.base.toml"
name    = "ktr_top"
design  = "build/eco/design.json"

[files]
synth = "build/eco/ktr_top/synth/ktr_top.v"

# The start is the last ECO step's database of the layout built from the
# frozen RTL, ahead of fill. The ECO adds two AND2 cells and routes five
# nets again, so logic, netlist and wires differ from it; fill is placed
# anew by the finishing stage and only adds cells.
[frozen]
start  = "build/ktr_top/eco2/last.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO of two gates on the routed top: no start cell may move or go, and the ports, pins, outline and clock tree stay as they are"
