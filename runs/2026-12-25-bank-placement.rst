.. ===========================================================================
.. 2026-12-25-bank-placement.rst : ktr_bank placed at 48 slots
.. ===========================================================================

================================
ktr_bank Placement at 48 Slots
================================

1. Run
======

The partition was taken through floorplan, grid, scan swap, global
placement with chain stitching, and detailed placement with setup repair,
then through a trial clock tree. The package was first a copy with
``SLOTS`` = 48, since the floorplan does not fit at 32
(``2026-12-25-bank-first-synthesis``); the repository's package, since set
to 48, gives the same layout.
Timing is at SS with the functional constraints, ``scan_en`` and
``scan_mode`` free, ideal clocks up to the tree, and parasitics estimated
from placement.

2. Floorplan
============

The outline and the main figures are listed below.

========================= ================================================
Item                      Value
========================= ================================================
Die                       204.07 x 103.14 um
Core                      201.91 x 100.98 um (2.00:1)
SRAMs                     6, north edge, y = 18.048 to 102.048 um
Logic columns             3, 33.70 um wide between pin edges
Row halo at the SRAMs     2.16 um east and west, 1.08 um south
Taps and end caps         717 and 2,012
Ports                     560 on M5, 328 in front of column A
Scan                      4,879 flops in 16 chains of 304 or 305
========================= ================================================

3. Results
==========

The stages gave the figures below. Cells exclude taps; utilization counts
cells, taps and SRAMs over the core.

=================== ========= ======== ======== ======== ========== =======
Stage               WNS (ns)  TNS (ns) Hold     Cells    Cell area  Util.
=================== ========= ======== ======== ======== ========== =======
Global placement    +0.050    0        +0.017   17,926   3,249 um2  57.7 %
Detailed placement  +0.091    0        +0.020   17,830   3,242 um2  57.6 %
Clock tree          +0.035    0        +0.011   17,977   3,332 um2  58.1 %
=================== ========= ======== ======== ======== ========== =======

The trial global route after detailed placement had no overflow; its
tightest spot, at the SRAM pin edge of column A, reads 119 %. The worst
register-to-register path, 99 ps to spare, is the stripe address of the
read pipeline (``u_read_pipe.stream_dir`` to ``memory_address``), a chain
of full adders for the address of a slot at six SRAMs. The tree builder
gave 260 to 284 ps of latency with 23 ps of skew at the flops, and hold
repair added 310 buffers at SS.

4. Changes that this run decided
================================

The first placements missed by up to 94 ps on scan paths alone, which
three changes cured. The table gives the worst slack of the partition for
the first two, and the clock-to-output of ``rpl_valid`` seen at the top for
the third.

================================================ ============ ===========
Change                                           Before       After
================================================ ============ ===========
Lockup latch beside its scan_out port            -0.094 ns    +0.050 ns
Shift paths bounded by the shift period          -0.005 ns    met
Output buffers BUFx6f, kept from sizing down     283 ps       250 ps
================================================ ============ ===========

The lockup latches were first placed at the last flop of each chain, and
drove a wire across the partition into an output delay of 35 % from the
falling edge. They now stand at their ports. With ``scan_en`` free, the
scan inputs of the flops were timed at the core clock, although they only
shift at a tenth of it; the flow now bounds their setup by the shift
period and leaves hold as clocked. Setup repair had sized the output port
buffers down to BUFx2 against the constraints' 10 fF, which gave the top
283 ps from the clock to ``rpl_valid`` on a 32 fF wire; they are now kept.
The buffer still stands well inside the partition, so the model carries
9.4 fF of its wire to the port.

5. Not checked
==============

Hold was read at SS alone, and the fast corner was not loaded. The tree
was built once to try the stage, and nothing was routed. Column C, east of
the middle pair, holds few cells, since the ports face columns A and B.
