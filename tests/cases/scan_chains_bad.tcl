# ============================================================================
# scan_chains_bad.tcl : wrong partition chain header for the shift test
# ============================================================================

# Usage: tclsh scan_chains_bad.tcl GOOD_HEADER BAD_HEADER
# Chain 5 is made one flop longer and chain 9 flips its inversion.

lassign $argv good bad
set channel [open $good]
set text [read $channel]
close $channel

set output [open $bad w]
foreach line [split [string trimright $text] \n] {
  if {[regexp {^(.*LENGTH.*'\{)(.*)(\};)$} $line -> head values tail]} {
    set values [split [string map {" " ""} $values] ,]
    lset values 5 [expr {[lindex $values 5] + 1}]
    set line "$head[join $values {, }]$tail"
  } elseif {[regexp {^(.*INVERTED.*'\{)(.*)(\};)$} $line -> head values tail]} {
    set values [split [string map {" " ""} $values] ,]
    lset values 9 [expr {1 - [lindex $values 9]}]
    set line "$head[join $values {, }]$tail"
  }
  puts $output $line
}
close $output
