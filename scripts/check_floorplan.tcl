# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

set design    $::env(DESIGN_NAME)
set def_file  $::env(PLACED_DEF)
set flow_dir  [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow/$design"}]
set faults    {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL  $text"
}

proc note {text} {
  puts "      $text"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization is cells, taps and macros over the core, in percent.
if {$design eq "ktr_bank"} {
  set utilization       56.0
  set utilization_band  3.0
  set aspect            2.0
  set aspect_band       0.02
  set top_layer         M6
  set supply_layer      M6
  set keep_out          {0.054 0.270}
  set pin_layer         M5
  set pin_sides         {south {*}}
  set unscanned         {}
  set macro_master      fakeram_256x128
} elseif {$design eq "ktr_top"} {
  set top_layer         M7
  set supply_layer      M9
  set keep_out          {0.0 0.0}
  set pin_layer         {}
  set pin_sides {
    south {req* rsp* cpl* clk rst_n}
    west  {inj_* aclk axi_*}
    north {tck tms tdi tdo tdo_en trst_n scan_*}
  }
  set unscanned         {u_tap.* u_core_reset_sync.* u_axi_reset_sync.*}
  set macro_master      ktr_bank
  set channel_limit     10.0
} else {
  error "DESIGN_NAME is ktr_bank or ktr_top, not $design"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tolerance 0.01

puts "Checking $design in $def_file"

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# The signal layers that the flow gives the router, from its own scripts.
set layer_setting {}
foreach script [glob -nocomplain -directory $flow_dir *.tcl] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {-> low high} [regexp -all -inline {set_routing_layers\s+-signal\s+(\w+)-(\w+)} $text] {
    lappend layer_setting $high
  }
}
if {![llength $layer_setting]} {
  fault "the flow in $flow_dir sets no signal routing layers"
}
foreach high [lsort -unique $layer_setting] {
  if {$high ne $top_layer} {
    fault "the flow routes signals up to $high, and the plan allows $top_layer"
  }
}

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]

set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set used [expr {100.0 * $used_area / $core_area}]
note [format "core %.2f x %.2f um, utilization %.1f %%" $core_width $core_height $used]

if {[info exists utilization]} {
  if {abs($used - $utilization) > $utilization_band} {
    fault [format "utilization %.1f %% is outside %.0f +- %.0f %%" $used $utilization $utilization_band]
  }
  set ratio [expr {$core_width / $core_height}]
  if {abs($ratio / $aspect - 1.0) > $aspect_band} {
    fault [format "core is %.3f:1, and the plan has %.0f:1" $ratio $aspect]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] $inst]
  }
}
set macros [lmap entry [lsort -real -index 0 [lsort -real -index 1 $macros]] {lindex $entry 2}]
note "[llength $macros] instances of $macro_master"

# Side of the core that a macro's signal pins face, from the pins' centre.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + [$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]}]
    incr count
  }
  if {!$count} {
    return none
  }
  return [expr {$sum > 0 ? "east" : "west"}]
}

proc same {a b} {
  return [expr {abs($a - $b) < $::tolerance}]
}

