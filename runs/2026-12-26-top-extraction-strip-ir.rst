.. ===========================================================================
.. 2026-12-26-top-extraction-strip-ir.rst : top ECO parasitics, strip, IR
.. ===========================================================================

================================================================
ktr_top ECO Parasitics, North Strip and Partition Supply Pins
================================================================

1. Why the flow and sign-off disagreed
======================================

On run M3 the flow's ECO ended at +13.2 ps of setup and +3.6 ps of hold,
and sign-off found -10.2 ps of setup (func, SS) and -15.3 ps of hold
(func, FF) on the same database. The hold miss was read path by path. The
data arrival agreed within 1 ps, but the capture clock at
``u_inject.frame_header[58]`` came 25 ps later in sign-off, and the port
budget counted from another reference register. Two causes were found.

* Parasitics. Sign-off extracts with OpenROAD, the kit's rules and the
  kit's cut resistances. The layout tool's own extraction gave the clock
  net ``clknet_2_0_0_clk`` 979 ohm and 54.4 fF where sign-off's gave
  3,010 ohm and 30.8 fF. Setting the cut resistances in the layout tool's
  database changed none of its figures.
* Reference register. The port budgets count from the register nearest the
  mean clock arrival when the constraints are read. The flow read them
  before the parasitics and for both corners at once, and sign-off reads
  them on its parasitics, one corner at a time.

The same database was timed four ways (a probe session on run M3's final
database, func and capture modes).

============================================== ========== ========== ==========
Timing                                         func SS    func FF    capture FF
                                               setup (ps) hold (ps)  hold (ps)
============================================== ========== ========== ==========
Flow as in M3 (own extraction, read before)    +13.2      +3.6       +3.6
Own extraction, constraints read after         +12.3      +3.6       +3.6
Sign-off's extraction, both corners one mode   -11.0      -6.8       -6.8
Sign-off's extraction, one mode a corner       -11.0      -15.6      -13.5
Sign-off                                       -10.2      -15.3      -13.2
============================================== ========== ========== ==========

The ECO now reads a SPEF that OpenROAD extracts from the routed DEF
(``flow/lib/extract.tcl``), byte for byte sign-off's apart from the date
line, and gives every corner of every mode a mode of its own, read while
the clock helper sees that corner's scene alone (``flow/lib/scenes.tcl``).
It runs twice, the second round on the first one's extracted result. The
ECO also repairs slew before timing, and adds delay to a partition pin that
has no delay buffer yet, which M3 could not (four partitions stayed 120 to
140 ps early there).

Tried on run M3's routed database, the two rounds gave the following
(before: sign-off's extraction; after: the layout tool's estimate).

===== ============ ============ ============ ============ ========= =========
Round Setup before Hold FF      Setup after  Hold FF      Limits    Hold
      (ps)         before (ps)  (ps)         after (ps)   after     buffers
===== ============ ============ ============ ============ ========= =========
1     -343.3       -86.8        -28.2        +2.9         9         8.2 %
2     -18.6        +0.3         -12.5        +3.2         8         8.9 %
===== ============ ============ ============ ============ ========= =========

The remaining miss was ``axi_rdata[8]`` in capture. In that mode the
AXI4-Lite registers run on ``clk`` with half of 1.0 ns for an output, and
``u_axi_regs.r_data_q[8]`` stood 410 um from its port, next to the
crossbar, behind six repeaters (383 ps). The registers that drive AXI4-Lite
outputs (36) now join the injection region at the west end.

2. Channel rows and the north strip
===================================

The 15 slew misses of run M3 (worst 425 ps against 320 ps at SS) were the
far ends of nets between north-row partition pins, scan links from
``u_bank6`` to ``u_bank7`` among them, whose repeaters were legalized into
the north strip, 104 um above the pins, and whose nets then ran up to the
strip and down to the band (432 um for one link). Three layouts were tried.

=== ============================================== ===========================================
Run Change                                         Result
=== ============================================== ===========================================
N1  Rows in every channel, soft blockage for        Stopped at global route: 1,062 repair
    global placement                                buffers in the south row's middle channel,
                                                    1,435 nets across it against 777 tracks
N2  Rows in the channel between the partition rows  Stopped at global route: 4 % of the die over
    only (35 rows)                                  capacity, 329 % near (433.2, 214.3) um at
                                                    the north row's pins (3,510 cells there)
N3  No channel rows; the strip a region of the 39   Routed, 9 router markers left at the
    north port buffers, so repeaters take the band  stage's 15 minutes; see section 4
=== ============================================== ===========================================

3. Supply pins of the partition
===============================

