# ============================================================================
# eco.tcl : ktr_bank timing ECO on the routed database
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl

# The routing stage's SPEF stands for the routed wires, because extraction
# in this session can drop the router's patches from the database to save.
read_corner_libraries
open_layout $::env(INPUT_DB)
load_tree_timing
read_spef -corner ss $::env(INPUT_SPEF)
read_spef -corner ff $::env(INPUT_SPEF)
report_stage before

# ----------------------------------------------------------------------------
# Misses on extracted wires
# ----------------------------------------------------------------------------

proc misses {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set limits [regexp -all {VIOLATED} $report]
  return [list [corner_slack ss max] [corner_slack ss min] [corner_slack ff min] $limits]
}

lassign [misses] setup hold_ss hold_ff limits
puts "eco: before, setup at SS [format %.1f $setup], hold at SS [format %.1f $hold_ss],\
  at FF [format %.1f $hold_ff], $limits limit violations"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each net with its pins and their places, so that the nets whose pins
# change or move lose their wires and are routed again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]\
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# Hold inside the partition reads a few ps worse in flat timing of the
# top than alone, so a hold slack under 5 ps counts as a miss here.
set hold_margin 5
if {$setup < 0 || $hold_ss < $hold_margin || $hold_ff < $hold_margin || $limits > 0} {
  set original [net_pins]
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 3
  repair_timing -hold -hold_margin [expr {$hold_margin + 3}]

  # Only new and resized cells move into place, so that the rest of the
  # wiring stays as routed.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set block [ord::get_db_block]
  set rerouted 0
  dict for {name members} [net_pins] {
    if {[dict exists $original $name] && [dict get $original $name] eq $members} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  utl::info FLW 60 "$rerouted nets changed and are routed again"

  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc [stage_file eco drc.rpt] -verbose 1
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

check_supplies 0
save_stage eco
write_def [stage_file eco def]

extract_corners [stage_file eco spef]
lassign [misses] setup hold_ss hold_ff limits
report_clock_tree clk [stage_file eco clock.rpt]
report_stage eco
puts "eco: after, setup at SS [format %.1f $setup], hold at SS [format %.1f $hold_ss],\
  at FF [format %.1f $hold_ff], $limits limit violations, [cell_mix]"
