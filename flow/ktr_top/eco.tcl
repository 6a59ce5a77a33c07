# ============================================================================
# eco.tcl : ktr_top timing ECO on the routed database
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/partitions.tcl
source flow/lib/scenes.tcl
source flow/lib/skew.tcl

read_top_scene_libraries
open_top_layout $::env(INPUT_DB)
load_signoff_scenes $::env(PARASITICS)
report_stage before

# ----------------------------------------------------------------------------
# Misses on extracted wires
# ----------------------------------------------------------------------------

proc misses {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set limits [regexp -all {VIOLATED} $report]
  return [list [worst_slack -max] \
    [expr {min([worst_at ss min], [worst_at ss_capture min])}] \
    [expr {min([worst_at ff min], [worst_at ff_capture min], [worst_at ff_shift min])}] $limits]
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
# Locked cells
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Clock balance on extracted wires
# ----------------------------------------------------------------------------

# The clock stage balances the partitions' clock pins, aclk and the scan
# modes' clock on a trial global route, which priced the band's registers
# 240 ps later than extraction and the partition pins 100 ps later. Here
# aclk and the scan modes' clock are balanced again on the extracted wires,
# and each partition's clock pin and each clock gate's CLK pin moves by the
# slack of its paths (skew.tcl). Brought to the mean register arrival
# instead, u_bank4's pin went 82 ps later on run N3 and its outputs missed
# setup by 45 ps, and the injection gate, whose own tree is 240 ps deep,
# kept its enable 45 ps short. Only short nets among the delay buffers
# change, so their missing parasitics are taken as none.

# Over the middle of each partition the top's grid puts eight M7 straps
# side by side (flow/ktr_top/pdn.tcl), so no M7 track crosses the south row
# there. On runs N3 and N4 the nets into the north row's pins that lie
# under them were the slew misses at sign-off (upd_data[105] of u_bank5:
# 454 ps against 280 ps): their drivers stood right below the pin, and the
# router climbed to M7 30 um away through the crowded top of the band on
# M2 and M3. A buffer that drives such a pin alone, at a slew over the
# given one, moves to the band's top row just beside the straps, on the
# pin's side, and is legalized with the new cells.
proc clear_centre_straps {masters_var {slew_over 200.0}} {
  upvar $masters_var masters
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_top [tcl::mathfunc::min {*}[lmap macro [block_macros] {[$macro getBBox] yMin}]]
  set moved 0
  foreach macro [block_macros] {
    set box [$macro getBBox]
    if {[$box yMin] <= $band_top} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set offset [expr {[$pin xMin] - $centre}]
      if {abs($offset) > round(3.0 * $dbu)} {
        continue
      }
      if {[get_property [sta_pin $iterm] slew_max] <= $slew_over} {
        continue
      }
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      set side [expr {$offset >= 0 ? 1 : -1}]
      set width [[$inst getMaster] getWidth]
      set x [expr {$side > 0 ? $centre + round(4.0 * $dbu) : $centre - round(4.0 * $dbu) - $width}]
      $inst setLocation $x [expr {$band_top - round(2.0 * $dbu)}]
      dict unset masters [$inst getName]
      incr moved
    }
  }
  utl::info FLW 85 "$moved drivers of north-row pins under the centre straps moved beside them"
}

# ----------------------------------------------------------------------------
# Test clock in the scan modes
# ----------------------------------------------------------------------------

# In the scan modes the AXI4-Lite port registers join the core's in one
# port-skew check (test_clock_port_gap, skew.tcl). Balanced on the two
# groups' means, run N17's first ECO round added a delay buffer that took
# the AXI4-Lite port registers, whose own arrivals spread over 52 ps, from
# 760.7 to 812.7 ps to 799.0 to 851.0 ps at SS, against a common mean of
# about 797 ps: 54 ps after it, where before they stood within 36 ps. Sign-off judges each register's distance from the common
# mean, so the worst such distance in the scan modes is what the ECO
# balances.
proc test_clock_port_worst {} {
  set core [core_port_register_pins]
  set_case_analysis 1 [get_ports scan_mode]
  set arrivals {}
  foreach pin [concat $core [axi_port_register_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  set_case_analysis 0 [get_ports scan_mode]
  if {![llength $arrivals]} {
    utl::error FLW 123 "no port register has a clock arrival in the scan modes"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set worst 0.0
  foreach arrival $arrivals {
    set worst [expr {max($worst, abs($arrival - $mean))}]
  }
  return $worst
}

# A delay buffer ahead of the mux's clk input is added, or one taken out,
# only while the worst port register comes nearer the common mean by more
# than 1 ps; a change that doesn't is undone.
proc eco_balance_test_clock {} {
  set prefix test_clock_delay
  test_clock_port_gap
  set before [test_clock_port_worst]
  set worst $before
  set changed 0
  while {abs($changed) < 8} {
    if {$changed >= 0} {
      add_mux_delay A1 $prefix
      set trial [test_clock_port_worst]
      if {$trial < $worst - 1.0} {
        set worst $trial
        incr changed
        continue
      }
      remove_mux_delay [first_mux_delay A1]
      if {$changed > 0} {
        break
      }
    }
    if {[first_mux_delay A1] eq ""} {
      break
    }
    remove_mux_delay [first_mux_delay A1]
    set trial [test_clock_port_worst]
    if {$trial < $worst - 1.0} {
      set worst $trial
      incr changed -1
      continue
    }
    add_mux_delay A1 $prefix
    break
  }
  utl::info FLW 124 [format "test_clock_delay: %+d delay buffers, worst port register %.1f ps from the scan modes' mean, %.1f ps before" \
    $changed $worst $before]
}

# Hold buffers on setup paths
# A round's clock moves and the next round's hold repair leave hold
# buffers on paths that then miss setup. On run N8 the capture mode's
# response outputs missed by 60 ps through four delay cells that the first
# round had added, with 121 ps of hold left at FF, and hold repair had
# also turned 115 port buffers into delay cells. A hold buffer on a path
# short of the setup margin comes out where every path through it keeps
# the hold margin without its early delay. The net on the port's side
# stays, so that no port loses its net.
proc hold_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match HB* $master] || ([string match hold* [$inst getName]] && [string match BUF* $master])}]
}

