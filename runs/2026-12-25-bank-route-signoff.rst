.. ===========================================================================
.. 2026-12-25-bank-route-signoff.rst : ktr_bank tree, routing and sign-off
.. ===========================================================================

==========================================
ktr_bank Clock Tree, Routing and Sign-off
==========================================

1. Run
======

The placed partition at 48 slots (``2026-12-25-bank-placement``) was taken
through the clock tree, routing, the routed ECO stage, fill and the GDS
merge, and its views were written at SS, TT and FF. The tree stage and
everything after it load SS and FF together, so hold is repaired at both
corners at once. The flow runs on six threads pinned to six cores, and
from the placed database to the GDS it takes about three minutes.

The sign-off command was then run whole on the first layout, which showed
four faults of the flow. They were mended, checked by a run of the failing
groups alone, and the whole run was repeated on the mended layout.

2. Clock tree
=============

The tree is built on ``clk`` with the SRAM clock pins taken off the net,
clock wire estimated on M5, at most 20 ps of skew and a slew aim of 45 ps
at SS. Each SRAM is then hung on the register tree by a BUFx12f beside its
clock pin, fed from the nearest leaf that no clock gate stands behind.
Column C holds few such leaves, so the two east SRAMs reach across it and
get a second BUFx12f halfway. Their clocks arrive one or two buffers after
the flops, which also gives them part of the 50 ps of hold that the SRAM
asks at every corner.

The figures of the routed and extracted tree are listed below, from the
view sessions, each of which loads one corner. The spread runs from the
earliest flop to the latest SRAM clock pin.

======== ============= ============= ========== ================================
Corner   Earliest (ps) Latest (ps)   Spread     Worst slew on the tree
======== ============= ============= ========== ================================
SS       238.1         387.3         149.2 ps   66.7 ps, input of a trunk buffer
TT       172.3         277.1         104.8 ps   53.8 ps
FF       134.0         215.2         81.3 ps    48.9 ps
======== ============= ============= ========== ================================

Sign-off reads 21.6 ps of skew between registers, a mean latency of
291 ps at SS, 27.2 ps of clock slew at the register pins at TT, and
9.2 ps of skew at the port registers.

3. Flow results
===============

The stages gave the figures below, at SS for setup and at SS and FF for
hold, with the functional constraints and ``scan_en``, ``scan_mode`` and
``bist_mode`` free. From the routing stage on, the wires are extracted.

=================== ========= ======== ========= ======== ======== ===== ===========
Stage               WNS (ns)  TNS (ns) Hold SS   Hold FF  Cells    SLVT  Hold cells
=================== ========= ======== ========= ======== ======== ===== ===========
Clock tree          +0.045    0        +0.026    +0.009   18,723   5.1 % 2.9 % area
Global route        -0.003    -0.007   +0.020    -0.007   18,723   5.1 % 2.9 % area
Repaired route      +0.022    0        +0.032    +0.012   19,736   10.7 % 5.1 % area
Detailed route      +0.049    0        +0.031    +0.011   19,736   10.7 % 5.1 % area
=================== ========= ======== ========= ======== ======== ===== ===========

The global route had no overflow, and the router ended with no marker
after 12 iterations and 8 s, on M2 to M6 only (257 mm of wire). The ECO
stage found no setup, hold or limit miss on the extracted wires and passed
the database on. Its repair was tried on a copy with the hold margin raised
to 15 ps: it added 1,395 hold cells, routed 3,238 changed nets again with
no marker in 34 s, and took hold at FF from +0.011 to +0.020 ns with setup
unchanged.

4. Faults found by the first sign-off
=====================================

The first whole run failed as listed below. The table gives the failing
item before the mending and after it, in the run of the failing groups
alone.

=============================================== ========================== ===================
Item                                            First layout               Mended layout
=============================================== ========================== ===================
Netlist checks (rtl, equiv, structure, power)   no netlist: a cell and a   pass
                                                net named ``sram_clock_0``
