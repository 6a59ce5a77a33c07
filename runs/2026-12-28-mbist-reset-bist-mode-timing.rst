.. ===========================================================================
.. 2026-12-28-mbist-reset-bist-mode-timing.rst : RTL repairs after freeze,
.. bist_mode timed, partition E and top runs N18 and N19
.. ===========================================================================

=====================================================================
MBIST Repairs and bist_mode Timing: Partition E, Runs N18 and N19
=====================================================================

1. Reasons for the RTL change after freeze
==========================================

Two faults were found in the frozen RTL by reading it against the interface
specification, sections 7 to 9. Both are in the top's test logic, and the
partition's RTL is unchanged.

* ``rst_n`` alone cleared the BIST controller's ``done``, ``owner``,
  ``slots_invalidated`` and its run and reject toggles. The register file
  reads a change of a toggle as a new run or a new rejection, so a core
  reset after a finished run made BIST_STATUS read 0x00 (0x20 after an
  earlier rejected start), and the TAP lost done and pass. Fix at 67f4eb8:
  ``rst_n`` alone abandons a run (state, ``bist_mode``, quiesce and busy
  cleared, done left clear) and keeps the last results. Both resets
  together, as at power-up, clear them, so every register still has a
  defined value from power-up.
* The TAP captured its BIST register from the two-stage status
  synchronizer, which still held the core's status from before the TAP's
  own start when Capture-DR followed Update-DR through Select-DR-Scan. A
  start in flight (request or acknowledge high) now captures as busy and
  not done, with the results masked.

The testbench's ``mbist`` and ``tap`` runs gained the checks (f8ccd58). On
the RTL before 67f4eb8 they failed, with BENCH FAIL and 6 and 19 errors::

   BIST_STATUS after rst_n alone (0x074) reads 0x00000000, expected 0x00000016
   TAP capture two tck edges after a start, after a run from the TAP:
     busy 0 done 1 pass 0, 48 fail bits and 120 address bits set

On the RTL at 67f4eb8 all eleven runs pass, the four-state reset check
passes (no unknown control output over 240 cycles), sign-off's ``bench``
passes 16 of 16, ``coverage`` reads 98.9% of lines and 99.0% of branches,
and ``mutants`` catches 30 of 30 and 20 of 20. A throwaway copy of the RTL
with SLOTS at 24 also failed the new checks before the fix and passed
after; nothing in the project runs that configuration.

2. bist_mode timed in func
==========================

``bist_mode`` rises at every accepted MBIST start and falls at the end of
the run, on ``clk``, but ``func`` held it by case analysis at the top and
at the partition port, and the partition's views false-pathed it. From
410701b ``func`` leaves it free at both levels, and the floorplan and
placement stages stop (FLW 127) when no timed path leaves the partition's
port or passes ``u_bist_mode_buf/Y``. ``make test-check-timed`` (in CI)
puts the case back and sees the stage stop::

   [ERROR FLW-0127] no timed path from bist_mode

On partition E the worst path from the port runs to an SRAM address pin
through the hold buffers there, 64.4 ps to spare at SS in the view
session.

3. Partition E and run N18
==========================

Partition E and top run N18 are what the flow at 5c3a62d builds from an
empty build folder (the last ECO step was run again at 5c3a62d and gave
the same database, byte for byte). Partition E:

========================= ========== ========== ========= ======== =========
Stage (partition E)       Setup SS   Hold FF    TNS       Cells    Hold
                          (ps)       (ps)       (ns)               buffers
========================= ========== ========== ========= ======== =========
Clock tree                +35.2      +3.8       0         18,624   3.3 %
Routed, extracted         +42.8      +9.0       0         19,548   5.3 %
========================= ========== ========== ========= ======== =========

The top:

============================== ========== ========== ========= ======== =========
Stage (run N18)                Setup SS   Hold       TNS       Cells    Hold
                               (ps)       (ps)       (ns)               buffers
============================== ========== ========== ========= ======== =========
Clock tree, estimated          -171.4     -69.8      -61.6     45,006   0.1 %
Routed, extracted              -97.8      -60.7      -17.9     45,006   0.1 %
ECO round 1, after             -50.7      +11.6      -3.06     48,778   2.6 %
ECO round 2, after             -2.2       +12.2      -0.019    49,163   2.9 %
Last step, sign-off extractor  -2.0       +12.2                49,163   2.9 %
============================== ========== ========== ========= ======== =========

Partition E passed its whole run (``signoff run signoff/ktr_bank.toml -j 4
--record``)::

   SIGNOFF PASS ktr_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

