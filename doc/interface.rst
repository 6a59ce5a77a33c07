.. ===========================================================================
.. interface.rst : ports, protocols and registers of Lericia-KTR
.. ===========================================================================

=====================================
Lericia-KTR Interface Specification
=====================================

Lericia-KTR (``ktr_top``) resolves Key Per I/O key tags into AES-256 round
keys for four AES-XTS engines. This document specifies every port and
register that is visible at the block boundary and at the boundary of the
key-bank partition (``ktr_bank``), with the outcome wherever two requests
can meet on one address or resource. Sizes are given for the built
``SLOTS`` = 48 (384 tags, M = 6 macros per bank). Every size follows
``SLOTS`` as the formulas give, with M = ``SLOTS`` / 8 and k = M x b + m
numbering macro m of bank b across the block.

1. Conventions
==============

All ports are synchronous to the rising edge of their clock. A transfer on a
valid/ready interface takes place on a rising edge at which both are high.
Cycle counts are counted in ``clk`` periods between rising edges. Edge 0 is
the edge at which a transfer is sampled. A signal that is "high after edge
N" is driven from a register loaded at edge N and is sampled by its receiver
at edge N+1.

Multi-byte values use the byte order of the AES standard (FIPS-197): byte 0
of a key, round key or semiblock is in the most significant byte of the bus.
Round key ``r`` of a 256-bit key is the 128-bit value of expanded words
``w[4r]`` to ``w[4r+3]`` with ``w[4r]`` in bits [127:96].

The response status codes are listed below.

===== ============= =====================================================
Code  Name          Meaning
===== ============= =====================================================
0     OK            Stream of 30 round keys
1     UNSUPPORTED   Tag at or above 8 x ``SLOTS`` (384)
2     INVALID       Slot holds no key
3     NSID          Namespace ID differs from the slot's
4     COUNT         In-flight count of the slot is at 65535
5     BUSY          Slot is under replacement and its bank's wait queue is full
===== ============= =====================================================

2. Top-level ports
==================

The ports of ``ktr_top`` are listed below. N is 0 to 3. Directions are seen
from the block.

================================ ====== ====== ===========================================
Port                             Dir    Width  Description
================================ ====== ====== ===========================================
``clk``                          in     1      Core clock, 1.0 GHz
``rst_n``                        in     1      Core reset, active low, asynchronous assert
``aclk``                         in     1      AXI4-Lite clock, 500 MHz, rising edges on
                                               every second ``clk`` rising edge
``axi_aresetn``                  in     1      AXI4-Lite reset, active low
``tck``                          in     1      TAP clock, 25 MHz, asynchronous
``trst_n``                       in     1      TAP reset, active low, asynchronous
``tms``, ``tdi``                 in     1      TAP mode select and data in
``tdo``                          out    1      TAP data out, from a rising-edge register
``tdo_en``                       out    1      TAP data out enable (Shift-IR or Shift-DR)
``scan_mode``                    in     1      Scan test mode, static
``scan_en``                      in     1      Scan shift enable
``scan_in[15:0]``                in     16     Scan chain inputs
``scan_out[15:0]``               out    16     Scan chain outputs
``reqN_valid``, ``reqN_ready``   in,out  1     Lookup request handshake
``reqN_tag[15:0]``               in     16     Key tag
``reqN_nsid[31:0]``              in     32     Namespace ID
``reqN_dir``                     in     1      0 write (encryption order), 1 read
``reqN_cmd[11:0]``               in     12     Command ID, returned with the response
``rspN_valid``                   out    1      Response beat valid (no ready)
``rspN_key[127:0]``              out    128    Round key, zero on an error beat
``rspN_cmd[11:0]``               out    12     Command ID of the request
``rspN_last``                    out    1      Last beat (beat 30, or the error beat)
``rspN_error``                   out    1      Error beat
``rspN_status[2:0]``             out    3      Status code (section 1)
``rspN_gen[7:0]``                out    8      Slot generation at lookup, zero on an error
``cplN_valid``, ``cplN_ready``   in,out  1     Completion handshake
``cplN_tag[15:0]``               in     16     Tag whose in-flight count is released
``inj_valid``, ``inj_ready``     in,out  1     Injection stream handshake
``inj_data[63:0]``               in     64     Injection beat
``inj_last``                     in     1      Last beat of a frame
``axi_awvalid``, ``axi_awready`` in,out  1     AXI4-Lite write address
``axi_awaddr[11:0]``             in     12
``axi_wvalid``, ``axi_wready``   in,out  1     AXI4-Lite write data
``axi_wdata[31:0]``              in     32
``axi_wstrb[3:0]``               in     4
``axi_bvalid``, ``axi_bready``   out,in  1     AXI4-Lite write response
``axi_bresp[1:0]``               out    2
``axi_arvalid``, ``axi_arready`` in,out  1     AXI4-Lite read address
``axi_araddr[11:0]``             in     12
``axi_rvalid``, ``axi_rready``   out,in  1     AXI4-Lite read data
``axi_rdata[31:0]``              out    32
``axi_rresp[1:0]``               out    2
================================ ====== ====== ===========================================

