# ============================================================================
# views.tcl : ktr_bank abstract and timing model of one corner
# ============================================================================

source flow/lib/design.tcl
source flow/lib/figures.tcl

# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output and hides hold at the top.
set corner $::env(CORNER)
read_libraries

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

# The routed partition when one is given, with its tree propagated and its
# wires extracted; otherwise the placed one on estimated wires, so that the
# top can start early.
set views $::env(VIEW_DIR)
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file join $views ktr_bank_$corner.spef]
  read_spef [file join $views ktr_bank_$corner.spef]
} else {
  load_stage detail
  read_constraints $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ktr_bank_$corner -cell_name ktr_bank \
  [file join $views ktr_bank_$corner.lib]

# Supply pins
# Sign-off draws a partition's current at the middle of each shape of its
# supply pins, and each M6 strap of the abstract was one shape across the
# whole partition, so the MBIST load of all eight landed on their centre
# lines: 2.27 % of drop at the top against 1.7 %. Real current enters all
# along the straps, so each strap is written as abutting pieces. They end
# in the middle of the gaps between the top's M7 pairs, which repeat 18
# times per partition step with the partition's centre line in a gap, so
# that no M7 strap lands on a seam.
proc split_supply_pins {file} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set width  [expr {double([[$block getDieArea] dx]) / $dbu}]
  set pitch  [expr {floor(($width + 10.0) / 0.192) * 0.192 / 18}]
  set centre [expr {$width / 2}]

  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pin {}
  set layer {}
  set pieces 0
  set written {}
  foreach line $lines {
    regexp {^\s*PIN (\S+)} $line -> pin
    regexp {^\s*LAYER (\S+)} $line -> layer
    if {$pin in {VDD VSS} && $layer eq "M6"
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set seams {}
      for {set k -20} {$k <= 20} {incr k} {
        set seam [expr {$centre + $k * $pitch}]
        if {$k != 0 && $seam > $x0 + 1.0 && $seam < $x1 - 1.0} {
          lappend seams $seam
        }
      }
      set from $x0
      foreach to [concat [lsort -real $seams] $x1] {
        lappend written [format "%sRECT  %.3f %s %.3f %s ;" $indent $from $y0 $to $y1]
        set from $to
        incr pieces
      }
      continue
    }
    lappend written $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $written \n]
  close $channel
  utl::info FLW 85 [format "supply straps on M6 written as %d pieces, seams %.2f um apart" $pieces $pitch]
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views ktr_bank.lef]
  split_supply_pins [file join $views ktr_bank.lef]
}

report_clock_tree clk [file join $views clock_$corner.rpt]
puts "views: $corner, worst setup slack [format %.1f [worst_slack -max]],\
  hold [format %.1f [worst_slack -min]]"
