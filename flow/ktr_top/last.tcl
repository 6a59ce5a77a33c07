# ============================================================================
# last.tcl : ktr_top last violations mended on sign-off's extraction
# ============================================================================

# The second ECO round prices its own new cells and nets by estimate, so
# sign-off's extraction of its result can still show a few misses: run N12
# read -2.1 ps of setup in capture at SS and -4.2 ps of hold at FF, on two
# injection paths, and run N9 three partition pins over their slew limit.
# This step reads that extraction and mends each remaining endpoint with
# the smallest change that holds its place: a larger driver for a
# partition pin over its slew limit, a repeater ahead of a pin that the
# open timer finds within 20 ps of its slew limit, a faster flavour of a
# cell on a path short of setup (same footprint, so no cell moves), and a
# delay cell ahead of an endpoint short of hold where setup allows. Only
# the new and sized cells are legalized, and only their nets are routed
# again.

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/partitions.tcl
source flow/lib/scenes.tcl

read_top_scene_libraries
open_top_layout $::env(INPUT_DB)
load_signoff_scenes $::env(PARASITICS)

proc slack_figures {} {
  return [format "setup %.1f/%.1f, hold %.1f/%.1f/%.1f ps (SS func/capture, FF func/capture/shift)" \
    [worst_at ss max] [worst_at ss_capture max] \
    [worst_at ff min] [worst_at ff_capture min] [worst_at ff_shift min]]
}

proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew]} {
      dict set pins $pin [list $limit $slew]
    }
  }
  return $pins
}

set before [slack_figures]
puts "last: before, $before"
set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set changed {}
set global_started 0
proc start_global {} {
  if {!$::global_started} {
    global_route -start_incremental
    set ::global_started 1
  }
}

# ----------------------------------------------------------------------------
# Drivers of slow partition pins
# ----------------------------------------------------------------------------

# Every net into a north-row pin crosses the south row on M7, and no row
# stands between the band and the pin, so a repeater can't go nearer.
# Where the router detoured through a channel, run N9's net into
# u_bank5/rel_slot[4] had 200 um of wire and 326 ps of slew at sign-off
# against 310 ps, which repair had left. The driver of such a pin goes up
# in size until the slew on the extracted wire is 5 ps inside the limit.
set margin 5.0
set sizes {BUFx12f BUFx16f BUFx24}
set resized {}
dict for {name figures} [slew_violators] {
  lassign $figures limit slew
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  set net [expr {[llength $pin] ? [$block findNet [get_full_name [get_property $pin net]]] : "NULL"}]
  set driver [expr {$net ne "NULL" ? [$net getFirstOutput] : "NULL"}]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    utl::warn FLW 95 [format "%s: %.1f ps against %.1f ps, no lone driver to size" $name $slew $limit]
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx([0-9]+)f?_(ASAP7_75t_[RLS]+)$} $master -> strength flavour]} {
    utl::warn FLW 95 [format "%s: %.1f ps against %.1f ps, driven by %s" $name $slew $limit $master]
    continue
  }
  start_global
  set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  set now $slew
  foreach size $sizes {
    if {[string trimright [string range $size 4 end] f] <= $strength} {
      continue
    }
    replace_cell $cell ${size}_$flavour
    set now [get_property $pin slew_max]
    if {$now <= $limit - $margin} {
      break
    }
  }
  dict set resized [$inst getName] 1
  dict set changed [$inst getName] 1
  utl::info FLW 96 [format "%s: %.1f ps against %.1f ps, driver %s from %s to %s, now %.1f ps" \
    $name $slew $limit [$inst getName] $master [[$inst getMaster] getName] $now]
}

# ----------------------------------------------------------------------------
# Repeaters ahead of pins near their limit on sign-off's timer
# ----------------------------------------------------------------------------

# The open timer's list of pins within 20 ps of their slew limit
# (flow/lib/slew_check.tcl), whose wire slew on a resistive net this tool
# reads far lower: run N13's load_slew24224/A, at the end of 123 um of M2
# and M3 from a BUFx2, read 223 ps here and 350.5 ps at sign-off against
# 320 ps. A repeater halfway along the wire, driving that pin alone, cuts
# the wire in two. Partition pins are left to the driver sizing above.
set repeated 0
set widened 0

# Distance in um from a point to the nearest standard-cell row.
proc row_distance {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best 1e9
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max(0.0, max([$box xMin] / double($dbu) - $x, $x - [$box xMax] / double($dbu)))}]
    set dy [expr {max(0.0, max([$box yMin] / double($dbu) - $y, $y - [$box yMax] / double($dbu)))}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return $best
}

