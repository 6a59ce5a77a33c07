.. ===========================================================================
.. 2026-12-29-clean-build-eco-form.rst : build from an empty folder with the
.. toggle clear as an ECO patch, runs N20 and N20c
.. ===========================================================================

=====================================================================
Clean Build with the ECO as a Patch: Runs N20 and N20c
=====================================================================

1. Failure
==========

``make signoff`` from a clean checkout of dc1212b failed on the top in two
ways. Every check that times the top or reads the partition's models
(crossings, corners, power, parasitics, slack, clocks, electrical, sdc,
exceptions, constrained, size) stopped on::

   ktr_top:slack:run: corner TT: there is no file
   build/ktr_bank/final/views/ktr_bank_tt.lib

and the record check failed on::

   ktr_top:record:cell_area_um2: 7178.6, recorded as 7010.5 (within 140)

The partition's Liberty at TT was built only in the third step of ``make
signoff``, after the top's whole run in the second, which reads it. The
record holds run N18c, the layout built from the frozen RTL with the
toggle clear patched in by a functional ECO; with the change standing in
``rtl/``, a build from an empty folder laid out the changed RTL in full,
a layout that no run had signed off.

2. Fix
======

The ECO now takes the form that the requirements give it:

* ``rtl/`` and ``tb/`` hold the frozen design, and
  ``eco/bist_toggle_clear.patch`` the change to the BIST controller and
  the bench. ``make eco-source`` copies both folders to
  ``build/eco/src``, applies every patch of ``eco/`` and writes
  ``build/eco/design.json`` for the copy; ``make synth-eco`` synthesizes
  the copy's top.
* The finishing stage starts from the functional ECO's database
  (``eco3/rtl_eco.odb``) by default, so make builds the frozen layout, the
  ECO and the finished layout in one call.
* ``signoff/ktr_top.base.toml`` holds the top's settings;
  ``signoff/ktr_top.toml`` adds the frozen RTL and netlist, and
  ``signoff/ktr_top_eco.toml`` the ECO source, its netlist and the
  [frozen] table. ``signoff-top``, ``ir-top`` and ``ir-mbist-top`` run the
  ECO's configurations.
* ``signoff-top`` waits for the partition's views of all three corners,
  and ``make signoff`` builds them in its first step.
* The partition signs off with the frozen bench, whose MBIST window is
  40,904.6 to 43,460.6 ns, as at 1db541d.
* CI adds ``make ci-eco``: design rules and the bench on the ECO source.

3. Build from an empty folder
=============================

The build folder was empty at e09082a, and make built both levels with
the thread counts of ``make signoff``'s first step (``THREADS=8
TOP_THREADS=8``). Partition E came out as before: routed and extracted
+42.8 ps setup at SS, +9.0 ps hold at FF, 19,548 instances. The top
matches run N18 through routing and first differs in ECO round 1, which
leaves 48,782 cells against N18's 48,778; the same stage run again on the
same routed database with 4 and with 12 threads gives 48,782 both times,
so the thread count is not the cause. The cause was not traced, and N18's
databases no longer exist. The frozen layout that make now builds is run
N20, and N20 with the functional ECO is run N20c.

The table gives the flow's own figures of each stage.

================================ ========== ========== ========= ========
Stage                            Setup SS   Hold FF    TNS       Cells
                                 (ps)       (ps)       (ns)
================================ ========== ========== ========= ========
Clock tree, estimated (N20)      -171.4     -69.8      -61.6     45,006
Routed, extracted (N20)          -97.8      -60.7      -17.9     45,006
ECO round 1, after (N20)         -50.7      +11.6      -3.04     48,782
ECO round 1, after (N18)         -50.7      +11.6      -3.06     48,778
ECO round 2, after (N20)         -2.9       +12.2      -0.028    48,987
ECO round 2, after (N18)         -2.2       +12.2      -0.019    49,163
Last step, after (N20)           -0.5       +12.2                48,987
Finished, flow's extraction      -9.2       +12.4      -0.016    48,988
(N20c)
================================ ========== ========== ========= ========

