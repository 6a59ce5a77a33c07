# ============================================================================
# routed_picture.tcl : routed layout picture from DEF
# ============================================================================

foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Signal wires only, since the M8 and M9 mesh covers the whole die
set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/* false}
  {Layers/M8 false}
  {Layers/M9 false}
  {Layers/V8 false}
}
save_image -width 1400 {*}[concat {*}[lmap option $options {list -display_option $option}]] \
  $::env(PNG)