if {[info exists ::env(SLEW_PINS)] && [file exists $::env(SLEW_PINS)]} {
  set channel [open $::env(SLEW_PINS)]
  set listed [split [string trim [read $channel]] \n]
  close $channel
  foreach line $listed {
    if {$line eq ""} {
      continue
    }
    lassign $line name slew limit
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      utl::error FLW 110 "slew list names $name, which is no pin of the layout"
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin name]]

    # The list names an output pin where a driver's own load sets the
    # slew (run N17, load_slew22854/Y at 305.7 ps). A buffer then goes one
    # size up; another cell is left, with a warning.
    if {[get_property $pin direction] eq "output"} {
      set master [[$inst getMaster] getName]
      set stronger ""
      if {[regexp {^BUFx([0-9]+)f?_(ASAP7_75t_[RLS]+)$} $master -> strength flavour]} {
        foreach size {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {
          if {[string trimright [string range $size 4 end] f] > $strength} {
            set stronger ${size}_$flavour
            break
          }
        }
      }
      if {$stronger eq ""} {
        utl::warn FLW 126 "$name: $slew ps on the open timer at an output of $master, not sized"
        continue
      }
      start_global
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $stronger
      dict set resized [$inst getName] 1
      dict set changed [$inst getName] 1
      utl::info FLW 125 "$name: $slew ps on the open timer at an output, $master sized to $stronger"
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::warn FLW 111 "$name: $slew ps against $limit ps, its net has no driving cell"
      continue
    }
    lassign [$driver getAvgXY] ok x0 y0
    lassign [$iterm getAvgXY] ok x1 y1
    set dbu [$block getDbUnitsPerMicron]
    set middle [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    start_global
    if {[row_distance {*}$middle] <= 10.0} {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin \
        -location $middle -buffer_name last_slew -net_name last_slew]
      set buffer_name [get_full_name $buffer]
      join_region [$block findInst $buffer_name]
      dict set changed $buffer_name 1
      incr repeated
      utl::info FLW 112 [format "%s: %s ps on the open timer, over its check at %s ps, repeater %s at %.1f, %.1f um" \
        $name $slew $limit $buffer_name {*}$middle]
      continue
    }

    # No row stands halfway, since the wire crosses the partitions: on run
    # N15 a repeater meant for the middle of 217 um of M7 was legalized
    # beside the driver, and the pin still read 399 ps, 304 ps even behind
    # a BUFx24, since M7's own resistance sets that slew. The pin then gets
    # a BUFx12f beside the driver, and the wire from it the width of the
    # clock trunks.
    if {[$block findNonDefaultRule long_wire] eq "NULL"} {
      create_ndr -name long_wire -width {M4 0.12 M5 0.12 M6 0.16 M7 0.16} -spacing {M4:M7 *2}
    }

    # A partition's output pin has no row beside it, so the BUFx12f was
    # legalized beside the load on run N16, and the partition then drove
    # the same wire with the buffer's larger input at its end (321.8 ps on
    # the open timer, against 306.3 ps before). Such a wire is widened
    # where it stands, and the load's pin is joined to it again, so that
    # the global router takes the net up. Only its M7, the drop over the
    # south row, is widened: widened on M5 as well, the wire broke the
    # spacing to the neighbouring partition pins on run N16 (four router
    # markers).
    if {[[[$driver getInst] getMaster] isBlock]} {
      if {[$block findNonDefaultRule partition_wire] eq "NULL"} {
        create_ndr -name partition_wire -width {M7 0.16} -spacing {M7 *2}
      }
      assign_ndr -ndr partition_wire -net [$net getName]
      $iterm disconnect
      $iterm connect $net
      dict set changed [$inst getName] 1
      incr widened
      utl::info FLW 120 [format "%s: %s ps on the open timer, over its check at %s ps, no row halfway: partition-driven net %s widened" \
        $name $slew $limit [$net getName]]
      continue
    }
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]] \
      -buffer_name last_slew -net_name last_slew]
    set buffer_name [get_full_name $buffer]
    join_region [$block findInst $buffer_name]
    set wide [[[$block findInst $buffer_name] findITerm Y] getNet]
    assign_ndr -ndr long_wire -net [$wide getName]
    dict set changed $buffer_name 1
    incr widened
    utl::info FLW 117 [format "%s: %s ps on the open timer, over its check at %s ps, no row halfway: %s beside the driver, net %s widened" \
      $name $slew $limit $buffer_name [$wide getName]]
  }
}
utl::info FLW 113 "$repeated repeaters ahead of pins near their slew limit, $widened widened wires"

# ----------------------------------------------------------------------------
# Setup: faster flavours on the paths still short
# ----------------------------------------------------------------------------

# A cell of the kit has the same footprint in each of its three flavours,
# so a swap moves nothing and needs no new route. On each path short of
# the margin the cell with the largest stage delay goes one flavour
# faster, as long as every path through it keeps the hold margin, until
# the path meets the margin or has no cell left to swap.
set setup_margin 2.0
set hold_margin 3.0

