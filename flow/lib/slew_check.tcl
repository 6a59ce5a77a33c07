# ============================================================================
# slew_check.tcl : pins near their slew limit, as sign-off's timer sees them
# ============================================================================

# Sign-off times the layout in OpenSTA, whose wire slew on a resistive net
# comes out well above the layout tool's: on run N13 the 123 um net from
# load_slew24257 (BUFx2) to load_slew24224/A, 6.9 kilohms and 27.6 fF on
# the same parasitics, read 223 ps in the layout tool and 350.5 ps at
# sign-off, against a limit of 320 ps. This script reads a routed DEF and
# its extracted parasitics in the functional mode at SS and writes every
# pin whose slew comes within the margin of its limit, one a line: pin,
# slew and limit in ps. The last ECO step mends them.
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Standard cells allow 320 ps at their inputs in the kit's Liberty. A limit
# on the whole design, lower by the margin, makes the pins within the
# margin the violators; partition pins keep their own, lower limits.
set margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 20.0}]
set_max_transition [expr {320.0 - $margin}] [current_design]

with_output_to_variable report {
  report_check_types -max_slew -violators -digits 2
}
set near {}
foreach line [split $report \n] {
  # Ports have no limit of their own: only instance pins count.
  if {[regexp {^(\S+/\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    lappend near [list $pin $slew $limit]
  }
}

set channel [open $::env(SLEW_PINS) w]
foreach item $near {
  puts $channel [join $item " "]
}
close $channel
puts [format "slew check: %d instance pins within %.0f ps of their limit" [llength $near] $margin]
