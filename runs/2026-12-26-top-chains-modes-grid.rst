.. ===========================================================================
.. 2026-12-26-top-chains-modes-grid.rst : top chains, capture mode, clocks, grid
.. ===========================================================================

=====================================================
ktr_top Chain Order, Capture Mode, Clocks and Grid
=====================================================

1. Runs
=======

The partition was judged twice by whole sign-off runs, and the top was
taken from placement to GDS five times against the routed partition's
views. The top runs used six or eight threads, each in a folder of its own,
and every late stage loaded SS and FF.

=== ================================================ ========== ========== ========== =========== ========
Run Change                                           Placed     Tree WNS   Extracted  ECO WNS /   Hold
                                                     WNS (ps)   (ps)       WNS (ps)   hold (ps)   buffers
=== ================================================ ========== ========== ========== =========== ========
K   Chains through the partitions first, capture     +35.7      -258.4     -253.2     -68.8 /     12.4 %
    as a second mode, aclk delayed ahead of the mux                                   +9.3
L   K with the static nets repaired with their case  +46.2      -219.3     -223.1     -123.1 /    8.7 %
    lifted, hold left to the ECO                                                      -17.1
L   ECO again with the partition pins, aclk and the  as L       as L       as L       -1.2 /      5.1 %
    scan-mode clock rebalanced on extracted wires                                     +4.3
L2  L with shift at FF in the ECO, final setup       as L       as L       as L       -4.9 /      5.1 %
    repair at a 15 ps margin                                                          +3.9
M   L2 with the new grid; stopped after the tree     +44.1      -462.2     not run    not run     3.0 %
M2  M with the test clock's mux input moved up its   +44.1      -668.0     not run    not run     0.1 %
    tree; stopped after the tree
M3  M without threshold swaps in the clock stage's   +44.1      -445.2     -370.6     +13.2 /     9.0 %
    repair (commit 719cb84)                                                           +3.6
=== ================================================ ========== ========== ========== =========== ========

Whole partition runs on aae1176 and 858abfb both ended ``SIGNOFF PASS
ktr_bank: 27 passed``, the second with the bench that catches the top's
survivors (mutants 30 of 30, control 19 of 20 with one mutant set aside by
rule). Run M3 is the top's layout of record; its SLVT share is 15.8 %.

2. Chain order
==============

The last whole top run failed ``equiv`` and ``rtl`` on 16 macro inputs::

   16 of 2120 macro inputs differ from the synthesised netlist:
   u_bank0/scan_in[0], u_bank0/scan_in[1], ...

Each block chain entered ``u_bank0`` from the top segment's lockup latch,
which the RTL does not have, and sign-off accepts inserted scan at ports
only. The chains now run from ``scan_in[N]`` straight into ``u_bank0``,
through the partitions as the RTL connects them, and then through the top
segment to a chain-end flop in the band below the middle channel. Both
checks then passed on run K (``--only equiv,rtl``), and the chain-end flops
need no clock branch over the north row.

3. Capture mode and the test clock
==================================

In capture the test mux feeds the AXI4-Lite domain from ``clk`` at 1.0 ns.
The layout had timed only func, where that domain runs at 2.0 ns, and its
delay chain stood behind the mux, so in the scan modes the domain was
clocked 450 ps late (capture setup -685 ps, hold -421 ps on the inputs).
The layout now reads the capture constraints as a second mode with a scene
at each corner, and the delay sits ahead of the mux's ``aclk`` input, with
a second balance ahead of its ``clk`` input for the scan modes.

4. Hold and the clock estimate
==============================

Run K repaired hold on the trial global route of the clock stage, which
priced the band's registers 240 ps later than extraction did. It added
10,375 hold buffers, and the routed layout then met hold by 134 to 233 ps
on input paths that missed setup::

   axi_wvalid -> u_axi_regs.w_data_q[12]   ff_capture hold slack +134.0 ps
   13 hold buffers ahead of the first gate, 7 behind the last

The same estimate placed the partition pins 100 ps late, so after routing
the partitions launched up to 210 ps after the top's registers (``u_bank6``
at 862 ps against a target of 665 ps). Hold now waits for the ECO, where
the partition pins, ``aclk`` and the scan-mode clock are first rebalanced
on the extracted wires (run L, second ECO: 1 to 9 delay buffers removed per
partition, every pin within 10 ps of its target).

Run M took the SLVT share to 29 % in the clock stage, whose setup repair
swapped thresholds on the same estimate, so that repair now sizes and
buffers only (M3: 14.4 % after the tree, 15.8 % after the ECO). Run M2
moved the test mux's ``clk`` input up its tree where the estimate showed
the scan modes lagging, and left 1.36 ns of slew at that pin; the scan
modes are balanced by delay buffers alone again.

In run M3 the routed partitions ``u_bank0``, ``u_bank1``, ``u_bank4`` and
``u_bank5`` came out 120 to 140 ps ahead of their target with no delay
buffer ahead of the pin, which the ECO can only remove, so they stay early.
Timing closed without them, at the cost of hold buffers on their outputs.

5. Preview sign-off of run L
============================

``signoff run ... --only slack,electrical,clocks,equiv,rtl,...`` on run L:

