.. ===========================================================================
.. 2026-12-27-bank-scan-enable-tree.rst : partition scan enable tree rebuilt
.. after the clock tree
.. ===========================================================================

=================================================
ktr_bank Scan Enable Tree After the Clock Tree
=================================================

1. Cause
========

The partition's own check read scan wires at 5.13 % of 247,555 um of
routed signal wire against 5 % (record of the partition's scan wire and
sign-off): enable tree 7,370 um on 194 nets, chain links 1,444 um, and
3,894 um added to shared links. The enable tree was the part out of line.
The rectilinear minimum spanning tree over all 5,044 SE pins is about
4,590 um, and the tree was 1.6 times that. Two causes were found.

* Timing-driven placement puts clock inverters (CKINVDC) into the enable
  tree, and the rebuild at placement took apart only cells named
  ``BUFx`` and ``INVx``. It stopped at those inverters, which left 128 of
  the 5,044 SE pins on the placer's fanout buffering. In the routed
  layout, 30 enable nets outside the rebuilt tree carried 1,344 um for 261
  loads (5.2 um a load, against 1.26 um in the rebuilt part).
* The clock tree step moves every clock gate of the partition (165 gates,
  17 um at the median and up to 112 um), after the enable tree has been
  built for their old places. Timing repair then added long branches to
  their enable pins (882 um for 57 loads in run A below).

The chain links were checked as well. The ordering's estimate when the
chains are stitched (5,389 um) matches the routed chain links and shared
links (5,338 um), so no chain wire is lost after stitching.

2. Fix
======

The rebuild (``rebuild_enable_tree`` in ``flow/lib/scan.tcl``) now takes
apart every buffer, delay cell and inverter family, with ``CKINV`` counted
as inverting, and deletes the old nets only once every old cell has gone;
before, a leftover net kept its name and a second rebuild stopped on it.
The partition's clock tree step builds the enable tree again once the tree
and the SRAM clock pins are done, ahead of legal placement.

3. Study runs
=============

Four runs of the partition flow at three threads, each judged with
``make stats-bank`` on its final DEF. Run C is the fix above.

======================================= ========== ========== ========== ========== ==========
Figure                                  Before     A          B          C          D
======================================= ========== ========== ========== ========== ==========
Enable tree (um)                        7,370      7,240      7,281      5,789      5,797
Chain links (um)                        1,444      1,263      1,271      1,284      718
Added to shared links (um)              3,894      3,988      3,928      3,976      4,176
Total signal wire (um)                  247,555    247,499    248,359    246,111    244,521
Scan share                              5.13 %     5.05 %     5.02 %     4.49 %     4.37 %
Final setup, flow's estimate (ps)       +37.1      +40.1      +30.3      +41.3      +36.6
Sign-off setup / hold (ps)              +71 / +7                         +75.6/+10.3 +48.1/+6.7
======================================= ========== ========== ========== ========== ==========

* Before: the partition of record (whole sign-off run).
* A: the rebuild walks every inverter family.
* B: A with the enable nets held by dont_touch at placement, which
  removed the repair branches but lengthened the leaf nets; reverted.
* C: A and the rebuild after the clock tree.
* D: C and a first chain order that runs out along half of each chain's
  wedge and back along the other, which left every chain end 0 um from its
  lockup latch (487 um before). It was not taken, since C meets the
  target with more setup slack and D's chain order needs its own checks.

On run C, ``make scan-sim-bank`` passed (16 chains of 304 to 305 flops,
1,864 shifts, no mismatch), the equivalence proof of the placed netlist
against the RTL passed, and sign-off's ``slack`` and ``electrical`` passed
on the partition (``signoff run --only slack,electrical``, 11 minutes 45
seconds). ``make test-stats`` still rejects its bad layout. The chains
stayed 16 of 304 to 305 flops. The flow then reproduced run C from the
committed scripts (enable tree 5,789 um, 4.49 %).

4. Not run
==========

No whole sign-off run of the partition with the fix, and no run of the
top on its views, has been made in this pass; the partition of record and
the top's run N11 still come from the flow before the fix. In run C the
clock tree step's setup repair reworked 102 of the 236 enable nets (2,048
um, 1,386 loads) into inverter pairs with about 9 ns of slack; the cause
was not found.
