# ============================================================================
# picture.tcl : placed layout picture from DEF
# ============================================================================

foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Macros and the density of the cells in 2 um bins, since the cells are
# too small to draw at this width; the grid and the rails would hide the
# placement.
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
set options {
  {Layers/* false}
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/* false}
  {{Heat Maps/Placement Density} true}
}
save_image -width 700 {*}[concat {*}[lmap option $options {list -display_option $option}]] \
  $::env(PNG)
