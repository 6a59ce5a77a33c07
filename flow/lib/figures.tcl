# ============================================================================
# figures.tcl : clock tree, Vt mix and hold buffer figures
# ============================================================================

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc is_clock_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
}

# Every instance pin on the clock network of a port, found by walking from
# the port through buffers, inverters and, unless told otherwise, clock
# gates.
proc clock_network_pins {port {through_gates 1}} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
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
      set master [$inst getMaster]
      if {![is_clock_cell $master]
          || (!$through_gates && [string match ICG* [$master getName]])} {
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

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------

# The worst slew on any pin of the tree over the loaded corners, with the
# latency and skew of each corner beside it.
proc report_clock_tree {port file} {
  set worst 0.0
  set where {}
  foreach iterm [clock_network_pins $port] {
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
  foreach corner [lmap scene [sta::corners] {$scene name}] {
    puts $channel "\n$corner"
    with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
    with_output_to_variable skew {report_clock_skew -corner $corner -digits 1}
    puts $channel "$latency\n$skew"
  }
  close $channel
  puts "clock: $line"
}

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

# SLVT share of the logic instances and hold buffer share of their area.
# Taps, fill and the SRAMs are left out of both.
proc cell_mix {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr count
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $size}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $size}]
    }
  }
  return [format "SLVT %.1f %% of %d instances, hold buffers %.1f %% of %.0f um2" \
    [expr {100.0 * $slvt / $count}] $count [expr {100.0 * $hold_area / $area}] $area]
}
