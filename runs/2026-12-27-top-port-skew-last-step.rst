.. ===========================================================================
.. 2026-12-27-top-port-skew-last-step.rst : partition of record C, top port
.. register bounds, last-violation step, run N13
.. ===========================================================================

=====================================================================
Partition C of Record, Port Register Bounds and the Last ECO Step
=====================================================================

1. Partition C as the partition of record
=========================================

The partition built by the flow at 92e8a46 (study run C in the record of
the scan enable tree) had its whole sign-off run, as a plain
``signoff run signoff/ktr_bank.toml -j 6``::

   SIGNOFF PASS ktr_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

Setup at SS +75.6 ps, hold at FF +10.3 ps, 14,723 cells at synthesis and
19,241 placed. Its own checks (``make stats-bank scan-sim-bank``):

========================== ============================== ==========
Check                      Figure                         Limit
========================== ============================== ==========
SLVT                       3.7 % of 19,241 instances      28 %
Hold buffers               4.67 % of 3,493 um2            under 10 %
Chains                     304 to 305 flops               spread 1
Scan wires                 4.49 % of 246,111 um           5 %
Scan shift                 16 chains, 1,864 shifts, pass
========================== ============================== ==========

Its IR drop under the workload (``make ir-bank``) is 0.40 % at 19.5 mW
against 0.7 %. Under the MBIST load (``make ir-mbist-bank``) it is
**0.78 %** (5.48 mV at ``rebuffer997``, 129.7 um, 16.47 um) against 0.7 %:
a miss. The partition it replaces gives 0.594 % with the same version of
sign-off (a run of ``power,ir`` on it under the same load), at the same
place (``rebuffer1039``, 130.0 um, 16.47 um). The two power grids are
identical (their special nets match line for line), and the power of the
cells within 20 um of the spot is 7.0 mW in both. The drop is confined to
the rows at y = 6 to 17 um between x = 120 and 145 um, under the bottom
edge of ``g_macro[3]`` and ``g_macro[4]``, where some 60 BUFx8 repair
buffers of the read data stand in a cluster; elsewhere no row drops more
than 1.5 mV. The local current is the cause, and a few cells placed
differently there move the figure by 1.3 mV. A study that halves the M5
strap pitch in that partition is in section 7.

2. Port register skew
=====================

Sign-off's ``clocks`` check holds the registers on port paths within 5 %
of the period (50 ps) of their mean clock arrival, at every corner and in
every mode. Whole run N10 failed it in capture at TT and FF (54.8 ps) on
the AXI4-Lite address registers, and passed it in the functional mode at
SS by 0.6 ps (49.4 ps, ``u_inject.frame_kek[121]``).

A probe session on run N12's final layout and sign-off's extraction read
the core's 1,893 port registers (the same count as sign-off's) in two
groups: the request ports' 924 at 798 to 812 ps, and the injection
gate's 967 at 875 to 896 ps, each side 49 ps from the mean of 847 ps.
The ECO had moved the injection gate 72 ps later over its two rounds,
for the setup of the paths that it captures. The AXI4-Lite port
registers in the scan modes sat at the core's mean there, but the
balance that put them there compared crossing registers, whose clk side
stands later than the core's port registers; on N10 it left them 55 ps
late at TT and FF.

Three changes (5893075):

* Each ECO round bounds the move of a clock gate that has port registers
  behind it, so that every core port register stays within 40 ps of the
  port-register mean at SS, counting the mean's own move (a gate with k of
  the N registers moves the mean by k/N of its shift). A delay buffer
  that overshoots the window is taken back.
* The scan modes' clock is balanced on the two groups of port registers
  (core, and AXI4-Lite through the test clock mux) rather than on the
  crossing registers.
* Hold repair in the ECO rounds keeps 10 ps of margin, and hold buffers
  come out only where that margin stays: N12's second round ended at +3.3
  ps estimated, and sign-off's extraction read -4.2 ps.

