.. ===========================================================================
.. 2026-12-27-top-port-skew-test-mux.rst : port register skew on the top,
.. runs N16 (injection gate fed earlier) and N17 (test clock mux centred)
.. ===========================================================================

=====================================================================
Port Register Skew: Runs N16 and N17
=====================================================================

1. What N15 missed
==================

Sign-off's ``clocks`` check failed N15 on the core port register skew:
72.0 ps in func at SS and 85.6 ps in capture at SS, against 50 ps (last
record, section 3.6). The port registers are those on the paths of the
request, response, completion and injection ports; in the scan modes the
AXI4-Lite domain runs on clk through the test clock mux, and its 104 port
registers join the core's 1,893 in one group. The miss had two causes, of
which the last record named only the first:

* In func, the tree delivered the injection gate's 967 port registers
  about 170 ps after the other 926 (the gate's clock pin is balanced as a
  register, and the gate's own tree comes on top), and left the gate no
  delay buffer that the ECO could take out.
* In capture, the AXI4-Lite port registers came late (sign-off named
  ``u_axi_regs.ar_addr_q[1]`` at 758.3 ps against a mean of 672.7 ps):
  the test clock mux stood beside the aclk port at the west edge, far from
  its sinks. This was read on N16 (section 2.6).

2. Run N16: the injection gate fed earlier
==========================================

2.1 The change
--------------

In the clock tree stage, on the global route estimate, a clock gate whose
port registers arrive more than 16 ps after the core's other port
registers moves its clock pin to the nearest tree buffer whose arrival,
with 0.3 ps a micron for the way down, leaves a reserve of 60 ps; the
buffers left without loads are removed, and delay buffers named for the
ECO bring the gate's port registers level with the others
(``feed_port_gates``, ``flow/lib/skew.tcl``, called from
``flow/ktr_top/cts.tcl``). A gate whose port registers are early gets
delay buffers only.

A session outside the flow ran the procedure on N15's clock tree database
first: the injection gate's port registers went from 169.1 ps after the
others to 15.1 ps after them, fed from ``clkbuf_5_0_0_clk`` 59 um away
with two delay buffers, and all core port registers stood within 722.9 to
776.0 ps at SS. The path it replaced ran from that buffer 100 um west and
back east through six single-load buffers.

2.2 Closure
-----------

Run N16 is the top flow at 8439d75 on N15's placement (the placement
stages are unchanged since 0a764e0) and partition D's views, built by
make from the clock tree stage on at eight threads. The clock tree stage
logged::

   u_inject_gate.u_icg: 967 port registers 172.2 ps after the other 926;
   clock pin fed from clkbuf_5_0_0_clk (482.5 ps) through 0 repeaters over
   59 um, 2 delay buffers, now 10.5 ps after them

============================== ========== ========== ========= ======== =========
Stage (run N16)                Setup SS   Hold       TNS       Cells    Hold
                               (ps)       (ps)       (ns)               buffers
============================== ========== ========== ========= ======== =========
Clock tree, estimated          -167.9     -156.4     -197.4    45,604   0.7 %
Routed, extracted              -211.1     -100.5     -73.2     45,604   0.7 %
ECO round 1, after             -0.0       +10.7      0         52,097   5.5 %
ECO round 2, after             -1.7       +10.2      -0.003    52,613   5.9 %
Last step, sign-off extractor  +2.1       +10.2      0         52,613   5.9 %
============================== ========== ========== ========= ======== =========

The first ECO round found the core port registers at 640.1 to 710.6 ps at
SS and left them at 667.7 to 728.1 ps; in the second round the injection
gate's shift was bounded by its port registers (``shift +36.9 ps bounded
to +5.4 ps``). The routed layout missed setup by 211.1 ps (N15: 94.6 ps).
At the start of the first ECO round the paths that the injection gate's
registers capture missed setup by 87.5 ps, and the gate moved 66.2 ps later
by two delay buffers; the partitions' launching paths missed by up to
68.3 ps (``u_bank1``). The path at 211.1 ps itself was not read.

2.3 Slew of a partition-driven wire
-----------------------------------

