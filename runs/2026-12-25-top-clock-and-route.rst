.. ===========================================================================
.. 2026-12-25-top-clock-and-route.rst : ktr_top clock trees and routing
.. ===========================================================================

==================================
ktr_top Clock Trees and Routing
==================================

1. Runs
=======

The top was taken from the placed database of ``make place-top`` at 20:59
(48 slots, 46,540 cells, WNS 0.0 ns and hold +9.5 ps at SS on ideal
clocks) through the clock trees, routing and fill. Later placement changes
were held off with ``make -o`` so that the late stages kept one input. The
partitions entered as the routed partition's abstract and its SS and FF
models from ``build/ktr_bank/final/views``, each model written in a session
of its own. The late stages load SS and FF together and repair hold at
both. Every stage ran on four threads pinned to four cores.

The partition model gives its clock pin a latency of 250.6 ps to the port
registers (``min_clock_tree_path``) and 368.9 ps to the SRAMs
(``max_clock_tree_path``) at SS.

2. Clock trees
==============

2.1 First tree
--------------

The tree builder balanced the partition clock pins by the SRAMs' latency
and put the top's registers at 750 to 800 ps and the partition pins at 400
to 480 ps, 18 levels deep. The faults below showed in the first runs.

============================================= ===================================
Fault                                         Seen as
============================================= ===================================
218 um unbuffered wire to the chain-end flops 191.9 ps slew, flops 90 ps late
aclk far ahead of clk at the crossings        aclk at 356 ps, clk at 792 ps
aclk root buffer 100 um from its port         154 ps slew at its input
Partition port registers ahead of the top's   10,072 hold buffers (10.9 %)
============================================= ===================================

The first fault comes from the floorplan: no row stands over the
partitions, so no repeater can sit on the way up. The last showed only
once the trees were routed globally, as 1,134 hold misses on the
partitions' outputs.

2.2 Fixes in the clock stage
----------------------------

The changes below were made in the order given.

====================================================== ==========
Change                                                 Result
====================================================== ==========
Root buffers beside the clk and aclk ports             kept
Clock nets over 100 um at five times the width         undone
Only nets over 150 um widened, driven by BUFx24        kept
BUFx4 delay behind the aclk mux (13 to 16 buffers)     kept
Trial global route ahead of hold repair                kept
BUFx12f delay ahead of each partition clock pin        kept
====================================================== ==========

The aclk delay brings aclk to clk at the crossing registers within half a
buffer. The partition delay (6 to 11 buffers a pin) puts each pin one
port-register latency ahead of the top's registers at the crossings. A
root buffer joins the placement region that stands at its port, since
legalization pushed it 100 um away otherwise.

Widening every clock net over 100 um doubled the capacitance of the
trunks in the band, so they were slower once routed. On the placement
estimate the trees came out 150 to 170 ps faster than on the global
route, more so at the partition pins than at the top's registers, which
is why the clock stage now prices the trees on a trial global route.

With the partition pins delayed, the partitions' outputs need no hold
buffers. The hold misses left before repair are listed below (clock
stage, trial global route, ends counted at FF).

=============================================== ======= =========== =========
Start to end                                    Ends    SS (ps)     FF (ps)
=============================================== ======= =========== =========
``u_axi_regs`` to ``u_inject`` (aclk to clk)    256     -48.1       -86.9
``u_axi_regs`` to ``u_axi_regs``                50      -77.2       -111.2
``u_axi_regs`` to ``u_bist_ctrl``               12      -81.3       -117.7
``u_req_port*`` to the ``rsp*`` ports           266     -8.5        -50.5
``scan_tail_*`` to ``scan_out``                 16      -118        -118
=============================================== ======= =========== =========

The aclk delay is made of cells and the clk tree mostly of wire, so a
match at SS leaves clk about 80 ps late at FF, and every aclk-to-clk
crossing then needs hold buffers at FF that cost twice their delay at SS.
The chain-end flops are clocked about 117 ps ahead of the band's
registers once routed.

3. Routing
==========

Each route started from the clock stage's database. The table below gives
the attempts, on the global route's estimate after its repairs.

