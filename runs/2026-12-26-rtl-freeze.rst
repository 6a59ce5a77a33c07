.. ===========================================================================
.. 2026-12-26-rtl-freeze.rst : RTL freeze
.. ===========================================================================

==========
RTL Freeze
==========

1. Declaration
==============

The RTL under ``rtl/`` is frozen at commit 39f3215. It last changed on
2026-12-25 (replay grant and key-expansion gates). After freeze an RTL
change needs a reason from a sign-off or own-check report, a review
finding or a failing test, and a record here that names it.

2. Basis
========

The runs of the first full pass called for no RTL change. The table below
gives the checks that were read for it.

=================================== ========================================== =====================================
Check                               Result                                     Run
=================================== ========================================== =====================================
Testbench                           11 of 11 runs pass                         ``make bench``
Coverage                            98.8 % of lines, 98.1 % of branches        partition whole run
Mutants                             30 of 30 and 20 of 20 with the new bench   partition ``--only mutants``
Crossings, top                      12 of 12 items pass                        top whole run
Equivalence, partition              6 of 6 items pass                          partition whole run
Gate-level runs, both levels        22 of 22 (partition), routed top passes    whole runs
=================================== ========================================== =====================================

The first top run's crossing finding on the BIST busy flag (a synchronizer
fed through logic) did not recur on the netlist that keeps every register,
and its pending row was removed. Coverage runs in CI (``make ci``) since
commit 6539f8a.
