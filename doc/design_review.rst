.. ===========================================================================
.. design_review.rst : review findings, fixes and their coverage
.. ===========================================================================

===========================
Lericia-KTR Design Review
===========================

1. Review of the plan
=====================

The plan was reviewed before design work by working concrete cases through
it. The findings are listed below with the fix now in the specification and
the test or run that covers each. Testbench runs are named by their plusarg
(test=NAME). The replacement message model and the bank pipeline model run
with ``make model``. Constraints are checked by ``signoff --early`` in CI,
and timing, flat timing, clock trees, IR drop and the scan shift simulation
run in the first full pass to GDS.

=== ============================================== ======== ============================================ ============================================
No. Failing case                                   Severity Fix                                          Covered by
=== ============================================== ======== ============================================ ============================================
1   Slot 5 of bank 4 drained a long command while  high     A lookup that finds the queue full gets      Replacement message model and bank pipeline
    lookups to its tag arrived every 30 cycles.             BUSY, so ``lkp_ready`` never depends on the  model. test=replace, nine lookups to one
    The ninth found the queue full, ``lkp_ready``           queue. Replays come on ``rpl_grant`` and are slot under replacement with traffic to other
    fell for the whole bank, and the replay waited          never gated by queue space.                  slots.
    on the same refused handshake, so the bank
    deadlocked.
2   ``aclk`` was divided inside the block and rose high     ``aclk`` is a west-edge input that rises     test=axi and test=resets, ``axi_aresetn``
    on odd or even ``clk`` edges depending on               with every second ``clk`` edge, and the      released alone and a KEK write while
    reset release. A master one ``clk`` period off          budgets count from it. In scan the test      ``rst_n`` is held. ``aclk`` domain at 1.0 ns
    had no slack, and ``axi_aresetn`` could not be          clock mux feeds the ``aclk`` domain from     in ``capture``, timing at sign-off.
    released while ``rst_n`` was low.                       ``clk``.
3   A start during beat 12 of a stream sent March  high     A start quiesces the block before            test=mbist, starts from the TAP and from
    data as beats 13 to 30 with good status. After          ``bist_mode`` is set. The end invalidates    AXI4-Lite with four streams and an injection
    the run every word was zero, and the next               every slot and advances its generation. One  running, then a lookup of a tag that was
    lookup of a valid tag returned 30 zero round            master owns a run.                           valid.
    keys.
4   With ``tck`` held at 0 through power-up, the   high     ``trst_n`` clears the TAP asynchronously,    test=tap, a TAP reset with no ``tck`` edge.
    TAP registers kept their power-up values, and           TAP controls are inactive in                 Four-state reset simulation with ``tck``
    a BIST start bit at 1 would start MBIST in the          Test-Logic-Reset, and ``trst_n`` is low at   stopped.
    field.                                                  power-up.
5   Block chains ended on the falling-edge lockup  high     Each block chain ends on a rising-edge top   ``scan_out`` in ``shift`` and ``capture``,
    latch of ``u_bank7``, which opens 5.0 ns into           flop near the north edge, counted in the top timing at sign-off. Scan shift simulation
    the shift cycle, so every ``scan_out`` missed           segment.                                     through all 16 chains (first full pass to
    its 5.0 ns output delay by 0.09 to 0.19 ns.                                                          GDS).
6   A repeater register between the north row and  medium   No register between a bank and the band. At  test=workload, figure ``first_key_cycles``
    the crossbar was crossed by the lookup and              the built size the route from ``u_bank4`` is at most 12. Placed timing of the paths from
    again by the key, which made the uniform                about 570 um and takes about 370 ps at       ``u_bank4`` to the band (ktr_top Band Height
    latency 13 cycles.                                      placement, and the twelfth cycle is margin.  and Placed Timing). Flat timing at sign-off
                                                                                                         (first full pass to GDS).
7   Each round key has a fixed single-port macro.  medium   Reads win. A write waits with ``upd_ready``  test=inject, an injection into one slot
    A write of slot 9 during a stream of slot 5             low, and COMMIT acts only after the last     during encryption-order and decryption-order
    collided in every cycle, and the plan assumed           write has reached its macro.                 streams of another slot of the bank. Bank
    a regular read pattern that decryption order                                                         pipeline model.
    breaks.
8   The register file was to read slot state and   medium   A slot status port (``sts_*``) and a         test=axi, slot reads after lookups, releases
    count releases of a zero count, but the                 registered ``rel_error`` pulse.              and a replacement. test=complete, a release
    partition had no port for either.                                                                    of a zero count.
9   The locked ``axi_*`` budget matches            medium   ``axi_aresetn`` has an input delay on        signoff --early on both levels in CI.
    ``axi_aresetn``, which had no input delay.              ``aclk`` and is named asynchronous. Static
    Case analysis on a module pin matched nothing           test inputs are not registered in the
    in the flat layout, and a registered                    partition, and the case on ``bist_mode``
    ``bist_mode`` input would stop the case.                sits on a dont-touch buffer's output pin.
