.. ===========================================================================
.. 2026-12-26-top-useful-skew-clock-tree.rst : top skew groups, delay cells,
.. register tree, whole sign-off of N3
.. ===========================================================================

=====================================================================
ktr_top Useful Skew, Delay Cells for Hold, Register Tree and Run N3
=====================================================================

1. Skew groups in the ECO
=========================

Run N3 missed setup at SS by 45 ps on ``u_bank4``'s outputs into the
crossbar and on the enable of the injection clock gate. A probe session
read N3's routed database with sign-off's parasitics (one mode per corner)
and took, for each partition and each clock gate with 16 or more
registers behind it, the worst setup slack of the paths that it launches
and of those that it captures.

========= ========== ========== =========== ============
Group     Launching  Capturing  Hold in,    Clock pin
          setup (ps) setup (ps) FF (ps)     (ps, SS)
========= ========== ========== =========== ============
u_bank0   +10.4      +66.2      +98.4       539.6
u_bank4   -45.2      +63.9      +113.0      566.0
u_bank7   -7.1       +72.9      +101.4      559.0
inject    +109.3     -46.1      +8.8        516.3
unwrap    +83.5      +14.3      +10.3       627.5
========= ========== ========== =========== ============

The ECO brought each partition's clock pin to the mean register arrival,
which put four delay buffers (110 ps) ahead of ``u_bank4``'s drive buffer,
while its inputs had 64 ps to spare. It now moves each group's clock pin
(``flow/lib/skew.tcl``) by half the difference of its two setup slacks,
when either is under 15 ps, as far as hold allows: the paths whose hold
the move takes from may end up to 40 ps short (at FF a move counts 0.6 of
its SS value), which the hold repair that follows buys back, since setup
can't be bought back that way. Delay buffers are added at the tree's end
of a group's chain or removed from it. One pass on N3's database, with no
repair, took setup at SS from -46.1 ps to -22.4 ps and its total from
-2,017 ps to -28 ps.

Run N4 (flow at cb7661f) rebuilt the ECO rounds, the reroute and the fill
with it, on the clock tree and route of the same flow as N3 (with the
partition's new abstract). The first round moved ``u_bank6`` 100 ps
earlier, ``u_bank5`` 66 ps and ``u_bank0`` 51 ps later, and the injection
gate 34.5 ps later (hold-limited); the second moved the injection gate
another 55.6 ps.

=============================== ============ ============ ======= ======== ========
Stage (run N4)                  Setup (ps)   Hold FF (ps) Limits  Cells    Hold
                                                                           buffers
=============================== ============ ============ ======= ======== ========
Routed, before ECO round 1      -345.4       -68.9        18
ECO round 1, after              -13.7        +4.1         9       58,378   11.4 %
ECO round 2, before             -34.5        -6.6         8
ECO round 2, after              -3.0         +2.9         8       61,192   13.8 %
Final, sign-off's extraction    -11.6        +3.7         8       61,192   13.8 %
=============================== ============ ============ ======= ======== ========

The last row is a probe session on N4's final database with a SPEF that
OpenROAD extracted from its DEF as sign-off does (``make`` pattern
``%.rcx.spef``): func SS -11.6 ps (total -68 ps), capture SS -13.7 ps
(total -143 ps), hold met in every mode and corner (+3.7 ps in capture and
shift at FF), 8 slew misses. Every setup miss now ends in ``u_inject``,
from ``inj_valid`` through two hold buffers (100 ps at SS) into the frame
registers.

The probe read the injection domain's clock against the registers that
the port budgets count from: at SS its registers stood 65 ps before the
reference (760 against 825 ps), at FF 105 ps after it (537 against
430 ps). Input hold at FF then takes delay that setup at SS can't spare.
The branch is bound by wire: the tree's trunk ran 200 um west along the
band's top edge (``clkbuf_3_0__f_clk`` at x = 294 um to
``clkbuf_leaf_0_clk`` at 94 um) and 143 um back east, stages of 125 and
149 ps at SS that take 90 and 109 ps at FF, where the tree's cells take
half.

2. Delay cells for hold
=======================

The hold repair of N4's first round inserted 10,001 buffers for 894
endpoints. By unit, the largest groups before repair (trial on the routed
database, FF) were ``u_axi_regs`` into ``u_inject`` (257 ends, -61.9 ps),
the AXI4-Lite inputs into ``u_axi_regs`` (-41 ps, -95 ps in capture and
shift), ``u_req_port*`` into the response outputs (about 150 ends, -20 ps)
and ``u_inject`` into ``u_unwrap`` (49 ends, -26 ps).