3. Lookup requests and responses
================================

3.1 Normal operation
--------------------

A tag selects bank ``tag mod 8`` and slot ``tag div 8``. A request is
accepted when ``reqN_valid`` and ``reqN_ready`` are both high. A requester
may present its next request while its previous response is still
streaming; the block holds it until the response channel is free.

A served request returns 30 beats on ``rspN`` in 30 consecutive cycles with
``rspN_error`` low, ``rspN_status`` 0 and ``rspN_last`` high on beat 30 only.
Responses to one requester leave in the order in which its requests were
accepted, except for replays. Beats 1 to 15 are the tweak key's round keys 0 to 14. Beats 16 to 30 are the
data key's round keys 0 to 14 for a write (``reqN_dir`` = 0). For a read
they are the round keys of the equivalent inverse cipher: round key 14,
then InvMixColumns of round keys 13 down to 1, then round key 0.
``rspN_cmd`` and ``rspN_gen`` are constant over the stream.

Without contention, the first beat is high after edge 10 when the request
was accepted at edge 0, so the requester samples it at edge 11. This
latency is the same for every bank and requester. A lookup of a supported
tag accepted at the first edge after ``rst_n`` ends, while the banks are
still leaving reset, is granted one edge later, and its first beat is
sampled at edge 12.

A failed request returns exactly one beat with ``rspN_error``,
``rspN_last`` and the status code, ``rspN_key`` and ``rspN_gen`` zero and
``rspN_cmd`` set. An unsupported tag (at or above 8 x ``SLOTS``) is
answered by the top and never reaches a bank. Its error beat has the same
latency as the first beat of a stream and occupies the response channel for
that one cycle only. A lookup is checked in the bank in this order:

1. If the slot has a replacement pending, the lookup waits in the bank's
   wait queue and is not counted. If the queue is full it gets BUSY.
2. Otherwise the slot must be valid (INVALID), its namespace ID must equal
   ``reqN_nsid`` (NSID) and its in-flight count must be below 65535 (COUNT).
3. A lookup that passes increments the count in the lookup cycle and is
   served.

A waiting lookup is replayed once the replacement ends (COMMIT or
INVALIDATE). The replay is checked again by rule 2, so a lookup that waited
for an INVALIDATE gets INVALID. A replay that finds a new replacement
pending stays at the head of the queue, because a replay leaves the queue
at the table check and not at the grant. A replay granted in the same
cycle as a BEGIN of its slot is served and counted, as a lookup is, and the
drain waits for it. Replayed responses can return out of request order on
one requester. The command ID identifies them.

3.2 Arbitration and ordering
----------------------------

The outcomes where requests meet are listed below.

=============================================== ==========================================
Case                                            Outcome
=============================================== ==========================================
Two requesters to one bank                      Round-robin per bank. The other waits with
                                                its request held. Nothing is lost.
One requester to two banks back to back         The second stream starts in the cycle after
                                                the first one's beat 30. Responses follow
                                                request order.
A bank takes lookups                            At most one lookup or replay per 30
                                                cycles, whatever its outcome.
A replay and a new lookup                       A pending replay is granted before any new
                                                lookup on its bank or on its requester,
                                                from the cycle in which the crossbar
                                                samples ``rpl_valid``. Replays of
                                                several banks are granted one at a
                                                time, oldest first.
                                                Between a replay and a new lookup of the
                                                same slot on another requester the order is
                                                free.
Lookup and release of one slot in one cycle     Both are judged on the count before the
                                                cycle. The count becomes count + 1 - 1. A
                                                release of a zero count is dropped and
                                                counted even if a lookup adds one.
Lookup and BEGIN of one slot in one cycle       The lookup sees the slot before BEGIN, is
                                                counted and served. The drain waits for it.
