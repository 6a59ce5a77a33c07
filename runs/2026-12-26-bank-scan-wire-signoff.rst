.. ===========================================================================
.. 2026-12-26-bank-scan-wire-signoff.rst : partition scan wire and sign-off
.. ===========================================================================

=========================================
ktr_bank Scan Wire, Port Drive, Sign-off
=========================================

1. Runs
=======

The partition was rebuilt three times from its floorplan, each time to
GDS and views of every corner, on six threads. Every run kept the RTL and
constraints of the earlier records. The changes and their results are
given below (own check ``make stats-bank`` on the routed DEF).

=============================================== ========== ========== ========= =========== ==========
Change                                          Setup (ps) Hold FF    Enable    Links and   Scan wire
                                                           (ps)       tree (um) shared (um) share
=============================================== ========== ========== ========= =========== ==========
None (2026-12-25 route record)                  +73        +11        6,636     3,353       8.88 %
                                                                                + 12,867
Chains ordered by cost, BUFx16f port buffers    +36.6      +8.4       9,737     1,430       5.87 %
                                                                                + 3,920
Enable tree rebuilt by location                 +37.1      +6.9       7,370     1,444       5.13 %
                                                                                + 3,894
=============================================== ========== ========== ========= =========== ==========

2. Scan wire
============

The serpentine through eight bands put each chain over half a band, and a
flop's scan output stretched the bounding box of its functional net by
several microns. Most of the scan wire was that stretch of shared nets.
The stitching now cuts the flops into sixteen equal wedges around the scan
ports, which all stand together on the south edge, and orders each chain
as an open path from its ``scan_in`` port to its lockup latch. A link
costs what the next flop's SI pin adds to the half-perimeter of the
previous flop's output net, or the plain distance on a net that carries
scan alone, and 2-opt and or-opt moves improve the nearest-neighbour
order. On one global placement the estimate fell from 10.88 % to 5.12 %.

Synthesis buffers ``scan_en`` by fanout, so its leaf nets span the core.
After stitching, the tree is taken apart and built again by location,
groups of at most 32 loads behind a BUFx4f at their median point and
groups of 16 of those above. Routed, the enable tree is about the length
of one Steiner tree over all 4,916 SE pins (about 7,000 um over the core),
so little more can come from it.

The routed share is 5.13 %, against 5 %. It stays open in
``signoff/pending``.

3. Port drive
=============

At the top, a north-row output drives about 110 um of M7 over the south
row before the first repeater in the band. With BUFx6f port buffers the
top's clock-tree stage read 623 ps from the partition clock to
``sts_data[13]`` into 66 fF. The port buffers are now BUFx16f.

4. Naming
=========

The first rebuilt enable tree named a buffer and its output net alike.
Sign-off's netlist reader refused the routed netlist::

   ERROR: Cannot add cell `\scan_enable_0' because a signal with the same
   name was already created

The buffers are now named ``scan_enable_buffer_N``.

5. Sign-off
===========

``signoff run signoff/ktr_bank.toml -j 6 --record`` ran on the last
layout (``--out build/signoff-bank-whole``) in 39 minutes and wrote its
figures to ``runs/signoff.csv``. Every check but one passed::

   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL ktr_bank (not signed off): 26 passed; failed: mutants

Coverage was 98.8 % of lines and 98.1 % of branches. The recorded setup
slack is +71 ps and hold +7 ps. The five survivors of the full draw and
the three of the control draw each changed behaviour in slots or cells
that no test used. The bench now uses them (commit 39f3215), each mutant
was seen to fail its run when applied by hand, and a rerun of the check
alone (``--only mutants``) caught 30 of 30 and 20 of 20.

The first version of the new fault model stuck every odd macro at 0, and
a CI run on it caught only 25 of 30 of the top's mutants, since a collar
mutant in ``u_bank0.g_macro[3]`` then went unseen. Stuck at 0 now sits in
``g_macro[1]`` alone (commit 66c5f4b), and the check alone then caught 30
of 30 and 20 of 20 on the partition and 26 of 30 (pass) on the top. A
whole partition run on that commit has not been made.

IR drop under both loads ran as runs of their own (``make ir-bank`` and
``make ir-mbist-bank``): 0.317 % at 19.7 mW under the workload and 0.594 %
at 57.9 mW under MBIST, against 0.7 %.

6. Not checked
==============

The whole run on the strengthened bench was not made.

Shift-mode hold with the new enable tree was judged by sign-off only. The
partition's views report hold of -20.4 ps at SS in their own session,
which times the ports without a driving cell; the flow and sign-off time
them behind a BUFx2.