proc faster_master {master} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return ${stem}SL
  }
  return ""
}

# An endpoint by its name, a cell pin or a port. find_timing_paths stops
# the session on an empty -to, which a port endpoint gave on run N19.
proc endpoint_object {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set pins [get_pins -quiet $escaped]
  if {[llength $pins]} {
    return $pins
  }
  return [get_ports -quiet $escaped]
}

proc worst_path_to {kind scene name} {
  set endpoint [endpoint_object $name]
  if {![llength $endpoint]} {
    return ""
  }
  return [lindex [find_timing_paths -path_delay $kind -corner $scene -to $endpoint] 0]
}

proc short_endpoints {kind scenes margin} {
  set ends {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $kind -corner $scene -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || [lindex [dict get $ends $name] 1] > $slack} {
        dict set ends $name [list $scene $slack]
      }
    }
  }
  return $ends
}

proc path_stages {path} {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell [get_property $pin instance]
      set master [get_property [get_property $cell liberty_cell] name]
      if {![regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL|ktr_bank)} $master]} {
        lappend stages [list [get_full_name $cell] $master [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 2 $stages]
}

# Back-to-back buffers
# A buffer whose only load is another buffer beside it adds a stage where a
# long wire ends and gives no drive: run N18's load_slew20823 (BUFx6f) at the
# end of the 115 um wire from u_bank4/lkp_ready fed only rebuffer5423, 0.5 um
# away, on the paths into the crossbar that missed setup by 1.1 ps. On each
# path short of setup the first buffer of such a pair goes, and the second
# takes its input net, which is routed again.
proc lone_buffer_load {inst} {
  set block [ord::get_db_block]
  set output [lindex [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  set load [[lindex $loads 0] getInst]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_} [[$load getMaster] getName]] || [$load isDoNotTouch]} {
    return ""
  }
  lassign [$inst getLocation] x0 y0
  lassign [$load getLocation] x1 y1
  if {hypot($x1 - $x0, $y1 - $y0) > 3.0 * [$block getDbUnitsPerMicron]} {
    return ""
  }
  return [lindex $loads 0]
}

set bypassed 0
dict for {name figures} [short_endpoints max {ss ss_capture} $setup_margin] {
  lassign $figures scene slack
  set path [worst_path_to max $scene $name]
  if {$path eq ""} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
        || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_} [[$inst getMaster] getName]]} {
      continue
    }
    set load [lone_buffer_load $inst]
    if {$load eq ""} {
      continue
    }
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set input_net [$input getNet]
    set output_net [$load getNet]
    start_global
    $load disconnect
    set buffer_name [$inst getName]
    odb::dbInst_destroy $inst
    $load connect $input_net
    odb::dbNet_destroy $output_net
    dict unset changed $buffer_name
    dict set changed [[$load getInst] getName] 1
    incr bypassed
    utl::info FLW 129 [format "%s (%.1f ps at %s): %s taken out, %s now takes %s" \
      $name $slack $scene $buffer_name [[$load getInst] getName] [$input_net getName]]
    break
  }
}
utl::info FLW 130 "$bypassed buffers that fed a lone buffer beside them taken out"

set swapped 0
set warned {}
foreach pass {1 2 3} {
  set short [short_endpoints max {ss ss_capture} $setup_margin]
  if {![dict size $short]} {
    break
  }
  dict for {name figures} $short {
    lassign $figures scene slack
    set tried {}
    while {$slack < $setup_margin} {
      set path [worst_path_to max $scene $name]
      if {$path eq ""} {
        break
      }
      set slack [get_property $path slack]
      set done 0
      foreach stage [path_stages $path] {
        lassign $stage cell_name master delay
        set faster [faster_master $master]
        if {$faster eq "" || [dict exists $tried $cell_name]} {
          continue
        }
        dict set tried $cell_name 1
        set cell [get_cells [string map {[ \\[ ] \\]} $cell_name]]
        replace_cell $cell $faster
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $output slack_min] < $hold_margin} {
          replace_cell $cell $master
          continue
        }
        utl::info FLW 103 [format "%s (%s, %.1f ps at %s): %s from %s to %s" \
          $name $scene $slack $scene $cell_name $master $faster]
        incr swapped
        set done 1
        break
      }
      if {!$done} {
        if {[dict exists $warned $name]} {
          break
        }
        dict set warned $name 1
        utl::warn FLW 104 [format "%s: %.1f ps of setup at %s left, no cell to swap" $name $slack $scene]
        break
      }
      set path [worst_path_to max $scene $name]
      if {$path eq ""} {
        break
      }
      set slack [get_property $path slack]
    }
  }
}
utl::info FLW 105 "$swapped cells swapped to a faster flavour"

