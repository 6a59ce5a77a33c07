.. ===========================================================================
.. 2026-12-25-bank-first-synthesis.rst : first ktr_bank synthesis and SLOTS
.. ===========================================================================

=====================================================
First Synthesis of ktr_bank and the Choice of SLOTS
=====================================================

1. Run
======

The partition RTL was synthesized at the slow corner against the
functional constraints, at each accepted value of ``SLOTS``, from copies of
``ktr_pkg`` that differ in that value alone. The floorplan stage then sized
the 2:1 core at 56 % from each netlist, counting the flops in their scan
form. The package in the repository stood at 32 for this run.

2. Results
==========

The counts at synthesis and the core that the floorplan derived are listed
below. Cell area excludes the SRAMs and includes the later scan swap.

======= ====== ========= ========= ============ ============== ===========================
SLOTS   SRAMs  Cells     Registers Cell area    Core           Floorplan
======= ====== ========= ========= ============ ============== ===========================
24      3      9,296     2,996     1,797 um2    146.2 x 73.4   fails: odd SRAM count
32      4      11,224    3,619     2,171 um2    166.8 x 83.4   fails: core below 84 um
40      5      13,217    4,256     2,584 um2    184.7 x 92.9   fails: odd SRAM count
48      6      15,515    4,879     2,990 um2    201.9 x 101.0  fits, three logic columns
======= ====== ========= ========= ============ ============== ===========================

At 48 slots the partition was placed (``2026-12-25-bank-placement``). It
grew from 15,515 cells to 17,830 placed cells without taps, by 1.15, through
port buffers, repair buffers and the lockup latches. The top, with about
29,700 cells of its own at synthesis, placed at 45,134 cells, most of the
growth being buffers on the band's long wires. The placed totals below use
the factor of 1.15 for the partitions at 24 to 40 slots and the top's count
at 48 for every value.

======= ================= ====================
SLOTS   Placed partition  Placed in all
======= ================= ====================
24      about 10,700      about 131,000
32      about 12,900      about 148,000
40      about 15,200      about 167,000
48      17,830            187,774
======= ================= ====================

The floorplan stage reported the failure at 32 as follows::

   [INFO FLW-0040] cells 2171 um2, macros 5618 um2, core 166.75 x 83.43 um
   [ERROR FLW-0042] SRAMs of 84.00 um do not fit a core of 83.43 um height

3. Decision
===========

The RTL at 32 slots is about half the planned 22,000 instances, so at 56 %
its 2:1 core is 83.4 um tall and the 84 um SRAM does not fit. The plan's
arrangement also needs an even SRAM count, which rules out 24 and 40.
``SLOTS`` = 48 comes nearest both to 22,000 instances per partition and to
195,000 placed cells in all, and its six SRAMs fit as three back-to-back
pairs with three logic columns.

The recommendation was ``SLOTS`` = 48, and ``ktr_pkg`` now holds 48. With
32 the floorplan stage, and with it ``make ci-flow``, fails. At 48 the
synthesis warns that eight array
reads can pass the end of their 48 entries (valid, pending, nsid, count,
generation, count_zero and slot_pending in the slot table and wait queue,
and memory_data in the read pipeline), where simulation gives x and the
netlist any value. The RTL of the same evening still has the first seven.
They need a bound in the RTL, or a proof that the index stays below 48.

4. Not checked
==============

The placed totals at 24, 32 and 40 slots are estimates from one placed
run. The synthesis of each value was run once, with the RTL of this date,
which was still changing.
