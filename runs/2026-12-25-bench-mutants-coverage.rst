.. ===========================================================================
.. 2026-12-25-bench-mutants-coverage.rst : testbench, mutants and coverage
.. ===========================================================================

=====================================
Testbench, Mutants and Coverage
=====================================

1. Runs
=======

The eleven runs of the top-level testbench were run in Verilator through
``make bench`` and through sign-off (``--only lock,design,bench``,
``--only mutants``, ``--only coverage``) at ``SLOTS`` = 48, on a machine
shared with layout runs (load about 15 on 15 cores), so the times below are
high.

2. Results
==========

The figures of the runs are listed below.

===================================== ================================ ==========
Check                                 Result                           Time
===================================== ================================ ==========
``make bench``, eleven runs           all pass                         36 s
Sign-off ``bench``                    16 of 16 items                   94 s
Sign-off ``coverage``                 98.9 % lines, 99.0 % branches    2 min
Sign-off ``mutants``, first bench     25 of 30 (bar 26), control 17    15 min
Sign-off ``mutants``, final bench     26 of 30, control 17 of 20       10 min
``make bench-count`` (COUNT status)   pass, 65,535 lookups             3 min
===================================== ================================ ==========

The workload run gives ``FIGURE first_key_cycles 11`` and
``FIGURE beats_per_cycle 4.000``.

3. Survivors
============

The first mutant run left eight survivors. The one that decided the bar
was an inverted term of ``release_same`` in ``ktr_slot_table``, which
makes a lookup of one slot wrong only when a release takes a count of
another slot of the same bank in the same cycle::

   survivor 5 (all): rtl/bank/ktr_slot_table.sv:193: 'request_select[i] &
   release_select[i]' inverted ... in the logic of u_bank6.u_slot_table

The bench's release flood used a slot with a zero count, so no release was
taken. Two sweeps were added: in the ``complete`` run a served or failing
lookup of one slot against a release of another slot of bank 0, and in the
``streams`` run a lookup of a slot without a key against a release of a
held slot, on every bank. A copy of the RTL with the term inverted fails
both, once on every bank, and sign-off's mutant check then passed.

The survivors left are listed below with the reason no port shows them.

====== =============================================== ==================================
No.    Change                                          Why it stays
====== =============================================== ==================================
7      ERR_UNSUPPORTED clear flag stuck at 0           A one-cycle shift of a clear against
                                                       an event, not fixed by the interface
16     Core reset synchronizer first stage stuck at 1  Releases reset one cycle early,
                                                       within the stated bound
20     TAP start request loses its reset               Needs a start pending at trst_n with
                                                       no tck edge and no core ack
23     Test clock mux select inverted at one pin       The AO22 then passes clk OR aclk,
                                                       whose rising edges are aclk's
101    Round-robin pointer bit inverted                Order stays fair in every run
104    SRAM enable stuck at 1                          Reads that no output uses
106    Replay age bit stuck at 1                       Needs two replays of different
                                                       banks pending at once
====== =============================================== ==================================

An assertion that the AXI4-Lite outputs change only on ``aclk`` edges was
added for survivor 23 and holds on the design, but does not catch it, for
the reason in the table.

4. Not run
==========

Mutants and coverage of the partition's own sign-off configuration were not
rerun after its bench list was corrected.