if {$design eq "ktr_bank"} {
  # Outer SRAMs flush with the west and east edges, the inner ones back to
  # back in pairs, every pin edge facing a logic column.
  set count [llength $macros]
  if {$count < 2 || $count % 2} {
    fault "the SRAM columns need an even number of macros, found $count"
  }
  for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $macros $i]
    set name [$inst getName]
    set box  [$inst getBBox]
    set want [expr {$i % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
      fault "$name (column $i) is [$inst getOrient], and the plan has $want"
    }
    set side [pin_side $inst]
    set facing [expr {$i % 2 ? "west" : "east"}]
    if {$side ne $facing} {
      fault "$name (column $i) has its pins to the $side, away from its logic column"
    }
    if {[microns [$box yMin]] < [microns [$core yMin]] - $tolerance
        || [microns [$box yMax]] > [microns [$core yMax]] + $tolerance} {
      fault "$name does not stand inside the core height"
    }
    if {$i == 0 && ![same [microns [$box xMin]] [microns [$core xMin]]]} {
      fault "$name is not flush with the west edge of the core"
    }
    if {$i == $count - 1 && ![same [microns [$box xMax]] [microns [$core xMax]]]} {
      fault "$name is not flush with the east edge of the core"
    }
    if {$i % 2 && $i < $count - 1} {
      set next [[lindex $macros [expr {$i + 1}]] getBBox]
      if {![same [microns [$box xMax]] [microns [$next xMin]]]} {
        fault "$name and [[lindex $macros [expr {$i + 1}]] getName] do not stand back to back"
      }
    }
  }
} else {
  # Partitions in two rows of equal count, all R0 with their ports south,
  # the south row on the band and no channel wider than the limit.
  set count [llength $macros]
  set rows {}
  foreach inst $macros {
    dict lappend rows [format %.3f [microns [[$inst getBBox] yMin]]] $inst
    if {[$inst getOrient] ne "R0"} {
      fault "[$inst getName] is [$inst getOrient], and the plan has R0"
    }
  }
  if {[dict size $rows] != 2} {
    fault "the partitions stand in [dict size $rows] rows, and the plan has two"
  } else {
    lassign [lsort -real [dict keys $rows]] south north
    set south_row [dict get $rows $south]
    set north_row [dict get $rows $north]
    set gap [expr {$north - [microns [[[lindex $south_row 0] getBBox] yMax]]}]
    if {$gap > $channel_limit + $tolerance} {
      fault [format "the rows stand %.2f um apart, over %.0f um" $gap $channel_limit]
    }
    foreach row [list $south_row $north_row] {
      set row [lsort -real -index 0 [lmap inst $row {list [microns [[$inst getBBox] xMin]] $inst}]]
      for {set i 1} {$i < [llength $row]} {incr i} {
        set left  [lindex $row [expr {$i - 1}] 1]
        set right [lindex $row $i 1]
        set gap [expr {[microns [[$right getBBox] xMin]] - [microns [[$left getBBox] xMax]]}]
        if {$gap > $channel_limit + $tolerance} {
          fault [format "%s and %s leave a channel of %.2f um" [$left getName] [$right getName] $gap]
        }
      }
    }
    set order [lmap inst [concat $south_row $north_row] {$inst getName}]
    set planned {}
    for {set i 0} {$i < $count} {incr i} {
      lappend planned u_bank$i
    }
    if {[lsort -dictionary [lrange $order 0 [expr {$count / 2 - 1}]]] ne [lrange $planned 0 [expr {$count / 2 - 1}]]} {
      fault "the south row holds [lsort -dictionary [lrange $order 0 [expr {$count / 2 - 1}]]]"
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row and no cell may reach into the keep-out around a macro: one site
# and one row around each SRAM of the partition, and the partition itself at
# the top. Beyond the core edge and against another macro there are no rows.
lassign $keep_out margin_x margin_y
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[microns [$box xMin]] - $margin_x}]
  set x1 [expr {[microns [$box xMax]] + $margin_x}]
  set y0 [expr {[microns [$box yMin]] - $margin_y}]
  set y1 [expr {[microns [$box yMax]] + $margin_y}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[microns [$area xMin]] < $x1 - $tolerance && [microns [$area xMax]] > $x0 + $tolerance
        && [microns [$area yMin]] < $y1 - $tolerance && [microns [$area yMax]] > $y0 + $tolerance} {
      fault "row [$row getName] runs into the keep-out of [$inst getName]"
      break
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set area [$other getBBox]
    if {[microns [$area xMin]] < $x1 - $tolerance && [microns [$area xMax]] > $x0 + $tolerance
        && [microns [$area yMin]] < $y1 - $tolerance && [microns [$area yMax]] > $y0 + $tolerance} {
      fault "[$other getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set sides {}
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
          fault "supply pin $name is on [[$box getTechLayer] getName], above $supply_layer"
        }
      }
    }
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fault "port $name has no pin shape"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    fault "port $name is on $layer, above $top_layer"
  }
  if {$pin_layer ne "" && $layer ne $pin_layer} {
    fault "port $name is on $layer, and the plan has $pin_layer"
  }
  if {[same [microns [$box yMin]] [microns [$die yMin]]]} {
    set side south
  } elseif {[same [microns [$box yMax]] [microns [$die yMax]]]} {
    set side north
  } elseif {[same [microns [$box xMin]] [microns [$die xMin]]]} {
    set side west
  } elseif {[same [microns [$box xMax]] [microns [$die xMax]]]} {
    set side east
  } else {
    set side inside
  }
  set wanted {}
  foreach {edge patterns} $pin_sides {
    if {[matches_any $name $patterns]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    fault "port $name has no planned edge"
  } elseif {$side ne $wanted} {
    fault "port $name is on the $side edge, and the plan has $wanted"
  }
  dict incr sides $side
}
note "ports by edge: $sides"

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# A placed layout holds the supply grid and, at most, early signal wires.
# Both are read from the DEF's own sections.
set text [read [set channel [open $def_file]]]
close $channel
foreach {section limit level} [list SPECIALNETS $supply_layer $supply_level NETS $top_layer $top_level] {
  set start [string first "\n$section " $text]
  set end   [string first "\nEND $section" $text $start]
  if {$start < 0 || $end < 0} {
    continue
  }
  set layers {}
  foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)} [string range $text $start $end]] {
    dict set layers $layer 1
  }
  foreach layer [dict keys $layers] {
    set found [$tech findLayer $layer]
    if {$found ne "NULL" && [$found getRoutingLevel] > $level} {
      fault "[string tolower $section] have wires on $layer, above $limit"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops and clock gates
# ----------------------------------------------------------------------------

set scan_flops  0
set plain_flops {}
set gates       0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![matches_any [$inst getName] $unscanned]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match ICG* $master]} {
    incr gates
  }
}
note "$scan_flops scan flops, $gates clock gates"
if {!$scan_flops} {
  fault "the layout holds no scan flop"
}
if {[llength $plain_flops]} {
  fault "[llength $plain_flops] flops are not scan flops, such as [lrange $plain_flops 0 4]"
}
if {!$gates} {
  fault "the layout holds no clock gate"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chain elements that a net reaches through buffers and inverters: scan
# inputs of flops, lockup latch inputs, partition scan inputs and ports.
proc chain_loads {net from} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $from} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $inst $pin]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Walks chain N from scan_in[N] and returns its elements in order.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    fault "scan_in\[$index\] drives nothing"
    return {}
  }
  set net [$start getNet]
  set from NULL
  set elements {}
  while {1} {
    set loads [chain_loads $net $from]
    if {[llength $loads] != 1} {
      set where [expr {[llength $elements] ? [lindex $elements end] : "scan_in\[$index\]"}]
      fault "chain $index reaches [llength $loads] chain elements after $where"
      return {}
    }
    set load [lindex $loads 0]
    lassign $load kind inst pin
    switch $kind {
      port {
        if {$inst ne "scan_out\[$index\]"} {
          fault "chain $index ends on $inst"
        }
        lappend elements [list port $inst]
        return $elements
      }
      flop {
        lappend elements [list flop [$inst getName] [[$inst getMaster] getName]]
        set net [output_net $inst QN]
      }
      lockup {
        lappend elements [list lockup [$inst getName]]
        set net [output_net $inst Q]
      }
      partition {
        if {$pin ne "scan_in\[$index\]"} {
          fault "chain $index enters [$inst getName] at $pin"
        }
        lappend elements [list partition [$inst getName]]
        set net [output_net $inst "scan_out\[$index\]"]
      }
    }
    set from $inst
    if {$net eq "NULL"} {
      fault "chain $index stops at [$inst getName]"
      return {}
    }
    if {[llength $elements] > 100000} {
      fault "chain $index does not end"
      return {}
    }
  }
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chains != 16} {
  fault "the layout has $chains scan inputs, and the plan has 16 chains"
}

