.. ===========================================================================
.. 2026-12-27-top-row-order-partition-straps.rst : whole run on N13b,
.. partition D (M5 straps at 2.7 um), top run N15 (south row east to west)
.. ===========================================================================

=====================================================================
Whole Run on N13b, Partition D and Top Run N15
=====================================================================

1. Whole run on N13b
====================

Run N13b (flow at f9d997c on partition C, the layout the last record
named) had its whole sign-off run, ``signoff run signoff/ktr_top.toml -j 11
-D top=build/n13b --record``, in 3 hours 48 minutes beside the work below::

   SIGNOFF PASS ktr_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Every check that failed on N13 passes: ``electrical`` (25 of 25; worst
``load_slew19503/A`` at 299.2 ps against 320 ps) and ``clocks`` (38 of 38;
core port registers at most 40.9 ps from their mean against 50 ps,
AXI4-Lite ones at most 7.2 ps against 100 ps). Setup at SS is +10.8 ps (func, ``u_bank4/lkp_ready``
to ``u_req_port3``), hold at FF +12.4 ps, IR drop under the workload
0.46 % (VDD) and 0.41 % (VSS) against 1.7 %, DRC, LVS and routing clean
(0 of 53,305 signal nets open). ``runs/signoff.csv`` holds the run's
figures. With partition C's whole run (``SIGNOFF PASS ktr_bank: 28
passed``, last record) both levels of N13b are signed off by the sign-off
command.

Two own checks miss on that pair, and are the reason for the rest of this
record: the top's scan wires (5.38 % against 5 %) and partition C's IR
drop under the MBIST load (0.78 % against 0.7 %).

2. Partition D: M5 straps at 2.7 um
====================================

Partition C missed its IR drop under the MBIST load (0.78 % against
0.7 %), in a cluster of repair buffers under the bottom edge of
``g_macro[3]`` and ``g_macro[4]``. Partition D is the partition flow at
0a764e0, whose only change is the M5 strap pitch of the core grid, 2.7 um
instead of 5.4 um (``flow/ktr_bank/pdn.tcl``). It is the study build of the
last record's section 7, rebuilt by the flow: every stage's figures came
out the same.

============================= ============ ============ ===========
Figure                        Partition C  Partition D  Limit
============================= ============ ============ ===========
Routed setup at SS (flow)     +41.3 ps     +42.1 ps     0
Routed hold at FF (flow)      +10.6 ps     +8.9 ps      0
Cells                         19,241       19,472
SLVT                          3.7 %        4.8 %        28 %
Hold buffers                  4.67 %       5.13 %       under 10 %
Scan wires                    4.49 %       4.59 %       5 %
IR drop, MBIST load           0.78 %       **0.353 %**  0.7 %
============================= ============ ============ ===========

The own checks ran as ``make stats-bank``, ``make ir-mbist-bank`` and
``make scan-sim-bank`` (16 chains, 1,864 shifts, no mismatch) on
partition D (57.79 mW under the MBIST load, 2.47 mV of drop; the run's
``lvs`` passed as well). Its whole run, a plain ``signoff run signoff/ktr_bank.toml -j 12``::

   SIGNOFF PASS ktr_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

with setup at SS +57.1 ps (func), hold +4.3 ps (``upd_data[85]`` into
``u_slot_writer``), and IR drop under the workload 0.188 % (VDD) and
0.179 % (VSS) at 19.6 mW.

The hold constraints of the routed timing views at the partition's inputs
grew by up to 29.5 ps at FF (``upd_data[41]``, 137.4 to 166.9 ps) and up to
77.6 ps at SS (the same pin), read from the two partitions' Liberty views;
the cause inside the partition was not traced. The top's closure on D
takes them as they are (section 3).

3. Top run N15: the south row east to west
==========================================

3.1 Why
-------

The top's scan wires were 5.38 % on N13 against 5 %: the block chains pass
the partitions in RTL order, each partition's scan pins lie at the west
end of its south edge, and with both rows placed west to east each of the
16 chains climbed from the east end of the south row to the west end of
the north row (about 750 um). With the south row placed east to west
(``flow/ktr_top/floorplan.tcl``; ``u_bank0`` at the east end), a chain
steps from ``u_bank3`` straight up to ``u_bank4``. The grid script takes
the partition pitch from the sorted columns, since the first partition is
no longer the westmost (``flow/ktr_top/pdn.tcl``).

