# ============================================================================
# rtl_eco.tcl : ktr_top, the BIST controller's toggle clear patched into a
# routed database
# ============================================================================

# The RTL change clears u_bist_ctrl's run and reject toggles at every clk
# edge at which axi_rst_n is low, where before they were cleared only with
# rst_n low as well. In gates, each toggle's next state becomes its old
# next state ANDed with axi_rst_n: where axi_rst_n is high nothing changes,
# and where it is low the toggle takes 0. This script puts one AND2 between
# each toggle's D pin and the net that fed it, with axi_rst_n taken from the
# copy in the buffer tree of u_axi_reset_sync's last flop whose driver is
# nearest the two flops. Only the two new cells are legalized, every other
# cell stays locked in its place, and only the nets whose pins changed are
# routed again.
#
# It runs on the routed database of the layout that was built from the RTL
# before the change (the last ECO step's database, ahead of fill); fill and
# the hand-off files then come from the finishing stage.

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/partitions.tcl

# Placement and routing only: timing is read on the finished layout
open_top_layout $::env(INPUT_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 131 "rtl_eco: no instance $name in the database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops [list \
  run    [find_inst {u_bist_ctrl.run_toggle_q$_DFFE_PP_}] \
  reject [find_inst {u_bist_ctrl.reject_toggle_q$_DFFE_PP_}]]

# A second run on a patched database would stack a second gate
dict for {tag flop} $flops {
  if {[$block findInst eco_bist_toggle_$tag] ne "NULL"} {
    utl::error FLW 132 "rtl_eco: eco_bist_toggle_$tag is already in the database"
  }
}

set x 0
set y 0
dict for {tag flop} $flops {
  lassign [center $flop] fx fy
  incr x $fx
  incr y $fy
}
set x [expr {$x / 2}]
set y [expr {$y / 2}]

# ----------------------------------------------------------------------------
# axi_rst_n nearest the flops
# ----------------------------------------------------------------------------

# The synchronizer's last flop drives QN, the inverse of axi_rst_n. Its
# tree is walked through buffers and inverters with the polarity counted,
# and a net of the true polarity is taken.
set sync [find_inst {u_axi_reset_sync.rst_q$_DFF_P_}]
set qn   [[$sync findITerm QN] getNet]
set queue [list [list $qn 1]]
set seen  {}
set best  NULL
set best_distance -1
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {!$inverted} {
    set driver [[$net getFirstOutput] getInst]
    lassign [center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $cell]} {
      set flip 0
    } elseif {[regexp {^INV} $cell]} {
      set flip 1
    } else {
      continue
    }
    set out [[[$iterm getInst] findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend queue [list $out [expr {$inverted ^ $flip}]]
    }
  }
}
if {$best eq "NULL"} {
  utl::error FLW 133 "rtl_eco: no net of axi_rst_n's polarity below [$sync getName]"
}
utl::info FLW 134 [format "rtl_eco: axi_rst_n from %s, driven by %s, %.1f um from the toggles, of %d nets in the tree" \
  [$best getName] [[[$best getFirstOutput] getInst] getName] \
  [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [dict size $seen]]

# ----------------------------------------------------------------------------
# The gates
# ----------------------------------------------------------------------------

set and2 [$db findMaster AND2x2_ASAP7_75t_R]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

global_route -start_incremental
set touched [list $best]
set added {}
dict for {tag flop} $flops {
  set d   [$flop findITerm D]
  set old [$d getNet]
  set gate [odb::dbInst_create $block $and2 eco_bist_toggle_$tag]
  set new  [odb::dbNet_create $block eco_bist_toggle_${tag}_d]
  $d disconnect
  $d connect $new
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect $best
  [$gate findITerm Y] connect $new
  lassign [center $flop] fx fy
  $gate setLocation $fx $fy
  $gate setPlacementStatus PLACED
  lappend touched $old $new
  lappend added $gate
  utl::info FLW 135 "rtl_eco: [$gate getName] between [$old getName] and [$flop getName]/D"
}
global_connect

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach gate $added {
  lassign [center $gate] gx gy
  utl::info FLW 136 [format "rtl_eco: %s at (%.2f, %.2f) um" [$gate getName] \
    [expr {$gx / double([$block getDbUnitsPerMicron])}] [expr {$gy / double([$block getDbUnitsPerMicron])}]]
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 137 "rtl_eco: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [stage_file rtl_eco drc.rpt] -verbose 1

set channel [open [stage_file rtl_eco drc.rpt]]
set left [regexp -all {violation type} [read $channel]]
close $channel
if {$left} {
  utl::error FLW 138 "rtl_eco: $left router markers left after routing the patched nets"
}

check_supplies 0
save_stage rtl_eco
write_def [stage_file rtl_eco def]
puts "rtl_eco: [llength $added] gates added on [llength $touched] nets, no router marker"
