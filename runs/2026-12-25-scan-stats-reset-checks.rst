.. ===========================================================================
.. 2026-12-25-scan-stats-reset-checks.rst : scan, layout and reset checks
.. ===========================================================================

=========================================================
Scan Shift, Layout Statistics and Reset Checks, First Run
=========================================================

1. Run
======

The project's own checks were run on the placed partition and top at
48 slots, and on the first routed partition (``build/ktr_bank/final``)
with the placed top. Every gate-level run starts from X in the four-state
simulator, with cell models that ``scripts/cell_models.tcl`` writes from the
kit's slow-corner Liberty. The chain definitions were traced from the DEF
by ``scripts/scan_chains.tcl``, because the flow writes only the
partition's chain lengths.

The make targets and what each checks are listed below.

==================== ==========================================================
Target               Check
==================== ==========================================================
``scan-sim-bank``    Walking one, walking zero and a random pattern through the
                     16 partition chains, lengths and inversion against the
                     chain definition
``scan-sim-top``     The same through the 16 block chains of the whole block
``stats-bank``,      SLVT share, hold-buffer share, utilization, chain balance
``stats-top``        and scan wire share
``reset-check``      No unknown control output after power-up reset, on the
                     RTL or, with ``NETLIST``, on netlists
``mbist-gate``       March C- on all 48 SRAMs, results read through the TAP
``test-*``           Each check against a bad input of ``tests/cases``
==================== ==========================================================

2. Results
==========

The results on the placed levels are listed below. Scan wire share on a
placed layout is a bounding-box estimate, and the utilization target of
56 % within 3 points holds the placed partition only.

=========================== ======================== ======================== ========
Check                       ktr_bank                 ktr_top                  Limit
=========================== ======================== ======================== ========
Scan shift                  pass, 304 to 305 flops   pass, 2843 to 2844 flops
SLVT share of instances     8.5 % of 16,848          12.4 % of 46,540         28 %
Hold buffers of cell area   0, no hold repair yet    0, no hold repair yet    10 %
Utilization                 57.4 %                   73.9 %, reported         56 %
Chain spread                1 flop                   1 flop                   1 flop
Scan wire share             10.18 %                  6.39 %                   5 %
Reset check                 within the top           pass, RTL and netlist
MBIST through the TAP       within the top           pass, 48 macros
=========================== ======================== ======================== ========

The routed partition gave the figures below. The reset check and MBIST
were also run with the routed partition netlist inside the placed top.

=========================== ===================================================
Check                       ktr_bank routed
=========================== ===================================================
Scan shift                  pass on the final netlist, 1,864 shifts
SLVT share of instances     10.7 % of 19,736
Hold buffers of cell area   5.15 % (2,230 buffers, 179 um2 of 3,478 um2)
Utilization                 59.0 %, reported only
Chain spread                1 flop
Scan wire share             8.88 % of 257,397 um of routed signal wire
Reset check, MBIST          pass
=========================== ===================================================

Each check was also run once against a bad input, and each failed as
expected. The inputs and the failures are listed below.

==================== ======================================== =====================================
Target               Bad input                                Failure
==================== ======================================== =====================================
``test-reset-check`` RTL copy, ``b_valid_q`` reset removed    ``axi_bvalid`` is x at 23 ns
``test-scan-sim``    chain 5 one flop longer, chain 9 not     both chains named
                     inverting in the definition
``test-stats``       two in five cells SLVT, hold buffers of  all five targets missed
                     a fifth of the area, scan inputs
                     shuffled, chain 3 three flops longer
``test-mbist-gate``  bit 0 of word 0x5A stuck at 1 in macro   macro 20 fails at 0x5A, no other
                     2 of ``u_bank3``
==================== ======================================== =====================================

MBIST finished 3,600 cycles after the start, as seen by polling through
the TAP. On two threads of a loaded machine the top's scan shift took
between 74 s and 13 minutes, and MBIST about 3 minutes. A first build of
both scan benches in Verilator passed as well, but took 16 minutes at the
top.

3. Scan wire share
==================

Scan wires miss the 5 % limit at both levels. In the routed partition they
break down as follows::

   enable tree 6636 um on 291 nets, chain links 3353 um, added to 3890 shared links 12867 um
   MISS   scan wires 8.88 % of 257397 um signal wire (routed), limit 5 %

Most of the length is the scan inputs that the chain links add to
functional nets. The serpentine cuts the core into eight bands of about
12.6 um, so consecutive flops of a chain lie up to a band height apart in y,
and each link adds about 3 um. Bands a few rows high, or an order by
nearest neighbour within each band, would shorten the links. The enable
tree alone takes 2.6 %. At the top the block chains also cross the die
between ``u_bank3`` and ``u_bank4`` and reach the chain-end flops at the
north edge over about 240 um each. The miss stands until the stitching in
``flow/lib/scan.tcl`` is changed.

The share counts the enable tree and every net that carries scan alone at
full length. A flop output that feeds logic and the next scan input counts
with the fraction of its length by which the scan input widens the net's
bounding box, which is an estimate even on a routed layout.

4. Not checked
==============

The top was not routed, so its scan wire share is an estimate and its hold
share is zero. Clock skew and insertion delay are reported by the flow
(``route.clock.rpt``) and are not measured again here. The layouts changed
several times during the run as the flow was rebuilt, so each figure holds
for the DEF and netlist that its stamp in ``build/checks`` names.
