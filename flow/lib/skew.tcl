# ============================================================================
# skew.tcl : clock pins moved by the slack of the paths on either side
# ============================================================================

# A skew group is a clock pin whose arrival the ECO may move: a partition's
# clk pin, or the CLK pin of a clock gate, which carries every register
# behind the gate along with it. A later arrival gives the paths that the
# group captures more time and those that it launches less, and the reverse
# for hold. The ECO moves each pin so that the worst setup slack on both
# sides comes out equal, as far as hold allows.

# Registers behind a clock gate, found through the buffers of its tree.
proc gated_registers {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  set registers {}
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

# The skew groups: each partition, and each clock gate with a tree of its
# own. Each is a list of name, the clock pin (odb), the cells that launch
# and capture, and the extra capture pins (the gate's enable).
proc skew_groups {} {
  set groups {}
  foreach macro [block_macros] {
    set name [$macro getName]
    lappend groups [list $name [$macro findITerm clk] [get_cells $name] {}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set registers [gated_registers $inst]
    if {[llength $registers] < 16} {
      continue
    }
    set cells [get_cells [lmap name $registers {string map {[ \\[ ] \\]} $name}]]
    lappend groups [list [$inst getName] [$inst findITerm CLK] $cells \
      [sta_pin [$inst findITerm ENA]]]
  }
  return $groups
}

# The worst slack over every scene, or over the scenes named, of the paths
# given by the options.
proc worst_path_slack {kind scenes args} {
  set worst 1e9
  set corners [expr {[llength $scenes] ? [lmap scene $scenes {list -corner $scene}] : [list {}]}]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay $kind {*}$corner {*}$args \
                    -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Setup and hold slack on both sides of a group: launch setup, capture
# setup, then launch and capture hold at SS and at FF.
proc group_slacks {cells enable} {
  set slow {ss ss_capture}
  set fast {ff ff_capture ff_shift}
  set capture_setup [worst_path_slack max {} -to $cells]
  set capture_hold_ss [worst_path_slack min $slow -to $cells]
  set capture_hold_ff [worst_path_slack min $fast -to $cells]
  if {[llength $enable]} {
    set capture_setup [expr {min($capture_setup, [worst_path_slack max {} -to $enable])}]
    set capture_hold_ss [expr {min($capture_hold_ss, [worst_path_slack min $slow -to $enable])}]
    set capture_hold_ff [expr {min($capture_hold_ff, [worst_path_slack min $fast -to $enable])}]
  }
  return [list \
    [worst_path_slack max {} -from $cells] $capture_setup \
    [worst_path_slack min $slow -from $cells] [worst_path_slack min $fast -from $cells] \
    $capture_hold_ss $capture_hold_ff]
}

# The shift of a group's clock pin at SS, in ps: half the difference of
# its two setup slacks, if either is short of the margin. A shift at SS
# comes out at about 0.6 of itself at FF. Hold may fall short by the
# allowance, which the hold repair that follows buys back with buffers;
# setup can't be bought back that way.
proc skew_shift {slacks {margin 15.0} {allowance 40.0} {limit 100.0}} {
  lassign $slacks launch capture launch_ss launch_ff capture_ss capture_ff
  if {min($launch, $capture) >= $margin} {
    return 0.0
  }
  set shift [expr {($launch - $capture) / 2.0}]
  # Hold already short by more than the allowance, as before the first hold
  # repair, stops the move rather than reversing it.
  if {$shift > 0} {
    set shift [expr {min($shift, max(0.0, min($capture_ss + $allowance, ($capture_ff + $allowance) / 0.6)))}]
  } else {
    set shift [expr {max($shift, -max(0.0, min($launch_ss + $allowance, ($launch_ff + $allowance) / 0.6)))}]
  }
  return [expr {max(-$limit, min($limit, $shift))}]
}

# The delay buffers of a group's pin, from the tree towards the pin, named
# after the group. The walk goes up through single-load buffers, so that a
# pin's own drive buffer, which the tree builder may have named, is passed.
proc group_delays {name pin} {
  set prefix "[string map {. _} $name]_clock_delay"
  set chain {}
  set net [$pin getNet]
  for {set step 0} {$step < 48} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    if {[string match "$prefix*" [$inst getName]]} {
      set chain [linsert $chain 0 $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# A delay buffer is added at the tree's end of the chain: ahead of the
# first delay buffer, else ahead of the pin's own drive buffer when that
# drives the pin alone, else ahead of the pin.
proc add_group_delay {name pin cell} {
  set prefix "[string map {. _} $name]_clock_delay"
  set chain [group_delays $name $pin]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {[llength $chain]} {
    set head [lindex $chain 0]
    set load [sta_pin [$head findITerm A]]
  } elseif {$driver ne "NULL" && [llength [$net getITerms]] == 2 \
              && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set head [$driver getInst]
    set load [sta_pin [$head findITerm A]]
  } else {
    set head [$pin getInst]
    set load [sta_pin $pin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[$head getMaster] isBlock]} {
    set box [$pin getBBox]
    set x [$box xMin]
    set y [expr {[$box yMin] - round(2.0 * $dbu)}]
  } else {
    lassign [$head getLocation] x y
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $prefix -net_name $prefix]
  join_region [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 5 % of the period (50
# ps) of their mean clock arrival, at every corner and in every mode. The
# clock ports and the static test inputs aside, the core's port registers
# are those behind the request, completion and injection inputs and ahead
# of the request, response, completion and injection outputs; the
# AXI4-Lite ones those of the axi_* ports. Partitions' pins don't count.
proc port_register_clock_pins {inputs outputs} {
  set clock_pin {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} [get_property [get_property $cell liberty_cell] name]]} {
      dict set clock_pin [get_full_name $cell] $pin
    }
  }
  set cells {}
  set in_ports [get_ports -quiet -filter "direction == input" $inputs]
  set out_ports [get_ports -quiet -filter "direction == output" $outputs]
  if {[llength $in_ports]} {
    lappend cells {*}[get_fanout -from $in_ports -endpoints_only -only_cells]
  }
  if {[llength $out_ports]} {
    lappend cells {*}[get_fanin -to $out_ports -startpoints_only -only_cells]
  }
  set pins {}
  set seen {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $seen $name] || ![dict exists $clock_pin $name]} {
      continue
    }
    dict set seen $name 1
    lappend pins [dict get $clock_pin $name]
  }
  if {![llength $pins]} {
    utl::error FLW 99 "no registers on the paths of ports $inputs / $outputs"
  }
  return $pins
}

# Both lists are found once a session: the ECO adds buffers, not registers.
proc core_port_register_pins {} {
  if {![info exists ::core_port_pins]} {
    set ::core_port_pins [port_register_clock_pins {req* cpl* inj_*} {req* rsp* cpl* inj_*}]
  }
  return $::core_port_pins
}

proc axi_port_register_pins {} {
  if {![info exists ::axi_port_pins]} {
    set ::axi_port_pins [port_register_clock_pins {axi_*} {axi_*}]
  }
  return $::axi_port_pins
}

# The lowest and highest arrival among pins.
proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# A clock gate's shift is bounded so that every core port register stays
# within the bound of their mean at SS, the mean's own move included: the
# gate's k of the N port registers move by the shift, and the mean by k/N
# of it. On run N12 the request ports' 924 port registers stood at 798 to
# 812 ps and the injection gate's 967 at 875 to 896 ps, each side 49 ps
# from the mean of 847 ps against sign-off's 50 ps, after the ECO had
# moved that gate 72 ps later for its capture setup. The bound leaves 10
# ps of the limit for TT and FF, where run N10's spread of the same
# registers was no wider than at SS, and for the new cells' estimated
# wires. Returns the lowest and highest shift, equal where none fits.
proc port_shift_window {own all {bound 40.0}} {
  set total [llength $all]
  set count [llength $own]
  if {!$count || !$total} {
    return {-1e9 1e9}
  }
  set own_names {}
  foreach pin $own {
    dict set own_names [get_full_name $pin] 1
  }
  set others {}
  foreach pin $all {
    if {![dict exists $own_names [get_full_name $pin]]} {
      lappend others $pin
    }
  }
  set mean [mean_arrival $all ss]
  set share [expr {double($count) / $total}]
  set low -1e9
  set high 1e9
  if {[llength $others]} {
    lassign [arrival_range $others] first last
    set high [expr {min($high, ($first - $mean + $bound) / $share)}]
    set low [expr {max($low, ($last - $mean - $bound) / $share)}]
  }
  if {$share < 1.0} {
    lassign [arrival_range $own] first last
    set high [expr {min($high, ($mean + $bound - $last) / (1.0 - $share))}]
    set low [expr {max($low, ($mean - $bound - $first) / (1.0 - $share))}]
  }
  if {$low > $high} {
    set middle [expr {($low + $high) / 2.0}]
    return [list $middle $middle]
  }
  return [list $low $high]
}

# Each group's pin moves by its shift, within half a buffer, by adding or
# removing delay buffers; a pin with none to remove stays. A clock gate
# with port registers behind it moves only as far as their port skew
# allows.
proc rebalance_skew_groups {} {
  set port_pins [core_port_register_pins]
  set port_names {}
  foreach pin $port_pins {
    dict set port_names [get_full_name $pin] 1
  }
  utl::info FLW 100 [format "core port registers: %d, mean clock arrival %.1f ps, %.1f to %.1f ps" \
    [llength $port_pins] [mean_arrival $port_pins ss] {*}[arrival_range $port_pins]]
  foreach group [skew_groups] {
    lassign $group name pin cells enable
    set slacks [group_slacks $cells $enable]
    set shift [skew_shift $slacks]
    set window {-1e9 1e9}
    if {![[[$pin getInst] getMaster] isBlock]} {
      set own {}
      foreach cell $cells {
        set clock "[get_full_name $cell]/CLK"
        if {[dict exists $port_names $clock]} {
          lappend own [get_pins [string map {[ \\[ ] \\]} $clock]]
        }
      }
      set window [port_shift_window $own $port_pins]
      lassign $window lowest highest
      set bounded [expr {max($lowest, min($highest, $shift))}]
      if {$bounded != $shift} {
        utl::info FLW 101 [format "%s: shift %+.1f ps bounded to %+.1f ps by %d port registers" \
          $name $shift $bounded [llength $own]]
        set shift $bounded
      }
    }
    lassign $window lowest highest
    set sta [sta_pin $pin]
    set before [get_property $sta arrival_max_rise]
    set target [expr {$before + $shift}]
    set cell [expr {[[[$pin getInst] getMaster] isBlock] ? "BUFx12f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    set arrival $before
    set changed 0
    set half 10.0
    while {$arrival > $target + $half && [llength [group_delays $name $pin]] && $changed > -24} {
      remove_mux_delay [lindex [group_delays $name $pin] 0]
      incr changed -1
      set arrival [get_property $sta arrival_max_rise]
    }
    while {$arrival < $target - $half && $changed < 24} {
      add_group_delay $name $pin $cell
      incr changed
      set arrival [get_property $sta arrival_max_rise]
    }
    # A delay buffer is a coarse step (about 35 ps for a gate): one that
    # overshoots the port-register window is taken back, or one added.
    if {$arrival - $before > $highest + 1.0 && [llength [group_delays $name $pin]]} {
      remove_mux_delay [lindex [group_delays $name $pin] 0]
      incr changed -1
      set arrival [get_property $sta arrival_max_rise]
    } elseif {$arrival - $before < $lowest - 1.0} {
      add_group_delay $name $pin $cell
      incr changed
      set arrival [get_property $sta arrival_max_rise]
    }
    utl::info FLW 82 [format "%s: setup %.1f launching, %.1f capturing; hold %.1f/%.1f launching, %.1f/%.1f capturing (SS/FF); shift %+.1f ps, %+d delay buffers, clock pin from %.1f to %.1f ps" \
      $name {*}$slacks $shift $changed $before $arrival]
  }
  utl::info FLW 100 [format "core port registers: mean clock arrival %.1f ps, %.1f to %.1f ps after the moves" \
    [mean_arrival $port_pins ss] {*}[arrival_range $port_pins]]
}

# ----------------------------------------------------------------------------
# Crossing balance on extracted wires
# ----------------------------------------------------------------------------

# The clock stage's balance of the aclk mux inputs, for the ECO, where
# parasitics are sign-off's and not estimated again: a net that a delay
# buffer's removal joins keeps its old parasitics, and the arrival may
# then not move. On run N7's second round the gap stayed at -20.9 ps while
# all 13 delay buffers ahead of the aclk input were taken out one by one,
# which put the AXI4-Lite domain some 400 ps early (setup -333 ps, hold
# -216 ps). Here a change that moves the gap by less than 1 ps is undone
# and ends the balance.
proc eco_balance_mux_input {side prefix gap_proc} {
  set half 16.0
  set gap [$gap_proc]
  set changed 0
  while {abs($gap) > $half && abs($changed) < 8} {
    if {$gap > 0} {
      add_mux_delay $side $prefix
      set step 1
    } elseif {[first_mux_delay $side] ne ""} {
      remove_mux_delay [first_mux_delay $side]
      set step -1
    } else {
      break
    }
    set moved [$gap_proc]
    if {abs($moved - $gap) < 1.0} {
      if {$step > 0} {
        remove_mux_delay [first_mux_delay $side]
      } else {
        add_mux_delay $side $prefix
      }
      utl::warn FLW 86 [format "%s: a delay buffer moved the gap by %.1f ps; undone, balance ends at %.1f ps" \
        $prefix [expr {$moved - $gap}] $gap]
      break
    }
    set gap $moved
    incr changed $step
  }
  utl::info FLW 87 [format "%s: %+d delay buffers, gap %.1f ps" $prefix $changed $gap]
}

# In the scan modes the AXI4-Lite domain runs on clk through the test
# clock mux, and its port registers join the core's in one port-skew
# check. Balanced on the crossing registers, whose clk side sits later
# than the core's port registers, run N10's AXI4-Lite address registers
# came out 48 ps after the port-register mean at SS and 55 ps after it at
# TT and FF (limit 50 ps). The scan modes' clock is therefore balanced on
# the two groups of port registers.
proc test_clock_port_gap {} {
  set core_mean [mean_arrival [core_port_register_pins] ss]
  set_case_analysis 1 [get_ports scan_mode]
  set axi [axi_port_register_pins]
  set axi_mean [mean_arrival $axi ss]
  lassign [arrival_range $axi] low high
  set_case_analysis 0 [get_ports scan_mode]
  utl::info FLW 102 [format "scan modes: core port registers at %.1f ps, AXI4-Lite port registers at %.1f ps (%.1f to %.1f ps)" \
    $core_mean $axi_mean $low $high]
  return [expr {$core_mean - $axi_mean}]
}

# ----------------------------------------------------------------------------
# Clock gates with port registers, in the clock tree stage
# ----------------------------------------------------------------------------

# The port registers behind a clock gate, and the core's other port
# registers.
proc gate_port_pins {gate} {
  set others {}
  foreach pin [core_port_register_pins] {
    dict set others [get_full_name $pin] $pin
  }
  set own {}
  foreach name [gated_registers $gate] {
    set clock "[get_full_name [get_cells [string map {[ \\[ ] \\]} $name]]]/CLK"
    if {[dict exists $others $clock]} {
      lappend own [dict get $others $clock]
      dict unset others $clock
    }
  }
  return [list $own [dict values $others]]
}

# How much later than the core's other port registers the tree delivers a
# gate's port registers, at SS.
proc gate_port_gap {own others} {
  return [expr {[mean_arrival $own ss] - [mean_arrival $others ss]}]
}

# The buffers that drive a pin's clock path, nearest first, each with the
# arrival at its output.
proc clock_ancestors {pin} {
  set chain {}
  set net [$pin getNet]
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain [list $inst [get_property [sta_pin $driver] arrival_max_rise]]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# A branch of buffers left without loads is taken out, up to the first
# net that still has one. Returns the number of buffers removed.
proc remove_dead_branch {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

# A clock pin moves to the output net of a buffer higher up the tree, with
# BUFx12f repeaters at most 90 um apart along the way, up or down from the
# buffer and then across. Returns the repeaters added and the length.
proc feed_clock_pin {pin source name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [[$source findITerm Y] getNet]
  remove_dead_branch $old
  lassign [$source getLocation] x0 y0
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
      -location [list $x $y] -buffer_name $name -net_name $name]
    join_region [$block findInst [get_full_name $buffer]]
    incr added
  }
  return [list $added $length]
}

# The tree builder balances a clock gate's clock pin as if it were a
# register, so the gate's own tree comes on top: on run N15 the injection
# gate's 967 port registers arrived 169 ps after the core's other 926 on
# the global route estimate, by a path that ran 100 um west of the gate
# and back, and the ECO, which moves a gate only by its delay buffers,
# found none to take out. Such a gate's clock pin moves to the nearest
# buffer up the tree that is early enough, by the given reserve, and
# delay buffers then bring its port registers level with the others, so
# that the ECO can move the gate either way. A gate whose port registers
# are early gets delay buffers only. The estimator given is rerun after
# each change.
proc feed_port_gates {estimate {reserve 60.0} {per_um 0.3}} {
  set half 16.0
  # The gates are listed first, since a feed removes the buffers that
  # clocked a gate before.
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    lassign [gate_port_pins $gate] own others
    if {![llength $own] || ![llength $others]} {
      continue
    }
    set name [$gate getName]
    set pin [$gate findITerm CLK]
    set before [gate_port_gap $own $others]
    set gap $before
    set fed "its own net"
    set repeaters 0
    set length 0.0
    if {$gap > $half} {
      # The nearest buffer whose arrival, with the wire and repeaters down
      # to the gate priced at per_um, leaves the reserve.
      set target [expr {[get_property [sta_pin $pin] arrival_max_rise] - $gap - $reserve}]
      lassign [$gate getLocation] gx gy
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set chain [clock_ancestors $pin]
      set source {}
      foreach link [lrange $chain 1 end] {
        lassign $link inst arrival
        lassign [$inst getLocation] x y
        set distance [expr {double(abs($x - $gx) + abs($y - $gy)) / $dbu}]
        set source $inst
        if {$arrival + $per_um * $distance <= $target} {
          break
        }
      }
      if {$source eq ""} {
        utl::error FLW 119 "$name: no buffer up its clock path"
      }
      set fed [format "%s (%.1f ps)" [$source getName] [get_property [sta_pin [$source findITerm Y]] arrival_max_rise]]
      lassign [feed_clock_pin $pin $source "[string map {. _} $name]_clock_feed"] repeaters length
      {*}$estimate
      set gap [gate_port_gap $own $others]
    }
    set added 0
    while {$gap < -$half && $added < 24} {
      add_group_delay $name $pin BUFx4_ASAP7_75t_R
      incr added
      {*}$estimate
      set gap [gate_port_gap $own $others]
    }
    utl::info FLW 118 [format "%s: %d port registers %.1f ps after the other %d; clock pin fed from %s through %d repeaters over %.0f um, %d delay buffers, now %.1f ps after them" \
      $name [llength $own] $before [llength $others] $fed $repeaters $length $added $gap]
  }
}
