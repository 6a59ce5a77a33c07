# ============================================================================
# views.tcl : ktr_top abstract and timing model of one corner
# ============================================================================

source flow/lib/design.tcl

# One corner a session, because with several loaded the fast model takes
# the slow corner's delays and hides hold at the chip.
set corner $::env(CORNER)
set views  $::env(VIEW_DIR)
read_libraries

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The routed top, with its tree propagated, when parasitics are given;
# otherwise a placed top on estimated wires.
read_db $::env(INPUT_DB)
set routed [expr {$::env(PARASITICS) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Read ahead of the constraints, as sign-off reads them, since each port
# budget counts from a register chosen by its clock arrival when the
# constraints are read.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(PARASITICS)
}

# ----------------------------------------------------------------------------
# Functional constraints without drivers
# ----------------------------------------------------------------------------

# The top's constraints give every input a driving cell, which a model can
# count into every arc, through the clock port too. The command is left out
# while they are read, so that the model holds the block alone, as the
# partition's view constraints have it. The layout tool's present models of
# the placed partition came out the same either way.
set drivers_left_out 0
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {
  incr ::drivers_left_out
}
read_constraints $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

if {!$routed} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set model [file join $views ktr_top_$corner.lib]
write_timing_model -library_name ktr_top_$corner -cell_name ktr_top $model

# Every layer in use is closed over the die, since chip routing passes
# around the block. The M9 straps stay as the supply pins.
set abstract [file join $views ktr_top.lef]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set text [read_text $model]
set model_pins [regexp -all {\n\s*pin\s*\(} $text]
set model_buses [regexp -all {\n\s*bus\s*\(} $text]
set model_arcs [regexp -all {\n\s*timing\s*\(} $text]
puts [format "views: %s, model %d pins and %d buses, %d timing groups,\
  driving cell commands left out %d, worst setup slack %.1f, hold %.1f" \
  $corner $model_pins $model_buses $model_arcs $drivers_left_out \
  [worst_slack -max] [worst_slack -min]]

if {$corner eq "ss"} {
  set text [read_text $abstract]
  set lef_pins [regexp -all {\n\s*PIN\s} $text]
  set supply_pins [regexp -all {\n\s*USE\s+(POWER|GROUND)\s*;} $text]
  set obstructions [regexp -all {\n\s*OBS\s} $text]
  set ports [llength [[ord::get_db_block] getBTerms]]
  puts "views: abstract $lef_pins pins of $ports ports, $supply_pins of them supply,\
    $obstructions obstruction sections"
}
