# ============================================================================
# ktr_top_eco.toml : sign-off of the top with the BIST controller's toggle
# clear patched in by a functional ECO
# ============================================================================

# The checks, limits and files of the top's own configuration, with the
# layout that the ECO stage and the finishing stage leave in build/ktr_top
# (rtl_eco.tcl). files.synth is the netlist synthesized from the changed
# RTL, against which equiv compares the patched layout.
include = "signoff/ktr_top.toml"

# It signs off the top, under the top's name, locked limits and report folder
name = "ktr_top"

# The start is the last ECO step's database of the layout built from the
# RTL before the change, ahead of fill. The ECO adds two AND2 cells and
# routes five nets again, so logic, netlist and wires differ from it; fill
# is placed anew by the finishing stage and only adds cells.
[frozen]
start  = "build/ktr_top/eco2/last.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO of two gates on the routed top: no start cell may move or go, and the ports, pins, outline and clock tree stay as they are"
