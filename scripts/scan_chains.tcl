# ============================================================================
# scan_chains.tcl : scan-chain definition traced from a placed layout
# ============================================================================

set def_file $::env(DEF)
set output   $::env(CHAINS)

foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------

# A partition instance counts with the length and inversion of its own chain
# of the same number, from the partition's definition.
set partition_chains {}
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
  set channel [open $::env(PARTITION_CHAINS)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "chain"} {
      dict set partition_chains [lindex $line 1] [list [lindex $line 3] [lindex $line 5]]
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Chain elements that a net reaches through buffers and inverters, each with
# the inversion on the way: flop scan inputs, lockup latches, partition scan
# inputs and scan output ports.
proc chain_loads {net from} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $from} {
        continue
      }
      set inst   [$iterm getInst]
      set pin    [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $inst $inverted $pin]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set flip [regexp {^(INV|CKINV)} $master]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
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

# Walks chain N from scan_in[N]. Returns the elements in order, each as
# {kind name master flops inverted}, where the last two count from scan_in.
proc trace_chain {index} {
  global block partition_chains
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    error "scan_in\[$index\] drives nothing"
  }
  set net [$start getNet]
  set from NULL
  set flops 0
  set inverted 0
  set elements {}
  while {1} {
    set loads [chain_loads $net $from]
    if {[llength $loads] != 1} {
      set where [expr {[llength $elements] ? [lindex $elements end 1] : "scan_in\[$index\]"}]
      error "chain $index reaches [llength $loads] chain elements after $where"
    }
    lassign [lindex $loads 0] kind inst step pin
    set inverted [expr {$inverted ^ $step}]
    switch $kind {
      port {
        if {$inst ne "scan_out\[$index\]"} {
          error "chain $index ends on $inst"
        }
        lappend elements [list port $inst - $flops $inverted]
        return $elements
      }
      flop {
        incr flops
        set inverted [expr {!$inverted}]
        set net [output_net $inst QN]
      }
      latch {
        set net [output_net $inst Q]
      }
      partition {
        if {$pin ne "scan_in\[$index\]"} {
          error "chain $index enters [$inst getName] at $pin"
        }
        if {![dict exists $partition_chains $index]} {
          error "chain $index passes [$inst getName], and PARTITION_CHAINS gives no chain $index"
        }
        lassign [dict get $partition_chains $index] length flip
        incr flops $length
        set inverted [expr {$inverted ^ $flip}]
        set net [output_net $inst "scan_out\[$index\]"]
      }
    }
    lappend elements [list $kind [$inst getName] [[$inst getMaster] getName] $flops $inverted]
    set from $inst
    if {$net eq "NULL"} {
      error "chain $index stops at [$inst getName]"
    }
    if {[llength $elements] > 200000} {
      error "chain $index does not end"
    }
  }
}

# ----------------------------------------------------------------------------
# Definition
# ----------------------------------------------------------------------------

set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    incr chains
  }
}
if {!$chains} {
  error "$def_file has no scan_in port"
}

set channel [open $output w]
puts $channel "# [$block getName] from $def_file"
puts $channel "# chain N length FLOPS inverted 0|1, then elements: kind instance master flops inverted"
set lengths {}
set inversions {}
for {set index 0} {$index < $chains} {incr index} {
  set elements [trace_chain $index]
  lassign [lindex $elements end] -> -> -> length inverted
  lappend lengths $length
  lappend inversions $inverted
  puts $channel "chain $index length $length inverted $inverted"
  foreach element $elements {
    puts $channel "  [join $element { }]"
  }
}
close $channel
puts "scan chains of [$block getName]: $lengths"

# ----------------------------------------------------------------------------
# Testbench header
# ----------------------------------------------------------------------------

if {[info exists ::env(HEADER)]} {
  set channel [open $::env(HEADER) w]
  puts $channel "localparam int CHAINS = $chains;"
  puts $channel "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
  puts $channel "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
  close $channel
}
