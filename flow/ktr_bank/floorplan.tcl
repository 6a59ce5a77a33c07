# ============================================================================
# floorplan.tcl : ktr_bank outline, SRAM columns, taps and ports
# ============================================================================

source flow/ktr_bank/setup.tcl

open_stage netlist
check_endpoints
check_timed from [get_ports bist_mode]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds cells and SRAMs at 56 %, counted with the flops already in
# their scan form, as a 2:1 rectangle.
set utilization 0.56
set aspect      2.0
set margin      1.08

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9]+)_(.*)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_$flavour]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
utl::info FLW 40 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# Outer SRAMs stand flush with the west and east edges, the inner ones back
# to back in pairs, and a logic column lies between each pair of pin edges.
# The SRAM pins are on the west edge, so MY turns them east. All stand
# against the north edge, leaving full rows along the port edge.
set halo_x       2.16
set halo_y       1.08
set least_column 20.0

set macros [block_macros]
set count  [llength $macros]
if {$count < 2 || $count % 2} {
  utl::error FLW 41 "the SRAM columns need an even number of macros, found $count"
}
set macro_width  [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set columns      [expr {$count / 2}]
set column_width [expr {floor(($core_width - $count * $macro_width) / $columns / $site_width) * $site_width}]

if {$macro_height + $halo_y + $row_height > $core_height} {
  utl::error FLW 42 [format "SRAMs of %.2f um do not fit a core of %.2f um height" \
    $macro_height $core_height]
}
if {$column_width - 2 * $halo_x < $least_column} {
  utl::error FLW 43 [format "logic columns of %.2f um are too narrow" $column_width]
}

# The SRAM pins sit on M4 tracks when the origin is on the M4 pitch.
set pitch   [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set macro_y [expr {floor(($y1 - $macro_height) / $pitch) * $pitch}]
set column_edges {}
for {set i 0} {$i < $count} {incr i} {
  set x [expr {$x0 + $i * $macro_width + (($i + 1) / 2) * $column_width}]
  if {$i == $count - 1} {
    set x [expr {$x1 - $macro_width}]
  }
  set orient [expr {$i % 2 ? "R0" : "MY"}]
  place_macro -macro_name [[lindex $macros $i] getName] -location [list $x $macro_y] \
    -orientation $orient
  if {$i % 2 == 0 && $i < $count - 1} {
    lappend column_edges [expr {$x + $macro_width}]
  } elseif {$i % 2} {
    lappend column_edges $x
  }
}
check_macros

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows stop short of the SRAMs by the halo, which keeps cells off their pin
# edges and below them.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# All ports lie on M5 along the south edge, in front of the logic column
# that serves them: lookup, key stream, release, status and test in front
# of column A, slot update and MBIST in front of column B.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

set column_a [port_names {clk rst_n scan_* bist_mode lkp_* rpl_* key_* rel_* sts_* bank_idle}]
set column_b [port_names {upd_* bist_start bist_done bist_fail*}]
set placed [llength [concat $column_a $column_b]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 44 "[expr {[llength [$block getBTerms]] - $placed}] ports have no column"
}

foreach {names column} [list $column_a 0 $column_b 1] {
  set from [lindex $column_edges [expr {2 * $column}]]
  set to   [lindex $column_edges [expr {2 * $column + 1}]]
  set_io_pin_constraint -pin_names $names \
    -region [format "bottom:%.3f-%.3f" $from $to]
}
place_pins -hor_layers M4 -ver_layers M5

save_stage floorplan
