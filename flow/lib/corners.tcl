# ============================================================================
# corners.tcl : slow and fast corners for the late stages
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Both corners stay loaded from the tree onwards, so that hold is repaired
# at SS and FF together. The SRAM has one typical view, which serves both.
proc read_corner_libraries {} {
  define_corners ss ff
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
  }
  set_dont_use $::env(DONT_USE)
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# A database from any stage folder, with the partition's layers.
proc open_layout {file} {
  read_db $file
  set_routing_layers -signal M2-M6 -clock M4-M6
}

proc save_layout {folder name} {
  file mkdir $folder
  write_db [file join $folder $name.odb]
}

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------

proc load_tree_timing {} {
  set ::clock_tree_built 1
  load_timing {scan_en scan_mode}
  set_wire_rc -clock -layer M5
}

proc corner_slack {corner kind} {
  set path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1]
  if {![llength $path]} {
    return 0.0
  }
  return [get_property [lindex $path 0] slack]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of RC rules, so both corners read the same SPEF. It
# goes through a file, since the timer keeps its estimates until the SPEF
# is read back.
proc extract_corners {spef} {
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}