Lookup and COMMIT or INVALIDATE in one cycle    The lookup sees replace pending and waits.
                                                It is replayed after the update.
A stream and a round-key write on one macro     The read wins. The write waits.
=============================================== ==========================================

4. Completions
==============

A completion (``cplN_valid`` and ``cplN_ready``) decrements the in-flight
count of the slot that ``cplN_tag`` selects. A completion of a slot whose
count is zero is dropped and counted in ERR_RELEASE. A completion with an
unsupported tag is dropped and counted in ERR_CPL_TAG. Completions of one
bank from several ports are arbitrated round-robin, one per cycle per bank.
A completion takes effect in the count within 8 cycles after it is
accepted. Completions are accepted during MBIST.

5. Key injection
================

5.1 Frame format
----------------

A frame is 11 beats of ``inj_data`` with ``inj_last`` on beat 11 only.

==== ========================================================================
Beat Content
==== ========================================================================
1    Header: [63:48] tag, [47:32] zero, [31:0] namespace ID
2-11 Wrapped key C0 to C9 (RFC 3394, ten 64-bit semiblocks, C0 first)
==== ========================================================================

The unwrapped plaintext is nine semiblocks. P1 must equal the header beat
in all 64 bits, so non-zero bits [47:32] are rejected only through that
comparison.
P2 to P5 hold the 256-bit tweak key and P6 to P9 the 256-bit data key, each
with key byte 0 first. The key-encryption key (KEK) is the 256-bit value in
KEK0 to KEK7, latched when a frame's header beat is accepted.

5.2 Outcome
-----------

A frame is rejected and the slot left untouched in these cases: the header
tag is unsupported, the integrity value after unwrap is not A6A6A6A6A6A6A6A6,
P1 differs from the header, or ``inj_last`` is not on beat 11 (then the frame
ends at the beat with ``inj_last`` or after beat 11, whichever comes first).
A rejected frame increments INJ_FAIL and sets INJ_STATUS. Where several
faults apply, INJ_STATUS names the first of framing, unsupported tag,
integrity and header mismatch. An INVALIDATE and an unwrapped key that wait
for the replacement logic in the same cycle are taken INVALIDATE first.

A good frame replaces the key of its tag. The slot's waiting lookups are
queued, its in-flight commands drain, the 30 round keys are written, and
COMMIT sets the slot valid with the header's namespace ID and the next
generation. INJ_GOOD is incremented at COMMIT. One replacement runs at a
time in the block. A frame accepted while an injected key is being replaced
waits before its unwrap, which holds that key until COMMIT. A frame accepted
while an INVALIDATE runs is unwrapped and waits after it, and the next frame
waits before its unwrap. ``inj_ready`` falls only between frames.

6. AXI4-Lite registers
======================

The slave accepts one write (AW and W together) and one read at a time.
Every access must be a full 32-bit word: a write with ``axi_wstrb`` other
than 1111 gets SLVERR and has no effect. An access to an address not listed
gets SLVERR, a read returning zero. A read and a write accepted in one
``aclk`` cycle to one register: the read returns the value before the write.
A counter cleared by a write in the cycle in which the core counts an event
reads 1 afterwards.

The registers are listed below. RO registers ignore writes with OKAY.
Reads of WO registers return zero with OKAY. Bits not listed read zero and
are ignored on writes.

======= =============== ==== ==========================================================
Offset  Name            Type Fields
======= =============== ==== ==========================================================
0x000   ID              RO   0x4B545201
0x004   CONFIG          RO   [15:0] tags (384), [23:16] slots per bank (48),
                             [27:24] macros per bank (6)
0x008   STATUS          RO   [0] core in reset, [1] injection busy (a frame being
                             received, unwrapped or waiting, or a replacement or
                             INVALIDATE running), [2] INVALIDATE busy, [3] MBIST busy,
                             [4] ``bist_mode``
0x010-  KEK0-KEK7       WO   KEK, KEK0 holds key bytes 0 to 3 (byte 0 in [31:24]).
0x02C
0x030   INJ_STATUS      RO   [0] result present, [1] last frame good, [3:2] reason of a
                             rejected frame (0 integrity, 1 unsupported tag,
                             2 header mismatch, 3 framing), zero after a good frame,
                             [31:16] last tag. A good frame is reported at its
                             COMMIT, a rejected frame when it is rejected.
