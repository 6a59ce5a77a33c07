# ============================================================================
# eco.tcl : ktr_top timing ECO on the routed database
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/partitions.tcl

read_top_corner_libraries
open_top_layout $::env(INPUT_DB)
load_top_tree_timing
extract_corners [stage_file before spef]
report_stage before

# ----------------------------------------------------------------------------
# Misses on extracted wires
# ----------------------------------------------------------------------------

proc misses {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set limits [regexp -all {VIOLATED} $report]
  return [list [worst_at ss max] [worst_at ss min] [worst_at ff min] $limits]
}

set before [misses]
lassign $before setup hold_ss hold_ff limits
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

# ----------------------------------------------------------------------------
# Chain-end flops
# ----------------------------------------------------------------------------

# The chain-end flops above the north row hang on one branch that climbs
# over the partitions. Routed, it reaches them well ahead of the band's
# port registers, which fails hold and skew at their scan_out ports.
# Buffers ahead of the branch's last driver in the band delay it until the
# flops are level with the registers at the crossings, within half a
# buffer.
proc chain_end_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins scan_tail_*/CLK] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc chain_end_branch {} {
  set block [ord::get_db_block]
  set band_top [tcl::mathfunc::min {*}[lmap macro [block_macros] {[$macro getBBox] yMin}]]
  set net [[[$block findInst scan_tail_0] findITerm CLK] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[lindex [$driver getLocation] 1] < $band_top} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc balance_chain_ends {} {
  set target [mean_register_arrival]
  set arrival [chain_end_arrival]
  set driver [chain_end_branch]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set count 0
  while {$arrival < $target - 14.0 && $count < 8} {
    set input [sta_pin [$driver findITerm A]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $input -location $location \
      -buffer_name chain_end_delay -net_name chain_end_delay
    incr count
    set arrival [chain_end_arrival]
  }
  utl::info FLW 76 [format "chain-end flops: %d delay buffers, clocked at %.1f ps against %.1f ps" \
    $count $arrival $target]
  return $count
}

# Cells that repair left as they were are locked around legalization, so
# that only new and resized cells move. Without it the first ECO moved
# enough cells to reroute 6,795 nets, and the router stopped with 32,282
# violations.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc lock_unchanged {masters status} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  return $count
}

# The router leaves a call once its count stops falling, and a further
# call goes on from its wires, so it is called until clean or stuck.
proc route_changes {} {
  set last -1
  for {set call 1} {$call <= 4} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
      -output_drc [stage_file eco drc.rpt] -verbose 1
    set channel [open [stage_file eco drc.rpt]]
    set left [regexp -all {violation type} [read $channel]]
    close $channel
    utl::info FLW 61 "ECO route call $call: $left violations"
    if {$left == 0 || ($last >= 0 && $left >= $last)} {
      break
    }
    set last $left
  }
}

if {$setup < 0 || $hold_ss < 0 || $hold_ff < 0 || $limits > 0} {
  set original [net_pins]

  global_route -start_incremental
  set masters [cell_masters]
  balance_chain_ends
  repair_timing -setup -setup_margin 3
  repair_timing -hold -hold_margin 3
  lock_unchanged $masters LOCKED
  detailed_placement
  lock_unchanged $masters PLACED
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
  route_changes
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

check_supplies 0
save_stage eco
write_def [stage_file eco def]

extract_corners [stage_file eco spef]
lassign [misses] setup hold_ss hold_ff limits
report_tree_figures [stage_file eco clock.rpt]
report_stage eco
puts "eco: after, setup at SS [format %.1f $setup], hold at SS [format %.1f $hold_ss],\
  at FF [format %.1f $hold_ff], $limits limit violations, [cell_mix]"
