.. ===========================================================================
.. 2026-12-28-bist-toggle-reset-eco.rst : RTL change after freeze in the BIST
.. controller's toggles, laid out by a functional ECO on run N18b
.. ===========================================================================

=====================================================================
BIST Toggle Clear: RTL Change and Functional ECO on Run N18b
=====================================================================

1. Reason for the RTL change after freeze
=========================================

The interface specification, section 9, says that ``axi_aresetn`` clears
the register file and that BIST_STATUS bits 1 to 4 read zero until the
next accepted start; section 8 says that bit 5 is set by a start that is
rejected; the integration notes, section 3, let either reset be asserted
alone while the other domain runs. A case built from these rules failed
on the frozen RTL (67f4eb8), on the 48-slot and the 24-slot configuration:

1. After power-up, BIST_CTRL = 1, and 50 cycles later again (rejected).
   At the end of the run BIST_STATUS reads 0x36.
2. ``axi_aresetn`` low for 10 ``aclk`` cycles, released between two
   ``clk`` edges. A is the first ``aclk`` edge after the release.
3. ``rst_n`` falls between ``clk`` edges A+3 and A+4, is held 10 cycles
   and released.
4. 60 cycles later BIST_STATUS reads 0x20, "last start rejected", where no
   start has been rejected since the register file was cleared.

Cause: the BIST controller cleared its run and reject toggles only at
``clk`` edges at which its synchronized ``rst_n`` and ``axi_rst_n`` were
both low. Here the only such edge is A+6, which is also the register
file's last ``aclk`` edge in reset, where it copies the toggles into its
own "seen" flops. It copied the values from before the clear, and at the
next ``aclk`` edge, out of reset, took the cleared reject toggle for a new
rejection and the cleared run toggle for a new run. Any overlap of the two
synchronized resets that ends on the register file's last edge in reset
does the same.

Mend (fe516ba): the two toggles are cleared at every ``clk`` edge at which
``axi_rst_n`` is low, whatever ``rst_n``, so the register file's copies
always match them when it leaves reset. ``done``, ``owner`` and
``slots_invalidated``, which the TAP reads, are still cleared only with
both synchronized resets low. The interface specification, section 9,
now says how close the two resets must be to count as together (the first
``clk`` edge after ``rst_n`` falls no later than the third ``aclk`` edge
after ``axi_aresetn`` rises, and the first ``aclk`` edge after
``axi_aresetn`` falls no later than the first ``clk`` edge after ``rst_n``
rises) and that neither reset sets bit 5.

The bench's ``mbist`` run gained the case, with ``rst_n`` falling just
before ``clk`` edge A+4 (the fault), A+3 and A+5: BIST_STATUS must read
0x00 each time, and the TAP's capture must show the results cleared at A+3
and A+4 (the resets count as together) and kept at A+5 (they do not). On
the RTL of 67f4eb8 the run fails with one error and passes on fe516ba::

   ERROR ... BIST_STATUS after rst_n at A + 4 after axi_aresetn (0x074)
   reads 0x00000020, expected 0x00000000 under mask 0xffffffff
   run mbist: 83722 cycles, 76 lookups, 1 errors
   BENCH FAIL: 1 errors

A throwaway copy of both RTL versions with ``SLOTS`` at 24 gave the same:
one error before the mend, none after; nothing in the project runs that
configuration. All eleven bench runs pass on fe516ba (``make bench``).

2. Layout: functional ECO on run N18b
=====================================

The change reaches two flops' next state and nothing else: in gates, each
toggle's next state becomes its old next state ANDed with ``axi_rst_n``.
It was therefore laid out as an ECO on the signed-off top, run N18b, and
not as a new run, which would have reshaped a top whose setup margin at SS
is 2.4 ps. The partition's RTL, netlist and layout are unchanged.

* Synthesis of the top at fe516ba: 29,399 cells against 29,394 from the RTL
  of 67f4eb8, with the same 6,932 register names. Synthesis of the RTL of
  67f4eb8 at this commit reproduced N18b's netlist byte for byte. The new
  netlist is ``files.synth`` for sign-off's equivalence check.
* ``make rtl-eco-top`` (``flow/ktr_top/rtl_eco.tcl``, 9897496) on N18b's
  last ECO step's database, ahead of fill: one AND2x2 between each toggle's
  D pin and the net that fed it, with ``axi_rst_n`` from ``net19169``
  (``rebuffer19169``, 7.2 um from the two flops, one of 29 nets in the
  tree below ``u_axi_reset_sync``), the gates at (411.9, 59.8) and
  (413.2, 68.7) um, every other cell locked, five nets routed again and no
  router marker, in under a minute on 8 threads.
* ``make finish-top TOP_FINISH_FROM=build/ktr_top/eco3/rtl_eco.odb`` then
  placed fill and wrote the hand-off database (49,164 cells, 7,011 um2);
  its own figures equal N18b's (setup -8.7 ps and hold +12.4 ps on the
  flow's own extraction, which reads setup lower than sign-off's), and
  ``make gds-top spef-top scan-views`` merged the GDS, extracted the SPEF
  and traced the 16 chains again (2,843 to 2,844 flops).