0x034   INJ_GOOD        RO   Frames committed (wraps at 2^32)
0x038   INJ_FAIL        RO   Frames rejected
0x040   SLOT_SEL        RW   [15:0] tag. A write takes a snapshot of the slot.
0x044   SLOT_STATE      RO   [0] valid, [1] replace pending, [2] snapshot done,
                             [3] unsupported tag, [15:8] generation,
                             [31:16] in-flight count
0x048   SLOT_NSID       RO   Namespace ID of the snapshot
0x050   INVALIDATE      WO   [15:0] tag. Starts an INVALIDATE of the slot.
0x054   INV_STATUS      RO   [0] busy, [1] done, [2] rejected: unsupported tag,
                             [3] rejected: busy (an INVALIDATE waiting
                             or running, an MBIST run, or the core in reset)
0x060   ERR_UNSUPPORTED  RW  Lookups answered UNSUPPORTED. A write clears.
0x064   ERR_RELEASE     RW   Completions dropped at a zero count. A write clears.
0x068   ERR_CPL_TAG     RW   Completions dropped with an unsupported tag. A write clears.
0x070   BIST_CTRL       WO   [0] start
0x074   BIST_STATUS     RO   [0] busy, [1] done, [2] pass (all macros), [3] owner
                             (0 AXI4-Lite, 1 TAP), [4] slots invalidated,
                             [5] last start rejected
0x078-  BIST_FAIL0-1    RO   Bit k of the pair (bit 0 of BIST_FAIL0 first): macro k
0x07C                        failed
0x080-  BIST_ADDR0-15   RO   Byte k (byte 0 in [7:0] of BIST_ADDR0, four bytes a word):
0x0BC                        first failing address of macro k, zero if it passed.
                             At M = 6, bank b fills bytes 6b to 6b + 5, so
                             BIST_ADDR0-11 are used. Bits and bytes
                             beyond the 8M macros read zero.
======= =============== ==== ==========================================================

An INVALIDATE waits while an injected key is being replaced, since one
replacement runs at a time, and then runs. Bits 1 to 3 of INV_STATUS hold
until the next INVALIDATE write. An unsupported tag sets bit 2 alone, also
while another INVALIDATE runs. An INVALIDATE that ends after a later write
was rejected still sets bit 1.

The snapshot shows the slot at a ``clk`` edge after ``axi_bvalid`` rises for
the SLOT_SEL write, and SLOT_STATE bit 2 is set at most 16 ``clk`` cycles
after ``axi_bvalid`` rises. A tag at or above 384 sets bits 2 and 3 and
leaves the other fields zero.

7. Test access port
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
controller, instruction register and data registers are reset by
``trst_n`` asynchronously, which leaves the TAP in Test-Logic-Reset with
IDCODE selected, and by five ``tck`` cycles with ``tms`` high. ``trst_n``
must be low at power-up. ``tdo`` is driven from a register on the rising
edge of ``tck``. The falling-edge retiming that IEEE 1149.1 asks of a device
pin is left to the chip's TDO pad.

The instructions are listed below. Every other code selects BYPASS.

====== ========= ====== ==============================================================
Code   Name      Length Data register
====== ========= ====== ==============================================================
0001   IDCODE    32     0x14B54001 (version 1, part 0x4B54, manufacturer field zero,
                        to be set at chip integration)
1000   BIST      3+72M  Capture: [0] busy, [1] done, [2] pass, [8M+2:3] fail bits
                        by k, then the first failing addresses by k, 8 bits each
                        (435 bits at M = 6). Results read as zero until done.
                        A start from this register captures as busy, not
                        done, from Update-DR until the core acknowledges it.
                        Update: [0] = 1 starts MBIST.
1001   SCAN_MODE 2      Capture: [0] ``scan_mode``, [1] ``bist_mode``
1111   BYPASS    1      Captures 0
====== ========= ====== ==============================================================

Data registers shift from ``tdi`` into the most significant bit, and bit 0
leaves first on ``tdo``. The instruction register captures 0001.

8. MBIST
========

