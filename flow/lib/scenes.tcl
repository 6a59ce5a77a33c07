# ============================================================================
# scenes.tcl : one mode per corner, as sign-off times them
# ============================================================================

# Sign-off reads a mode's constraints at one corner at a time, so each
# port budget counts from the register nearest the mean arrival at that
# corner. Read once for both corners, the budgets took a register between
# the two, and hold at FF came out 8.5 ps better than sign-off's. Here
# every corner of a mode is a mode of its own, and while its constraints
# are read the clock helper sees that corner's scene alone.

proc read_top_scene_libraries {} {
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS) $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE)
}

proc read_scene_constraints {mode scene libraries sdc} {
  set_mode $mode
  define_scene $scene -mode $mode -liberty $libraries -spef extracted
  rename ::sta::scenes ::sta::every_scene
  proc ::sta::scenes {} [format {
    lmap scene [::sta::every_scene] {
      if {[$scene name] ne "%s"} continue
      set scene
    }
  } $scene]
  try {
    read_mode_constraints $sdc $mode
  } finally {
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
  }
}

# The functional modes leave scan_en free, with the shift paths bounded by
# the shift period, as load_top_timing has it.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set shift_period [expr {10 * [get_property [get_clocks clk] period]}]
  set_max_delay $shift_period -from [get_ports scan_en]
  set_max_delay $shift_period -to [get_pins -quiet */SI]
  set_max_delay $shift_period -to [get_pins -quiet */scan_in*]
}

# Scenes ss and ff time func, ss_capture and ff_capture capture, and
# ff_shift shift, each in a mode of its own, on the parasitics given.
proc load_signoff_scenes {spef} {
  set ::clock_tree_built 1
  read_spef -name extracted $spef
  set slow [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
  set fast [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)]
  foreach {mode scene libraries sdc} [list \
      func       ss         $slow $::env(SDC) \
      func_ff    ff         $fast $::env(SDC) \
      capture    ss_capture $slow $::env(CAPTURE_SDC) \
      capture_ff ff_capture $fast $::env(CAPTURE_SDC) \
      shift      ff_shift   $fast $::env(SHIFT_SDC)] {
    read_scene_constraints $mode $scene $libraries $sdc
    if {$mode in {func func_ff}} {
      free_scan_enable
    }
  }
  set_mode func
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