``parasitics``                                  8 SRAM clock nets          pass
``electrical``, port buffers                    24 ports meet logic        pass
``hold/mbist/FF``                               -0.013 ns, 21 endpoints    met
``setup/func/SS``                               -0.257 ns, 13 endpoints    -0.274 ns, 15
=============================================== ========================== ===================

The SRAM clock buffers first took the name of the net they drive, and
sign-off's netlist reader stops on that. The scan ports were stitched
after the placement stage buffered the ports, so the scan inputs met a
flop or a repair inverter and the scan outputs a lockup latch; the tree
stage now puts a buffer on every bare port. The flow timed the functional
constraints with ``bist_mode`` held low, which hid the BIST side of the
SRAM collars::

   fail hold/mbist/FF: -0.012651 ns (at least 0), u_bist_engine.op_address[5]$_DFF_P_/QN
        to g_macro[1].u_sram.u_ram/addr_in[5]; 21 of 10760 endpoints miss

``bist_mode`` is now freed in the late stages like the scan inputs, and its
own paths are left untimed, since it is static in every mode.

5. Whole run on the mended layout
=================================

The whole run took 44 minutes on six cores. Every layout, deck, timing
and netlist check passed, as listed below, and the verdict was FAIL only
because rows for gatesim, power, ir and drc still stood in the pending
list and test=random_start stopped the mutant runs. Those rows are gone,
and the mutant runs are listed, so the list now matches the run.

====================================== ======================================
Check                                  Result
====================================== ======================================
Placement, macros, grid, routing       pass, 59.0 % utilization, no router marker
DRC, LVS                               pass, 0 markers beyond the stock rules
Equivalence, RTL, structure, crossings pass
Parasitics, corners, electrical        pass
Clocks                                 pass, 21.6 ps skew, 27.2 ps slew at TT
SDC, constrained, exceptions           pass
Gate-level simulation                  pass
Power, IR drop                         pass, 19.5 mW at TT, 0.33 % drop
Hold, every mode and corner            met, +0.011 ns at FF, +0.031 ns at SS
Setup, shift                           met, +1.076 ns at SS
Setup, func, capture, mbist            -0.274 ns at SS, scan inputs only
Bench, coverage, mutants               open, test=random_start fails
====================================== ======================================

The power and the IR drop rest on the typical-only SRAM view and are
estimates (17.0 of the 19.5 mW are the six SRAMs).

6. Open items
=============

Setup misses only on the scan inputs, in the three modes at 1.0 ns::

   fail setup/func/SS: -0.27376 ns (at least 0), scan_in[15] to
        u_bist_engine.start_request$_SDFF_PP0_/SI; 15 of 10767 endpoints miss

The scan inputs carry their shift budget, 35 % from the falling edge, in
every mode. At 1.0 ns the data reaches the port about 1,166 ps after the
launching edge, and the first flop of a chain must have it by 1,187 to
1,204 ps, so the port buffer alone (20 to 70 ps) uses up the budget. With
``scan_en`` held low no flop selects SI, so these checks are false outside
shift, where the same paths meet with 1.09 ns to spare. The constraints of
the functional, capture and MBIST modes need the scan input budget left
out, or a false path from ``scan_in`` with that reason. The same 15
endpoints miss in each of the three modes, and in the functional mode at
SS every other endpoint meets, the worst by +0.047 ns at ``scan_out``.

The testbench run test=random_start fails at cycle 0 from an all-zero
start state, on the RTL as well, so the coverage and mutant runs cannot
start. It does not rest on the layout.

7. Not checked
==============

The first whole run was stopped after 42 minutes, in the mutant runs, once
the mended layout was ready, before its DRC result. The DRC deck runs on
47 of the die's 231 windows a draw. A second draw (``--seed 2``) was also
clean, with 20,401 markers in stock rules, but neither covers the whole
die.
The ECO stage passed the signed-off database through, since the flow found
no miss to mend, and its repair ran only on the copy above. The views were
written for the functional mode alone.
