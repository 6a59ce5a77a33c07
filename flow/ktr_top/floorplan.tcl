# ============================================================================
# floorplan.tcl : ktr_top outline, partition rows, band and ports
# ============================================================================

source flow/ktr_top/setup.tcl

open_stage netlist
check_endpoints
check_timed through [get_pins u_bist_mode_buf/Y]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Partitions and band
# ----------------------------------------------------------------------------

# The partitions stand in two rows above a band that holds the top's own
# logic. Only M2, M4 and M6 run east-west at the top, and the partitions
# block them, so every bus between the west end and the crossbar runs in
# the band. At 62 um the global router found 3,335 nets across the east
# edge of the injection region against 2,810 tracks, so the band is sized
# for its tracks, not its cells, which fill about 6 % of it.
set channel          10.0
set band_height      100.0
set margin           1.08
set strip_rows       4

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set partitions [block_macros]
set count [llength $partitions]
if {$count < 2 || $count % 2} {
  utl::error FLW 50 "two rows of partitions need an even count, found $count"
}
set per_row          [expr {$count / 2}]
set partition_width  [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx([0-9]+)_(.*)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_$flavour]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Partition origins step on a pitch common to the M5 and M7 tracks, so the
# partition pins land on the top's tracks, and no channel exceeds 10 um.
set pitch   0.192
set step    [expr {floor(($partition_width + $channel) / $pitch) * $pitch}]
set x0      $margin
set x_start [expr {ceil($x0 / $pitch) * $pitch}]
set core_width [expr {ceil(($x_start - $x0 + ($per_row - 1) * $step + $partition_width) / $site_width) * $site_width}]
set band_height [expr {ceil($band_height / $row_height) * $row_height}]
set core_height [expr {$band_height + 2 * $partition_height + $channel + $strip_rows * $row_height}]
utl::info FLW 51 [format "top cells %.0f um2, band %.2f um, core %.2f x %.2f um" \
  $cell_area $band_height $core_width $core_height]

set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + ceil($core_height / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partition rows
# ----------------------------------------------------------------------------

# u_bank0 to u_bank3 abut the band, u_bank4 to u_bank7 stand one channel
# above them, all R0 with their ports to the south. The block chains run
# from the scan ports through u_bank0 to u_bank7 in turn, and each
# partition's scan pins lie at the west end of its south edge. The south
# row therefore runs east to west, u_bank0 at the east end, and the north
# row west to east: a chain then steps from u_bank3 straight up to u_bank4
# (113 um) rather than across the die (750 um on run N13), about 800 um
# less for each of the 16 chains.
set band_top [expr {$y0 + $band_height}]
set row_y    [list $band_top [expr {$band_top + $partition_height + $channel}]]
for {set i 0} {$i < $count} {incr i} {
  set column [expr {$i < $per_row ? $per_row - 1 - $i : $i % $per_row}]
  set x [expr {$x_start + $column * $step}]
  set y [lindex $row_y [expr {$i / $per_row}]]
  place_macro -macro_name [[lindex $partitions $i] getName] -location [list $x $y] \
    -orientation R0 -exact
}
check_macros

# The top's cells live in the band alone: rows above it go. So does the
# band's last row, whose rail on the partitions' edge shorted to their
# obstructions on M1 and M2.
foreach row [$block getRows] {
  if {[microns [lindex [$row getOrigin] 1]] >= $band_top - $row_height - 0.001} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# North strip
# ----------------------------------------------------------------------------

# The block chains end on a top flop next to their scan_out ports, which
# come down the north row's middle channel. A short strip of rows above the
# partitions holds those flops. Placement keeps out of it until they are in.
set middle       [lindex $partitions [expr {$count - $per_row / 2}]]
set channel_east [microns [[$middle getBBox] xMin]]
set strip_x0 [expr {$x0 + floor(($channel_east - $channel - 30.0 - $x0) / $site_width) * $site_width}]
set strip_x1 [expr {$x0 + ceil(($channel_east + 30.0 - $x0) / $site_width) * $site_width}]
set north_top [expr {[lindex $row_y 1] + $partition_height}]
set first_row [expr {int(ceil(($north_top - $y0) / $row_height))}]
set sites [expr {int(round(($strip_x1 - $strip_x0) / $site_width))}]
for {set row $first_row} {$y0 + ($row + 1) * $row_height <= $y1 + 0.001} {incr row} {
  odb::dbRow_create $block north_strip_$row $site \
    [expr {round($strip_x0 * $dbu)}] [expr {round(($y0 + $row * $row_height) * $dbu)}] \
    [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $sites [$site getWidth]
}
create_blockage -region [list $strip_x0 [expr {$y0 + $first_row * $row_height}] $strip_x1 $y1]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# No rows stand beside a partition, only below the south row and above the
# north one, so rows keep their full length up to the partitions.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 \
  -halo_width_y 0

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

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

# Requesters take a quarter of the south edge each, in port order, with the
# clock and reset at the middle. Injection and AXI4-Lite enter the band from
# the west. TAP and scan come down the middle channel of the north row.
set quarter [expr {$core_width / 4}]
set south {}
for {set n 0} {$n < 4} {incr n} {
  set names [port_names [list req${n}_* rsp${n}_* cpl${n}_*]]
  lappend south {*}$names
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" \
    [expr {$x0 + $n * $quarter}] [expr {$x0 + ($n + 1) * $quarter}]]
}
set centre [expr {$x0 + $core_width / 2}]
set core_ports [port_names {clk rst_n}]
set_io_pin_constraint -pin_names $core_ports \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 5}] [expr {$centre + 5}]]

set west [port_names {inj_* aclk axi_*}]
set_io_pin_constraint -pin_names $west \
  -region [format "left:%.3f-%.3f" $y0 $band_top]

set north [port_names {tck tms tdi tdo tdo_en trst_n scan_*}]
set_io_pin_constraint -pin_names $north \
  -region [format "top:%.3f-%.3f" [expr {$channel_east - $channel}] $channel_east]

set placed [llength [concat $south $core_ports $west $north]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 52 "[expr {[llength [$block getBTerms]] - $placed}] ports have no edge"
}
place_pins -hor_layers M4 -ver_layers M5

save_stage floorplan
