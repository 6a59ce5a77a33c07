# ============================================================================
# place.tcl : ktr_top global placement
# ============================================================================

source flow/ktr_top/setup.tcl
open_stage scan
check_endpoints
check_timed through [get_pins u_bist_mode_buf/Y]

# ----------------------------------------------------------------------------
# Injection regions
# ----------------------------------------------------------------------------

# The key expansion drives upd_data of all eight partitions from one word
# window and takes their upd_ready into its handshake. Left to the placer
# it joins the other injection units at the west end, a band's length from
# u_bank3 and u_bank7, so a region holds it near the middle of the
# partitions' upd_data pins. The region ends 20 um short of the middle,
# because the crossbar sits there and was pushed apart by a centred one.
# Pulled east, the unwrap drags the frame buffer away from the injection
# ports, whose inputs then miss, so a second region holds the buffer at the
# west end. Cells pile up against a region's east edge, and at 60 and 80 um
# wide, and with the frame buffer's edge under the pins of u_bank0, those
# piles left the router's worst spots, so both regions are 100 and 150 um
# wide and their east edges stand clear of partition pins. Regions are
# filled here, because the scan swap replaces the flops, and repair buffers
# stay free. Legalization keeps every other cell out of a region, which put
# the repeaters, lockup latches and clock drivers of u_bank0 and u_bank4
# 130 um east of their pins, so the regions stop 20 um below the partitions
# and leave that strip to them.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set partitions [block_macros]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set band_top   [tcl::mathfunc::min {*}[lmap partition $partitions {[$partition getBBox] yMin}]]

# Holds the cells whose names match the patterns between x0 and x1 of the
# band, both in microns from the core's west edge.
proc hold_in_band {name patterns x0 x1} {
  global block dbu core site_width band_top
  set left  [expr {[$core xMin] + round($x0 * $dbu / $site_width) * $site_width}]
  set right [expr {[$core xMin] + round($x1 * $dbu / $site_width) * $site_width}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left [$core yMin] $right [expr {$band_top - round(20.0 * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    utl::error FLW 55 "no cell matches $patterns for region $name"
  }
  utl::info FLW 56 [format "region %s %.2f to %.2f um, %d cells" $name \
    [expr {double($left - [$core xMin]) / $dbu}] [expr {double($right - [$core xMin]) / $dbu}] $members]
}

set pin_x {}
foreach partition $partitions {
  set box [[$partition findITerm {upd_data[0]}] getBBox]
  lappend pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
}
set keyexp_centre [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2 \
  - double([$core xMin]) / $dbu}]
hold_in_band keyexp {u_keyexp.* u_keyexp_gate.*} [expr {$keyexp_centre - 120}] [expr {$keyexp_centre - 20}]
hold_in_band inject {u_inject.* u_inject_gate.*} 0 150

# In capture the test mux runs the AXI4-Lite registers on clk, and their
# output budget is half of 1.0 ns. The read-data registers stood at the
# crossbar, 410 um from their ports on the west edge, and missed it by
# 12.5 ps behind six repeaters. The registers that drive AXI4-Lite outputs
# therefore join the injection region at the west end.
set inject [$block findRegion inject]
set output_flops 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match axi_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[[$inst getMaster] isSequential] && [$inst getRegion] eq "NULL"} {
      $inject addInst $inst
      incr output_flops
    }
    break
  }
}
utl::info FLW 84 "$output_flops registers of AXI4-Lite outputs join the injection region"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Port buffers
buffer_ports

# The band is mostly empty, so a low target density spreads the cells
# around the partition pins, where the router found more nets than tracks.
global_placement -timing_driven -routability_driven -density 0.35 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Block chain n runs from scan_in[n] into chain n of u_bank0, through
# u_bank0 to u_bank7 as the RTL connects them, then through a top segment
# in the band and one top flop that drives scan_out[n]. Every partition pin
# thus keeps its RTL net, and only the scan_out ports change drivers. Each
# partition chain already ends on a lockup latch on the partition clock.
# The segments are sized so that the sixteen block chains are equal within
# one flop.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set channel [open $::env(BANK_CHAINS)]
set bank_lengths [string trim [read $channel]]
close $channel
set chains [llength $bank_lengths]

# Flops behind the test clock mux belong to the AXI4-Lite tree, and a
# lockup latch separates them from the core tree's flops in a chain.
set core_clock [$block findNet clk]
set axi_clock  [[[$block findInst u_aclk_mux.u_mux] findITerm Y] getNet]

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match u_aclk_mux.* [$driver getName]]} {
      return $net
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}

set roots      {}
set axi_flops  {}
set core_flops {}
foreach flop [scan_flops] {
  set root [clock_root $flop]
  dict set roots $flop $root
  if {$root eq $axi_clock} {
    lappend axi_flops $flop
  } else {
    lappend core_flops $flop
  }
}

