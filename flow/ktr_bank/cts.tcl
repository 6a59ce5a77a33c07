# ============================================================================
# cts.tcl : ktr_bank clock tree and hold repair
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/ports.tcl
source flow/lib/scan.tcl

read_corner_libraries
open_layout $::env(INPUT_DB)
load_timing {scan_en scan_mode}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The chains were stitched after the ports were buffered, so the scan ports
# meet a flop, a lockup latch or a repair inverter directly.
buffer_bare_ports BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_R {}
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net for the build and
# join the register tree afterwards.
set srams {}
foreach macro [block_macros] {
  set pin [$macro findITerm clk]
  lappend srams $pin
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, about 19 ohm/um against the kit's mean
# figure of 51. The slew aim is the slow corner's, well under the 60 ps
# that sign-off allows at typical.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 20 -max_slew 45 -max_sink_slew 50

# ----------------------------------------------------------------------------
# SRAM clock pins back on the tree
# ----------------------------------------------------------------------------

# Leaf nets, which clock flops, that reach the port through tree buffers
# alone, never through a clock gate, since a gated leaf would stop the SRAM
# between reads.
proc free_leaf_nets {port} {
  set leaves {}
  foreach iterm [clock_network_pins $port 0] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || ![string match SDFH* [$master getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {[is_clock_cell [[[$net getFirstOutput] getInst] getMaster]]} {
      dict set leaves [$net getName] $net
    }
  }
  return $leaves
}

# The free leaf net whose driver stands nearest to a pin.
proc nearest_free_leaf {pin leaves} {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set distance {}
  dict for {name net} $leaves {
    foreach {dx dy} [[[$net getFirstOutput] getInst] getLocation] {}
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best $net
    }
  }
  return $best
}

# Each SRAM gets a strong buffer of its own beside its clock pin, fed from
# the nearest leaf driver that no clock gate stands behind, so that the
# leaf carries no 25 fF pin at its far end. The SRAM is then clocked one
# buffer after the flops, which also serves its 50 ps of hold. Column C has
# few free leaves, so a branch longer than 40 um gets a second buffer
# halfway.
proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc hang_on_tree {pin leaf name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] getWidth]
  set macro [[$pin getInst] getBBox]
  set box [$pin getBBox]
  if {[$box xMin] + [$box xMax] > [$macro xMin] + [$macro xMax]} {
    set x [expr {[$macro xMax] + 3 * $width}]
  } else {
    set x [expr {[$macro xMin] - 4 * $width}]
  }
  set y [$box yMin]

  foreach {leaf_x leaf_y} [[[$leaf getFirstOutput] getInst] getLocation] {}
  if {abs($leaf_x - $x) + abs($leaf_y - $y) > 40 * $dbu} {
    set leaf [clock_buffer ${name}_half $leaf \
      [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]]
  }
  $pin connect [clock_buffer $name $leaf $x $y]
}

set leaves [free_leaf_nets clk]
set index 0
foreach pin $srams {
  set leaf [nearest_free_leaf $pin $leaves]
  hang_on_tree $pin $leaf sram_clock_$index
  utl::info FLW 50 "[[$pin getInst] getName] clocked beside [$leaf getName]"
  incr index
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The tree builder moves the clock gates, by 17 um at the median and up to
# 110 um, and the enable tree built at placement still reaches where they
# stood. It is built again where they now stand.
rebuild_enable_tree scan_en {32 16}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------

load_tree_timing
estimate_parasitics -placement
repair_clock_nets

# Hold is repaired at SS and FF together. The margin covers the step from
# estimated to extracted wires.
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree clk [stage_file cts clock.rpt]
check_supplies 0
report_stage cts
puts "cts: hold at SS [format %.1f [corner_slack ss min]], at FF [format %.1f [corner_slack ff min]], [cell_mix]"

save_stage cts