with setup +43.4 ps at SS in func (against +74.7 ps in capture and mbist,
so the worst func path is now one of ``bist_mode``'s), hold +9.1 ps at FF
and 19.7 mW. A first whole run without ``--record`` failed only ``record``,
on the figures that this change moves (``bench_mbist_start_ns`` 40,905
against 16,797, ``exceptions`` 14 against 15, setup 43.4 ps against
71.1 ps), and renewed ``runs/signoff.csv``.

On N18, ``signoff run signoff/ktr_top.toml --only electrical,slack,clocks
-j 4``::

   PASS  electrical   25 of 25 items passed
   FAIL  slack        93 of 96 items passed
     fail setup/func/SS: -0.001067 ns (at least 0), u_bank4/lkp_ready to
     u_xbar.lkp_slot[25]$_DFFE_PP_/D; 10 of 15357 endpoints miss, by
     0.00479 ns in all
     (the same in capture and mbist at SS)
   PASS  clocks       20 of 20 items passed

The path leaves ``u_bank4/lkp_ready`` (clock pin at 443.0 ps, 553.5 ps to
the pin with 49.4 ps of clock slew), crosses the south row on M7 for
115 um to ``load_slew20823``, runs 370 um east along the band to the
crossbar at x = 426 um, and passes the round-robin arbiter and the
40-load enable of the bank's lookup registers. Every cell on it is SLVT.
The second ECO round had already moved ``u_bank4``'s clock pin 48.3 ps
earlier, which left its capturing paths about 3 ps. ``load_slew20823``
(BUFx6f), at the end of the 115 um wire, fed only ``rebuffer5423``
(BUFx12f) 0.5 um away.

An ``--only`` run of every other check on N18 (``-j 8``) passed lock,
design, size, structure, equiv, rtl, bench (16 of 16), coverage (98.9%,
99.0%), gatesim (22 of 22), crossings (13 of 13), mutants, placement and
lvs (7 of 7), drc (3 of 3, on 544 of the die's 2,720 windows), grid,
parasitics, corners, macros and power. Routing, ir, levels and record had
not ended when this record was written.

Run N18b is N18 with the last step at 07a7551, which takes out the first
buffer of such a pair on a path short of setup. It took out
``load_slew20823``, and on sign-off's extraction of the second round's
layout the step's result went from -2.0 ps to +2.1 ps of setup at SS in
func and +2.7 ps in capture, hold unchanged at +12.2 ps, with 12 nets routed
again and no marker. Sign-off on N18b, ``--only electrical,slack,clocks
-j 4``::

   PASS  electrical   25 of 25 items passed
   PASS  slack        96 of 96 items passed
   PASS  clocks       38 of 38 items passed

with setup at SS +2.4 ps in func and mbist and +3.0 ps in capture, hold at
FF +12.2 ps in every mode, and the worst slew 295.5 ps against 320 ps at
``rebuffer34700/A``.

The own checks pass on N18b: scan shift through all 16 chains of both
levels (1,864 and 17,098 shifts, no mismatch), stats (SLVT 21.6%, hold
buffers 2.86%, scan wires 4.37% at the top; 4.1%, 5.27% and 4.39% in the
partition), the four-state reset check on the RTL and both routed
netlists, and MBIST through the TAP on the routed netlist (48 macros,
done 3,600 cycles after the start). The top's views (LEF, Liberty at SS,
TT and FF) were built on N18, and ``make handoff`` found all 25 hand-off
views.

4. Run N19: lkp_ready at 65% in the partition
=============================================

The top's paths from ``u_bank4/lkp_ready`` run through the crossbar's
round-robin arbiter into the enables of the lookup registers, so the top's
side of that path is several gates longer than for the other partition
outputs, while the partition's own side (its register's QN, an INVx1 and
the output buffer) had 121.8 ps to spare against the 55% output budget.
c951490 asked 65% for ``lkp_ready``. Since the top places against the
partition's placed views, this rebuilt the whole top (run N19, in a work
tree of its own):

============================== ========== ========== ========= ======== =========
Stage (run N19)                Setup SS   Hold       TNS       Cells    Hold
                               (ps)       (ps)       (ns)               buffers
============================== ========== ========== ========= ======== =========
Partition F, routed            +17.9      +6.0       0         19,990   6.0 %
Clock tree, estimated          -243.7     -140.7     -234.9    45,906   0.1 %
Routed, extracted              -112.2     -108.0     -38.4     45,906   0.1 %
ECO round 1, after             -0.0       +9.4       0         51,080   3.9 %
ECO round 2, after             -6.3       +8.6       -0.006    52,847   4.8 %
============================== ========== ========== ========= ======== =========

