.. ===========================================================================
.. integration.rst : what chip integration needs to know
.. ===========================================================================

==============================
Lericia-KTR Integration Notes
==============================

1. Block
========

Lericia-KTR (``ktr_top``) is delivered as a hardened block in ASAP7, with
its eight key-bank partitions (``ktr_bank``) already placed inside it. It
is built with 48 slots a bank (384 tags) and holds 48 SRAM macros, six in
each partition. The die is 844.88 x 319.95 um (0.270 mm2), the outline
proposed for RTL freeze, and the block uses every metal layer up to M9, so
chip routing must pass around it. Ports and registers are specified in the
interface specification.

2. Clocks
=========

The block needs the three clocks below.

========== ========= ====== ==============================================================
Clock      Frequency Edge   Requirement at the block's pins
========== ========= ====== ==============================================================
``clk``    1.0 GHz   south  Core clock
``aclk``   500 MHz   west   Divided from the same source as ``clk``, rising with every
                            second rising edge of ``clk``
``tck``    25 MHz    north  Asynchronous to both, may stop when the TAP is unused
========== ========= ====== ==============================================================

Paths between ``clk`` and ``aclk`` are timed as synchronous paths with the
two edges exactly aligned at the pins. The chip's clock tree must deliver
them that way. Any skew between the two adds to the crossing paths and must
be agreed with the block, because the block's own timing allows only the
30 ps setup and 8 ps hold uncertainty that every clock carries. The AXI4-Lite master
must launch and capture on the shared edge.

In the scan modes the ``aclk`` domain runs from ``clk`` through the block's
test clock mux, so the tester drives ``clk`` alone.

3. Resets
=========

The three resets are active low and independent. Their minimum lengths are
listed below.

================= ============ ====================================================
Reset             Minimum      Note
================= ============ ====================================================
``rst_n``         8 ``clk``    ``clk`` must run while it is asserted
``axi_aresetn``   8 ``aclk``   ``aclk`` must run while it is asserted
``trst_n``        one ``tck``  Acts without ``tck``. Must be low at power-up
================= ============ ====================================================

Assertion of ``rst_n`` and ``axi_aresetn`` may be asynchronous, but it reaches
the logic through flops of the domain's own clock, so a reset given with its
clock stopped has no effect until the clock starts. At power-up, ``trst_n``
must be low until the supply is stable, which keeps the TAP in
Test-Logic-Reset with no MBIST start. ``rst_n`` and ``axi_aresetn`` must be
asserted together at power-up, each for its minimum length, because only
both together (as the interface specification, section 9, counts it) clear
the MBIST results. They may then be released in any
order, and either may later be asserted alone while the
other domain keeps running. The effect of each reset alone is given in the
interface specification, section 9. After a release, the first transfer is
accepted within 6 cycles, and no port accepts a transfer before.

4. Ports
========

The port groups, their place on the die edge and their input and output
delay budgets are listed below. Positions are measured from the die's
south-west corner. Budgets count from the mean clock arrival at the port
registers.

==================================== ====== ============================= ==========================
Group                                Edge   Position                      Budget
==================================== ====== ============================= ==========================
Requester, response, completion N    south  quarter N, from the west      40% of 1.0 ns
``clk``, ``rst_n``                   south  within 5 um of x = 424 um     not budgeted
Injection stream                     west   y = 1 to 63 um, beside the    55% of 1.0 ns
                                            band of top logic
AXI4-Lite, ``aclk``                  west   y = 1 to 63 um                50% of 2.0 ns
TAP                                  north  x = 419 to 429 um             50% of 40 ns
Scan                                 north  x = 419 to 429 um             50% of the mode's period
==================================== ====== ============================= ==========================

The requester side assumes AES-XTS engines that abut the south edge. The
block is signed off with a ``BUFx2_ASAP7_75t_R`` driving every input and a
10 fF load on every output. Its Liberty views hold no driver delay, so chip
timing applies its own drivers. Drivers weaker or loads larger than those
need the budgets timed again. ``axi_aresetn`` carries an input delay on
``aclk`` like the other AXI4-Lite inputs.

5. TAP
======

The block has a full IEEE 1149.1 TAP of its own with a 4-bit instruction
register (IDCODE, BYPASS, BIST and SCAN_MODE). The BIST data register is
435 bits long (3 + 72 x 6). The chip decides whether it
has pins of its own or is linked behind the chip's TAP. ``tdo`` is driven
from a rising-edge register of ``tck`` so that it meets a 50% budget. The
falling-edge retiming that IEEE 1149.1 asks of a device pin, and the output
enable, are left to the chip's TDO pad, which must retime ``tdo`` on the
falling edge of ``tck`` and use ``tdo_en`` as its enable.

The IDCODE reads 0x14B54001 (version 1, part 0x4B54). Its manufacturer field
(bits 11 to 1) reads zero and must be set to the chip maker's JEDEC code at
integration. The value lives in the top level only, so a change rebuilds the
top and leaves the partitions as they are.

6. Power
========

The block's grid is a VDD and VSS mesh on M8 and M9, fed from bumps on a
50 um pitch in a checkerboard, about 40 of each over the die. The chip's bump
map must place bumps over the block on that pitch. The block's static IR drop
budget is 2.4% at its heavier load (1.7% from the bumps to the partition pins
and 0.7% inside a partition), which meets 3% at 1.25 times that load. Drop in
the package and in the chip's supply ahead of the bumps is not included.

The heavier load is MBIST on all 48 macros at once, about 288 mW in the
SRAMs (an estimate, at 6 mW a macro). Normal traffic with four streams and an
injection draws about 30 mW in the SRAMs, plus the logic.

7. Test modes
=============

The modes and the levels that the chip must hold on the static pins are
listed below.