3.2 The clock tree
------------------

Study N14 placed the rows so and broke the clock tree: the tree builder
left wires of up to 240 um in the band with a buffer at one end only, and
one of them read 413 ps of slew once extracted. The runs below are each a
clock tree stage on N15's placement (flow at 0a764e0 but for the step
named), read at the end of the stage on the global route estimate.

================================== ============ ========== ========== ==============================
Clock tree stage                   Tree slew    Setup SS   Hold       Partition clock pins
================================== ============ ========== ========== ==============================
Tree cells at most 100 um apart    377.9 ps     -147.8 ps  -226.6 ps  (not kept: cells up to 224 um apart)
Repeaters over 100 um of wire      184.8 ps     -307.3 ps  -374.6 ps  ``u_bank4`` 154 ps late
Repeaters sized to BUFx12f         191.0 ps     -235.0 ps  -294.3 ps  within 21 ps of their target
and the test mux fed from the root 182.5 ps     -168.2 ps  -154.9 ps  within 13 ps of their target
Run N13, for comparison            226.6 ps     -176.0 ps  -181.7 ps  within 11 ps of their target
================================== ============ ========== ========== ==============================

* A bound on the distance between tree cells was not kept. The flow
  leaves it out.
* ``repair_clock_nets -max_wire_length 100`` buffered 9 to 12 nets with
  16 to 19 repeaters, but picked BUFx3 and BUFx6f, which took up to 100 ps
  a stage on the trunk: ``u_bank4``'s clock pin came 154 ps after the
  target of the partition pins, and delay buffers can only make a pin
  later. Sized to BUFx12f, the tree's own buffer, the repeaters left every
  partition pin within 21 ps of the target.
* In the scan modes the AXI4-Lite domain takes clk through the test mux and
  then its own tree. The tree builder delivered the mux's clk input as late
  as a register, so the domain lagged clk by 134 ps, and delay buffers
  ahead of the mux can only add to that. ``feed_test_mux``
  (``flow/lib/partitions.tcl``) moves the mux's clk input to the root
  buffer's net through five BUFx12f repeaters along 498 um: the lag fell
  to 30.7 ps, and to 19.4 ps after the global route estimate.

3.3 Closure
-----------

Run N15 is the whole top flow at 0a764e0 on partition D's views, at five
to six threads, from synthesis on (29,163 cells at synthesis; N13 29,425).
The flow at 6f35394, whose changes to it are comments, built N15 again in
the same build folder from the floorplan on, at four to eight threads: its final
DEF and netlist match those that were checked, byte for byte.

============================== ========== ========== ======== ======== =========
Stage (run N15)                Setup SS   Hold       TNS      Cells    Hold
                               (ps)       (ps)       (ns)              buffers
============================== ========== ========== ======== ======== =========
Detailed placement             +31.6      +24.5      0        44,474
Clock tree, estimated          -168.2     -154.9     -111.4   45,320   0.3 %
Routed, extracted              -94.6      -100.7     -2.67    45,320   0.3 %
ECO round 1, after             -5.3       +0.8       -0.008   51,043   5.1 %
ECO round 2, after             -2.4       +1.8       -0.004   51,342   5.3 %
Last step, flow's extraction   +3.5       +2.5       0        51,347   5.3 %
============================== ========== ========== ======== ======== =========

The routed layout missed setup by 94.6 ps against 266.0 ps on N13, and
the first ECO round ended 5.3 ps short against 44.2 ps. On the flow's
extraction of the final layout (``build/probe/summary.tcl``), setup is
+3.5 ps (func) and +2.7 ps (capture) at SS, hold +2.5 ps at FF in every
mode, and no endpoint fails; these margins are thinner than N13's
(+10.3 ps and +10.2 ps).

3.4 Slew across the partitions
------------------------------

The open timer's slew check listed three pins before the last step. One
of them, ``load_slew19645/A`` in the north strip, is the far end of
217 um of M7 straight over both rows from the band: the repeater meant for
the middle of that wire was legalized beside the driver, since no row
stands over the partitions, and the pin still read 398.6 ps against
320 ps on both timers. Behind a BUFx12f it read 320.6 ps and behind a
BUFx24 303.9 ps (probe: the driver swapped on the final layout, the
parasitics kept): M7's own resistance sets that slew. The last step now
puts a BUFx12f beside the driver where no row lies within 10 um of the
wire's middle, and gives the wire from it the width of the clock trunks
(0.16 um on M6 and M7). With that, two of the three pins were widened and
one got a repeater, and the open timer's check on the final layout lists
no pin within 20 ps of its limit.

