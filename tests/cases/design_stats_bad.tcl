# ============================================================================
# design_stats_bad.tcl : partition layout that misses every statistics target
# ============================================================================

# Reads a partition layout and writes an unrouted copy with two in five
# logic cells turned SLVT, hold buffers of a fifth of the cell area added,
# the scan inputs shuffled across the core, and a chain definition with
# chain 3 three flops longer.

foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
expr {srand(11)}

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------------
# SLVT
# ----------------------------------------------------------------------------

set cell_area 0.0
set turned 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  incr index
  if {$index % 5 >= 2 || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    continue
  }
  set slvt [$db findMaster ${stem}SL]
  if {$slvt ne "NULL"} {
    $inst swapMaster $slvt
    incr turned
  }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set core   [$block getCoreArea]
set added  0.0
set count  0
while {$added < 0.2 * $cell_area} {
  set inst [odb::dbInst_create $block $buffer hold[expr {900000 + $count}]]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set added [expr {$added + [area $buffer]}]
  incr count
}

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

set inputs {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend inputs [list [expr {rand()}] $iterm [$iterm getNet]]
    }
  }
}
set nets [lmap entry [lsort -real -index 0 $inputs] {lindex $entry 2}]
foreach entry $inputs net $nets {
  set iterm [lindex $entry 1]
  $iterm disconnect
  $iterm connect $net
}

# Without wires the lengths come from placement, where the shuffle shows.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

write_def $::env(BAD_DEF)
puts "$turned cells turned SLVT, $count hold buffers added, [llength $inputs] scan inputs shuffled"

# ----------------------------------------------------------------------------
# Chain definition
# ----------------------------------------------------------------------------

set channel [open $::env(CHAINS)]
set text [read $channel]
close $channel
set output [open $::env(BAD_CHAINS) w]
foreach line [split [string trimright $text] \n] {
  if {[lindex $line 0] eq "chain" && [lindex $line 1] == 3} {
    set line "chain 3 length [expr {[lindex $line 3] + 3}] inverted [lindex $line 5]"
  }
  puts $output $line
}
close $output
