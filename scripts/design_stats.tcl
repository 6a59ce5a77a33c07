# ============================================================================
# design_stats.tcl : Vt mix, hold buffers, utilization and scan targets
# ============================================================================

set design   $::env(DESIGN_NAME)
set def_file $::env(DEF)
set chains   $::env(CHAINS)
set misses   {}

proc miss {text} {
  lappend ::misses $text
  puts [format "%-6s %s" MISS $text]
}

proc met {text} {
  puts [format "%-6s %s" met $text]
}

proc note {text} {
  puts [format "%-6s %s" "" $text]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set slvt_limit        28.0
set hold_limit        10.0
set scan_wire_limit   5.0
set chain_count       16
set chain_spread      1

# The partition's outline was sized for 56 % of cells, taps and macros over
# the core, and the floorplan check holds it to 3 points around that.
set utilization_plan  [dict create ktr_bank 56.0]
set utilization_band  3.0

# Hold repair names its buffers hold<N>, and keeps them there through the
# later sizing and placement.
set hold_pattern      {^hold[0-9]+$}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "$design from $def_file"

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Cells with signal pins are logic; taps, end caps, fill and decaps carry
# supply pins alone.
proc logic_cell {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Vt mix and hold buffers
# ----------------------------------------------------------------------------

# Utilization counts logic cells, taps and macros, as the floorplan does,
# and leaves out fill and decaps.
set logic_cells 0
set slvt_cells  0
set cell_area   0.0
set hold_cells  0
set hold_area   0.0
set covered     0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set covered [expr {$covered + [area $master]}]
  }
  if {[$master isBlock] || ![logic_cell $master]} {
    continue
  }
  set covered [expr {$covered + [area $master]}]
  incr logic_cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + [area $master]}]
  }
}
if {!$logic_cells} {
  error "$def_file holds no logic cell"
}

set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
set text [format "SLVT %.1f %% of %d logic instances (%d), limit %.0f %%" \
  $slvt_share $logic_cells $slvt_cells $slvt_limit]
if {$slvt_share > $slvt_limit} {
  miss $text
} else {
  met $text
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set text [format "hold buffers %.2f %% of %.0f um2 cell area (%d buffers, %.1f um2), limit under %.0f %%" \
  $hold_share $cell_area $hold_cells $hold_area $hold_limit]
if {$hold_share >= $hold_limit} {
  miss $text
} else {
  met $text
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The plan's 56 % is a starting figure, so it holds a placed partition. A
# routed one also carries the tree, hold and repair buffers, and its figure
# is only reported.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $covered / $core_area}]
set text [format "utilization %.1f %% of %.0f um2 core" $utilization $core_area]
if {[dict exists $utilization_plan $design] && !$routed} {
  set plan [dict get $utilization_plan $design]
  append text [format ", plan %.0f %% within %.0f points" $plan $utilization_band]
  if {abs($utilization - $plan) > $utilization_band} {
    miss $text
  } else {
    met $text
  }
} elseif {$routed} {
  note "$text, routed, no target"
} else {
  note "$text, no target at this level"
}

# ----------------------------------------------------------------------------
# Chain balance
# ----------------------------------------------------------------------------

# The definition's lengths count every flop on the way from scan_in to
# scan_out, partition chains included.
set lengths {}
set channel [open $chains]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "chain"} {
    lappend lengths [lindex $line 3]
  }
}
close $channel
if {[llength $lengths] != $chain_count} {
  miss "$chains defines [llength $lengths] chains, and the plan has $chain_count"
} elseif {![llength $lengths]} {
  miss "$chains defines no chain"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set text "chains of $shortest to $longest flops, spread limit $chain_spread"
  if {$longest - $shortest > $chain_spread} {
    set long {}
    for {set index 0} {$index < [llength $lengths]} {incr index} {
      if {[lindex $lengths $index] - $shortest > $chain_spread} {
        lappend long "$index ([lindex $lengths $index])"
      }
    }
    miss "$text: [join $long {, }]"
  } else {
    met $text
  }
}

# ----------------------------------------------------------------------------
# Scan wire share
# ----------------------------------------------------------------------------

# Scan nets are the chain links (scan inputs, lockup latches, partition scan
# pins and scan ports) and the scan enable tree, with any buffers between.
# A link from a flop output that also feeds logic counts with the share of
# its length that the scan pin adds to the net's bounding box.
proc pin_kind {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [string match SDF* $master]} {
    return scan
  }
  if {$pin eq "SE" && [regexp {^(SDF|ICG)} $master]} {
    return scan
  }
  if {$pin eq "D" && [string match scan_lockup* [$inst getName]]} {
    return scan
  }
  if {[[$inst getMaster] isBlock] && [regexp {^scan_(in|out|en)} $pin]} {
    return scan
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return buffer
  }
  return logic
}

