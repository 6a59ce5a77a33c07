.. ===========================================================================
.. 2026-12-27-top-clock-gates-hold-recovery.rst : top gate placement, hold
.. buffer recovery, slew step, runs N9 and N10
.. ===========================================================================

==================================================================
ktr_top Clock Gate Placement, Hold Buffer Recovery and Runs N9, N10
==================================================================

1. Run N8 on sign-off's timing
==============================

Run N8 met setup in the functional mode at SS (-5.4 ps in a probe session
on sign-off's extraction) but missed it by 60.5 ps in capture, on the
response outputs, and hold at FF by 11.1 ps. The worst capture path, from
``u_req_port2.rsp_key[3]`` to ``rsp2_key[3]``::

   output911/Y (HB2xp67_ASAP7_75t_R)    109.84  1058.67
   hold43712/Y (HB1xp67_ASAP7_75t_R)     61.92  1120.60
   hold44201/Y (HB2xp67_ASAP7_75t_R)     47.77  1168.37
   hold44974/Y (HB1xp67_ASAP7_75t_R)     37.28  1205.64
   hold35992/Y (HB2xp67_ASAP7_75t_R)    149.54  1355.18
   rsp2_key[3] (out)                            1356.51
   ...                                  -60.50  slack (VIOLATED)

The same output had 121 ps of hold slack at FF. The first ECO round had
added the delay cells when the capture mode's reference register (the one
nearest the mean arrival, ``u_axi_regs.g_kek[7].word_q[0]``) arrived
later. The AXI4-Lite domain then moved 58 ps earlier, and nothing took
the delay cells back. Hold repair had also resized 115 port buffers into
delay cells. In the functional mode the worst path was an injection input,
``inj_data[9]`` into ``u_inject.frame_header[9]``, through three hold
buffers (170 ps at SS) that the injection registers' late clock at FF had
asked for.

2. Clock gates at their registers
=================================