An MBIST start comes from BIST_CTRL or from the TAP's BIST register. A start
while a run is in progress is rejected and sets BIST_STATUS bit 5.
BIST_STATUS bit 0 and STATUS bit 3 are set from the accepted start, quiesce
included, and an INVALIDATE written then is rejected as busy. A start from
the TAP reaches the core at most 3 ``clk`` cycles after the ``tck`` rising
edge that leaves Update-DR. A TAP start and a BIST_CTRL write closer
together than that may be taken in either order, and the later one is
rejected. An
accepted start first quiesces the block: every ``reqN_ready`` falls,
``inj_ready`` falls once no frame is in progress, requests already accepted
and pending replays are served, and a running replacement completes. When
the lookup pipelines, wait queues, unwrap and replacement logic are empty,
``bist_mode`` is set and March C- runs on all 8M macros at 1.0 GHz. At the
end every slot is invalid, its generation is advanced, BIST_STATUS bit 4 is
set, ``bist_mode`` falls and the ports are released. Results hold until the
next accepted start. Completions are accepted throughout. BIST_STATUS,
BIST_FAIL and BIST_ADDR and the TAP's BIST register show the same results,
whichever master started the run, except after ``axi_aresetn`` (section 9).
The TAP's BIST register follows the core's status, a start written through
BIST_CTRL included, two ``tck`` cycles late.

With ``scan_mode`` high the AXI4-Lite registers run on ``clk``, and the
block's function is not defined.

9. Resets
=========

``rst_n`` and ``axi_aresetn`` are asserted asynchronously and released
synchronously. Each passes through a two-stage synchronizer and then two
more flip-flops of its own clock, so assertion also reaches the registers
on a clock edge. No port accepts a transfer while the logic behind it is in
reset. The minimum lengths and effects are listed below.

================= ============ ==================================================================
Reset             Minimum      Effect when asserted alone
================= ============ ==================================================================
``rst_n``         8 ``clk``    Every slot invalid with count and generation zero, queues and
                               pipelines empty, any replacement or MBIST run abandoned. An
                               INVALIDATE or MBIST run that ``rst_n`` abandons clears its busy
                               bit and sets no result. ``reqN_ready``, ``cplN_ready`` and
                               ``inj_ready`` low from the fourth edge after assertion, no
                               ``rspN_valid`` from the sixth. Whether a completion accepted
                               before ``cplN_ready`` falls is counted in ERR_RELEASE or
                               ERR_CPL_TAG is free. Registers stay accessible and STATUS bit 0 is
                               set. INVALIDATE or BIST_CTRL written while STATUS bit 0 is set are
                               rejected, a SLOT_SEL written then takes its snapshot after the
                               core leaves reset, and a start from the TAP that reaches the core
                               then is dropped and sets no status bit. KEK is kept.
``axi_aresetn``    8 ``aclk``  Register file cleared, KEK included, counters zero. AXI4-Lite
                               ready and valid outputs low. The core keeps running. A running
                               INVALIDATE or MBIST completes. The INVALIDATE's result is lost.
                               BIST_STATUS bits 1 to 4, BIST_FAIL and BIST_ADDR read zero until
                               the next accepted start, and the TAP keeps the results.
``trst_n``        one ``tck``  TAP in Test-Logic-Reset, no start pending. Needs no ``tck`` edge.
================= ============ ==================================================================

The results of a finished MBIST run are kept through ``rst_n`` alone and, in
the TAP, through ``axi_aresetn`` alone. ``rst_n`` and ``axi_aresetn``
asserted together, as at power-up, clear them. The two count as together
when their synchronized copies are low at one ``clk`` edge: the first
``clk`` edge after ``rst_n`` falls comes no later than the third ``aclk``
edge after ``axi_aresetn`` rises, and the first ``aclk`` edge after
``axi_aresetn`` falls comes no later than the first ``clk`` edge after
``rst_n`` rises. A reset pin that changes close to a clock edge may be
taken at the next edge instead. Neither reset sets BIST_STATUS bit 5,
whatever the time between them: it is set only by a start rejected once the
register file has left reset.

The first transfer after a reset ends is accepted on the first edge of the
port's clock at which its ready is high, within 6 cycles of ``rst_n``
rising, and within 6 ``aclk`` cycles of ``axi_aresetn`` rising for
AXI4-Lite.

10. Partition ports
===================

Every ``ktr_bank`` output is driven by a register, and every input other
than ``clk`` and the test inputs (``scan_mode``, ``scan_en``,
``bist_mode``) is captured by a register. All ports lie on the south edge.
E is the edge at which the bank samples an input.

======================== ====== ============ =================================================
Port                     Dir    Width        Description
======================== ====== ============ =================================================
``clk``                  in     1            Core clock
``rst_n``                in     1            Synchronous reset from the top, registered
``scan_mode``            in     1            Static
``scan_en``              in     1            Scan shift enable, clock gate test enable
``scan_in``/``scan_out``  in/ou t 16         Scan chains, stitched after synthesis
``bist_mode``            in     1            Selects the collars' BIST side. Switches
                                             on ``clk`` at each MBIST start and end
