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

# Bounding box of the pins on a flop's output net, scan inputs left out, in
# database units.
proc functional_box {flop} {
  set output [$flop findITerm QN]
  lassign [$output getAvgXY] ok x0 y0
  set box [list $x0 $y0 $x0 $y0]
  foreach iterm [[$output getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      set box [extend_box $box $x $y]
    }
  }
  foreach bterm [[$output getNet] getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      set box [extend_box $box $x $y]
    }
  }
  return $box
}

proc extend_box {box x y} {
  lassign $box x0 y0 x1 y1
  return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

proc box_distance {box point} {
  lassign $box x0 y0 x1 y1
  lassign $point x y
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

# Orders the flops of one chain as an open path from the scan input to the
# lockup latch. A link from flop a to flop b costs what b's scan input adds
# to the half-perimeter of a's output net, which is nothing inside the box
# of its functional pins. Most links tie at zero, so the distance from a's
# output to b's scan input is added at a thirty-second of the weight to
# keep the chain compact where the boxes leave it free.
proc order_chain {boxes points outputs start end} {
  set count [llength $points]
  set first $count
  set last  [expr {$count + 1}]
  lappend boxes   [list {*}$start {*}$start] [list {*}$end {*}$end]
  lappend points  $start $end
  lappend outputs $start $end

  # Link costs
  set cost {}
  set ranked {}
  foreach box $boxes output $outputs {
    lassign $box x0 y0 x1 y1
    lassign $output ox oy
    set row {}
    foreach point $points {
      lassign $point x y
      lappend row [expr {32 * (max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1))
                         + abs($x - $ox) + abs($y - $oy)}]
    }
    lappend cost $row
    lappend ranked [lsearch -all -inline -not -regexp [lsort -integer -indices $row] "^($first|$last)\$"]
  }

  # Nearest neighbour
  set path [list $first]
  set free [lrepeat $count 1]
  set node $first
  for {set step 0} {$step < $count} {incr step} {
    foreach next [lindex $ranked $node] {
      if {[lindex $free $next]} {
        break
      }
    }
    lset free $next 0
    lappend path $next
    set node $next
  }
  lappend path $last

  # Candidate lists
  set width 80
  set successors {}
  foreach order $ranked {
    lappend successors [lrange $order 0 $width]
  }
  set predecessors {}
  for {set node 0} {$node < $count + 2} {incr node} {
    set column [lmap row $cost {lindex $row $node}]
    lappend predecessors [lrange [lsearch -all -inline -not -regexp [lsort -integer -indices $column] "^$last\$"] 0 $width]
  }

  # Improvement
  set size [llength $path]
  for {set round 0} {$round < 50} {incr round} {
    set gain 0
    lassign [path_sums $cost $path] forward backward position

    # 2-opt moves
    for {set i 1} {$i < $size - 1} {incr i} {
      set before [lindex $path [expr {$i - 1}]]
      set head   [lindex $path $i]
      foreach node [lindex $successors $before] {
        set j [lindex $position $node]
        if {$j <= $i || $j >= $size - 1} {
          continue
        }
        set after [lindex $path [expr {$j + 1}]]
        set delta [expr {[lindex $cost $before $node] + [lindex $cost $head $after]
                         + [lindex $backward $j] - [lindex $backward $i]
                         - [lindex $cost $before $head] - [lindex $cost $node $after]
                         - [lindex $forward $j] + [lindex $forward $i]}]
        if {$delta < 0} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] \
            [lrange $path [expr {$j + 1}] end]]
          lassign [path_sums $cost $path] forward backward position
          incr gain [expr {-$delta}]
          set head [lindex $path $i]
        }
      }
    }

    # Or-opt moves
    for {set span 1} {$span <= 3} {incr span} {
      for {set i 1} {$i + $span < $size} {incr i} {
        set tail [expr {$i + $span - 1}]
        set before [lindex $path [expr {$i - 1}]]
        set head   [lindex $path $i]
        set end_node [lindex $path $tail]
        set after  [lindex $path [expr {$tail + 1}]]
        set removed [expr {[lindex $cost $before $head] + [lindex $cost $end_node $after]
                           - [lindex $cost $before $after]}]
        set places {}
        foreach node [lindex $successors $end_node] {
          lappend places [expr {[lindex $position $node] - 1}]
        }
        foreach node [lindex $predecessors $head] {
          lappend places [lindex $position $node]
        }
        foreach k $places {
          if {$k >= $i - 1 && $k <= $tail || $k >= $size - 1} {
            continue
          }
          set previous [lindex $path $k]
          set node [lindex $path [expr {$k + 1}]]
          set delta [expr {[lindex $cost $previous $head] + [lindex $cost $end_node $node]
                           - [lindex $cost $previous $node] - $removed}]
          if {$delta < 0} {
            set segment [lrange $path $i $tail]
            set rest [lreplace $path $i $tail]
            set at [expr {$k < $i ? $k + 1 : $k + 1 - $span}]
            set path [linsert $rest $at {*}$segment]
            lassign [path_sums $cost $path] forward backward position
            incr gain [expr {-$delta}]
            break
          }
        }
      }
    }
    if {!$gain} {
      break
    }
  }
  return [lrange $path 1 end-1]
}