=============================== ============ ===========================================
Item                            Whole run H  Run L
=============================== ============ ===========================================
setup, func SS                  -48 ps       -13.2 ps (u_bank4 to u_req_port1)
setup, capture SS               -685 ps      -13.2 ps
hold, shift and capture         -421 ps      -3.4 ps at shift FF, 5 AXI4-Lite inputs
``bist_mode`` slew              1.65 ns      91 ps in the flow
equiv, rtl                      16 pins      pass
=============================== ============ ===========================================

The crossing check then listed ``scan_in`` into ``u_bank0.scan_in`` as an
unlisted asynchronous crossing in func, capture and mbist, where the
constraints leave the scan ports' setup untimed; it is now listed with its
reason. The shift-mode hold misses led to shift at FF joining the ECO.

6. Grid
=======

The last whole run found 3.5 % and 5.2 % of IR drop under the workload
and 10.3 % and 15.4 % under MBIST, against 1.7 %. The voltages showed every
partition low (19.6 mV in the south row, 24.6 mV in the north), against
6 to 9 mV in the band, so the drop lay between the bumps and the
partitions. Sign-off draws a partition's current at the middle of its M6
supply pins, and the 1.6 um M8 and M9 straps on a 25 um pitch spread it at
6.3 ohm/sq. With M8 and M9 at 2.0 um on a 6.25 um pitch and eight M7
straps on each partition's centre line, a trial layout gave under MBIST
(471.1 mW)::

   drop/VDD  2.2729 % (at most 1.7), 15.9 mV at u_bank6 (529.02, 264.967)
   drop/VSS  2.1914 % (at most 1.7), 15.3 mV at u_bank6 (529.02, 264.583)

M8 is at the kit's widest strap and closest wide-metal space, and the
partition centres of ``u_bank2`` and ``u_bank6`` stand 21 and 29 um from
the nearest bump column, which by estimate leaves about 12 mV in M8 alone.
The workload load was not rerun on the trial layout, and its DRC run did
not finish.

7. Run M3
=========

Run M3 was judged by a whole sign-off run (``signoff run
signoff/ktr_top.toml -j 6 --record``), which was cut off at landing.
By then it had reported PASS on lock, size, design, structure, equiv, rtl, bench (16 of 16), coverage, gatesim (22 of 22), placement, crossings (13 of 13), mutants, power and lvs, with antenna, frozen and rebuilt not applicable, then parasitics and corners (pass), electrical (12 of 25 items, slew) and slack (89 of 96 items)::

   fail setup/func/SS: -0.010223 ns (at least 0), u_bank7/lkp_ready to
   u_req_port2.req_full_q$_DFFE_PP_/D; 15 of 15346 endpoints miss
   fail hold/func/FF: -0.015329 ns (at least 0), inj_data[58] to
   u_inject.frame_header[58]$_DFFE_PP_/D; 77 of 15486 endpoints miss
   fail slew/func/SS: 15 pins over; worst rebuffer3649/A 0.4251 ns (at most 0.32)

The checks clocks, grid, drc, macros, sdc, constrained, exceptions, ir,
routing, levels, goals and record had not reported; DRC was still judging
its 544 windows.
Its timing reports read:

=============== ============ =========== ========================================
Mode, corner    Setup (ps)   Hold (ps)   Worst
=============== ============ =========== ========================================
func SS         -10.2        +6.5        u_bank7 to u_req_port2.req_full_q
func TT         +133.6       +4.1
func FF         +199.5       -15.3       inj_data inputs into u_inject
capture SS      -10.2        +6.5
capture TT      +117.0       +4.1
shift TT        +619.6       +4.1
mbist SS        -10.2        +6.5
=============== ============ =========== ========================================

The flow had closed the same layout at +13.2 ps and +3.6 ps. It reads the
constraints before extraction, and the port budgets count from the
register nearest the mean clock arrival, which it then picks on other
wires than sign-off does. Its slew reports list 16 pins over 320 ps at SS,
at the far ends of the scan and TAP port nets from the strip above the
north row. Under the MBIST load (``make ir-mbist-top``, 470.7 mW) the
drop is 2.27 % (VDD) and 2.19 % (VSS) at ``u_bank6``.

The placed top of CI then failed ``constrained`` in ``signoff --early``::

   fail crossings/func: clk to aclk: no bound on the paths to
   u_axi_regs.r_data_q[19]$_DFFE_PP_/SI, u_axi_regs.r_data_q[31]$_DFFE_PP_/SI

A segment that began on the AXI4-Lite tree took its first scan input
straight from ``u_bank7/scan_out``, whose setup the functional constraints
leave untimed. Such a segment now starts with a lockup latch on the core
clock (commit e44c240), and the placed top passes ``constrained``,
``exceptions`` and ``sdc``; M3 itself predates the change.

8. Other checks
===============

On run M3 (``make -k`` of the own checks on the routed levels):

================================ =============================================
Check                            Result
================================ =============================================
Scan shift, 16 chains            pass on both levels (2,843 to 2,844 flops)
MBIST through the TAP            pass, 48 macros, done 3,600 cycles after start
Four-state reset                 pass on the RTL and on the routed netlists
SLVT share                       partition 5.5 %, top 15.8 %
Hold buffers                     partition 5.07 %, top 8.97 %
Scan wire share                  partition 5.13 %, top 5.47 % (miss)
Flat timing                      func and mbist SS setup -11.4 ps, capture SS
                                 -12.3 ps, FF hold -15.6 ps on inj_data
================================ =============================================

``make scan-views`` wrote both levels' chain definitions from run L.