set lengths {}
set chained 0
for {set index 0} {$index < $chains} {incr index} {
  set elements [trace_chain $index]
  if {![llength $elements]} {
    lappend lengths {}
    continue
  }
  set flops [llength [lsearch -all -index 0 $elements flop]]
  incr chained $flops
  set kinds [lmap element $elements {lindex $element 0}]

  if {$design eq "ktr_bank"} {
    if {[lrange $kinds end-1 end] ne {lockup port}} {
      fault "chain $index does not end on a lockup latch before scan_out\[$index\]"
    }
    lappend lengths $flops
    continue
  }

  # The partitions in order straight from scan_in, then the top segment,
  # which ends on one rising-edge top flop before scan_out
  set first [lsearch $kinds partition]
  set last  [lsearch -all $kinds partition]
  set last  [lindex $last end]
  set banks [lmap element [lsearch -all -inline -index 0 $elements partition] {lindex $element 1}]
  set planned [lmap inst $macros {$inst getName}]
  if {$banks ne [lsort -dictionary $planned]} {
    fault "chain $index runs through $banks"
  }
  if {$first != 0} {
    fault "chain $index passes top cells before [lindex $banks 0]"
  }
  if {[lrange $kinds $first $last] ne [lrepeat [llength $banks] partition]} {
    fault "chain $index has top cells between partitions"
  }
  set tail [lrange $elements end-1 end]
  if {[lindex $tail 0 0] ne "flop" || ![string match SDFH* [lindex $tail 0 2]] || $last >= [llength $elements] - 2} {
    fault "chain $index does not end on one rising-edge top flop before scan_out\[$index\]"
  }
  lappend lengths $flops
}
note "chain lengths: $lengths"

if {$chained != $scan_flops} {
  fault "[expr {$scan_flops - $chained}] scan flops are on no chain"
}

# Top chains also hold the partitions' chains, whose lengths the partition
# check writes out.
if {$design eq "ktr_top" && [llength $macros]} {
  if {![info exists ::env(BANK_CHAINS)]} {
    fault "BANK_CHAINS names no file of partition chain lengths, so the block chains cannot be balanced"
  } else {
    set text [read [set channel [open $::env(BANK_CHAINS)]]]
    close $channel
    set totals {}
    foreach own $lengths bank $text {
      lappend totals [expr {$own eq "" ? 0 : $own + [llength $macros] * $bank}]
    }
    set lengths $totals
    note "block chain lengths: $lengths"
  }
}

set counted [lsearch -all -inline -not $lengths {}]
if {[llength $counted] && [tcl::mathfunc::max {*}$counted] - [tcl::mathfunc::min {*}$counted] > 1} {
  fault "chains differ by more than one flop: [tcl::mathfunc::min {*}$counted] to [tcl::mathfunc::max {*}$counted]"
}
if {$design eq "ktr_bank" && [info exists ::env(CHAIN_REPORT)]} {
  set channel [open $::env(CHAIN_REPORT) w]
  puts $channel $lengths
  close $channel
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
  puts "FLOORPLAN FAIL $design: [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN PASS $design"
exit 0