The platform bars every ``*xp*`` cell, the kit's delay cells HB1xp67 to
HB4xp67 among them. Freed for hold repair alone, on N4's routed database
and parasitics, the same round took 6,741 cells of 457 um2 (3,998 HB1,
1,322 HB2, 1,119 HB3, 284 HB4 and plain buffers), and run N5's first round
(flow at 6c7061c) ended at the same setup (-13.7 ps) with hold buffers at
7.2 % of the cell area, against 11.4 %, and 21 limit violations against 9.
N5 was stopped after its first round for run N6.

3. Register tree without the partition pins (run N6, stopped)
=============================================================

At the clock stage the partition pins are sinks with their models'
insertion delay (268 ps and more), and the tree builder laid its upper
levels along the band's top edge, near those pins. Run N6 (commit 1749a6e)
took the pins off the clock net while the tree was built, with no tree
wire over 60 um between two cells, and then joined each pin to the nearest
tree buffer that reached it before its target (the mean register arrival
less the partition's own latency), through feed buffers every 60 um,
before the delay buffers of ``balance_partitions`` (up to 48). The east
partitions took the tree's root (2 and 5 feed buffers), the west ones
level-8 and level-10 buffers. The placement stages ran again, because a
library file that they read had changed, and wrote the same database byte
for byte.

=============================== ============ ============
Figure                          Tree with    Tree without
                                the pins     the pins
                                (N4, N5)     (N6)
=============================== ============ ============
Clock stage, setup (ps)         -229.4       -312.9
Clock stage, total (ns)         -294.4       -277.4
Clock stage, hold SS (ps)       -274.6       -90.4
Clock stage, hold FF (ps)       -293.7       -63.9
Worst tree slew (ps)            581.5        198.4
Route stage, router markers     9            157
ECO round 1, hold cells         6,741 (N5)   3,612
=============================== ============ ============

The tree itself came out as a chain of single buffers from the root at
the south edge's middle to the band's west end, where it branched: every
register at 780 to 811 ps on the estimate. The route stage then left 157
markers, 81 of them shorts of two nets on one M7 track over the south
row's west end (``u_bank0``, x = 11 to 63 um), and in the first ECO round,
with 20,344 nets routed again, the router still held 967 M7 shorts after
15 iterations and 16 minutes. The run was stopped there and the change
reverted. The M7 demand over the south row's west end under that tree is
not understood yet; the hold figures show what a tree without the pins
could give.

4. Drivers under the partitions' centre straps
==============================================

Sign-off's slew misses on N3 and N4 were 8 to 11 nets into north-row
partition pins (worst ``u_bank5/upd_data[105]``, 454 ps against 280 ps at
SS). Their routes were read in the DEF: the driver stood in the band's top
row right below the pin, and the route went down 27 um on M3, 30 um east on
M2, back up, and over the south row on M7 at x = 346.6 um, 30 um from the
pin, then back west on M6 in the channel. Eight M7 straps stand side by
side over the middle of every partition (``flow/ktr_top/pdn.tcl``), and
the missing pins lie within 2.4 um of the partition's centre line, so no
M7 track crosses the south row above them. The ECO now moves a buffer that
drives such a pin alone, at over 200 ps of slew, to the band's top row
beside the straps, on the pin's side (29 drivers on N4's database). Of the
nine pins, ``u_bank6/lkp_nsid[26]`` (at 37.4 um in the partition) is not
under the centre straps, and this does not reach it.

5. Testbench: a surviving mutant (open)
=======================================

The whole run on N3 (section 6) passed ``mutants`` with one survivor in
control logic: the read pipe's ``memory_enable`` of ``u_bank7`` stuck at
1, which changes no port, since a macro enabled in every cycle only reads.
Two better tests were tried and neither stands.

* A monitor bound from the bench into every macro model, failing an
  enable in an 8-cycle window after power-up: the 11 runs passed and the
  mutant, applied by hand to every bank, failed all 11, but sign-off's
  ``design`` check failed the bench for reaching inside the design.
* A check in the macro model itself, failing a read of a word not written
  since time zero: the 11 runs passed in Verilator, as did sign-off
  ``design`` and ``bench``, MBIST through the TAP and the reset check on
  run N7's routed netlist, and the mutant failed all 11 runs; but sign-off's
  mutant harness, with no mutant on, failed the random-start run on the RTL
  as Yosys reads it (``u_bank2``'s macro 5 read word 109 before any write
  to it), and the cause is not yet known.

Both were taken out. The survivor stays open: no port shows it, and a test
that sees it must not reach inside the design. The specification
(section 6, Memories) states the enable's intent.

6. Whole sign-off run on N3
===========================