``lkp_valid``            in     1            Lookup, at most one per 30 cycles
``lkp_ready``            out    1            Low in reset and with ``bist_mode``
``lkp_slot``             in     SLOT_W (6)   Slot
``lkp_nsid``             in     32           Namespace ID
``lkp_dir``              in     1            Direction
``lkp_cmd``              in     12           Command ID
``lkp_port``             in     2            Requester
``rpl_valid``            out    1            The queue head is ready for replay
``rpl_port``             out    2            Requester of the queue head
``rpl_grant``            in     1            Replay grant, one cycle, never with
                                             ``lkp_valid``
``key_valid``            out    1            Stream or error beat
``key_data``             out    128          Round key
``key_port``             out    2            Requester
``key_cmd``              out    12           Command ID
``key_last``             out    1            Last beat
``key_error``            out    1            Error beat
``key_status``           out    3            Status code
``key_gen``              out    8            Generation
``rel_valid``            in     1            Release of one in-flight count
``rel_ready``            out    1            Low in reset
``rel_slot``             in     SLOT_W       Slot
``rel_error``            out    1            One-cycle pulse: a release found a zero count
``sts_req``              in     1            Slot status request
``sts_slot``             in     SLOT_W       Slot
``sts_valid``            out    1            One-cycle pulse, high after E+2
``sts_data``             out    58           [31:0] namespace ID, [47:32] count,
                                             [55:48] generation, [56] valid, [57] pending
``upd_valid``            in     1            Slot update
``upd_ready``            out    1            Update holding register free
``upd_op``               in     2            0 BEGIN, 1 WRITE, 2 COMMIT, 3 INVALIDATE
``upd_slot``             in     SLOT_W       Slot
``upd_index``            in     5            Round-key index 0 to 29 (WRITE)
``upd_data``             in     128          Round key (WRITE)
``upd_nsid``             in     32           Namespace ID (COMMIT)
``upd_drained``          out    1            The pending slot's count is zero and none of
                                             its streams remains in the pipeline
``bank_idle``            out    1            No lookup in the pipeline, queue empty, no
                                             stream, no update held or pending
``bist_start``           in     1            One-cycle pulse, only with ``bist_mode``
``bist_done``            out    1            Level, cleared by ``bist_start``
``bist_fail``            out    MACROS (6)   Per-macro fail, valid with ``bist_done``
``bist_fail_addr``       out    8 x MACROS   First failing address per macro
======================== ====== ============ =================================================

10.1 Partition timing
---------------------

A lookup or replay grant sampled at edge E gives its first key beat (or its
single error beat) high after edge E+6. A lookup that waits gives no beat.
A release sampled at E acts on the count at E+1 and pulses ``rel_error``
after E+2. A status request sampled at E answers after E+2, with the count
as of E+1.

The replacement sequence on ``upd`` is BEGIN, then the wait for
``upd_drained``, then 30 WRITEs with indexes 0 to 29 in any order, then
COMMIT. INVALIDATE replaces COMMIT and is sent without writes. Each update
is taken into a holding register when ``upd_ready`` is high. BEGIN acts at
once. A WRITE leaves the holding register when its macro (index mod M) is
not read by a stream in that cycle. COMMIT and INVALIDATE act when the
holding register has written its last key and ``upd_drained`` is high.
``upd_drained`` is low outside a replacement, and reflects a BEGIN
sampled at E from edge E+3 on. COMMIT and INVALIDATE act on
the slot named by BEGIN. Because ``upd_ready`` is registered, the port takes
at most one update every two cycles. A ``bist_start`` without ``bist_mode``
or during a run is ignored, and ``bist_done`` rises 2,560 + ``SLOTS`` + 33
cycles after the start at most.

An update and a lookup are "in one cycle" when the bank samples both at the
same edge E. Both then act in the cycle from E to E+1, and the lookup sees
the slot as it was before the update.

Round key ``w`` of slot ``s`` is stored in macro ``w mod M`` at address
``ceil(30/M) x s + w div M`` (``5s + w div 6`` at M = 6). COMMIT sets
valid, the namespace ID and generation + 1, and clears replace pending. INVALIDATE clears valid and replace pending and
advances the generation. The end of an MBIST run does the same as
INVALIDATE on every slot.
