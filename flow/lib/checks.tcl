# ============================================================================
# checks.tcl : macro legality and supply connection checks
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros in the order of their instance names, g_macro[2] before g_macro[10].
proc block_macros {} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Every macro must be fixed inside the core, on the manufacturing grid and
# clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros [block_macros]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {x y} [$macro getOrigin] {}
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 10 "illegal macros:\n[join $faults \n]"
  }
  utl::info FLW 11 "[llength $macros] macros are legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net of its own
# kind, and each supply net must form one connected grid. Until the cells
# are legal the grid is checked without them.
proc check_supplies {unplaced} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 20 "[llength $faults] supply pins are unconnected, such as\
      [join [lrange $faults 0 9] {, }]"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {$unplaced} {
        check_power_grid -net [$net getName] -floorplanning
      } else {
        check_power_grid -net [$net getName]
      }
    }
  }
}
