# ============================================================================
# flat_timing.tcl : flat setup and hold across the partition hierarchy
# ============================================================================

source [file join [file dirname [info script]] .. flow lib design.tcl]

set design     $::env(DESIGN_NAME)
set corner     $::env(CORNER)
set mode       $::env(MODE)
set partitions $::env(PARTITIONS)
set reports    $::env(REPORT_DIR)
file mkdir $reports

# ============================================================================
# Inputs
# ============================================================================

proc require {what file} {
  if {$file eq "" || ![file isfile $file]} {
    utl::error FLT 1 "$what is missing: '$file'"
  }
  return $file
}

foreach variable {CELL_LEFS MACRO_LEFS CELL_LIBS MACRO_LIBS NETLISTS} {
  foreach file $::env($variable) {
    require "$variable file" $file
  }
}
set sdc [require "constraints of mode $mode" $::env(SDC)]

# A level without extraction gets no estimate in its place, since flat
# figures on estimated wires would read as sign-off figures.
set spef [require "extracted SPEF of $design at $corner" $::env(SPEF)]
if {[llength $partitions]} {
  set partition_spef [require "extracted SPEF of the partition at $corner" $::env(PARTITION_SPEF)]
}

# ============================================================================
# Design
# ============================================================================

foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# The partition netlists go in as modules, so that every instance links to
# the routed netlist and keeps its hierarchical pins for the constraints.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $design

foreach instance $partitions {
  if {![llength [get_cells -quiet $instance]]} {
    utl::error FLT 2 "$design has no partition instance $instance"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

read_spef $spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}

# Drivers of nets without a load, such as the spare output of a full adder,
# have no wire and count as annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
set annotation_file [file join $reports annotation.rpt]
set stream [open $annotation_file w]
puts $stream $annotation
close $stream
if {[llength $unannotated]} {
  utl::error FLT 3 "[llength $unannotated] loaded nets have no parasitics, first\
    [join [lrange $unannotated 0 19] {, }]; see $annotation_file"
}
puts "flat: every loaded net of $design is annotated at $corner"

# ============================================================================
# Constraints
# ============================================================================

proc owner {pin} {
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return $::design
}

# Port budgets count from the mean clock arrival at the top's own
# registers, as sign-off takes it with the partitions as macros. Flat, the
# helper would average over every partition register too and shift each
# budget by the partition's insertion delay, so the partitions' registers
# are hidden from it while the constraints are read.
if {[llength $partitions]} {
  rename ::all_registers ::all_registers_flat
  proc ::all_registers {args} {
    lmap object [all_registers_flat {*}$args] {
      if {[owner $object] ne $::design} continue
      set object
    }
  }
}

set ::clock_tree_built 1
read_constraints $sdc

if {[llength $partitions]} {
  rename ::all_registers {}
  rename ::all_registers_flat ::all_registers
}

# Same analysis as sign-off's
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top constraints derate only standard cells, since the top holds no
# SRAM. Flat, the partitions' SRAMs take the partition's typical-view
# derate of twice that, as in its own constraints.
if {[llength $partitions]} {
  set sram [get_lib_cells */fakeram_256x128]
  set_timing_derate -early -cell_delay 0.90 $sram
  set_timing_derate -late  -cell_delay 1.10 $sram
  set_timing_derate -early -cell_check 1.10 $sram
  set_timing_derate -late  -cell_check 1.10 $sram
}

# ============================================================================
# Reports
# ============================================================================

proc path_lines {paths count} {
  set lines {}
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    lappend lines [format "  %9.1f  %-8s %-8s %s -> %s" [get_property $path slack] \
      [owner $start] [owner $end] [get_full_name $start] [get_full_name $end]]
  }
  return $lines
}

set summary {}
foreach {check delay} {setup max hold min} {
  set worst    [worst_slack -$delay]
  set total    [total_negative_slack -$delay]
  set failing  [sta::endpoint_violation_count $delay]
  set paths    [find_timing_paths -path_delay $delay -group_path_count 5 \
                  -endpoint_path_count 1 -sort_by_slack]
  lappend summary [format "%-7s %-5s %-5s worst %9.1f  total %11.1f  failing %6d" \
    $mode $corner $check $worst $total $failing]
  lappend summary "  worst paths (slack, start level, end level, start -> end)"
  lappend summary {*}[path_lines $paths 5]

  if {[llength $partitions]} {
    set boundary [get_pins [lmap instance $partitions {string cat $instance/*}]]
    set crossing [find_timing_paths -path_delay $delay -through $boundary \
                    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    lappend summary "  worst paths across a partition boundary"
    lappend summary {*}[path_lines $crossing 5]
    report_checks -path_delay $delay -through $boundary -group_path_count 5 \
      -endpoint_path_count 1 -sort_by_slack -digits 1 > [file join $reports ${check}_boundary.rpt]
  }

  set file [file join $reports $check.rpt]
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -digits 1 > $file
  dict set worst_of $check $worst
}

set stream [open [file join $reports summary.rpt] w]
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]

foreach check {setup hold} {
  if {[dict get $worst_of $check] < 0} {
    utl::error FLT 4 "$design $mode at $corner fails $check by [format %.1f [dict get $worst_of $check]]"
  }
}
puts "flat: $design $mode at $corner meets setup and hold"
