# ============================================================================
# boundary_paths.tcl : route and slack of each partition's worst boundary path
# ============================================================================
#
# For every partition instance of the routed top, the worst setup path at
# SS out of it and into it (the static test inputs left out), with the
# wire length of the nets along the path, the time at the partition pin
# and the slack. The figures feed the partition budgets of the constraints
# document. Reads INPUT_DB, PARASITICS (a SPEF of the top) and REPORT.

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/partitions.tcl
source flow/lib/scenes.tcl

read_top_scene_libraries
open_top_layout $::env(INPUT_DB)
load_signoff_scenes $::env(PARASITICS)

# Routed length in um of the nets along a path, each net once and whole.
proc path_wire {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  set seen {}
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set dbnet [$block findNet $name]
    if {$dbnet eq "NULL" || [$dbnet getWire] eq "NULL"} {
      utl::error FLW 90 "net $name of a boundary path has no routed wire"
    }
    incr total [[$dbnet getWire] getLength]
  }
  return [expr {double($total) / $dbu}]
}

# Arrival at the partition pin of a path, the clock pin left out.
proc pin_arrival {path macro} {
  set arrival ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[string match "$macro/*" $name] && $name ne "$macro/clk"} {
      set arrival [get_property $point arrival]
    }
  }
  return $arrival
}

set static [get_ports {scan_en scan_mode bist_mode test_mode} -quiet]
set channel [open $::env(REPORT) w]
puts $channel [format "%-8s %-4s %8s %8s %9s %9s  %s" partition side wire_um slack_ps pin_ps end_ps "start -> end"]
set count 0
foreach macro [block_macros] {
  set name [$macro getName]
  foreach side {out in} {
    if {$side eq "out"} {
      set paths [find_timing_paths -path_delay max -corner ss -from [get_cells $name] \
                   -group_path_count 200 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay max -corner ss -to [get_cells $name] \
                   -group_path_count 200 -endpoint_path_count 1]
      set paths [lmap path $paths {
        if {[get_full_name [get_property $path startpoint]] in [lmap port $static {get_full_name $port}]} continue
        set path
      }]
    }
    # Paths come grouped by path group: the worst of all is wanted.
    set paths [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
    set paths [lmap pair [lrange $paths 0 0] {lindex $pair 1}]
    if {![llength $paths]} {
      utl::error FLW 91 "no $side path of $name at SS"
    }
    set path [lindex $paths 0]
    set pin [pin_arrival $path $name]
    if {$pin eq ""} {
      utl::error FLW 92 "the worst $side path of $name crosses none of its pins"
    }
    puts $channel [format "%-8s %-4s %8.0f %8.1f %9.1f %9.1f  %s -> %s" $name $side [path_wire $path] \
      [get_property $path slack] $pin [get_property [lindex [get_property $path points] end] arrival] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr count
  }
}
close $channel
puts "boundary: $count paths written to $::env(REPORT)"