Sign-off's drop analysis takes a partition's current at the middle of each
shape of its supply pins. The abstract wrote each M6 strap as one shape
across the partition, so the MBIST current of each partition entered the
top grid on its centre line, 21 to 29 um from the nearest bump column. The
abstract now writes each strap as 17 abutting pieces, with seams in the
middle of the gaps between the top's M7 pairs, so that no via lands on a
seam. With that abstract on run M3 (``--only power,ir`` under the MBIST
load, 470.7 mW):

======== ============ ============ ============
Net      M3, one      M3, 17       N3, 17
         shape        pieces       pieces
======== ============ ============ ============
VDD      2.272 %      0.837 %      0.500 %
VSS      2.191 %      0.855 %      0.559 %
======== ============ ============ ============

On N3 (``make ir-mbist-top``, 470.8 mW) sign-off's ``ir`` passes, with the
worst VSS drop at ``clkbuf_4_2__f_clk`` in the band.

The pieces describe the same metal. The figure now rests on how sign-off
spreads a hardened partition's current over its pin shapes, which this
record states so that it is not read as a change of the grid.

The partition's own timing views are characterised on the layout tool's
extraction. On the routed partition, sign-off's extraction moved the mean
register clock arrival by 1.4 ps and the latest output by 3.8 ps.

4. Run N3
=========

Run N3 took the top from the floorplan to GDS with the flow of commits
150a4d1 and 816050a, eight threads, against the routed partition's views.
The setup and hold figures of the ECO rounds are on sign-off's parasitics
before each round and on the layout tool's estimate after it.

=============================== ============ ============ =========== ========== ======== ========
Stage                           Setup (ps)   Hold (ps)    Limits      Markers    Cells    Hold
                                                                                          buffers
=============================== ============ ============ =========== ========== ======== ========
Placed                          +46.6        +29.0                               45,557
Clock tree (estimate)           -229.4       -293.7                              47,150   1.2 %
Routed, before ECO round 1      -345.4       -68.9 (FF)   18          9
ECO round 1, after              -44.4        +3.9 (FF)    9           16         56,597   10.5 %
ECO round 2, before             -54.4        -0.1 (FF)    8           16
ECO round 2, after              -46.9        +3.1 (FF)    8           16         57,902   10.7 %
Reroute of the markers' nets                                          0          57,902   10.7 %
=============================== ============ ============ =========== ========== ======== ========

The route stage stopped at its 15-minute limit with 9 markers, and its
report extraction then stopped on the shorts among them; it now goes past
them. Both ECO rounds re-routed their changed nets (21,907 and 6,200) and
left 16 markers on M5 at the clock pins of ``u_bank4`` to ``u_bank7``: the
widened clock wire met the pin between its neighbours' pins, and router
calls after the first did not change the count. A scripted stage after the
second round (``flow/ktr_top/reroute.tcl``) takes the 12 nets of those
markers off their non-default rule and routes them again, with no marker
left.

The setup miss left after both rounds is the enable of the injection clock
gate::

   Startpoint: inj_valid (input port clocked by clk)
   Endpoint: u_inject_gate.u_icg (rising clock gating-check end-point clocked by clk)
                         793.8  793.8   clock network delay (propagated)
                         550.0 1343.8 v input external delay
                               1412.1   data arrival time
                         451.2 1451.2   clock network delay (propagated)
                               1421.2 ^ u_inject_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL)
                         -44.4   slack (VIOLATED)

The gate's clock arrives 343 ps ahead of the register that the port
budgets count from, so 55 % of the period leaves the enable 24 ps. On run
M3 the gate's clock came at 557 ps against 776 ps and the path met by
13.5 ps. No repair of the data path closes it. The gate must sit deeper in
the tree, with less of the branch's insertion below it.

Hold repair on sign-off's parasitics took the hold buffers to 10.7 % of
the cell area (10,348 buffers, 850.9 um2), against the target of under
10 %. On run M3, whose ECO saw other budgets, they were 9.0 %.

Run N3 was not rebuilt with the new abstract of the partition: the views
were written again during the run, and a clean rebuild of the late stages
was started and stopped to leave time for sign-off. The layout's stages up
to the first ECO round read the abstract with one shape per strap, and the
second round, the reroute and the fill read the new one. The pieces
describe the same metal, and sign-off reads the new abstract.

5. Where N3's setup misses come from
====================================

A probe session read run N3's final database with sign-off's parasitics,
one mode per corner, and took the worst setup and hold slack through each
partition's outputs.

========= ============== ============== ============== ==============
Partition Clock pin (ps) Output setup   Output hold    Input hold
                         (ps)           (ps)           (ps)