# Running sums of the link costs along a path and back against it, and each
# node's position. The costs are not symmetric, so a reversed run of the
# path is priced from the backward sums.
proc path_sums {cost path} {
  set forward {0}
  set backward {0}
  set position [lrepeat [llength $path] 0]
  set total 0
  set reverse 0
  set previous [lindex $path 0]
  set index 0
  foreach node [lrange $path 1 end] {
    incr total [lindex $cost $previous $node]
    incr reverse [lindex $cost $node $previous]
    lappend forward $total
    lappend backward $reverse
    lset position $previous $index
    incr index
    set previous $node
  }
  lset position $previous $index
  return [list $forward $backward $position]
}

# Orders flops as an open path between two points, in database units.
proc order_flops {flops start end} {
  if {![llength $flops]} {
    return {}
  }
  set boxes   [lmap flop $flops {functional_box $flop}]
  set points  [lmap flop $flops {pin_point [$flop findITerm SI]}]
  set outputs [lmap flop $flops {pin_point [$flop findITerm QN]}]
  set order [order_chain $boxes $points $outputs $start $end]
  return [lmap index $order {lindex $flops $index}]
}

# The partition's chains all start and end at the scan ports, so each takes
# a wedge of the core as seen from the ports and runs out along one side of
# it and back along the other, without an empty trip to a distant patch.
# Wedges are cut to equal counts by angle, west to east, and go to the
# chains in the order of their ports along the edge. Each chain ends on a
# lockup latch that stands at its scan_out port, so the port sees a short
# wire and the long way from the chain is timed over a whole cycle. The
# lengths go to a file for the top's balancing.
proc stitch_scan_chains {chains clock lengths_file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set flops [scan_flops]
  set total [llength $flops]

  # Scan ports
  set ports {}
  set centre_x 0.0
  set centre_y 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set input  [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    lassign [$input getFirstPinLocation] ok in_x in_y
    lassign [$output getFirstPinLocation] ok out_x out_y
    lappend ports [list $chain [expr {$in_x + $out_x}]]
    set centre_x [expr {$centre_x + ($in_x + $out_x) / 2.0 / $chains}]
    set centre_y [expr {$centre_y + ($in_y + $out_y) / 2.0 / $chains}]
  }

  # Wedges
  set keyed {}
  foreach flop $flops {
    lassign [pin_point [$flop findITerm SI]] x y
    lappend keyed [list [expr {atan2($y - $centre_y, $x - $centre_x)}] [$flop getName] $flop]
  }
  set by_angle [lmap entry [lsort -real -decreasing -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]

  set lengths [lrepeat $chains 0]
  set added 0
  set next 0
  foreach entry [lsort -integer -index 1 $ports] {
    set chain [lindex $entry 0]
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    lset lengths $chain $length
    set members [lrange $by_angle $next [expr {$next + $length - 1}]]
    incr next $length

    # Order and links
    set boxes   [lmap flop $members {functional_box $flop}]
    set points  [lmap flop $members {pin_point [$flop findITerm SI]}]
    set outputs [lmap flop $members {pin_point [$flop findITerm QN]}]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set port  [$block findBTerm "scan_out\[$chain\]"]
    lassign [$input getFirstPinLocation] ok in_x in_y
    lassign [$port getFirstPinLocation] ok out_x out_y
    set start [list $in_x $in_y]
    set end   [list $out_x [expr {max($out_y, [$core yMin])}]]
    set order [order_chain $boxes $points $outputs $start $end]
    set members [lmap index $order {lindex $members $index}]
    set last [link_chain $members [$input getNet]]

    # Lockup latch
    remove_drivers [$port getNet]
    set latch [lockup_latch scan_lockup_$chain [$block findNet $clock] $last [$port getNet]]
    place_near $latch [[lindex [$port getBPins] 0] getBBox]

    # Added length
    set ends [concat [list [list {*}$start {*}$start]] [lmap index $order {lindex $boxes $index}]]
    foreach box $ends point [concat [lmap index $order {lindex $points $index}] [list $end]] {
      set added [expr {$added + [box_distance $box $point]}]
    }
  }
  global_connect
  set channel [open $lengths_file w]
  puts $channel $lengths
  close $channel
  utl::info FLW 33 [format "%d scan flops in %d chains of %d to %d, links add %.0f um of\
    bounding box" $total $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [expr {double($added) / [$block getDbUnitsPerMicron]}]]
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

# ----------------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------------

# Splits loads, each a list of iterm, x and y, into groups of at most size
# loads by halving along the longer side.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {int(ceil([llength $loads] / double($size)))}]
  set cut [expr {int(round([llength $loads] * ($groups / 2) / double($groups)))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_loads [lrange $sorted $cut end] $size]]
}

# Buffers behind the root net, by location: each group of loads gets a
# buffer at its median point, and so does each group of those buffers.
proc buffer_loads {root loads sizes master prefix} {
  set block [ord::get_db_block]
  set index 0
  foreach size $sizes {
    set level {}
    foreach group [split_loads $loads $size] {
      if {![llength $group]} {
        continue
      }
      set xs [lsort -integer [lmap load $group {lindex $load 1}]]
      set ys [lsort -integer [lmap load $group {lindex $load 2}]]
      set x [lindex $xs [expr {[llength $xs] / 2}]]
      set y [lindex $ys [expr {[llength $ys] / 2}]]
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
      set net [odb::dbNet_create $block ${prefix}_$index]
      incr index
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      foreach load $group {
        [lindex $load 0] connect $net
      }
      lappend level [list [$buffer findITerm A] $x $y]
    }
    set loads $level
  }
  foreach load $loads {
    [lindex $load 0] connect $root
  }
  return $index
}

# Synthesis buffers scan_en by fanout alone, so its leaf nets span the
# core, and routed they made up most of the scan wire. The tree behind the
# port's buffer is taken apart and built again by location, with loads
# that saw the enable inverted kept behind one inverter of their own.
# Timing-driven placement adds clock inverters (CKINVDC) to the tree, so
# every buffer and inverter family is taken apart, or the loads behind
# those inverters keep their fanout buffering.
proc rebuild_enable_tree {port sizes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # The tree hangs behind the port's buffer, or behind the port itself
  # where the port has more than that one load.
  set port_net [[$block findBTerm $port] getNet]
  set root $port_net
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads [$iterm getInst]
    }
  }
  if {[llength $port_loads] == 1 && [string match BUF* [[[lindex $port_loads 0] getMaster] getName]]} {
    set root [[[lindex $port_loads 0] findITerm Y] getNet]
  }

  # Tree and loads
  set queue [list [list $root 0]]
  set loads [dict create 0 {} 1 {}]
  set tree {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
        lappend tree $inst
        set polarity [expr {[regexp {^(CK)?INV} $name] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $polarity]
          }
        }
      } else {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [$inst getLocation] x y
        }
        dict lappend loads $inverted [list $iterm $x $y]
      }
    }
  }

  # Old tree
  dict for {inverted group} $loads {
    foreach load $group {
      [lindex $load 0] disconnect
    }
  }
  # Nets go only once every cell of the old tree has gone, since a net left
  # behind would take the name of one in the new tree.
  set nets {}
  foreach inst $tree {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {$net ne $root && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }

  # New tree
  set buffer [$db findMaster BUFx4f_ASAP7_75t_R]
  set placed [buffer_loads $root [dict get $loads 0] $sizes $buffer scan_enable]
  if {[llength [dict get $loads 1]]} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_R] scan_enable_invert]
    set inverted [odb::dbNet_create $block scan_enable_inverted]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted
    lassign [lindex [dict get $loads 1] 0] - x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    incr placed [buffer_loads $inverted [dict get $loads 1] $sizes $buffer scan_enable_low]
  }
  global_connect
  utl::info FLW 37 "enable tree: [llength $tree] cells removed, $placed placed for\
    [llength [dict get $loads 0]] loads and [llength [dict get $loads 1]] inverted ones"
}
