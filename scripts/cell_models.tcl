# ============================================================================
# cell_models.tcl : simulation models of the kit cells from Liberty
# ============================================================================

set libraries $::env(CELL_LIBS)
set output    $::env(MODELS)

# ----------------------------------------------------------------------------
# Cells with a Liberty function
# ----------------------------------------------------------------------------

foreach library $libraries {
  yosys read_liberty -ignore_miss_func $library
}
yosys write_verilog -noattr $output

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The reader leaves out the integrated clock gates, whose behaviour is only
# named in Liberty (latch_posedge_precontrol), so each gate found in the
# libraries gets a latch model here.
set gates {}
foreach library $libraries {
  set channel [open $library rb]
  if {[string match *.gz $library]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  foreach {-> cell} [regexp -all -inline {cell\s*\(\s*"?(ICG\w+)"?\s*\)} $text] {
    dict set gates $cell 1
  }
}
if {![dict size $gates]} {
  error "no clock gate found in $libraries"
}

set channel [open $output a]
foreach gate [lsort [dict keys $gates]] {
  puts $channel "
module $gate (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}
close $channel
puts "[dict size $gates] clock gate models added to $output"

# ----------------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------------

# Taps, end caps, fill and decaps stand in the netlist with supply pins
# alone and have no Liberty view, so they get empty modules.
set physical {}
foreach lef $::env(CELL_LEFS) {
  set channel [open $lef]
  set macro ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set macro $name
      set pins 0
      set supplies 0
    } elseif {$macro ne "" && [regexp {^\s+PIN\s} $line]} {
      incr pins
    } elseif {$macro ne "" && [regexp {^\s+USE\s+(POWER|GROUND)} $line]} {
      incr supplies
    } elseif {$macro ne "" && [regexp "^END\\s+$macro\\s*$" $line]} {
      if {$pins == $supplies} {
        dict set physical $macro 1
      }
      set macro ""
    }
  }
  close $channel
}

set channel [open $output a]
foreach cell [lsort [dict keys $physical]] {
  puts $channel "\nmodule $cell ();\nendmodule"
}
close $channel
puts "[dict size $physical] physical cell models added to $output"