The tree came out 150 ps deeper (core port registers at 878 ps against
726 ps), with 279.8 ps of clock slew at ``u_bank4/clk`` after the tree
stage, and the second ECO round put 1,114 hold buffers in, among them
delay cells between the ``rsp`` output buffers and their ports at up to
622 ps of slew. The last step then stopped (STA-0511): it looked
endpoints up as pins only, and those ports were now short of setup. With
that mended (5c3a62d) the last step ran on N19 in a session outside the
flow and ended at +10.2 ps of setup, with 82 slew violations on the delay
cells that it does not size. N19 was not kept, and c951490 is reverted
(6176ef6).

5. Whole run of the top on N18b
===============================

The top had its whole run on N18b with partition E (``signoff run
signoff/ktr_top.toml -j 12 --record``, 3 hours 50 minutes; the machine
showed 18 to 22 GB in use whenever it was read). Nothing else ran beside
it but flat timing, below, in its last half hour::

   SIGNOFF PASS ktr_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Its figures, from the run's report:

* slack: setup at SS +2.42 ps in func and mbist and +3.02 ps in capture
  (``inj_data[4]`` to ``u_inject.frame_wrapped[4]``), hold at FF
  +12.2 ps in every mode (a scan path inside ``u_keyexp``); shift setup 0
  at the lockup latches.
* electrical: worst slew 295.5 ps against 320 ps at ``rebuffer34700/A``.
* ir, under the workload: 0.382% on VDD and 0.409% on VSS (limit 1.7%),
  173.2 mW at TT, each partition counted with its own 19.71 mW.
* routing: no open, short or rule violation on 52,014 signal nets. drc:
  clean on 544 of the die's 2,720 windows, which the run draws.
  lvs: 7 of 7.
* bench 16 of 16, coverage 98.9% of lines and 99.0% of branches, mutants
  30 of 30 and 20 of 20, gatesim 22 of 22, crossings 13 of 13, clocks
  38 of 38.

The run renewed the top's rows of ``runs/signoff.csv``. Partition E's
whole run (section 3) and this one are the pair that signs off the RTL at
67f4eb8.

After it, on the same layout:

* Flat timing (``make flat-timing``, each mode at SS and FF on the
  run's extraction, about 22 s and 2.9 GB each): no failing endpoint.
  Setup at SS +2.1 ps in func and mbist, +2.7 ps in capture; the worst
  path across a partition edge is ``u_bank4/lkp_ready`` to
  ``u_xbar.lkp_slot[25]`` at +6.7 ps. Hold at FF +10.1 ps, inside the
  partitions, and +37.4 ps across an edge.
* The top's final SPEF was extracted again on N18b (``make spef-top``),
  the chain definitions traced again (16 chains, 2,843 to 2,844 flops),
  and the views written, one corner a session (``make views-top``). The
  models' own worst slack, on the flow's timer: setup 8.8, 99.0 and
  146.5 ps, hold 7.3, 11.0 and 7.1 ps at SS, TT and FF. ``make handoff``
  finds all 25 views.
* IR drop under the MBIST load (``make ir-mbist-top``, ``-j 8``, 50
  minutes, with partition E's MBIST run of 58.16 mW each): 0.515% on VDD
  and 0.520% on VSS (limit 1.7%), 472.9 mW, of which 465.3 mW in the
  partitions.

These steps ran with make's ``-o`` on the routed databases of both
levels and on the partition's views, so that make could not rebuild the
layout that had just signed off: N18b's build folder was made at 07a7551,
before the extraction rule blanked the SPEF's date line (fde152e), so a
routed stage extracted again by its file dates would hand the ECO stages
a changed SPEF.

6. Unchecked and open
=====================

* No build from an empty folder at the commit that these figures come
  from: partition E and N18 were built from an empty folder earlier in
  this pass, and N18b is N18 with the last step of 07a7551 run again. ``make signoff`` has not run
  end to end in one call.
* The builds of this pass still hold dated SPEFs of their routed stages
  (see section 5).
* The top's views leave ``set_driving_cell`` out by renaming the command
  while the functional constraints are read; the partition has view
  constraints of its own for this. A view SDC of the top would change
  ``constraints/ktr_top_common.tcl``, which every top stage hashes, so it
  waits for the next layout.
* The new checks ran on a 24-slot configuration only once, in a
  throwaway copy of the RTL; nothing in the project runs that
  configuration.