Every step ran with make's ``-o`` on N18b's databases and on the
partition's views and GDS, in a copy of N18b's build folder.

``signoff/ktr_top_eco.toml`` is the top's configuration whole, under the
top's name, with a [frozen] table against N18b's last ECO step's DEF:
ports, pins, pin order, outline, placement and clock tree kept. An
``--only lock,frozen`` run passed with 2 cells added, none moved, removed
or resized, and 8 nets routed again (the five patched ones and three that
the router moved beside them).

3. Sign-off
===========

Partition E, whole run at fe516ba (``signoff run signoff/ktr_bank.toml -j 6
--record``, 44 minutes)::

   SIGNOFF PASS ktr_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Its figures are those of the run at 67f4eb8 but for the MBIST run's start
and end in the bench (51,639 and 54,195 ns against 40,905 and 43,461 ns),
since the ``mbist`` run now holds three more MBIST runs ahead of the one
that these figures time. bench 14 of 14, gatesim, coverage and mutants
pass.

On the patched top, ``--only slack,electrical,clocks,equiv,rtl -j 4``:
equiv 6 of 6 (the patched layout against the new synthesis) and rtl 6 of
6 passed. The run was stopped in its timing checks after 80 minutes, with
the whole run, two own-check runs and the partition's MBIST-load run
beside it and 9 GB of memory left, so that the whole run would keep its
memory; its slack, electrical and clocks did not end, and the whole run
below judged them.

The own checks on the patched top (``make -k scan-sim-bank scan-sim-top
stats-bank stats-top reset-check reset-check-routed mbist-gate``) pass:
scan shift through all 16 chains of both levels (1,864 and 17,098 shifts,
no mismatch); stats at the top SLVT 21.6% of 49,164 instances, hold
buffers 2.86% of 7,011 um2, scan wires 4.37%; the four-state reset check
on the RTL and on both routed netlists (no unknown control output over
240 cycles); MBIST through the TAP on the routed netlist (48 macros, done
3,600 cycles after the start).

The top's whole run on N18c (``signoff run signoff/ktr_top_eco.toml -j 12
--record``, 4 hours 14 minutes)::

   SIGNOFF PASS ktr_top: 30 passed; not applicable: antenna, rebuilt,
   faults, record

Its figures equal N18b's: setup at SS +2.42 ps in func and mbist and
+3.02 ps in capture, hold at FF +12.2 ps; worst slew 295.5 ps against
320 ps; IR drop under the workload 0.382% on VDD and 0.409% on VSS,
173.2 mW; routing clean on 52,016 signal nets; drc clean on 544 of the
die's 2,720 windows; lvs 7 of 7; bench 16 of 16; coverage 98.9% of lines
and 99.0% of branches; mutants 30 of 30 and 20 of 20; clocks 38 of 38; frozen 6 of 6 (2
cells added, none moved, removed or resized). Sign-off counts 29,391 cells
in the new synthesis and 49,164 placed. The run renewed the top's rows of
``runs/signoff.csv``.

After it, on N18c: flat timing (``make flat-timing``) finds no failing
endpoint, setup at SS +2.1 ps (func, mbist) and +2.7 ps (capture), hold at
FF +10.1 ps, +6.7 ps from ``u_bank4/lkp_ready`` across a partition edge;
the views (``make views-top``) give the same worst slacks as on N18b, and
``make handoff`` finds all 25 views. IR drop under the MBIST load:
partition E 0.294% (58.16 mW, ``make ir-mbist-bank`` at fe516ba), top
0.515% on VDD and 0.520% on VSS, 472.9 mW (``make ir-mbist-top``).

4. Unchecked and open
=====================

* The RTL change stands in ``rtl/`` itself. The requirements' form of an
  ECO keeps the frozen RTL there, with the change as a patch in ``eco/``
  that make applies to a copy, so that make rebuilds the start database.
  Here N18b, the start, is rebuilt only at 1db541d; at this commit a build
  from an empty folder lays out the changed RTL in full, which has not
  run, and ``make signoff`` takes neither the ECO stage nor
  ``signoff/ktr_top_eco.toml``.
* The ECO ran on a copy of N18b's build folder, whose SPEFs of the routed
  stages still carry dates (see the record of partition E and runs N18,
  N18b and N19, section 5), with make's ``-o`` on N18b's databases.
* A weakness found by reasoning, not by a run: the register file copies
  the toggles at each of its edges in reset, so the clear at ``axi_rst_n``
  shows only where the two resets' overlap ends on that copy's last edge.
  A mutant that drops the clear altogether would leave the toggles as
  they were, which the register file's copy matches, and would pass the
  bench's two-state runs. The top's mutant draw in the whole run
  (``mutants.csv``) holds no mutant of that line, so none survived.