3.5 Own checks on N15
---------------------

============================== ============================================ ==========
Check                          N15                                          Limit
============================== ============================================ ==========
Scan wires                     **4.50 %** of 1,735,018 um (N13: 5.38 %)     5 %
- enable tree                  11,682 um
- chain links                  60,474 um (N13: 79,406 um)
- added to shared links        5,841 um
Chains                         2,843 to 2,844 flops                         spread 1
SLVT                           15.5 % of 51,347 instances                   28 %
Hold buffers                   5.30 % of 7,106 um2 (5,381 buffers)          under 10 %
Scan shift                     16 chains, 17,098 shifts, 0 mismatches       pass
MBIST through the TAP          48 macros, 0 errors                          pass
Four-state reset, routed       0 unknown control outputs, 240 cycles        none
IR drop, MBIST load            0.483 % VDD, 0.462 % VSS, 469.8 mW           1.7 %
============================== ============================================ ==========

3.6 Sign-off on N15
-------------------

``signoff run signoff/ktr_top.toml --only electrical,slack,clocks -j 8``
on N15's final DEF (its own ``--out``)::

   PASS  electrical   25 of 25 items passed
   PASS  slack        96 of 96 items passed
   FAIL  clocks       29 of 38 items passed
     fail port_skew/func/SS/clk: 0.072014 ns (at most 0.05),
       u_inject.frame_wrapped[295]$_DFFE_PP_/CLK at 0.7416, mean 0.6696;
       967 of 1893 port registers over
     fail port_skew/capture/SS/clk: 0.085614 ns (at most 0.05),
       u_axi_regs.ar_addr_q[1]$_DFFE_PP_/CLK at 0.7583, mean 0.6727;
       965 of 1997 port registers over
     (and the same item at TT and FF, and in mbist)

Setup at SS is +3.3 ps (func, mbist) and +2.6 ps (capture), hold at FF +2.6
ps in every mode (read from the run's timing reports), the flow's own
figures within 0.2 ps. The port register skew is the miss. At the start of
the first ECO round the core's 1,893 port registers arrived at 665.5 to
796.4 ps at SS (N13: 795.2 to 823.0 ps), in two groups: the request ports'
early and the injection gate's 967 late. The ECO's window asked the
injection gate for -63.8 ps, but it moves a gate only by taking out or
adding delay buffers, and the tree left that gate none, so the gate stayed
(``shift +0.0 ps bounded to -63.8 ps``). A probe session on N15's clock
tree database (a script outside the flow, on the global route estimate)
read the injection gate's 967 port registers at 922.7 to 945.8 ps (mean
934.1 ps) and the other 926 at 724.6 to 769.5 ps (mean 750.3 ps): the
gate's clock pin arrives at 760.7 ps, level with the registers, and the
gate's own tree adds about 175 ps behind it. The path to the gate runs west
to x = 15 um and back east to x = 111 um, through a repeater of the
long-wire step. Moving the gate's clock pin up one, two and three levels of
the tree took it 34.7, 61.1 and 64.0 ps earlier, short of the 184 ps it
needs there, at a slew of up to 146.5 ps. The fix belongs in the clock tree
stage: the gate's clock pin fed from a net of the tree early enough, with
repeaters on the way, that delay buffers can bring the gate's registers
level with the request ports', as the test mux's clk input is now fed from
the root.

Flat timing (``make -k flat-timing TOP_SPEF_DIR=`` that run's
``parasitics``, with partition D's routed SPEF) met every mode and corner
with no failing endpoint: setup at SS +1.4 ps (from
``u_bank4/u_read_pipe.key_data[46]`` to ``u_xbar.beat_key[46]``), hold at
FF +2.5 ps
(``inj_last`` to ``u_inject.beat[1]``); shift's setup reads 0 at the
lockup latches.

4. Open
=======

* Port register skew on N15 (pending row ``ktr_top:clocks``), section 3.6.
* A whole sign-off run on N15; its DRC, LVS, routing, IR under the
  workload, crossings and the rest have not run on it. ``make signoff``
  from a clean checkout runs both levels' whole runs and the own checks.
* N15's timing margins are thinner than N13b's (+2.6 ps against +10.8 ps
  of setup, +2.6 ps against +12.4 ps of hold).
