# ============================================================================
# cts.tcl : ktr_top clock trees, crossing balance and hold repair
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/partitions.tcl

read_top_corner_libraries
open_top_layout $::env(INPUT_DB)

# scan_mode stays held, as in placement, so the aclk domain is timed on
# aclk and the crossings with clk are real.
load_timing {scan_en}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The partitions' clock pins are sinks with the insertion delay of their
# models. The tree builder allows for the longest, that of the SRAMs, and
# the pins are delayed to their port registers' latency further down.
# Clock wires are estimated on M5, whose resistance is close to that of
# the trunks on M5 to M7.
set_wire_rc -clock -layer M5

# Chain-end branch
# Left to the tree builder, the chain-end flops above the north row shared
# subtrees with the band's registers, and a buffer among them drove a band
# leaf 220 um away across both partition rows (315 ps of slew). They get
# one strong driver in the band below the middle channel, whose net the
# tree builder takes as a tree of its own, and which is widened further
# down.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tail_xs {}
foreach inst [$block getInsts] {
  if {[string match scan_tail_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend tail_xs [lindex [[$inst findITerm CLK] getAvgXY] 1]
  }
}
set tail_x [expr {[tcl::mathfunc::max {*}$tail_xs] / 2 + [tcl::mathfunc::min {*}$tail_xs] / 2}]
set tails [get_pins scan_tail_*/CLK]
set band_top [tcl::mathfunc::min {*}[lmap macro [block_macros] {[$macro getBBox] yMin}]]
set chain_end [insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins $tails \
  -location [list [expr {double($tail_x) / $dbu}] [expr {double($band_top) / $dbu - 2.0}]] \
  -buffer_name chain_end_clock -net_name chain_end_clock]

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 25 -max_slew 45 -max_sink_slew 50

# The tree builder takes the branch driver as the root of a tree of its
# own and moves it up among the flops, so it goes back to the band.
[$block findInst [get_full_name $chain_end]] setLocation \
  [expr {round($tail_x)}] [expr {$band_top - round(2.0 * $dbu)}]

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
# far shorter than the clk tree, so it is delayed to match.
balance_aclk {estimate_parasitics -placement}
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the trees
# ----------------------------------------------------------------------------

# A trial global route prices the trees' long wires, which the placement
# estimate undercounts by up to 150 ps at the partition clock pins. Hold
# repaired on the estimate alone was mostly undone once routed.
global_route -allow_congestion
estimate_parasitics -global_routing
balance_partitions {estimate_parasitics -global_routing}
balance_aclk {estimate_parasitics -global_routing}
detailed_placement

report_hold_groups ss
report_hold_groups ff

# Hold is repaired at SS and FF together. The margin covers the step from
# estimated to extracted wires.
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_tree_figures [stage_file cts clock.rpt]
check_supplies 0
report_stage cts
puts "cts: hold at SS [format %.1f [worst_at ss min]], at FF [format %.1f [worst_at ff min]], [cell_mix]"

save_stage cts