proc pin_point {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] ok x y
  } else {
    lassign [$object getAvgXY] ok x y
  }
  if {!$ok} {
    return {}
  }
  return [list $x $y]
}

proc bounding_length {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# Net length: routed where the DEF holds wires, from the router's own
# report of the detailed wires, else the bounding box of the pins.
set routed_length {}
if {$routed} {
  set report [file tempfile report_path]
  close $report
  suppress_message GRT 239
  report_wire_length -net [get_nets *] -detailed_route -file $report_path
  set report [open $report_path]
  foreach line [lrange [split [read $report] \n] 1 end] {
    if {[llength $line] >= 3} {
      dict set routed_length [lindex $line 1] [lindex $line 2]
    }
  }
  close $report
  file delete $report_path
}

proc net_length {net} {
  if {$::routed} {
    set name [$net getName]
    return [expr {[dict exists $::routed_length $name] ? [dict get $::routed_length $name] : 0.0}]
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend points [pin_point $bterm]
  }
  return [bounding_length [lsearch -all -inline -not $points {}]]
}

# Nets whose sinks are all scan pins, or buffers of such nets, are scan
# nets outright. Buffers are settled from the chain ends backwards.
set scan_net {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out|en)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    dict set scan_net [[$bterm getNet] getName] 1
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[dict exists $scan_net [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sinks 0
    set scan_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      set kind [pin_kind $iterm]
      if {$kind eq "scan"} {
        incr scan_sinks
      } elseif {$kind eq "buffer"} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"
              && [dict exists $scan_net [[$out getNet] getName]]} {
            incr scan_sinks
            break
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr sinks
      }
    }
    if {$sinks && $scan_sinks == $sinks} {
      dict set scan_net [$net getName] 1
      set changed 1
    }
  }
}

# The enable tree is what scan_en reaches through buffers.
set enable_net {}
set port [$block findBTerm scan_en]
set queue [expr {$port ne "NULL" && [$port getNet] ne "NULL" ? [list [$port getNet]] : {}}]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $enable_net [$net getName]]} {
    continue
  }
  dict set enable_net [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [pin_kind $iterm] eq "buffer"} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}

set unwired 0
set total_length 0.0
set enable_length 0.0
set scan_length  0.0
set shared_length 0.0
set shared_nets  0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set length [net_length $net]
  set total_length [expr {$total_length + $length}]
  if {$routed && $length == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
  if {[dict exists $enable_net [$net getName]]} {
    set enable_length [expr {$enable_length + $length}]
    continue
  }
  if {[dict exists $scan_net [$net getName]]} {
    set scan_length [expr {$scan_length + $length}]
    continue
  }

  # Shared links
  set all {}
  set functional {}
  set scan_pins 0
  foreach iterm [$net getITerms] {
    set point [pin_point $iterm]
    if {$point eq ""} {
      continue
    }
    lappend all $point
    if {[$iterm isInputSignal] && [pin_kind $iterm] eq "scan"} {
      incr scan_pins
    } else {
      lappend functional $point
    }
  }
  foreach bterm [$net getBTerms] {
    set point [pin_point $bterm]
    if {$point ne ""} {
      lappend all $point
      lappend functional $point
    }
  }
  if {!$scan_pins} {
    continue
  }
  set with    [bounding_length $all]
  set without [bounding_length $functional]
  if {$with > 0} {
    set added [expr {$length * max(0.0, 1.0 - $without / $with)}]
    set shared_length [expr {$shared_length + $added}]
    incr shared_nets
  }
}

set scan_total [expr {$enable_length + $scan_length + $shared_length}]
set scan_share [expr {$total_length > 0 ? 100.0 * $scan_total / $total_length : 0.0}]
set basis [expr {$routed ? "routed" : "bounding-box estimate, unrouted"}]
set text [format "scan wires %.2f %% of %.0f um signal wire (%s), limit %.0f %%" \
  $scan_share $total_length $basis $scan_wire_limit]
note [format "enable tree %.0f um on %d nets, chain links %.0f um, added to %d shared links %.0f um" \
  $enable_length [dict size $enable_net] $scan_length $shared_nets $shared_length]
if {$unwired} {
  note "$unwired nets of two or more pins have no detailed wires and count as zero"
}
if {$total_length <= 0} {
  miss "no signal wire length in $def_file"
} elseif {$scan_share > $scan_wire_limit} {
  miss $text
} else {
  met $text
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $misses]} {
  puts "STATS FAIL $design: [llength $misses] misses"
  exit 1
}
puts "STATS PASS $design"
exit 0