10  ``cells`` is locked at twice the estimates and medium   None. Synthesis settings alone move the      Cell count at first synthesis. Utilization
    the size check allows 1.5 times that, so a              count by half. The size is held by the       check of the CI flow.
    bank of 60,000 cells passes and does not fit            sizing step against the estimates and by the
    its floorplan.                                          utilization and outline targets.
11  At 24 slots a 2:1 core at 56% is about 165 x   medium   Met at six macros in three columns. The      Floorplan check of the CI flow, passing at
    83 um, shorter than a macro, and the                    floorplan script derives the columns from    six macros and 57.6% (ktr_bank Placement at
    back-to-back pairs exist only for four macros.          the macros it finds and fails on an odd      48 Slots). At 32 slots ``make ci-flow``
                                                            count or a core shorter than a macro. At 32  stops at the floorplan (First Synthesis of
                                                            slots the core was 83.4 um tall, so          ktr_bank and the Choice of SLOTS).
                                                            ``SLOTS`` is 48, with a 201.91 x 100.98 um
                                                            core.
=== ============================================== ======== ============================================ ============================================

2. Second reading of the plan
=============================

A second reading of the plan found the six cases below. All six held for
the plan, and the interface specification carries every fix.

=== ============================================== ======== ============================================ ============================================
No. Failing case                                   Severity Fix                                          Covered by
=== ============================================== ======== ============================================ ============================================
1   A lookup waits in bank 0 while its slot is     high     Fixed in the specification and RTL.          test=mbist, starts with a lookup waiting and
    replaced, and MBIST starts. ``bist_mode`` was           ``inj_ready`` falls only between frames,     with a frame half received. Replacement
    set with the queue not empty, and the replay            replays are granted while quiescing, and     message model.
    took March data as round keys with good                 ``bist_mode`` is set only when pipelines,
    status. A start after 5 of the 11 beats of a            queues, unwrap and replacement logic are
    frame dropped ``inj_ready`` and hung.                   empty.
2   Port 0 streams from bank 1 every 30 cycles     high     Fixed in the specification and RTL. A        test=replace with this traffic, checking the
    from cycle 0, and port 1 from bank 0 from               pending replay blocks new grants on its bank bound.
    cycle 15. A port 0 replay on bank 0 never               and requester, and replays are served one at
    found both free at once, while traffic kept             a time, oldest first, so a replay waits at
    moving.                                                 most 241 cycles.
3   ``axi_aresetn`` falls just before an ``aclk``  high     Fixed in the specification and RTL. Each     Reset nets timed from the second flop,
    edge while an INVALIDATE of tag 37 is held.             reset synchronizer is followed by two plain  timing at sign-off. test=resets,
    The tag bits clear one edge before the request          flops, so assertion reaches every register   ``axi_aresetn`` alone in each cycle of an
    bit, and the core invalidates tag 0.                    on an edge. The minimum lengths include      INVALIDATE, no other slot changes.
                                                            them.
4   The tag range was checked only on lookups.     high     Fixed in the specification and RTL. All 16   test=inject, frames for tag 384 and for
    With 32 slots a good frame for tag 256                  tag bits are checked on every path.          unsupported tags whose low bits name a live
    truncated to slot 0 of bank 0, and tag 0 got            Unsupported frames and INVALIDATEs are       slot, rejected with those slots unchanged.
    the new key with good status. A completion of           rejected before BEGIN, and unsupported       test=complete, ERR_CPL_TAG. test=replace and
    tag 256 released a pin of tag 0.                        completions are dropped and counted.         test=axi, INVALIDATE and SLOT_SEL of
                                                                                                         unsupported tags.
5   The flop behind ``bist_mode`` is scanned, so a medium   Fixed in the specification and RTL.          signoff --early in CI, ``capture`` timing at
    capture pattern could switch the collars while          ``bist_mode`` is forced to 0 while           sign-off. test=tap, SCAN_MODE reads
    the constraints held ``bist_mode`` constant,            ``scan_mode`` is high, ahead of the          ``bist_mode`` 0 with ``scan_mode`` high.
    and the route to all 32 collars was never               dont-touch buffer, and shift and capture
    timed.                                                  constrain that value.
6   A slot of namespace 1 is being replaced with a high     Fixed in the specification and RTL. Replace  test=replace, a namespace change and a first
    key of namespace 2. With the valid and                  pending is tested first, and the other       fill with lookups during the drain. Bank
    namespace checks ahead of replace pending, a            checks apply only when it is clear, replays  pipeline model.
    namespace 2 lookup during the drain got NSID            included.
    where it should wait, and the first fill of an
    empty slot failed lookups at the valid check.
=== ============================================== ======== ============================================ ============================================