proc early_delay {inst} {
  set input [sta_pin [$inst findITerm A]]
  set output [sta_pin [$inst findITerm Y]]
  return [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                    [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
}

# Sign-off wants a buffer between each port and the logic. Hold repair
# may resize a port's own buffer to a delay cell, which then counts as a
# hold buffer: on run N16 the second round removed input114, which had
# become one, and cpl2_tag[7] met an AO32 directly (sign-off's
# port_buffers). A buffer whose removal would leave a port's net with a
# load or a driver other than a buffer stays.
proc is_buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc port_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$input getBTerms]]} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst && ![is_buffer_cell [$iterm getInst]]} {
        return 1
      }
    }
  }
  if {[llength [$output getBTerms]]} {
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer_cell [$driver getInst]]} {
      return 1
    }
  }
  return 0
}

proc remove_hold_buffer {inst} {
  if {[port_buffer $inst]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$input getBTerms]]} {
    if {[llength [$output getBTerms]]} {
      return 0
    }
    set kept $input
    set gone $output
  } else {
    set kept $output
    set gone $input
  }
  foreach iterm [$gone getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $kept
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gone
  return 1
}

proc remove_spare_hold_buffers {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [hold_buffer $inst] && ![dict exists $candidates $name]} {
        dict set candidates $name [get_property $path slack]
      }
    }
  }
  set removed 0
  foreach {name slack} [lsort -stride 2 -index 1 -real $candidates] {
    set inst [$block findInst $name]
    set output [sta_pin [$inst findITerm Y]]
    if {[get_property $output slack_max] >= $setup_margin} {
      continue
    }
    set delay [early_delay $inst]
    if {[get_property $output slack_min] - $delay < $hold_margin} {
      continue
    }
    incr removed [remove_hold_buffer $inst]
  }
  utl::info FLW 94 [format "%d of %d hold buffers on paths under %.0f ps of setup slack removed" \
    $removed [dict size $candidates] $setup_margin]
}

if {$setup < 0 || $hold_ss < 0 || $hold_ff < 0 || $limits > 0} {
  set original [net_pins]

  global_route -start_incremental
  set masters [cell_masters]
  rebalance_skew_groups
  eco_balance_mux_input B1 aclk_delay crossing_gap
  eco_balance_test_clock

  # Slew on sign-off's parasitics: long nets from the north row's pins
  # missed the 320 ps limit by up to 105 ps where placement's estimate had
  # met it.
  repair_design -slew_margin 10
  clear_centre_straps masters
  repair_timing -setup -setup_margin 20
  # Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which
  # the platform's *xp* pattern bars. From run N4's routed database, hold
  # repair with plain buffers took 10,001 of them (hold buffers 11.4 % of
  # the cell area after the round); with the delay cells, on the same
  # database and parasitics, 6,741 cells of 457 um2, about 7.2 % in all.
  # They serve hold alone and are barred again before setup repair.
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*
                                  */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  # The round's new cells and their nets are priced by estimate: on run
  # N12 the second round ended at +3.3 ps of hold at FF and sign-off's
  # extraction then read -4.2 ps, and run N10 read +2.4 ps. Hold is
  # repaired with 10 ps of margin, and hold buffers come out only where
  # that margin stays.
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 10
  set_dont_use $delay_cells
  repair_timing -setup -setup_margin 15
  remove_spare_hold_buffers 15 10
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

# The layout tool's own extraction prices the result only roughly, so the
# next round starts from sign-off's extractor again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file eco spef]
read_spef -name extracted [stage_file eco spef]
lassign [misses] setup hold_ss hold_ff limits
report_tree_figures [stage_file eco clock.rpt]
report_stage eco
puts "eco: after, estimated, setup at SS [format %.1f $setup], hold at SS [format %.1f $hold_ss],\
  at FF [format %.1f $hold_ff], $limits limit violations, [cell_mix]"