# ----------------------------------------------------------------------------
# Hold: delay cells ahead of the endpoints still short
# ----------------------------------------------------------------------------

# The kit's delay cells, which the platform's pattern bars, serve here as
# in the ECO rounds. Each endpoint short of the hold margin gets one on its
# worst hold path, at the input pin nearest the endpoint whose setup slack
# leaves room for it: on run N12 a delay cell right at the D pin of
# u_inject.frame_header[62] mended hold at FF (-4.2 to +7.7 ps) and broke
# setup at SS there (-12.9 ps), since another input's path to that pin has
# little setup to spare. The cell is the smallest that brings hold to the
# margin with setup at the pin kept at the margin; where none does, the
# largest that setup allows.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set delay_room 25.0
unset_dont_use [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]
set dbu [$block getDbUnitsPerMicron]
set delayed 0

# Input pins on the worst hold path to an endpoint, from the endpoint back.
proc hold_path_inputs {name scene} {
  set path [worst_path_to min $scene $name]
  if {$path eq ""} {
    return {}
  }
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set pins [linsert $pins 0 $pin]
  }
  return $pins
}

dict for {name figures} [short_endpoints min {ff ff_capture ff_shift ss ss_capture} $hold_margin] {
  lassign $figures scene slack
  set endpoint [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $endpoint]} {
    utl::warn FLW 106 [format "%s: %.1f ps of hold at %s, not a cell pin" $name $slack $scene]
    continue
  }
  set pin ""
  set best -1e9
  set best_pin ""
  foreach candidate [hold_path_inputs $name $scene] {
    set room [get_property $candidate slack_max]
    if {$room >= $setup_margin + $delay_room} {
      set pin $candidate
      break
    }
    if {$room > $best} {
      set best $room
      set best_pin $candidate
    }
  }
  if {$pin eq ""} {
    set pin $best_pin
  }
  if {$pin eq ""} {
    utl::warn FLW 106 [format "%s: %.1f ps of hold at %s, no pin on its path" $name $slack $scene]
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [get_property $pin name]]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [expr {[$box yMin] - round(2.0 * $dbu)}]
  } else {
    lassign [$inst getLocation] x y
  }
  start_global
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name last_hold -net_name last_hold]
  set buffer_name [get_full_name $buffer]
  join_region [$block findInst $buffer_name]
  set chosen [lindex $delay_cells 0]
  foreach cell $delay_cells {
    replace_cell $buffer $cell
    if {[get_property $pin slack_max] < $setup_margin} {
      break
    }
    set chosen $cell
    if {[get_property $endpoint slack_min] >= $hold_margin} {
      break
    }
  }
  replace_cell $buffer $chosen
  set hold [get_property $endpoint slack_min]
  set setup [get_property $pin slack_max]
  dict set changed $buffer_name 1
  incr delayed
  utl::info FLW 107 [format "%s: hold %.1f ps at %s, %s ahead of %s, now hold %.1f ps, setup %.1f ps at that pin" \
    $name $slack $scene $chosen [get_full_name $pin] $hold $setup]
  if {$hold < 0.0 || $setup < 0.0} {
    utl::warn FLW 109 "$name: hold or setup still short after its delay cell"
  }
}
set_dont_use [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]
utl::info FLW 108 "$delayed delay cells ahead of endpoints short of hold"

# ----------------------------------------------------------------------------
# Placement and routing of the new and sized cells
# ----------------------------------------------------------------------------

# Only the cells locked here are freed again. Freeing every locked cell
# left run N10's partitions PLACED, and sign-off's legality check failed
# them on padding. Swapped flavours keep their place and their wires.
if {[dict size $changed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]]
        && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted {}
  dict for {name flag} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted [$net getName] 1
      }
    }
  }
  utl::info FLW 97 "[dict size $rerouted] nets of [dict size $changed] new or sized cells are routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [stage_file last drc.rpt] -verbose 1
} else {
  if {$global_started} {
    global_route -end_incremental
  }
  set channel [open [stage_file last drc.rpt] w]
  close $channel
}

set channel [open [stage_file last drc.rpt]]
set left [regexp -all {violation type} [read $channel]]
close $channel
if {$left} {
  utl::error FLW 98 "$left router markers left after routing the new and sized cells"
}

check_supplies 0
save_stage last
write_def [stage_file last def]
puts "last: [dict size $resized] drivers sized, $repeated repeaters, $widened widened wires, $bypassed buffers taken out, $swapped cells swapped, $delayed delay cells added;\
  on the old parasitics $before before and [slack_figures] after,\
  [llength [dict keys [slew_violators]]] slew violations left"
