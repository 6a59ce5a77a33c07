# ============================================================================
# setup.tcl : ktr_bank libraries, layers and constraints
# ============================================================================

source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

read_libraries

# Opens the netlist or a saved stage with the partition's settings.
proc open_stage {stage} {
  if {$stage eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design ktr_bank
  } else {
    load_stage $stage

    # The partition routes on M1 to M6; M6 also carries its supply pins.
    set_routing_layers -signal M2-M6 -clock M4-M6
  }
  load_timing {scan_en scan_mode}
}
