# ============================================================================
# design.tcl : libraries, stage databases and timing set-up
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cell and macro views come from the make variables, technology LEF first.
proc read_libraries {} {
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE)
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc stage_file {stage suffix} {
  return [file join $::env(STAGE_DIR) $stage.$suffix]
}

proc load_stage {stage} {
  read_db [stage_file $stage odb]
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The SDC must match every object it names, so a constraint left behind by a
# renamed port or register fails the stage instead of timing less.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $unmatched]} {
    utl::error FLW 1 "[llength $unmatched] constraints of $sdc match nothing:\n[join $unmatched \n]"
  }
}

# The functional constraints hold the static test inputs by case analysis.
# The flow frees the ones given, so that scan paths are timed and repaired
# with the functional ones, and sign-off then holds each mode apart. With
# scan_en free the shift paths (from scan_en, and into the scan inputs of
# flops and partitions) are timed too, but they only ever run at the shift
# clock, a tenth of the core clock. Their setup is bounded by the shift
# period; their hold stays as clocked.
proc load_timing {free_inputs} {
  read_constraints $::env(SDC)
  foreach port $free_inputs {
    unset_case_analysis [get_ports $port]
  }
  if {"scan_en" in $free_inputs} {
    set shift_period [expr {10 * [get_property [get_clocks clk] period]}]
    set_max_delay $shift_period -from [get_ports scan_en]
    set_max_delay $shift_period -to [get_pins -quiet */SI]
    set_max_delay $shift_period -to [get_pins -quiet */scan_in*]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc check_endpoints {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $report -> count]} {
    utl::error FLW 2 "$count unconstrained endpoints:\n$report"
  }
}

# An input that switches in functional operation must be timed there, so a
# case or false path that takes it out of timing fails the stage.
proc check_timed {option object} {
  if {![llength [find_timing_paths -path_delay max -$option $object]]} {
    utl::error FLW 127 "no timed path $option [get_full_name $object]"
  }
}

proc report_stage {stage} {
  set file [stage_file $stage timing.rpt]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "$stage: worst setup slack [format %.1f [worst_slack -max]],\
    hold [format %.1f [worst_slack -min]],\
    total negative [format %.1f [total_negative_slack -max]],\
    [placement_summary]"
}

# Cells without taps, their area, and the share of the core that cells,
# taps and macros cover.
proc placement_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set covered 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set covered [expr {$covered + $area}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [format "cells %d, cell area %.0f um2, utilization %.1f %%" \
    $cells $cell_area [expr {100 * $covered / $core_area}]]
}
