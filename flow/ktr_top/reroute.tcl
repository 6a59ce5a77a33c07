# ============================================================================
# reroute.tcl : ktr_top nets of router markers that the ECO left
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/partitions.tcl

read_top_corner_libraries
open_top_layout $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Markers left by the ECO
# ----------------------------------------------------------------------------

# On run N3 both ECO rounds left 16 markers on M5 at the clock pins of
# u_bank4 to u_bank7, where the widened clock wire met the pin between its
# neighbours, and further router calls did not move them. The nets of each
# marker lose their wires and any non-default rule, and are routed again.
set channel [open $::env(MARKERS)]
set report [read $channel]
close $channel
set names [lsort -unique [regexp -all -inline {net:\S+} $report]]
set block [ord::get_db_block]
set nets {}
foreach name $names {
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL"} {
    utl::error FLW 86 "marker net $name is not in the database"
  }
  lappend nets $net
}
utl::info FLW 87 "[regexp -all {violation type} $report] markers on [llength $nets] nets"

if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [stage_file reroute drc.rpt] -verbose 1
} else {
  set channel [open [stage_file reroute drc.rpt] w]
  close $channel
}

set channel [open [stage_file reroute drc.rpt]]
set left [regexp -all {violation type} [read $channel]]
close $channel
puts "reroute: [llength $nets] nets routed again, $left markers left"
if {$left} {
  utl::error FLW 88 "$left router markers left after the reroute"
}

check_supplies 0
save_stage reroute
write_def [stage_file reroute def]
