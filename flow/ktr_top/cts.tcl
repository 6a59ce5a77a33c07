# ============================================================================
# cts.tcl : ktr_top clock trees, crossing balance and hold repair
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/partitions.tcl
source flow/lib/skew.tcl

read_top_corner_libraries
open_top_layout $::env(INPUT_DB)

# scan_mode stays held, as in placement, so the aclk domain is timed on
# aclk and the crossings with clk are real.
load_top_timing {scan_en}

# ----------------------------------------------------------------------------
# Test clock mux
# ----------------------------------------------------------------------------

# The placer puts the test clock mux beside the aclk port at the west edge,
# while its 418 sinks stand at x = 31 to 417 um, 162 um on average. On run
# N16 the mux's tree ran 280 um east again to the latest AXI4-Lite port
# register, and in the scan modes clk reached the mux over 400 um of
# repeaters from its root at the south edge, so that the AXI4-Lite port
# registers arrived at 752.8 to 806.6 ps at SS in capture against the core
# port registers' mean of 704.4 ps (sign-off allows 50 ps). The mux moves
# to the middle of its sinks, where both clocks reach it sooner and its
# tree is shorter; delay buffers ahead of its inputs then balance it.
proc centre_test_mux {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_aclk_mux.u_mux]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    incr count
  }
  if {!$count} {
    utl::error FLW 121 "the test clock mux drives no sink"
  }
  lassign [$mux getLocation] old_x old_y
  set x [expr {round($x / $count)}]
  set y [expr {round($y / $count)}]
  $mux setLocation $x $y
  join_region $mux
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 122 [format "test clock mux moved from %.1f, %.1f um to the middle of its %d sinks, %.1f, %.1f um" \
    [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] $count \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
centre_test_mux
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The partitions' clock pins are sinks with the insertion delay of their
# models. The tree builder allows for the longest, that of the SRAMs, and
# the pins are delayed to their port registers' latency further down.
# Clock wires are estimated on M5, whose resistance is close to that of
# the trunks on M5 to M7.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 25 -max_slew 45 -max_sink_slew 50

# ----------------------------------------------------------------------------
# Root buffers at the clock ports
# ----------------------------------------------------------------------------

# The tree builder puts a root buffer where its loads are, which for aclk
# is over 100 um from the west edge, so the weak port driver sees the whole
# wire. Each root buffer moves beside its port, and joins the placement
# region that stands there, if any, since legalization would otherwise
# push it out again.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port {clk aclk} {
  set bterm [$block findBTerm $port]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    set width [[$root getMaster] getWidth]
    set height [[$root getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, [$pin yMin]))}]
    $root setLocation $x $y
    join_region $root
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------

# With the south row placed east to west, the tree builder left wires of
# up to 240 um in the band with a buffer at one end only (study N14: one
# of them 413 ps of slew once extracted, against 320 ps), and a bound on
# the distance between tree cells was not kept (cells up to 224 um apart).
# Repeaters go on every clock wire over 100 um, before the trees are
# balanced. The repair picks BUFx3 and BUFx6f, which took up to 100 ps a
# stage on the trunk and put one partition's clock pin 154 ps behind the
# others, past what delay buffers can balance, so each repeater becomes a
# BUFx12f, the tree's own buffer.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_clock_nets -max_wire_length 100
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set repeaters 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst swapMaster $repeater
    incr repeaters
  }
}
utl::info FLW 114 "$repeaters repeaters on long clock wires, each a BUFx12f"
detailed_placement

# No rows stand over the partitions, so the branch up to the chain-end
# flops above the north row runs over 200 um without a repeater. Nets that
# long get five times the width on M4 to M7, where the kit's width table
# allows it, and the strongest buffer as their driver, to keep the slew at
# their far end within the sign-off limit. Shorter nets keep the plain
# width, whose lower capacitance serves them better.
create_ndr -name clock_trunk -width {M4 0.12 M5 0.12 M6 0.16 M7 0.16} -spacing {M4:M7 *2}
set dbu [$block getDbUnitsPerMicron]
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set widened 0
foreach net [lsort -unique [lmap iterm [top_clock_pins] {$iterm getNet}]] {
  set xs {}
  set ys {}
  set driver {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span < 150 * $dbu || $driver eq ""} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    $driver swapMaster $strong
  }
  incr widened
}
utl::info FLW 72 "$widened clock nets over 150 um widened"
detailed_placement

load_top_tree_timing
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# clk and aclk at the crossing registers
# ----------------------------------------------------------------------------

# The aclk tree feeds about 400 registers behind the test mux and comes out
# far shorter than the clk tree, so aclk is delayed ahead of the mux to
# match. In the scan modes clk reaches the mux from its own tree, and is
# delayed ahead of the mux's other input to match there.
balance_aclk {estimate_parasitics -placement}
feed_test_mux {estimate_parasitics -placement}
balance_test_clock {estimate_parasitics -placement}
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the trees
# ----------------------------------------------------------------------------

# A trial global route prices the trees' long wires, which the placement
# estimate undercounts by up to 150 ps at the partition clock pins. Hold
# repaired on the estimate alone was mostly undone once routed.
global_route -allow_congestion
estimate_parasitics -global_routing
# A clock gate's port registers are brought level with the core's other
# port registers, by an earlier feed and delay buffers (skew.tcl), ahead
# of the partitions, whose target is the registers' mean.
feed_port_gates {estimate_parasitics -global_routing}
balance_partitions {estimate_parasitics -global_routing}
balance_aclk {estimate_parasitics -global_routing}
balance_test_clock {estimate_parasitics -global_routing}
detailed_placement

report_hold_groups ss
report_hold_groups ff

# Capture joins the functional mode for the repairs from here on.
add_capture_corners
estimate_parasitics -global_routing

# Setup only, and without threshold swaps: hold waits for extracted wires
# in the ECO. Repaired on this estimate, which put the clock 250 ps later
# at the AXI4-Lite and port registers than extraction did, hold took
# 10,375 buffers, and the routed layout then met hold by up to 230 ps on
# input paths that missed setup. Swaps on the same estimate took the SLVT
# share to 29 % before the ECO.
repair_timing -setup -setup_margin 10 -skip_vt_swap
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_tree_figures [stage_file cts clock.rpt]
check_supplies 0
report_stage cts
puts "cts: hold at SS [format %.1f [worst_at ss min]], at FF [format %.1f [worst_at ff min]], [cell_mix]"

save_stage cts