The open timer's check listed ``rebuffer30277/A`` at 306.3 ps (check at
300 ps, limit 320 ps), at the end of a wire from ``u_bank5/sts_data[18]``
that drops over the south row on M7. The last step put a BUFx12f "beside
the driver", but a partition pin has no row beside it, so the buffer was
legalized beside the load, and the pin behind it, ``last_slew39840/A``,
read 321.8 ps on the open timer (321.3 ps on the flow's timer): the
partition now drove the same wire into a larger input. The step now widens
such a net where it stands. Widened on M4 to M7, the wire broke the
spacing to the neighbouring partition pins on M5 (four router markers,
``FLW-0098``); widened on M7 alone (0.16 um, twice the spacing), it routed
clean, and the open timer's check on the final layout lists no pin within
20 ps of its limit.

2.4 The finish stage's figures
------------------------------

The finish stage read the constraints once for both corners, ahead of the
wires, and reported hold at FF of -21.3 ps (``inj_data[4]`` into
``u_inject.frame_header[4]``). Each port budget counts from a register
chosen, as the constraints are read, for its clock arrival; chosen before
extraction it was the wrong one. Read as sign-off reads them (the wires,
then each mode at one corner), the same layout gave +11.8 ps at FF and
+24.0 ps at SS (a session outside the flow on the sign-off extractor's
parasitics). Reading the wires first and adding the capture corners after
them was tried too, and gave capture figures far off (hold -222.7 ps at SS
on a scan input that sign-off excepts). The finish stage now loads the
ECO's scenes after its extraction (``flow/ktr_top/finish.tcl``); a trial
in a scratch folder wrote the same DEF. Its figures are on the layout
tool's own extraction, which is not sign-off's: on N17 it reads setup
-0.0 ps where sign-off's extractor gives +11.3 ps.

2.5 Own checks on N16
---------------------

============================== ============================================ ==========
Check                          N16                                          Limit
============================== ============================================ ==========
Scan wires                     4.53 % of 1,731,138 um                       5 %
Chains                         2,843 to 2,844 flops                         spread 1
SLVT                           17.9 % of 52,613 instances                   28 %
Hold buffers                   5.94 % of 7,199 um2 (6,321 buffers)          under 10 %
Scan shift                     16 chains, 17,098 shifts, 0 mismatches       pass
MBIST through the TAP          48 macros, done 3,600 cycles after start     pass
Four-state reset, routed       0 unknown control outputs, 240 cycles        none
IR drop, MBIST load            0.545 % VDD, 0.488 % VSS, 469.8 mW           1.7 %
============================== ============================================ ==========

These ran as ``make -k CHECK_THREADS=2 scan-sim-top stats-top mbist-gate
reset-check-routed`` and ``make IR_JOBS=2 ir-mbist-top`` (the latter on
partition D's MBIST-load report).

2.6 The test clock mux
----------------------

A session outside the flow read N16's final layout on the sign-off
extractor's parasitics, with each mode's constraints read at SS after the
wires, and computed each port register's distance from its group's mean
(the check that sign-off makes, here at SS only):

============ ========== ======== ========== =================================
Mode         Registers  Mean     Worst      Register
============ ========== ======== ========== =================================
func         1,893      704.4    37.2 ps    ``u_req_port3.held_cmd[5]``
capture      1,997      707.7    98.9 ps    ``u_axi_regs.ar_addr_q[1]``, 92 over 50 ps
============ ========== ======== ========== =================================

The injection gate was fixed; the AXI4-Lite registers were not. The mux
(``u_aclk_mux.u_mux``) stood at 24.8, 96.9 um, beside the aclk port. In
the scan modes clk reached its A1 input from the root at the south edge
through the five repeaters of the test mux feed, along 400 um of the band
(314.4 ps at SS), and the mux's own tree then ran 280 um east again,
through eleven buffers, to the latest AXI4-Lite port register at x = 303
um (806.6 ps). The mux's 418 sinks (through the tree's buffers, on the
placed layout) stand at x = 31 to 417 um, 162 um on average.

2.7 Sign-off on N16
-------------------

N16 had a whole run, ``signoff run signoff/ktr_top.toml -j 11 -D
bank_views=build/ktr_bank/final/views --record``, which the machine's
out-of-memory killer stopped after 2 hours 38 minutes: its main process
held 15.4 GB while a sign-off ``--only`` run, two layout builds and an IR
run of N17 went on beside it. The whole run needs most of the machine's
memory and must run alone. It had reported by then::

   PASS  lock, size, structure, design, bench, equiv, coverage, rtl,
         gatesim, mutants, placement, crossings, lvs, drc, grid, power,
         macros, parasitics, slack (96 of 96), corners
   FAIL  electrical   24 of 25 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between:
       cpl2_tag[7]

``routing``, ``ir``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``levels`` and ``goals`` did not finish, and the run wrote no report or
record. Its timing reports give setup at SS +2.6 ps (func, capture, mbist)
and hold at FF +11.8 ps. The own port register measure above puts capture
at 98.9 ps, so ``clocks`` would have failed.

The port buffer miss: the second ECO round removed ``input114``, the input
buffer of ``cpl2_tag[7]``, after hold repair had resized it to a delay
cell, which the removal of spare hold buffers on paths short of setup
takes for a hold buffer. A buffer whose removal would leave a port's net
with a load or a driver other than a buffer now stays
(``port_buffer``, ``flow/ktr_top/eco.tcl``).

3. Run N17: the test clock mux at the middle of its sinks
=========================================================

3.1 The changes
---------------

* Before the trees are built, the mux moves to the middle of the sinks
  that its net drives (``centre_test_mux``, ``flow/ktr_top/cts.tcl``). On
  the placed layout these are 162 cells, the placement stage's buffers
  among them, and the mux moved from 24.6, 96.9 um to 189.5, 81.2 um.
* The ECO balanced the test clock on the two groups' means. In N17's first
  ECO round, so balanced, it added a delay buffer ahead of the mux's clk
  input that took the AXI4-Lite port registers (52 ps of spread of their
  own) from 760.7 to 812.7 ps to 799.0 to 851.0 ps, 54 ps after the common
  mean of about 797 ps, where before they had stood within 36 ps. That
  round was stopped; the ECO now adds or takes out a delay buffer only
  while the worst port register's distance from the common mean falls
  (``eco_balance_test_clock``, ``flow/ktr_top/eco.tcl``).
* The last step stopped on an output pin in the open timer's list
  (``load_slew22854/Y`` at 305.7 ps, ``RSZ-3017``). A buffer whose output
  is listed now goes one size up (here BUFx2 to BUFx4).

3.2 Closure
-----------

Run N17 is the top flow at 6341349, built by make from the clock tree
stage on, in a second checkout whose build folder held copies of N16's
partition and top placement, at four to six threads. The clock tree stage
needed no feed from the root for the mux's clk input (the AXI4-Lite domain
lagged clk by 0.9 ps in the scan modes), and gave the injection gate one
delay buffer, its port registers being 26.1 ps early.