In run N13 the injection gate took one delay buffer in the first round
(+36 ps, inside its window) and none in the second, where its shift of
+40.1 ps was bounded to +14.1 ps, less than half a buffer. The port
registers ended at 793.8 to 858.0 ps around a mean of 825.0 ps at SS,
-31.2 and +33.0 ps (probe session on N13's final layout). The AXI4-Lite
port registers came out 15.8 ps after the core's mean in the scan modes.

3. Last-violation step
======================

The slew step became the last ECO step (``flow/ktr_top/last.tcl``, stage
``eco2/last.odb``). On sign-off's extraction of the rerouted database it
swaps each cell of a path short of 2 ps of setup to a faster flavour, the
cell with the largest stage delay first, while every path through it
keeps 3 ps of hold; the kit's flavours share a footprint, so nothing
moves. Each endpoint short of 3 ps of hold gets a delay cell on its worst
hold path, at the input pin nearest the endpoint whose setup slack leaves
25 ps for it, the smallest that brings hold to the margin. Drivers of
partition pins over the slew limit are sized as before. Only new and
sized cells are legalized, and only their nets are routed again.

The first form put the delay cell right at the endpoint. On N12 that
mended ``u_inject.frame_header[62]`` (-4.2 to +7.7 ps of hold) and broke
its setup (-12.9 ps), since another input's path to that D pin has little
room. On the path's own pin ``_42955_/B1`` (60.4 ps of setup room) hold
came to +10.5 ps. Applied to N12's rerouted database, the step swapped 8
cells and added 2 delay cells; on a fresh extraction of its result (probe
session) setup was +0.1 ps at SS in func and capture, hold +6.7 ps at FF
in func and +8.3 ps in capture and shift, no endpoint failed and no slew
was over its limit.

4. Run N13
==========

Partition C's views, flow at 5893075, eight threads, from the first ECO
round (placement, clock tree and routing are N12's, whose inputs did not
change).

================================== ======== ======== ======= ========= ==========
Stage                              Setup    TNS      Hold    Cells     Cell area
================================== ======== ======== ======= ========= ==========
ECO round 1, estimated             -44.2    -7,079   -8.5    49,931    7,175 um2
ECO round 2 and reroute, estimated -0.0     0.0      +10.0   50,452    7,206 um2
Rerouted, sign-off's extraction    +10.3    0        +10.2   50,452    7,206 um2
Final, sign-off's extraction       +10.3    0        +10.2   50,452    7,206 um2
================================== ======== ======== ======= ========= ==========

Setup is at SS (func and capture alike), hold at FF (the worst of func,
capture and shift); times in ps. The last step found nothing to mend. The
final figures are from a probe session on the final layout with the flow's
extraction, which uses sign-off's rules.

Own checks on N13's netlist and DEF:

* Scan shift through all 16 chains: 17,098 shifts, no mismatch, pass.
* Four-state reset check on the routed netlists: pass.
* MBIST through the TAP on all 48 macros: pass.
* Flat timing on the whole run's parasitics: met in every mode and
  corner, failing 0. Setup at SS +4.3 ps (func, capture, mbist; the worst
  path inside a partition), hold at FF +10.6 ps (func, mbist) and +10.2 ps
  (capture, shift). In shift at SS and FF, two lockup-latch-to-latch paths
  out of ``u_bank7`` read 0.0 ps, as latches that borrow time do.
* ``stats-top``: SLVT 16.9 %, hold buffers 3.99 % of the cell area, chains
  of 2,843 to 2,844 flops, and **scan wires 5.38 %** of 1,827,109 um
  against 5 %: a miss (section 6).

5. Whole sign-off run on N13
============================

``signoff run signoff/ktr_top.toml -j 12 -D top=build/n13 --record``
(3 hours 30 minutes)::

   SIGNOFF FAIL ktr_top (not signed off): 27 passed; failed: clocks,
   electrical

   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 1 pins over; worst load_slew24224/A 0.3505 ns
         (at most 0.32)        (the same pin in shift, capture and mbist)
   FAIL  clocks       38 of 39 items passed
         fail pending/*: nothing fails under the pending row
         ktr_top:clocks: remove the row

``slack`` passed 96 of 96: setup at SS +10.8 ps in func, capture and
mbist, hold at FF +12.4 ps in every mode. Port register skew passed in
every mode and corner, at most 40.9 ps (func at SS,
``u_inject.frame_wrapped[412]`` at 802 ps against a mean of 761 ps), 39.2
ps in capture at SS and 31.4 ps at TT, where N10 had read 54.8 ps. The
clocks check failed only on the pending row that N10 had left; the row is
gone. IR drop under the workload 0.46 % (VDD) and 0.41 % (VSS) at 171.8
mW. DRC, LVS, routing, placement, macros, grid, crossings, equivalence,
the RTL check, bench, coverage (98.9 % of lines, 99.0 % of branches),
gate-level simulation, mutants (30 of 30, 20 of 20 in control) and levels
passed. ``make ir-mbist-top`` on N13: 0.59 % (VDD) and 0.52 % (VSS) at
469.1 mW, pass. The electrical miss is section 9.

6. Scan wire share of the top
=============================

N10 had 4.99 % (91,000 um of scan wire in 1,900,886 um), N13 5.38 %
(98,354 um in 1,827,109 um): N13 has 2,063 fewer hold buffers and 74,000
um less signal wire, and 3,500 um more chain links.

The chain links are mostly the way through the partitions. The RTL runs
block chain n from ``scan_in[n]`` through ``u_bank0`` to ``u_bank7`` in
turn, and the top keeps those nets, since the equivalence proof compares
the partitions at their pins. Every partition has its scan pins at the
west end of its south edge, about 19 um from its corner, so each chain
crosses the south row (3 x 213 um), climbs from the east end of the south
row to the west end of the north row (about 750 um), crosses the north
row (3 x 213 um), and comes down to the chain end in the band (about 350
um), besides the way from the scan port to ``u_bank0`` (about 600 um).
That is about 3,200 um for each of 16 chains, some 51,000 um of the
79,406 um of routed chain links.

Two changes to the top's own segments were tried at placement, each
judged by ``stats-top`` on the placed DEF (bounding-box estimate):

============================================ ============ ============
Try                                          Chain links  Scan share
============================================ ============ ============
Flow at 5893075 (segments by detour)         67,854 um    5.20 %
Segments cut in strips west to east          67,095 um    5.12 %
Links ordered by distance alone              67,822 um    5.26 %
============================================ ============ ============

Neither moves the chain links by more than 1.2 %, as the partition
crossings set them. The way to meet the target is to shorten those
crossings: a serpentine order (``u_bank0`` to ``u_bank3``, then
``u_bank7`` to ``u_bank4``) would save about 1,270 um a chain, some
20,000 um in all (about 4.3 % by estimate), but it is an RTL change to the
top's chain connections, which the freeze admits only with this report as
its reason, and it changes the bench's chain model. Placing the north
row's partitions east to west instead would save about 470 um a chain
(about 5.0 %), a floorplan change. Neither was made in this pass.

7. Partition MBIST drop study
=============================

In a separate build, the partition's M5 straps went from a pitch of 5.4
um to 2.7 um (``add_pdn_stripe -layer M5 ... -pitch 2.7`` in
``flow/ktr_bank/pdn.tcl``), all else as the flow at 5893075. The flow's
own figures after routing: setup +42.1 ps, hold at FF +8.9 ps (partition
C: +41.3 ps and +10.3 ps at sign-off). ``make stats-bank``: scan wires
4.59 % of 246,307 um, hold buffers 5.13 %, SLVT 4.8 %, pass. ``make
ir-mbist-bank``: **0.353 %** (2.47 mV) at 57.8 mW, pass, against 0.78 %
on partition C. This partition had no whole sign-off run, and the change
is not in the flow yet: it needs that run, new views and a new top.

8. Top study N14: south row east to west
========================================

In the same build, the top's floorplan placed the south row east to west
(``u_bank0`` at the east end), so that each chain steps from ``u_bank3``
straight up to ``u_bank4`` (113 um) instead of across the die. The top's
grid took its strap step from the partitions' sorted columns instead of
from ``u_bank0`` and ``u_bank1``, whose order this reverses.

At placement, ``stats-top`` on the placed DEF read chain links of 53,315
um against 67,854 um, and scan wires at **4.38 %** against 5.20 %
(bounding-box estimate). The clock tree did not carry over: the tree
builder left a 226 um trunk net without a repeater from
``clkbuf_2_0__f_clk`` (351.3, 85.3 um) to ``clkbuf_leaf_0_clk`` (124.9,
99.6 um), 412.6 ps of slew on extracted wires, and after the two ECO
rounds the AXI4-Lite domain stood 78 ps from its crossing balance (a delay
buffer moved the gap by 0.0 ps, FLW-0086) and 148 ps from the port
registers in the scan modes, with setup at -21.6 ps and hold at -115.6 ps.
The run was stopped before its last step. The floorplan change is not in
the flow: the long trunk net and the balance of the AXI4-Lite domain
against that tree need work first.

9. Slew on the open timer
=========================

Whole run N13 failed ``electrical`` on one pin (section 10): at SS in every
mode, ``load_slew24224/A`` read 350.5 ps against 320 ps. It ends 123 um
of M2 and M3 wire (6.9 kilohms, 27.6 fF) from a BUFx2. On the same
parasitics the probe session read 223 ps, so the last step had nothing to
mend: the layout tool's wire slew on a resistive net is far below
OpenSTA's, which sign-off uses.

A new step (``flow/lib/slew_check.tcl``, f9d997c) times the rerouted DEF
and its parasitics in OpenSTA, in the functional mode at SS, and lists the
instance pins within 20 ps of their limit. On N13's final layout it listed
that pin alone, at 350.47 ps. The last step now puts a repeater (BUFx4)
halfway along the wire ahead of each listed pin. From N13's rerouted
database this made **run N13b**: one repeater, two nets routed again, the
last step's figures otherwise unchanged (setup +10.3 ps, hold +10.2 ps),
and the open timer's check on N13b's final DEF and parasitics lists no
pin. The flow at f9d997c rebuilds N13b exactly (its DEF and netlist match
the copy that was checked).

10. Run N13b
============

``signoff run --only electrical,slack -D top=build/n13b`` on N13b::

   PASS  electrical   25 of 25 items passed
   PASS  slack        96 of 96 items passed
   figures: period_ns=1 setup_slack_ns=0 hold_slack_ns=0.01238

(``setup_slack_ns`` is 0 in the shift mode alone, whose lockup latches
borrow time, as on every earlier run.) N13b had no whole run: the other
checks were passed by N13, from which N13b differs by one repeater and
two routed nets, and were not run again on it.

11. Not run
===========

No whole run on N13b. No whole run on the study partition with M5 straps
at 2.7 um, and no top on its views. The own checks other than
``stats-top`` (5.38 % on N13b too) were run on N13, not on N13b.
