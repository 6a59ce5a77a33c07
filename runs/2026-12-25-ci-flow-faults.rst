.. ===========================================================================
.. 2026-12-25-ci-flow-faults.rst : CI flow against the four planted faults
.. ===========================================================================

=======================================
CI Flow Against the Four Planted Faults
=======================================

1. Run
======

``make ci-flow`` takes the partition through synthesis, floorplan, grid,
scan swap and global placement, then proves the netlist of global placement
equal to the RTL. From an empty build folder, on 8 threads and at 48 slots,
it took 20 s, and the proof passed. The placement stage reported::

   global: worst setup slack 49.5, hold 16.9, total negative 0.0, cells 17926, ...

At 32 slots it stops at the floorplan after 4 s, as recorded in
``2026-12-25-bank-first-synthesis``.

2. Planted faults
=================

Each fault was planted in a copy of a passing build, and the flow was run
again from there. The table lists each fault, where it was planted and
the stage that stopped.

===================== ============================================= =========== =========
Fault                 Planted as                                    Stopped at  Message
===================== ============================================= =========== =========
Unconstrained end     ``bank_idle`` left out of the output delays   floorplan   FLW-0002
Unmatched constraint  a false path from the absent ``lkp_replay``   floorplan   FLW-0001
Illegal macro         ``g_macro[2]`` moved onto ``g_macro[1]``      global      FLW-0010
Unconnected supply    one cell's VDD pin moved to VSS               global      FLW-0020
===================== ============================================= =========== =========

The stage logs named the fault, for example::

   [ERROR FLW-0010] illegal macros:
   g_macro\[1\].u_sram.u_ram overlaps g_macro\[2\].u_sram.u_ram
   [ERROR FLW-0020] 1 supply pins are unconnected, such as _16486_/VDD

A grid that leaves the SRAMs unconnected stops earlier, in the grid
generator itself (PDN-0233).

3. Not checked
==============

The faults were planted by scratch scripts outside the repository, one at
a time. The endpoint and constraint checks also run at global placement,
but there they were not reached.
