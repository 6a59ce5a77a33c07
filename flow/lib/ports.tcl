# ============================================================================
# ports.tcl : buffers on ports that still meet logic
# ============================================================================

# A port is bare when its net joins anything but exactly one buffer, as
# the scan ports are once the chains are stitched and repaired.
proc bare_ports {excluded} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $excluded || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    if {[llength $iterms] == 1
        && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    lappend bare $bterm
  }
  return $bare
}

# Puts a buffer between a port and its logic, in the row next to the pin,
# and keeps it from later repairs.
proc buffer_port {bterm master name} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set inner_net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }

  set buffer [odb::dbInst_create $block $master $name]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }

  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffer
}

proc buffer_bare_ports {input_master output_master excluded} {
  set db [ord::get_db]
  set count 0
  foreach bterm [bare_ports $excluded] {
    set master [expr {[$bterm getIoType] eq "INPUT" ? $input_master : $output_master}]
    buffer_port $bterm [$db findMaster $master] port_buffer_$count
    incr count
  }
  global_connect
  utl::info FLW 70 "$count bare ports buffered"
}
