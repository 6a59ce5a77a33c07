# ============================================================================
# scan.tcl : scan flop swap and chain stitching by placement
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold flavour, under the
# same name, with its enable on scan_en. Until the chains are stitched each
# flop shifts its own output back in, which keeps SI timed and local. Flops
# clocked straight from an excluded clock net, or whose names match an
# excluded pattern, keep their form.
proc swap_scan_flops {scan_enable {excluded_clocks {}} {excluded_names {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    utl::error FLW 30 "no net $scan_enable for the scan enables"
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    if {$scan_master eq "NULL"} {
      utl::error FLW 31 "no scan twin for [$master getName]"
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getName] in $excluded_clocks} {
      continue
    }
    set name [$inst getName]
    if {1 in [lmap pattern $excluded_names {string match $pattern $name}]} {
      continue
    }
    set location [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setOrigin {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_scan_out]
      dict set nets QN $output
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $output
    incr count
  }
  global_connect
  utl::info FLW 32 "$count flops swapped for scan flops"
  return $count
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Orders flops along a serpentine of horizontal bands over the core, west to
# east in even bands and back in odd ones, so that a run of the order covers
# one compact patch.
proc serpentine {flops band_height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band [expr {int($band_height * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    foreach {x y} [$flop getLocation] {}
    set row [expr {($y - [$core yMin]) / $band}]
    set along [expr {$row % 2 ? [$core xMax] - $x : $x - [$core xMin]}]
    lappend keyed [list $row $along [$flop getName] $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $ordered {lindex $entry 3}]
}

# Links flops into a chain behind the given net and returns the net of the
# last scan output.
proc link_chain {flops input} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $input
    set input [[$flop findITerm QN] getNet]
  }
  return $input
}

# A lockup latch, open while its clock is low, so that the next tree's
# first flop holds whatever the skew between the trees.
proc lockup_latch {name clock input output} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $input
  [$latch findITerm Q] connect $output
  return $latch
}

# Puts a new cell on the core's edge nearest a box, for legalization to
# settle.
proc place_near {inst box} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The partition's chains: the serpentine is cut into equal runs, and each
# run ends on a lockup latch that stands at its scan_out port, so the port
# sees a short wire and the long way from the chain is timed over a whole
# cycle. The lengths go to a file for the top's balancing.
proc stitch_scan_chains {chains band_height clock lengths_file} {
  set block [ord::get_db_block]
  set ordered [serpentine [scan_flops] $band_height]
  set total [llength $ordered]
  set clock_net [$block findNet $clock]
  set lengths {}
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set members [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length
    lappend lengths $length

    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last [link_chain $members $input]
    set port [$block findBTerm "scan_out\[$chain\]"]
    remove_drivers [$port getNet]
    set latch [lockup_latch scan_lockup_$chain $clock_net $last [$port getNet]]
    place_near $latch [[lindex [$port getBPins] 0] getBBox]
  }
  global_connect
  set channel [open $lengths_file w]
  puts $channel $lengths
  close $channel
  utl::info FLW 33 "$total scan flops in $chains chains of\
    [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# Takes the tie-off logic off a scan output: the driver goes, and so does
# every cell behind it that then drives nothing.
proc remove_drivers {net} {
  set queue {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getInst]
      $iterm disconnect
    }
  }
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
          set loaded 1
        }
      } else {
        lappend inputs $other
      }
    }
    if {$loaded} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
    }
    foreach input $inputs {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend queue [$iterm getInst]
        }
      }
    }
  }
}