``signoff run signoff/ktr_top.toml -j 6 --record`` on run N3's final
DEF, GDS and netlist (copied aside so that later runs could use the build
folder), with the partition's split-strap abstract, took 3 hours 57
minutes beside the layout runs of this pass. It is the top's first whole
run::

   SIGNOFF FAIL ktr_top (not signed off): 26 passed; failed: record;
   open: slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, faults

``record`` failed only on its own pending row ("nothing fails under the
pending row ktr_top:record: remove the row"), now removed; the run wrote
its 20 figures to ``runs/signoff.csv``. DRC (544 of 2,720 windows, as
sign-off draws them), LVS, routing, grid, macros, placement, equivalence,
the RTL check, crossings, power, IR under the workload (0.39 % VDD,
0.42 % VSS, 173.6 mW in all), corners, parasitics, constraints, the SDC,
exceptions, bench, coverage, gate-level simulation and mutants pass. The
open items::

   fail setup/func/SS: -0.045198 ns, inj_valid to u_inject_gate.u_icg/ENA;
        390 of 15348 endpoints miss
   fail setup/capture/SS: -0.046202 ns, inj_valid to u_inject_gate.u_icg/ENA;
        463 of 15348 endpoints miss
   fail port_skew/func/SS/clk: 0.051588 ns (at most 0.05),
        u_inject.frame_wrapped[361]$_DFFE_PP_/CLK at 0.6953, mean 0.7469;
        45 of 1893 port registers over
   fail slew/func/SS: 10 pins over; worst u_bank5/upd_data[105] 0.4538 ns
        (at most 0.2804), u_bank5/upd_data[109] 0.4189 ns (at most 0.2746)

Hold is met in every mode and corner (+4.7 ps). The slew misses number 8
at TT and FF and 10 at SS in every mode.

7. Runs N7 and N8
=================

Run N7 (flow at ecfdf4a) went back to the tree with the partition pins (the
clock stage and route came out as before, placement byte for byte) and ran
the ECO rounds with skew groups, delay cells for hold and the moved
drivers. Its first round matched N5's (setup -13.7 ps, hold buffers 7.2 %,
35 drivers moved, 23 limit violations). Its second round began at -33.7 ps
on sign-off's extraction, but the crossing balance then took out all 13
delay buffers ahead of the aclk mux input while the gap stayed at -20.9 ps:
a net joined by a removed buffer kept its old parasitics, so the arrival
did not move. The AXI4-Lite domain came some 400 ps early, and the round
ended at -332.8 ps of setup and -215.7 ps of hold, with 8,777 and 2,196
more hold cells. The ECO now undoes a balance step that moves the gap by
less than 1 ps and ends the balance there (at most 8 steps). Run N8 is N7
with that change (flow at a54cde7).

In N8's second round the guard undid the first aclk step ("a delay buffer
moved the gap by 0.0 ps; undone, balance ends at -20.9 ps"). The round
ended at -6.7 ps of setup and -17.2 ps of hold at FF on the layout tool's
estimate, with hold buffers at 9.7 % of 7,802 um2 (58,712 cells) and 4
limit violations. A probe session read N8's final database with a SPEF
that OpenROAD extracted from its DEF as sign-off does, one mode per corner:

================= ================ ================ =====================
Scene             Setup (ps)       Hold (ps)        Worst path
================= ================ ================ =====================
func, SS          -5.4 (-28 total) +7.6             into ``u_inject``
func, FF                           -11.1            ``u_axi_regs`` key into
                                                    ``u_inject.frame_kek``
capture, SS       -60.5 (-6,849)   +3.1             ``rsp2_key[3]`` and the
                                                    other response outputs
capture, FF                        -10.1
shift, FF                          -10.1
================= ================ ================ =====================

Three slew misses remain (``u_bank6/lkp_nsid[26]`` 370 ps against 319 ps,
``u_bank5/upd_data[68]``, ``u_bank6/rel_slot[5]``), against 8 to 10 on N3:
the five under the centre straps are gone. N8 is better than N3 in func
setup, slew and hold buffers, and worse in capture setup and in hold, so
N3 stays the layout of record. N8 had no sign-off run: the remaining time
of the pass did not hold one.

8. Open
=======

* Setup: the injection domain's wire-bound branch (section 1) and, on N8,
  the response outputs in capture.
* Hold at FF on N8 (-11.1 ps), from the AXI4-Lite key registers into
  ``u_inject``: the aclk balance ended at -20.9 ps, where a step did not
  move the arrival on sign-off's parasitics.
* Clocks: port register skew of the injection domain (51.6 ps on N3).
* Electrical: three slew misses on N8 at north-row pins not under the
  centre straps.
* The M7 demand over the south row under a tree without the partition
  pins (run N6).
* The surviving mutant of section 5.