The injection domain's registers lay at x = 110 to 150 um in the band,
but their clock gate stood at x = 24 um, beside ``inj_valid`` on the west
edge. The placer weighs the gate's enable logic and passes over its
967-load GCLK net. The clock therefore ran from the middle of the band to
the west edge and back east through the gated tree. This is the
wire-bound branch of the earlier runs (65 ps early at SS and 105 ps late
at FF against the budgets' reference register).

=================================== ======== ============================
Gate (run N8)                       Registers Gate to register centroid
=================================== ======== ============================
``u_inject_gate.u_icg``             967      149 um
``u_keyexp_gate.u_icg``             325      68 um
``u_unwrap_gate.u_icg``             1,417    11 um
``u_axi_regs.g_kek[*].u_kek_gate``  32 each  10 to 14 um
=================================== ======== ============================

Ahead of legal placement (``flow/ktr_top/detail.tcl``) each gate of 16
registers or more now moves to the centroid of its registers, and its
enable net takes the distance. The injection gate moved 150 um, the key
expansion gate 68 um, the unwrap gate 42 um and each key-encryption-key
gate about 104 um.

3. Hold buffers taken back
==========================

Each ECO round now ends, after its last setup repair, by removing hold
buffers from paths under 15 ps of setup slack where every path through
the buffer keeps 5 ps of hold without the buffer's early delay
(``remove_spare_hold_buffers`` in ``flow/ktr_top/eco.tcl``). The early
delay is the difference of the earliest arrivals at the buffer's output
and input over every scene. Where the buffer drives a port, the port's net
is kept and the buffer's input net goes. On N8's final database alone the
step removed 760 of 2,286 candidate buffers in 10 minutes:

============================= ============ ============
Probe on N8 (sign-off SPEF)   Before       After
============================= ============ ============
Setup at SS, func             -5.4 ps      -4.6 ps
Setup at SS, capture          -60.5 ps     -9.0 ps
Hold at FF (func, capture)    -11.1 ps     -11.1 ps
Hold buffers                  9.7 %        9.2 %
============================= ============ ============

4. Run N9
=========

Run N9 (flow at 96895ae) rebuilt the top from legal placement on, with
both changes.

============================== ========== ========== ======== ======== =========
Stage (run N9)                 Setup (ps) Hold FF    Limits   Cells    Hold
                                          (ps)                         buffers
============================== ========== ========== ======== ======== =========
Clock tree, estimated          -178.6     -219.8              46,432   0.5 %
Routed, extracted              -221.6     -105.0              46,432   0.5 %
ECO round 1, before            -199.1     -87.8      23
ECO round 1, after             -4.0       -64.3      208      51,858   5.0 %
ECO round 2, before            -16.1      -62.6      196
ECO round 2, after             -3.6       +3.5       1        53,038   5.9 %
Final, sign-off's extraction   +11.4      +0.2       1        53,038   5.9 %
============================== ========== ========== ======== ======== =========

The first round removed 85 of 315 candidate hold buffers and the second
39 of 190. The second round's skew groups moved ``u_bank6`` 100 ps and
``u_bank7`` 35 ps earlier and left the clock gates where they were. The
crossing balance stopped at a gap of -16.6 ps on a delay buffer that moved
nothing (FLW-0086), as on N8. The second round routed 2,853 changed nets
clean in one router call.

On sign-off's extraction, in a probe session with one mode per corner,
setup was +11.4 ps (func) and +5.4 ps (capture) at SS, and hold +3.2 ps
(func), +0.2 ps (capture, shift) at FF and +19.0 ps at SS. One pin missed
its slew limit: ``u_bank5/rel_slot[4]``, 326.3 ps against 310.1 ps.
Sign-off's ``slack,clocks,electrical`` run on N9 gave the same figures for
func at SS before it was stopped for N10 (setup +11.4 ps, hold +19.0 ps,
the one slew miss); its other modes and corners did not finish.

5. Slew step and run N10
========================

The net into ``u_bank5/rel_slot[4]`` ran from its driver at the band's top
edge down to y = 71 um, 32 um west into the channel between the south
partitions, up that channel on M5 and back east over the north row's
edge: about 200 um of wire for a pin 114 um above the band. No row stands
between the band and the north row, so no repeater can go nearer. A last
ECO step (``flow/ktr_top/slew.tcl``), on the rerouted database and its
extraction, sizes the lone driver of each pin still over its limit up to
BUFx12f, BUFx16f or BUFx24 until the slew is 5 ps inside the limit,
legalizes it alone and routes its two nets again.

Run N10 is N9 with this step: the driver went from BUFx8 to BUFx24
(307.5 ps estimated), and the two nets routed clean. On a fresh
extraction no slew violation is left, setup is +11.4 ps (func) and +5.4 ps
(capture) at SS, and hold +3.2 ps (func) and +0.3 ps (capture, shift) at
FF. Port register skew was not measured in the probe.

6. Whole sign-off run on N10, and run N11
=========================================

``signoff run signoff/ktr_top.toml -j 12 --record`` on run N10's final
DEF, GDS and netlist (copied aside), with the partition of record, beside
the own checks and study runs of this pass, took 3 hours 50 minutes::

   SIGNOFF FAIL ktr_top (not signed off): 27 passed; failed: placement,
   clocks; not applicable: frozen, antenna, rebuilt, faults, record

``slack`` passed 96 of 96 checks and ``electrical`` 25 of 25. The worst
figures from its reports:

=========== ============== ============= ============= ============
Mode        Setup SS (ps)  Hold SS (ps)  Hold FF (ps)  Slew misses
=========== ============== ============= ============= ============
func        +11.4          +19.0         +4.3          0
capture     +5.4           +19.0         +2.4          0
shift       0.0            +19.0         +2.4          0
mbist       +11.4          +19.0         +4.3          0
=========== ============== ============= ============= ============

DRC (544 of 2,720 windows), LVS, routing, IR under the workload (0.42 % VDD,
0.44 % VSS), the grid, macros, crossings, equivalence, the RTL check,
power, corners, parasitics, the SDC, constraints, exceptions, bench,
coverage, gate-level simulation and mutants (30 of 30, control 20 of 20,
with the macro read check) passed. Two checks failed::

   FAIL  clocks       36 of 38 items passed
         fail port_skew/capture/TT/clk: 0.05478 ns (at most 0.05),
           u_axi_regs.ar_addr_q[5]$_DFFE_PP_/CLK at 0.615, mean 0.5602;
           4 of 1997 port registers over
         fail port_skew/capture/FF/clk: 0.054712 ns (at most 0.05), ...
   FAIL  placement    3 of 4 items passed
         fail legal: check_placement: padding (2): u_bank5, u_bank6

Port register skew passes at SS in every mode. In capture the AXI4-Lite
domain runs on clk through the test clock mux, and the ECO balances the
delay buffers ahead of the mux (``test_clock_gap``) on SS timing alone.
The placement failure came from the slew step, which freed every locked
cell after legalizing the sized driver, so the partitions and two other
fixed cells came out PLACED. The step now frees only what it locked
(084acdb). Run N11 is N10 with that fix: its DEF differs from N10's only
in those statuses, its netlist is the same, and its GDS differs only in
time stamps. ``signoff run --only placement`` on N11 passed 4 of 4.

The own checks ran on N10's netlist and DEF: ``stats-top`` passed (SLVT
18.0 %, hold buffers 5.94 % of 7,464 um2, scan wires 4.99 % of 1,900,886
um), as did the scan shift simulation (16 chains, 17,098 shifts, no
mismatch), the four-state reset check on the routed netlists (240 cycles)
and MBIST through the TAP (48 macros). Flat timing with the whole run's
SPEF met every mode and corner: setup at SS +11.4 ps (func, mbist) and
+5.4 ps (capture), hold at FF +3.2 ps (func, mbist) and +0.3 ps (capture,
shift).

7. Run N12 on the rebuilt partition
==================================

Run N12 is the whole top flow at 92e8a46, on the views of the partition
whose scan enable tree is rebuilt after the clock tree (study run C of the
record of the scan enable tree). It ran in a build folder of its own,
from the floorplan on, at four threads.

============================== ========== ========== ======== ======== =========
Stage (run N12)                Setup (ps) Hold FF    Limits   Cells    Hold
                                          (ps)                         buffers
============================== ========== ========== ======== ======== =========
Clock tree, estimated          -176.0     -181.7              45,938   0.4 %
Routed, extracted              -266.0     -83.3               45,938   0.4 %
ECO round 1, after             -44.2      -17.9      0        49,260   3.0 %
ECO round 2, after             -0.0       +3.3       0        50,414   3.9 %
Final, sign-off's extraction   -2.1       -4.2       0        50,414   3.9 %
============================== ========== ========== ======== ======== =========

On sign-off's extraction, in a probe session, setup misses by 0.4 ps
(func) and 2.1 ps (capture) at SS from ``inj_valid`` into
``u_inject.frame_wrapped[93]``, and hold at FF by 4.2 ps (func) and 2.1 ps
(capture, shift) from ``inj_data[62]`` into ``u_inject.frame_header[62]``.
The slew step found nothing to size. These last paths need an ECO step
of their own, which the flow does not have yet.

8. Not checked
==============

* No whole run on N11; only its placement was judged again.
* Port register skew was not measured by the flow at TT or FF.
* The ECO log of N9's first round was overwritten by a restarted run, so
  its skew-group lines are not kept; its summary lines are above.