set weights {}
set total [expr {[llength $axi_flops] + [llength $core_flops]}]
foreach length $bank_lengths {
  set weight [expr {[llength $partitions] * $length + 1}]
  lappend weights $weight
  incr total $weight
}

# Chain ends
# The chain-end flops stand in the band below the middle channel, where
# the TAP and scan ports come down, so that they hang on the band's clock
# tree and their outputs take the channel up to the ports. The channel is
# the one west of the north row's partition that the floorplan names as
# its middle.
set last   [lindex $partitions end]
set middle [lindex $partitions [expr {[llength $partitions] - [llength $partitions] / 4}]]
set west   [lindex $partitions [expr {[llength $partitions] - [llength $partitions] / 4 - 1}]]
set tail_x [expr {([[$west getBBox] xMax] + [[$middle getBBox] xMin]) / 2}]
set tail_y [expr {$band_top - round(3.0 * $dbu)}]

# Groups
# Each top segment leaves u_bank7, drops over the south row to the band
# and runs to the chain end, so the core flops are sorted by the detour
# that they add to that way and cut into runs of the segment lengths. The
# AXI4-Lite flops come first, nearest the chain end last, so that the one
# left over starts the next chain's run ahead of its core flops and no
# chain changes clock trees twice.
set entry_x 0.0
set entry_y 0.0
for {set n 0} {$n < $chains} {incr n} {
  lassign [pin_point [$last findITerm "scan_out\[$n\]"]] x y
  set entry_x [expr {$entry_x + double($x) / $chains}]
  set entry_y [expr {$entry_y + double($y) / $chains}]
}
set entry_y [expr {min($entry_y, $band_top)}]
set direct [expr {abs($entry_x - $tail_x) + abs($entry_y - $tail_y)}]

set axi_keyed {}
foreach flop $axi_flops {
  lassign [pin_point [$flop findITerm SI]] x y
  lappend axi_keyed [list [expr {abs($x - $tail_x) + abs($y - $tail_y)}] [$flop getName] $flop]
}
set core_keyed {}
foreach flop $core_flops {
  lassign [pin_point [$flop findITerm SI]] x y
  set detour [expr {abs($x - $entry_x) + abs($y - $entry_y) + abs($x - $tail_x) + abs($y - $tail_y) - $direct}]
  lappend core_keyed [list $detour [$flop getName] $flop]
}
set ordered [concat \
  [lmap item [lsort -real -decreasing -index 0 [lsort -index 1 $axi_keyed]] {lindex $item 2}] \
  [lmap item [lsort -real -index 0 [lsort -index 1 $core_keyed]] {lindex $item 2}]]

