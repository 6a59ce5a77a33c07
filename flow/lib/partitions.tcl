# ============================================================================
# partitions.tcl : top corners with partition views, clock crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Each corner takes the partition model written for it, since a slow view
# at the fast corner would hide hold at the partition ports.
proc read_top_corner_libraries {} {
  define_corners ss ff
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner ff $lib
  }
  set_dont_use $::env(DONT_USE)
}

proc open_top_layout {file} {
  read_db $file
  set_routing_layers -signal M2-M7 -clock M4-M7
  top_layer_adjustments
}

# The global router takes a share of each layer's tracks off for pin access
# and vias. Without it, the global route showed two full edges where the
# detailed router met 35,000 violations at the partition pins.
proc top_layer_adjustments {} {
  set_global_routing_layer_adjustment M2-M3 0.40
  set_global_routing_layer_adjustment M4-M7 0.25
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Clock pins of the registers that launch from one clock into the other,
# and of those that capture, at most a few hundred of each.
proc crossing_clock_pins {from to} {
  set launch {}
  set capture {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                  -path_delay max -group_path_count 400 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    foreach {pin list} [list $start launch $end capture] {
      set inst [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"]
      if {[llength $clock_pin]} {
        dict set $list [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [list [dict values $launch] [dict values $capture]]
}

# Mean rising arrival of a clock at a set of clock pins, at the corner set
# by the caller.
proc mean_arrival {pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    return 0.0
  }
  return [expr {$total / $count}]
}

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------

# Every instance pin on the trees of clk and aclk, through clock buffers,
# inverters, gates and the test mux.
proc top_clock_pins {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm clk] getNet] [[$block findBTerm aclk] getNet]]
  set seen {}
  set pins {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_clock_cell [$inst getMaster]] && ![string match u_aclk_mux.* [$inst getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $pins
}

# The worst slew on the trees and the latency and skew of each corner.
proc report_tree_figures {file} {
  set worst 0.0
  set where {}
  foreach iterm [top_clock_pins] {
    set pin [sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  set line [format "worst clock tree slew %.1f ps at %s" $worst $where]
  set channel [open $file w]
  puts $channel $line
  foreach corner {ss ff} {
    puts $channel "\n$corner"
    with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
    with_output_to_variable skew {report_clock_skew -corner $corner -digits 1}
    puts $channel "$latency\n$skew"
  }
  close $channel
  puts "clock: $line"
}

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------

# As in placement, scan_mode stays held, since freeing it would time every
# aclk input against clk.
proc load_top_tree_timing {} {
  set ::clock_tree_built 1
  load_top_timing {scan_en}
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# aclk behind the test mux
# ----------------------------------------------------------------------------

# The mean arrival of clk at its crossing registers less that of aclk at
# theirs, over both directions of crossing.
proc crossing_gap {} {
  set pins {}
  foreach pair {{clk aclk} {aclk clk}} {
    lassign [crossing_clock_pins {*}$pair] launch capture
    lappend pins {*}$launch {*}$capture
  }
  set core {}
  set axi {}
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    if {[get_full_name $clocks] eq "aclk"} {
      lappend axi $pin
    } else {
      lappend core $pin
    }
  }
  set core_mean [mean_arrival $core ss]
  set axi_mean  [mean_arrival $axi ss]
  utl::info FLW 70 [format "crossing registers: clk %d at %.1f ps, aclk %d at %.1f ps" \
    [llength $core] $core_mean [llength $axi] $axi_mean]
  return [expr {$core_mean - $axi_mean}]
}

# The mux's input pin of one side: B1 takes aclk, A1 takes clk in the
# scan modes.
proc aclk_mux_pin {side} {
  return [[[ord::get_db_block] findInst u_aclk_mux.u_mux] findITerm $side]
}

# The delay buffer that drives the mux pin, if any.
proc first_mux_delay {side} {
  set driver [[[aclk_mux_pin $side] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match *_delay* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return {}
}

proc add_mux_delay {side prefix} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [sta_pin [aclk_mux_pin $side]] \
    -buffer_name $prefix -net_name $prefix
}

proc remove_mux_delay {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Buffers ahead of one input of the mux move the aclk domain's clock by
# the gap that the given proc returns, until it is within half a buffer.
# The estimator given is rerun after each change.
proc balance_mux_input {side prefix gap_proc estimate} {
  set half 16.0
  set gap [$gap_proc]
  set changed 0
  while {$gap > $half && $changed < 40} {
    add_mux_delay $side $prefix
    incr changed
    {*}$estimate
    set gap [$gap_proc]
  }
  while {$gap < -$half && [first_mux_delay $side] ne "" && $changed < 40} {
    remove_mux_delay [first_mux_delay $side]
    incr changed
    {*}$estimate
    set gap [$gap_proc]
  }
  return [list $changed $gap]
}

# In the functional modes the aclk domain is delayed ahead of the mux's
# aclk input until both clocks reach the crossing registers together.
proc balance_aclk {estimate} {
  lassign [balance_mux_input B1 aclk_delay crossing_gap $estimate] changed gap
  utl::info FLW 71 [format "%d delay buffers changed ahead of the aclk mux input, clk leads aclk by %.1f ps" \
    $changed $gap]
  return $gap
}

# In the scan modes the mux passes clk, which the tree delivers to its A1
# pin like any other sink, so the domain would lag by its own tree. The
# gap is that of the functional modes' crossing registers of clk against
# the domain's crossing registers, timed with scan_mode at 1.
proc test_clock_gap {} {
  set core {}
  set axi {}
  foreach pair {{clk aclk} {aclk clk}} {
    lassign [crossing_clock_pins {*}$pair] launch capture
    foreach pin [concat $launch $capture] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      if {[get_full_name $clocks] eq "aclk"} {
        lappend axi $pin
      } else {
        lappend core $pin
      }
    }
  }
  set core_mean [mean_arrival $core ss]
  set_case_analysis 1 [get_ports scan_mode]
  set axi_mean [mean_arrival $axi ss]
  set_case_analysis 0 [get_ports scan_mode]
  utl::info FLW 77 [format "scan modes: clk at %.1f ps, AXI4-Lite crossing registers at %.1f ps" \
    $core_mean $axi_mean]
  return [expr {$core_mean - $axi_mean}]
}

proc balance_test_clock {estimate} {
  lassign [balance_mux_input A1 test_clock_delay test_clock_gap $estimate] changed gap
  utl::info FLW 78 [format "%d delay buffers changed ahead of the mux's clk input, clk leads the AXI4-Lite domain by %.1f ps in the scan modes" \
    $changed $gap]
  return $gap
}

# Delay buffers ahead of A1 can only make the domain later. Where the tree
# builder delivers A1 as late as a register, the domain lags clk by its
# own tree in the scan modes (134 ps on run N15), so A1 then moves to the
# root buffer's net, through BUFx12f repeaters at most 90 um apart along
# the way, up from the root and then along the band; balance_test_clock
# delays it from there.
proc feed_test_mux {estimate} {
  set gap [test_clock_gap]
  if {$gap > -16.0} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set root {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set root $iterm
    }
  }
  if {$root eq ""} {
    utl::error FLW 116 "the clk port drives no root buffer"
  }
  set root_net [[[$root getInst] findITerm Y] getNet]
  set pin [aclk_mux_pin A1]
  $pin disconnect
  $pin connect $root_net
  lassign [[$root getInst] getLocation] x0 y0
  lassign [[$pin getInst] getLocation] x1 y1
  set rise [expr {double($y1 - $y0) / $dbu}]
  set run  [expr {double($x1 - $x0) / $dbu}]
  set length [expr {abs($rise) + abs($run)}]
  set added 0
  for {set along 90.0} {$along < $length - 20.0} {set along [expr {$along + 90.0}]} {
    if {$along <= abs($rise)} {
      set x [expr {$x0 / double($dbu)}]
      set y [expr {$y0 / double($dbu) + ($rise < 0 ? -$along : $along)}]
    } else {
      set beyond [expr {$along - abs($rise)}]
      set x [expr {$x0 / double($dbu) + ($run < 0 ? -$beyond : $beyond)}]
      set y [expr {$y1 / double($dbu)}]
    }
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [sta_pin $pin] \
      -location [list $x $y] -buffer_name test_clock_feed -net_name test_clock_feed]
    join_region [$block findInst [get_full_name $buffer]]
    incr added
  }
  {*}$estimate
  utl::info FLW 115 [format "mux clk input fed from the root through %d repeaters, %.0f um: the AXI4-Lite domain lagged clk by %.1f ps in the scan modes, and clk now leads it by %.1f ps" \
    $added $length [expr {-$gap}] [test_clock_gap]]
  return $added
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The functional constraints, with the static test inputs given freed, as
# load_timing sets them, but read as the mode func, so that capture can
# join as a second mode. A session without corners gets a scene for it.
proc load_top_timing {free_inputs} {
  read_mode_constraints $::env(SDC) func
  if {[get_full_name [lindex [get_scenes] 0]] eq "default"} {
    define_scene func -mode func -liberty [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
  }
  foreach port $free_inputs {
    unset_case_analysis [get_ports $port]
  }
  if {"scan_en" in $free_inputs} {
    set shift_period [expr {10 * [get_property [get_clocks clk] period]}]
    set_max_delay $shift_period -from [get_ports scan_en]
    set_max_delay $shift_period -to [get_pins -quiet */SI]
    set_max_delay $shift_period -to [get_pins -quiet */scan_in*]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Constraints of one mode, which must match every object they name, as
# read_constraints has it; later commands go to that mode.
proc read_mode_constraints {sdc mode} {
  utl::teeStringBegin
  read_sdc -mode $mode $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $unmatched]} {
    utl::error FLW 1 "[llength $unmatched] constraints of $sdc match nothing:\n[join $unmatched \n]"
  }
  set_mode $mode
}

# The kit has one set of RC rules, so every scene of both modes reads the
# same SPEF, through a file as extract_corners writes it.
proc extract_top_corners {spef} {
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}


# In capture the test mux feeds the AXI4-Lite domain from clk, whose paths
# must then close at 1.0 ns, where the functional modes give them 2.0 ns.
# The capture constraints are read as a mode of their own beside the
# functional one, with a scene at each corner given, so that every repair
# weighs both. Each scene is a name and its libraries.
proc add_capture_mode {scenes} {
  read_mode_constraints $::env(CAPTURE_SDC) capture
  foreach {name libraries} $scenes {
    define_scene $name -mode capture -liberty $libraries
  }
  set_mode func
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer M5
  }
}

# Behind the tree, capture is timed at both corners.
proc add_capture_corners {} {
  add_capture_mode [list \
    ss_capture [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] \
    ff_capture [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)]]
}
# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

proc worst_at {corner kind} {
  return [worst_slack -$kind -corner $corner]
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The shortest latency inside the partition, that of its port registers,
# from the view's min_clock_tree_path arc at the smallest slew.
proc partition_latency {} {
  set channel [open [lindex $::env(MACRO_LIBS) 0]]
  set text [read $channel]
  close $channel
  if {![regexp {min_clock_tree_path;[^\}]*values\("([0-9.]+)} $text -> latency]} {
    utl::error FLW 73 "no min_clock_tree_path in the partition view"
  }
  return $latency
}

proc mean_register_arrival {} {
  lassign [crossing_clock_pins clk aclk] launch capture
  set pins $launch
  lassign [crossing_clock_pins aclk clk] launch capture
  lappend pins {*}$capture
  return [mean_arrival $pins ss]
}

# A new cell joins the placement region that it stands in, if any, since
# legalization would otherwise push it out.
proc join_region {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        return
      }
    }
  }
}

# The tree builder balances a partition's clock pin by the view's longest
# latency, that of its SRAMs, so the partition's port registers are clocked
# ahead of the top's and every output bit needs hold buffers. Buffers ahead
# of each clock pin bring its port registers level with the top's
# registers, within half a buffer.
proc balance_partitions {estimate} {
  set inner [partition_latency]
  set target [expr {[mean_register_arrival] - $inner}]
  set half 14.0
  set added 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band_top [tcl::mathfunc::min {*}[lmap macro [block_macros] {[$macro getBBox] yMin}]]
  foreach macro [block_macros] {
    set pin [$macro findITerm clk]
    set name "[$macro getName]/clk"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set count 0

    # The buffers stand in the band below the pin, never in the north strip.
    set box [$pin getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double($band_top) / $dbu - 2.0}]]

    # The tree builder clustered the west partitions' clock pins with
    # registers 130 um east of them and left their drivers there, at a
    # slew of 452 ps. A driver of this pin alone moves below it, and any
    # other gets a buffer there.
    set net [$pin getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] == 2 && [string match BUF* [[$driver getMaster] getName]]} {
      $driver setLocation [$box xMin] [expr {$band_top - round(2.0 * $dbu)}]
      join_region $driver
    } else {
      set buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins [get_pins $name] \
        -location $location \
        -buffer_name [$macro getName]_clock_drive -net_name [$macro getName]_clock_drive]
      join_region [[ord::get_db_block] findInst [get_full_name $buffer]]
    }
    {*}$estimate
    set arrival [get_property [get_pins $name] arrival_max_rise]

    while {$arrival < $target - $half && $count < 24} {
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $name] \
        -location $location \
        -buffer_name [$macro getName]_clock_delay -net_name [$macro getName]_clock_delay]
      join_region [[ord::get_db_block] findInst [get_full_name $buffer]]
      incr count
      {*}$estimate
      set arrival [get_property [get_pins $name] arrival_max_rise]
    }
    utl::info FLW 74 [format "%s: %d delay buffers, clock pin at %.1f ps against %.1f ps" \
      [$macro getName] $count $arrival $target]
    incr added $count

    # The partition's clock-to-output grows with the slew at its clock pin,
    # so the wire up to a north-row pin is widened and strongly driven.
    set net [$pin getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    if {abs([$box yMin] - $y) > 40 * $dbu} {
      if {[[ord::get_db_block] findNonDefaultRule clock_trunk] ne "NULL"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
      }
      $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
    }
  }
  {*}$estimate
  return $added
}

# ----------------------------------------------------------------------------
# Hold misses by unit
# ----------------------------------------------------------------------------

proc unit_of {name} {
  regsub {\[.*} $name {} name
  return [lindex [split $name ./] 0]
}

# Hold misses of a corner, grouped by the units that they start and end in.
proc report_hold_groups {corner} {
  set groups {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set key "[unit_of [get_full_name [get_property $path startpoint]]] to\
      [unit_of [get_full_name [get_property $path endpoint]]]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 0.0]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  dict for {key value} $groups {
    lassign $value count worst
    if {$count >= 5 || $worst < -20} {
      utl::info FLW 75 [format "hold at %s: %s, %d ends, worst %.1f ps" $corner $key $count $worst]
    }
  }
}
