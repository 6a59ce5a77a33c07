# ============================================================================
# slew.tcl : ktr_top drivers of slow partition pins sized up
# ============================================================================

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
puts "slew: before, $before"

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
set block [ord::get_db_block]
set resized {}
set global_started 0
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
  if {!$global_started} {
    global_route -start_incremental
    set global_started 1
  }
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
  utl::info FLW 96 [format "%s: %.1f ps against %.1f ps, driver %s from %s to %s, now %.1f ps" \
    $name $slew $limit [$inst getName] $master [[$inst getMaster] getName] $now]
}

# ----------------------------------------------------------------------------
# Placement and routing of the sized drivers
# ----------------------------------------------------------------------------

# Only the cells locked here are freed again. Freeing every locked cell
# left run N10's partitions PLACED, and sign-off's legality check failed
# them on padding.
if {[dict size $resized]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted 0
  dict for {name flag} $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  utl::info FLW 97 "$rerouted nets of [dict size $resized] sized drivers are routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [stage_file slew drc.rpt] -verbose 1
} else {
  set channel [open [stage_file slew drc.rpt] w]
  close $channel
}

set channel [open [stage_file slew drc.rpt]]
set left [regexp -all {violation type} [read $channel]]
close $channel
if {$left} {
  utl::error FLW 98 "$left router markers left after routing the sized drivers"
}

check_supplies 0
save_stage slew
write_def [stage_file slew def]
puts "slew: [dict size $resized] drivers sized, on the old parasitics $before before and\
  [slack_figures] after, [llength [dict keys [slew_violators]]] slew violations left"