=========================================== ========= ============ ========= ============
Route stage                                 WNS (ns)  TNS (ns)     Hold (ns) Hold buffers
=========================================== ========= ============ ========= ============
First tree, timing repair                   -0.096    -48.2        +0.002    15.2 %
Placement rebuilt, timing repair            -0.297    -253.3       +0.003    13.6 %
Partition pins delayed, timing repair       -0.356    -375.3       -0.003    11.6 %
Repair kept off buffer removal and trees    -0.328    -323.9       -0.012    12.1 %
Electrical repair and rebalancing only      -0.523    -331.7       -0.221    7.1 %
No repair (the clock stage's own)           -0.135    -83.2        -0.001    7.3 %
=========================================== ========= ============ ========= ============

The third attempt was routed in detail and stood at 190,956 violations
after the first pass and 98,389 ten minutes later, so it was stopped.
Timing repair on the global routes made every attempt worse, so the
route stage now repairs nothing and routes the clock stage's database.
Its detailed route is bounded to 15 minutes.

The global route's worst paths in the last attempt are listed below.

::

   u_axi_regs.inj_good_count_q[0] -> u_axi_regs.inj_good_count_q[31]  -134.5
   u_bank0 -> u_axi_regs.snap_data_q[18]                               -129.7
   inj_valid -> u_inject.frame_wrapped[285]                            -124.7

The first is the 32-bit injection counter in ``u_axi_regs``, the second
the slot status read from a partition at the far west end, and the third
the injection input against registers that the 5 % derate clocks 70 ps
before the mean arrival from which its budget counts. With the top's
registers 750 to 920 ps behind the clock port, the derates alone take
75 to 90 ps from every path between distant branches.

The last detailed route ran its 15 minutes from 35,007 violations after
the first pass down to 13,576, and its closing rule check left 1,465
markers, most of them between 100 and 200 um from the west edge, at the
east end of the injection region.
Extraction then refused the layout::

   [ERROR RCX-0577] 612 faults of the layout; no parasitics are kept.

The routed database (``build/ktr_top/route/route.odb``) and the filled one
(``build/ktr_top/final/ktr_top.odb``, DEF and netlist) were written before
that step, so the flow's own extracted timing and tree figures are missing
for it. The table below gives the markers by kind.

======================== ========
Marker                   Count
======================== ========
End-of-line keep-out     837
Short                    413
Cut spacing              110
Metal spacing            52
Corner spacing           27
Dead end                 13
Other                    13
======================== ========

4. Clock figures
================

The clock stage's figures on its trial global route are given below (SS
unless stated). The partition pins are meant to stand about 250 ps ahead
of the top's registers, so the reported skew of clk includes them.

=================================================== ===============
Figure                                              Value
=================================================== ===============
clk latency, partition pins to top's registers      573 to 979 ps
clk latency at FF                                   331 to 599 ps
aclk latency                                        792 to 978 ps
aclk latency at FF                                  441 to 562 ps
clk to aclk at the crossing registers               within 15 ps
Partition pins against their target                 within 14 ps
Worst slew on a tree pin (``u_bank6/clk``)          237.2 ps
SLVT share                                          23.1 %
Hold buffers                                        7.3 % of area
=================================================== ===============

The worst slew stands at the north-row partition pins, at the end of
115 um of M7 from the band, and so breaks the sign-off limit of 60 ps at
typical.

5. Sign-off
===========

``signoff run signoff/ktr_top.toml --only
slack,electrical,clocks,routing,placement,grid`` ran on the filled DEF
with the routed partition views (``-D
bank_views=build/ktr_bank/final/views``). Its functional mode at SS gave
the figures below, by start and end.

=============================================== ======= ===========
Start to end                                    Ends    Worst (ps)
=============================================== ======= ===========
Scan links between partitions                   112     -1108
``u_bank7`` scan output to the chain-end flops  16      -487
``scan_tail_*`` to ``scan_out``                 16      -84
``u_bank4`` to ``u_keyexp``                     271     -158
``u_axi_regs`` to ``u_axi_regs``                49      -136
Partitions to ``u_xbar``                        627     -69
``inj_valid`` to ``u_inject``                   236     -64
Hold, ``u_bist_ctrl`` to ``u_axi_regs``         19      -99
Hold, other                                     21      -47
=============================================== ======= ===========

The setup total is -99.9 ns over 1,387 ends, and hold -1.1 ns over 40.
The scan links are timed at the functional clock because the partition
model's ``scan_in`` arcs do not see ``scan_en`` held low, so they miss by
far more than any functional path. The flow bounds them by the shift
period, which sign-off does not.

At FF the functional mode missed hold by 44 ps at 23 ends (the same
``u_bist_ctrl`` to ``u_axi_regs`` crossing first) and setup by 432 ps on
the same scan links. Only the functional mode had been read when this
record was closed.
The other modes and corners and the electrical, clock, routing, placement
and grid verdicts stand in ``build/signoff-top/route1`` once the run ends.
The grid check had passed VDD by then.

6. Not checked
==============

The ECO stage (``flow/ktr_top/eco.tcl``, with the chain-end flops'
rebalancing) was written but not run, and the final database was filled
straight from the route. The GDS (``build/ktr_top/final/ktr_top.gds``) was
merged by the streamer with the partition GDS routed at 21:10 and left no
orphan cell, but DRC, LVS, IR drop, antennas, power, equivalence and the
gate-level runs were not run on the top.