The reroute step routed 3 nets again and left no router marker. The last
step took out one buffer, swapped two cells to a faster flavour and
widened five wires across the partitions; on the open timer it still saw
two pins over their slew limit (``wire38528/A`` at 348.9 ps before the
widening, the worst). The functional ECO added its two AND2 cells on five
nets with no router marker.

4. Sign-off
===========

The steps of ``make signoff`` ran one by one at e09082a, with its targets
and thread counts. Partition E's whole run (``make signoff-bank
SIGNOFF_JOBS=6``, 27 minutes)::

   SIGNOFF PASS ktr_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

The top's whole run (``make signoff-top signoff-checks TOP_THREADS=12
CHECK_THREADS=2``, 2 hours 17 minutes; the top's MBIST-load IR run, the
views, flat timing and the scan views ran beside it)::

   SIGNOFF PASS ktr_top: 31 passed; not applicable: antenna, rebuilt,
   faults

Both ran their ``record`` check against ``runs/signoff.csv`` (21 and 22
items) and passed it, so the file is unchanged but for the partition's
MBIST window. The top's figures against N18c:

======================================= ============ ============
Figure                                  N18c         N20c
======================================= ============ ============
Setup at SS, func and mbist (ps)        +2.4         +3.5
Setup at SS, capture (ps)               +3.0         +4.1
Hold at FF (ps)                         +12.2        +12.2
Worst slew (ps, limit 320)              295.5        295.5
Cell area (um2)                         7,010.5      7,000.6
Placed instances                        49,164       48,988
IR drop, workload, VDD/VSS (%)          0.382/0.409  0.382/0.409
Power, workload (mW)                    173.2        173.2
IR drop, MBIST load, VSS (%)            0.520        0.520
======================================= ============ ============

The worst setup path at SS is ``inj_valid`` to ``u_inject.inj_ready``;
``frozen`` finds 6 of 6 items unchanged, coverage is 98.9% of lines and
99.0% of branches on the ECO's RTL, and the mutants are 30 of 30 and 20 of
20.

The own checks on N20c: scan shift through all 16 chains of both levels
(1,864 and 17,098 shifts, no mismatch); stats at the top SLVT 21.7% of
48,988 instances, hold buffers 2.70% of 7,001 um2, scan wires 4.37%; the
four-state reset check on the ECO's RTL and on both routed netlists;
MBIST through the TAP on the routed netlist (48 macros, done 3,600 cycles
after the start); IR drop under the MBIST load, partition 0.294% (58.16
mW) and top 0.520% (472.9 mW); ``make handoff`` finds all 25 views.

Flat timing (``make flat-timing FLAT_THREADS=4``) fails::

   [ERROR UKN-0004] ktr_top func at ss fails setup by -0.6
   func    ss    setup worst      -0.6  total        -0.6  failing      1
          -0.6  ktr_top  ktr_top  inj_valid -> u_inject.inj_ready$_DFF_P_/D

with -0.0 ps in capture and -0.6 ps in mbist on the same endpoint, no
other failing endpoint, and hold at FF +10.1 ps. The worst path across a
partition edge is +0.5 ps, from ``u_bank4/lkp_ready``.

5. Unchecked and open
=====================

* Flat timing misses by 0.6 ps on one input path that sign-off's timer
  passes at +3.5 ps; the difference between the two was not traced. The
  miss stands in ``signoff/pending``.
* ``make signoff`` has not run as one call: its steps ran one by one, the
  layout stages as ``make views-bank-corners gds-bank`` and ``make
  gds-top`` ahead of them, and the views and checks of steps 3 and 4
  beside the top's whole run.
* The top diverges from N18 in ECO round 1; the cause was not traced. N18b
  and N18c can no longer be rebuilt.
* The ECO source is checked in CI by the bench only; coverage and mutants
  of the ECO's RTL run in the whole run.