============================== ========== ========== ========= ======== =========
Stage (run N17)                Setup SS   Hold       TNS       Cells    Hold
                               (ps)       (ps)       (ns)               buffers
============================== ========== ========== ========= ======== =========
Clock tree, estimated          -108.7     -73.9      -32.6     45,113   0.1 %
Routed, extracted              -96.0      -54.2      -1.81     45,113   0.1 %
ECO round 1, after             -0.8       +10.0      -0.001    49,289   3.5 %
ECO round 2, after             -0.0       +11.8      0         49,710   3.9 %
Last step, sign-off extractor  +11.3      +11.6      0         49,714   3.9 %
============================== ========== ========== ========= ======== =========

Against N16, the routed layout's total negative slack fell from 73.2 ns to
1.8 ns, the ECO added 4,600 cells instead of 7,000, the tree's worst slew
at the end was 93.8 ps (N16: 134.9 ps), and the SLVT share is 13.1 %
(N16: 17.9 %). The core port registers stood at 783.6 to 812.4 ps at SS in
the first ECO round, and the ECO moved no gate.

The last step sized one buffer, put two repeaters in the band and widened
three wires (two behind a BUFx12f, one partition-driven on M7); the open
timer's check on the final layout lists no pin within 20 ps of its limit.

The port buffer guard of section 2.7 came after N17 was built. The flow
at 9899d3d, which has it, rebuilt N17 from the first ECO round on, in a
third checkout holding copies of N17's routed stages, at six threads: the
final DEF and netlist came out the same as N17's byte for byte, and the
GDS differs only in the time stamps of its records. N17 is therefore the
flow at 9899d3d from the clock tree stage on. On N17 ``input114`` stayed a
BUFx2; ``input113`` became a delay cell, which still buffers its port.

3.3 Figures on the final layout
-------------------------------

A session outside the flow read N17's final layout on the sign-off
extractor's parasitics, each mode at one corner after the wires:

============================== ====================== ==========
Figure                         N17                    Limit
============================== ====================== ==========
Setup at SS, func / capture    +11.3 / +12.0 ps       0
Hold at FF, func / capture     +11.6 / +11.7 ps       0
Hold at FF, shift              +11.7 ps               0
Failing endpoints              none
Port registers, func (SS)      15.0 ps from the mean  50 ps
Port registers, capture (SS)   34.5 ps from the mean  50 ps
AXI4-Lite port registers, func 40.9 ps from the mean  100 ps
============================== ====================== ==========

3.4 Own checks on N17
---------------------

============================== ============================================ ==========
Check                          N17                                          Limit
============================== ============================================ ==========
Scan wires                     **4.46 %** of 1,744,071 um                   5 %
Chains                         2,843 to 2,844 flops                         spread 1
SLVT                           13.1 % of 49,714 instances                   28 %
Hold buffers                   3.88 % of 7,064 um2 (3,883 buffers)          under 10 %
Scan shift                     16 chains, 17,098 shifts, 0 mismatches       pass
MBIST through the TAP          48 macros, done 3,600 cycles after start     pass
Four-state reset, routed       0 unknown control outputs, 240 cycles        none
IR drop, MBIST load            0.543 % VDD, 0.577 % VSS, 469.7 mW           1.7 %
Flat timing                    met in every mode and corner, 0 failing      no miss
============================== ============================================ ==========

The checks ran in the second checkout as in section 2.5. Flat timing ran in
the third checkout, whose final layout is N17's
(``make -k -j 3 FLAT_THREADS=4 flat-timing`` with ``TOP_SPEF_DIR`` set to
the parasitics of the sign-off run below) read setup at SS +11.3 ps (func,
mbist) and +12.0 ps (capture), and hold at FF +9.5 ps, on a scan shift
path inside each partition (``u_wait_queue``); across a partition boundary
hold at FF is +51.0 ps. Shift's setup reads 0 at the lockup latches.

3.5 Sign-off on N17
-------------------

``signoff run signoff/ktr_top.toml --only electrical,slack,clocks -j 4``
on N17's final layout, from the second checkout (its own ``--out``), took
about 2 hours 35 minutes, most of it beside N16's whole run::

   PASS  electrical   25 of 25 items passed
   PASS  slack        96 of 96 items passed
   FAIL  clocks       38 of 39 items passed
     fail pending/*: nothing fails under the pending row ktr_top:clocks:
       remove the row
   SIGNOFF FAIL ktr_top (not signed off): 2 passed; failed: clocks

Every clock item passed; the one failure is the pending row of N15's miss,
which is removed. Port register skew, against 50 ps (100 ps for the
AXI4-Lite clock in the functional modes):

============ ========== ========== ========== =====================================
Mode         SS         TT         FF         Register furthest from the mean (SS)
============ ========== ========== ========== =====================================
func, mbist  24.3 ps    19.9 ps    18.6 ps    ``u_inject.frame_wrapped[279]``
capture      29.0 ps    22.2 ps    19.0 ps    ``u_axi_regs.ar_addr_q[1]``
aclk (func)  36.3 ps    24.9 ps    18.8 ps    ``u_axi_regs.ar_addr_q[1]``
============ ========== ========== ========== =====================================

Setup at SS is +11.4 ps (func, mbist) and +12.1 ps (capture), hold at FF
+11.8 ps in every mode (read from the run's timing reports; shift's setup
reads 0 at the lockup latches), and the worst slew 299.9 ps at
``load_slew22849/A`` against 320 ps. The flow's own figures of section 3.3
are within 0.2 ps of these. Sign-off measures the port registers' clock
midway between early and late arrival, so its arrivals (a mean of 733.7 ps
in func at SS) sit below the flow's late ones (797.4 ps).

4. Open
=======

* A whole sign-off run on N17 with partition D. ``make signoff`` from a
  clean checkout runs it with the partition's whole run and the own checks;
  it has not yet run end to end. The top's whole run must run with nothing
  heavy beside it (section 2.7); ``make signoff`` now runs the top's IR
  drop under the MBIST load after it rather than beside it.
* DRC, LVS, routing, IR drop under the workload, crossings and the rest
  have not run on N17. On N16, whose layout differs from N17's in the
  clock tree and the ECO, ``drc``, ``lvs``, ``grid``, ``power`` and
  ``crossings`` passed before its run was stopped.
* The path at 211.1 ps of N16's routed layout was not read (section 2.2).