=========== ============================================ ============= ===========
Mode        Clocks                                       ``scan_mode`` ``scan_en``
=========== ============================================ ============= ===========
``func``    ``clk`` 1.0 GHz, ``aclk`` 500 MHz, ``tck``   0             0
``shift``   ``clk`` 100 MHz, ``tck``                     1             1
``capture`` ``clk`` 1.0 GHz, ``tck``                     1             0
``mbist``   as in ``func``                               0             0
=========== ============================================ ============= ===========

The block has 16 scan chains of 2,843 or 2,844 flops each, as stitched at
placement, from ``scan_in[N]`` to ``scan_out[N]``, all on the north edge.
Each passes one chain of every partition and then a top segment, and the chains
are equal in length within one flop. A load at 100 MHz takes 28.4 us. MBIST
is started through the TAP's BIST instruction or through BIST_CTRL, needs
``scan_mode`` low, and tests the 48 macros in about 2.6 us at 1.0 GHz
(2,641 cycles at most) after the block has quiesced. Per-macro results read
through either path.

8. Hand-off views
=================

The views of both levels and their files are listed below. Built files lie
under the build folder (``build/``), and the constraints and the register
maps are kept in the repository.

===================== ============ ==========================================================
View                  Level        Files
===================== ============ ==========================================================
GDS                   ``ktr_top``  ``ktr_top/final/ktr_top.gds``
GDS                   ``ktr_bank`` ``ktr_bank/final/ktr_bank.gds``
LEF abstract          ``ktr_top``  ``ktr_top/final/views/ktr_top.lef``
LEF abstract          ``ktr_bank`` ``ktr_bank/final/views/ktr_bank.lef``
Liberty               ``ktr_top``  ``ktr_top_ss.lib``, ``ktr_top_tt.lib`` and ``ktr_top_ff.lib``
                                   in ``ktr_top/final/views``
Liberty               ``ktr_bank`` ``ktr_bank_ss.lib``, ``ktr_bank_tt.lib`` and
                                   ``ktr_bank_ff.lib`` in ``ktr_bank/final/views``
Netlist               ``ktr_top``  ``ktr_top/final/ktr_top.v``
Netlist               ``ktr_bank`` ``ktr_bank/final/ktr_bank.v``
SPEF                  ``ktr_top``  ``ktr_top/final/ktr_top.rcx.spef``
SPEF                  ``ktr_bank`` ``ktr_bank_ss.spef``, ``ktr_bank_tt.spef`` and
                                   ``ktr_bank_ff.spef`` in ``ktr_bank/final/views``
SDC                   ``ktr_top``  ``ktr_top_func.sdc``, ``ktr_top_shift.sdc``,
                                   ``ktr_top_capture.sdc`` and ``ktr_top_mbist.sdc`` in
                                   ``constraints/``, with ``ktr_top_clocks.tcl`` and
                                   ``ktr_top_common.tcl``, which they read
Scan-chain definition ``ktr_top``  ``ktr_top/final/ktr_top.chains``
Scan-chain definition ``ktr_bank`` ``ktr_bank/final/ktr_bank.chains``
TAP and register maps ``ktr_top``  The interface specification, sections 6 and 7
===================== ============ ==========================================================

``make signoff`` builds every view of the table. The top's SPEF, abstract
and models and the partition's models of every corner are built in its
third step, beside the top's IR drop run under the MBIST load (``make
views-top views-bank-corners``). Its last step, ``make handoff``, lists
every file of the table with its size and fails when one is missing or
empty. ``make test-handoff`` shows it fail on a build folder in which the
top's FF model is missing and the partition's netlist is empty.

The top's GDS holds the partitions and the macros. Each netlist is the final
Verilog with scan and hold buffers, and the top's instantiates ``ktr_bank``
by name.

Each abstract holds the level's signal pins, its supply pins and, on every
layer that the level uses, an obstruction over the whole outline. The top's
supply pins are its M9 straps. Each M6 supply strap of ``ktr_bank`` is
written as abutting pieces whose seams lie between the top's M7 pairs, so
that drop analysis spreads the partition's current along its straps.

Each level has one Liberty model a corner (SS, TT and FF), written in a
session with that corner's libraries alone, since with several corners
loaded the fast model takes the slow delays. The models hold the functional
mode and no driver delay. The partition's are written from view constraints
without ``set_driving_cell``. The top's constraints set a driving cell on
every input, and the session that writes the top's models leaves that
command out. The top's models are timed on the SPEF below with the clock
tree propagated and with the partition's model of the same corner. They have
arcs to ``clk``, ``aclk`` and ``tck``. ``scan_en`` and ``scan_mode``, which
the functional mode holds at 0, have none. False paths that name a
``-through`` or ``-to`` point are left out of the models, so the scan
outputs keep their clock-to-output arcs.

The kit has one set of extraction rules, so a level's SPEF serves every
corner. The top's is extracted from the final DEF as sign-off extracts,
with the cut resistances of the kit's RC settings. The layout tool's own
extraction, in ``ktr_top/final/ktr_top.spef``, prices clock trunks with a
third of the resistance and is not handed over. The partition's SPEF of
each corner is the one that its model of that corner was written on.

The SDC files are one a mode (``func``, ``shift``, ``capture``, ``mbist``).
They read the sign-off command's SDC helper for the port budgets, which
count from the mean clock arrival at the port registers.

The scan-chain definitions give the order, length and inversion of every
chain, traced from the final DEF (``make scan-views``). The library's scan
flop has only an inverted output, so a chain can invert.

On the routed top of run N20c (``make views-top``), the abstract has 1,157
signal pins and the two supply pins, and each model 2,298 timing groups.
``make views-top-placed`` writes the same views of the placed top, with the
placed partition's views and estimated wires, into ``ktr_top/place/views``.
