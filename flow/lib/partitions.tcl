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
  load_timing {scan_en}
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

proc aclk_mux_net {} {
  return [[[[ord::get_db_block] findInst u_aclk_mux.u_mux] findITerm Y] getNet]
}

# The delay buffer that the mux drives, if any.
proc first_aclk_delay {} {
  foreach iterm [[aclk_mux_net] getITerms] {
    if {![$iterm isOutputSignal] && [string match aclk_delay* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc add_aclk_delay {} {
  set loads {}
  foreach iterm [[aclk_mux_net] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [sta_pin $iterm]
    }
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
    -buffer_name aclk_delay -net_name aclk_delay
}

proc remove_aclk_delay {buffer} {
  set input [aclk_mux_net]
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

# Buffers between the mux and the aclk tree delay aclk until both clocks
# reach the crossing registers together, within half a buffer. Being behind
# the mux, they serve the scan modes too, where the mux passes clk. The
# estimator given is rerun after each change.
proc balance_aclk {estimate} {
  set half 16.0
  set gap [crossing_gap]
  set changed 0
  while {$gap > $half && $changed < 30} {
    add_aclk_delay
    incr changed
    {*}$estimate
    set gap [crossing_gap]
  }
  while {$gap < -$half && [first_aclk_delay] ne "" && $changed < 30} {
    remove_aclk_delay [first_aclk_delay]
    incr changed
    {*}$estimate
    set gap [crossing_gap]
  }
  utl::info FLW 71 [format "%d delay buffers changed behind the aclk mux, clk leads aclk by %.1f ps" \
    $changed $gap]
  return $gap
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

    while {$arrival < $target - $half && $count < 12} {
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