# The chain-end flops hold a tied-off D, so that they start no functional
# path.
set scan_enable [$block findNet scan_en]
set tail_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_tail_tie]
set low [odb::dbNet_create $block scan_tail_low]
[$tie findITerm L] connect $low
$tie setLocation $tail_x $tail_y
$tie setPlacementStatus PLACED
set next 0
set lengths {}
for {set n 0} {$n < $chains} {incr n} {
  set length [expr {$total / $chains + ($n < $total % $chains)}]
  lappend lengths $length
  set segment [expr {$length - [lindex $weights $n]}]
  set members [lrange $ordered $next [expr {$next + $segment - 1}]]
  incr next $segment

  # Chain end
  # The buffers that placement put between u_bank7 and scan_out[n] go, and
  # the new flop drives the port.
  set exit [$last findITerm "scan_out\[$n\]"]
  set net [$exit getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_exit_$n]
    $exit connect $net
  }
  set port [$block findBTerm "scan_out\[$n\]"]
  remove_drivers [$port getNet]
  set tail [odb::dbInst_create $block $tail_master scan_tail_$n]
  [$tail findITerm CLK] connect $core_clock
  [$tail findITerm SE] connect $scan_enable
  [$tail findITerm D] connect $low
  [$tail findITerm QN] connect [$port getNet]
  $tail setLocation [expr {$tail_x + round(($n - $chains / 2) * 1.5 * $dbu)}] $tail_y
  $tail setPlacementStatus PLACED

  # Path order
  # The segment starts at u_bank7's pin and ends at the chain-end flop. In
  # a group that holds both trees, the AXI4-Lite tree goes first and ends
  # next to the core tree's first flop, so the segment changes trees once.
  set start [pin_point $exit]
  set end [pin_point [$tail findITerm SI]]
  set trees {}
  foreach flop $members {
    dict lappend trees [dict get $roots $flop] $flop
  }
  set groups {}
  if {[dict exists $trees $axi_clock]} {
    lappend groups [dict get $trees $axi_clock]
    dict unset trees $axi_clock
  }
  dict for {root flops} $trees {
    lappend groups $flops
  }
  set members {}
  foreach flops $groups following [lrange $groups 1 end] {
    set stop $end
    if {$following ne ""} {
      # The next group begins at its flop farthest from the chain end.
      set stop [pin_point [[lindex [lsort -real -decreasing -index 0 [lmap flop $following {
        lassign [pin_point [$flop findITerm SI]] x y
        list [expr {abs($x - [lindex $end 0]) + abs($y - [lindex $end 1])}] $flop
      }]] 0 1] findITerm SI]]
    }
    set path [order_flops $flops $start $stop]
    lappend members {*}$path
    set start [pin_point [[lindex $path end] findITerm QN]]
  }

  # Top segment
  # u_bank7's chain ends on its lockup latch on the partition clock, which
  # holds for a first flop on the core tree. A latch on the tree left goes
  # at each change of trees, the first AXI4-Lite flop included, since a
  # path from the partition's pin straight into that tree would cross
  # clocks through a pin whose setup the constraints leave untimed. One
  # more goes ahead of the chain-end flop if the segment ends on the
  # AXI4-Lite tree.
  set domain $core_clock
  set changes 0
  foreach flop $members {
    set root [dict get $roots $flop]
    if {$root ne $domain} {
      set link [odb::dbNet_create $block scan_link_axi_${n}_$changes]
      set latch [lockup_latch scan_lockup_axi_${n}_$changes $domain $net $link]
      place_near $latch [$flop getBBox]
      set net $link
      incr changes
    }
    set net [link_chain [list $flop] $net]
    set domain $root
  }
  if {$domain eq $axi_clock} {
    set link [odb::dbNet_create $block scan_link_$n]
    set latch [lockup_latch scan_lockup_top_$n $domain $net $link]
    place_near $latch [$tail getBBox]
    set net $link
  }
  [$tail findITerm SI] connect $net
}
global_connect
utl::info FLW 54 "block chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops, [llength $axi_flops] of the top's on the AXI4-Lite tree"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Static test nets
# Case analysis holds scan_mode in both modes and bist_mode in capture, and
# repair passes constant nets by, so such a net can reach all eight
# partitions unbuffered (1.65 ns of slew at sign-off against 0.32 ns, seen
# on bist_mode). Both nets are estimated and repaired once more with the
# case lifted, since the estimate leaves out constant nets too, and the case
# then goes back.
set static_cases {func {scan_mode 0} capture {scan_mode 1 u_bist_mode_buf/Y 0}}
proc static_objects {name} {
  if {[string match */* $name]} {
    return [get_pins $name]
  }
  return [get_ports $name]
}
dict for {mode cases} $static_cases {
  set_mode $mode
  dict for {name value} $cases {
    unset_case_analysis [static_objects $name]
  }
}
set_mode func
estimate_parasitics -placement
repair_design
dict for {mode cases} $static_cases {
  set_mode $mode
  dict for {name value} $cases {
    set_case_analysis $value [static_objects $name]
  }
}
set_mode func

# Reset ports
# rst_n and trst_n carry no clock, and timing repair behind placement took
# rst_n's port buffer out again, where sign-off wants a buffer between each
# port and its logic. Each keeps one, held by dont_touch.
foreach port {rst_n trst_n} {
  set loads [lsearch -all -inline -not -exact [[[$block findBTerm $port] getNet] getITerms] {}]
  set buffer {}
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffer [get_cells [$inst getName]]
    }
  }
  if {$buffer eq ""} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap iterm $loads {
      get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }] \
      -buffer_name ${port}_buffer -net_name ${port}_buffered]
  }
  set_dont_touch $buffer
  utl::info FLW 79 "$port enters through [get_full_name $buffer], which repair keeps"
}

# North ports
# The strip above the north row holds the buffers of the TAP and scan
# ports alone. Left open, it took the repeaters of nets between north-row
# pins, 104 um away, and a link from u_bank6 to u_bank7 then ran up to the
# strip and down to the band, 432 um with 425 ps of slew at its end. The
# band, 114 um below those pins, takes them instead.
set strip_box {}
foreach row [$block getRows] {
  if {[string match north_strip_* [$row getName]]} {
    set box [$row getBBox]
    if {$strip_box eq ""} {
      set strip_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $strip_box left bottom right top
      set strip_box [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
  }
}
if {$strip_box eq ""} {
  utl::error FLW 82 "no north strip rows"
}
set strip [odb::dbRegion_create $block north_ports]
odb::dbBox_create $strip {*}$strip_box
set members 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(tck|tms|tdi|tdo|tdo_en|trst_n|scan_.*)$} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $strip addInst $inst
      incr members
    }
  }
}
utl::info FLW 83 "$members port buffers held in the north strip"

check_macros
check_supplies 1
report_stage global

save_stage global
write_verilog [stage_file global v]