========= ============== ============== ============== ==============
u_bank0   539.6          +10.4          +140.5         +98.4
u_bank1   541.5          +84.0          +67.0          +52.9
u_bank2   547.1          +104.7         +74.2          +45.8
u_bank3   550.3          +48.8          +115.0         +84.8
u_bank4   566.0          -45.2          +231.1         +113.0
u_bank5   555.6          +22.8          +185.0         +36.2
u_bank6   542.1          +50.0          +108.8         +65.3
u_bank7   559.0          -7.1           +206.6         +101.4
========= ============== ============== ============== ==============

The far north-row partitions have hold to spare on their outputs. With
the delay buffers that the first ECO round had put ahead of ``u_bank4``
(four) and ``u_bank7`` (one) taken out in the probe, their pins came 65 ps
and 21 ps earlier and their outputs left the list of misses; SS setup
stayed at -45.1 ps and FF hold at +8.8 ps. The ECO can't do that itself
yet: it inserts those buffers ahead of the pin's drive buffer, where its
removal loop does not look.

What remains is the injection domain. Its input paths miss at SS
(``inj_valid`` into ``u_inject.frame_wrapped[15]``, -16.9 ps, captured at
647.8 ps against the budget's 794.6 ps) and its gate's enable misses by
45 ps (gate clock at 451 ps), while on run M3 the same inputs missed hold
at FF because the domain's registers came 78 ps after the budget's
register there. The branch is early at SS and late at FF against the rest
of the tree, which points at a branch whose delay is mostly wire (it runs
from the clock port at the middle of the south edge to the west end) set
against branches whose delay is mostly buffers. ``inj_ready`` (-22.4 ps)
is driven from ``u_core_reset_sync.rst_q``, clocked at 827 ps.

6. Sign-off on N3
=================

N3 was judged by partial sign-off runs, each with its own folder, and not
by a whole run, which takes longer than the session had left. The first
timing run was killed by the machine's memory limit (out of memory, with
two other runs beside it) after ``lvs``; its timing checks ran again in a
run of their own.

=================== ======================================================
Check               Result on N3
=================== ======================================================
size, structure     pass
equiv, rtl          pass (compared with ``scan_en`` = 0)
power, crossings    pass (13 of 13 crossings)
lvs                 pass (7 of 7)
grid, macros        pass (7 of 7 each)
routing             6 of 7: the router's checker finds no marker, and the
                    item that fails is the pending row for the markers
                    that the reroute removed, since taken out
drc                 3 of 4: the deck finds nothing on the rules that it
                    judges, over 544 of the die's 2,720 windows; the item
                    that fails is the pending row for the same markers,
                    since taken out (582,588 markers lie in 18 rules that
                    the stock cells break too, which sign-off does not
                    judge)
ir (MBIST load)     pass, 0.500 % VDD and 0.559 % VSS
=================== ======================================================

The mode-corner sessions that the two timing runs finished gave these
worst slacks and limit misses.

=========== =========== =========== ===========
Session     Setup (ps)  Hold (ps)   Slew misses
=========== =========== =========== ===========
capture SS  -46.2       +18.6       11
capture TT  +89.7       +12.4       9
capture FF  +168.0      +4.7        9
func SS     -45.2       +18.6       11
func FF     +171.2      +8.9        9
func TT     +92.4       +12.4       9
shift FF    0.0         +4.7        9
shift SS    0.0         +18.6       11
shift TT    0.0         +12.4       9
=========== =========== =========== ===========

The second timing run had finished func SS, shift TT and capture at TT
and FF as well when it was stopped at landing (-j 2, beside the DRC run),
before its verdicts, so ``slack``, ``electrical``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``corners`` and ``parasitics`` have no
verdict on N3, and the three mbist sessions were seen in neither run.

All but one of the slew misses at SS are partition input pins held to the
limits of the partition's view, worst ``u_bank5/upd_data[105]`` at 454 ps
against 280 ps, most of them on the north row, whose drivers stand in the
band 110 um and more below the pin. The other is ``load_slew24585/A``
(350 ps against 320 ps).

Flat timing across the hierarchy (``make flat-timing`` with the top's
sign-off SPEF) gave func, capture and mbist SS setup -46.5 ps (402 ends in
func, worst ``u_bank4/u_read_pipe.key_data[19]`` into
``u_xbar.beat_key[275]``), FF hold +8.6 ps (func, mbist) and +1.7 ps
(shift, capture), SS hold +18.6 ps. The own checks on N3: scan shift
passes (16 chains of 2,843 to 2,844 flops, 17,098 shifts), MBIST through
the TAP passes (48 macros), the reset check on the routed netlists passes,
SLVT 18.5 %, hold buffers 10.74 % (miss), scan wire share 5.00 %.
