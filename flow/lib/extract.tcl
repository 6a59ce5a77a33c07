# ============================================================================
# extract.tcl : parasitics of a routed DEF for the timing ECO
# ============================================================================

# The layout tool's own extraction gave a clock trunk 979 ohms and 54 fF
# where sign-off's extraction gave 3,010 ohms and 31 fF, which put the top's
# gated branches 25 ps earlier than sign-off found them. Its ECO therefore
# reads the parasitics that this script writes with sign-off's extractor,
# rules and cut resistances.
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cut resistances in ohms, as the kit's RC settings give them (V9 as V8),
# since the technology LEF gives the cuts none.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
