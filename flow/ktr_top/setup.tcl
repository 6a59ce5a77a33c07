# ============================================================================
# setup.tcl : ktr_top libraries, layers and constraints
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/partitions.tcl

read_libraries

# Opens the netlist or a saved stage with the top's settings.
proc open_stage {stage} {
  if {$stage eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design ktr_top
  } else {
    load_stage $stage

    # Signals route up to M7, over the partitions on M7 alone; M8 and M9
    # carry the supply mesh.
    set_routing_layers -signal M2-M7 -clock M4-M7
    top_layer_adjustments
  }

  # scan_mode also switches the AXI4-Lite domain to clk, so it stays held:
  # freed, it would time every aclk input against clk. Capture mode is
  # timed beside it instead.
  load_top_timing {scan_en}
  add_capture_mode [list capture [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]]
}
