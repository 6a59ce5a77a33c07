.. ===========================================================================
.. models.rst : reference model and protocol models of Lericia-KTR
.. ===========================================================================

==========================
Lericia-KTR Models
==========================

The function of the block is held in a Python reference model, and slot
replacement and replay are model-checked in two Murphi models before the
bank RTL is written. ``make -f model/model.mk model`` compiles each Murphi
model with rumur, builds the verifier with ``cc -O2 -mcx16`` and runs it on
two threads with a limit of five minutes. ``make -f model/model.mk
model-test`` runs the reference model tests. Neither runs in CI.

1. Reference model
==================

``model/ktr_model.py`` uses the Python standard library only. It contains
AES-256 key expansion, cipher, inverse cipher, equivalent inverse cipher and
InvMixColumns (FIPS-197), RFC 3394 wrap and unwrap in the index-based form
of section 2.2, the injection frame of the interface specification
(section 5.1), and a bank model with the slot table, wait queue, replay and
releases. ``Bank.cycle`` applies one cycle of lookup or replay, release and
slot update, judging the lookup and the release on the state before the
cycle as section 3.2 of the interface specification requires. ``Block``
adds tag decode, the replacement sequence, one replacement at a time, the
error counters and the end of an MBIST run.

The model settles the points below, which the interface specification
leaves open.

================================= ===========================================
Case                              Model behaviour
================================= ===========================================
Frame with several faults         One reason is reported, in this order:
                                  framing, unsupported tag, integrity, header
                                  mismatch
Header bits [47:32] not zero      Not rejected unless P1 differs
Replay grant and BEGIN of the     The replay is served and counted, as for a
head's slot in one cycle          new lookup, and the drain waits for it
================================= ===========================================

The command line prints test vectors, for example::

   python3 model/ktr_model.py beats --tweak <64 hex> --data <64 hex> --dir read
   python3 model/ktr_model.py frame --kek <64 hex> --tag 37 --nsid 0x11 \
           --tweak <64 hex> --data <64 hex>
   python3 model/ktr_model.py check --kek <64 hex> <11 beats in hex>
   python3 model/ktr_model.py expand --key <64 hex>

``model/test_model.py`` holds 45 tests. The known answers are typed in from
FIPS-197 Appendix A.3 (expansion words ``w[8]`` to ``w[15]`` and ``w[56]``
to ``w[59]``), Appendix B (one round of MixColumns, checked through
InvMixColumns) and Appendix C.3, and from RFC 3394 section 4.6. The other
tests cover the key orders, frame checks and the slot-table cases of
section 5. A run with one expected ciphertext altered fails with exit
code 1.

2. Message model
================

``model/replace.m`` holds the messages between two requesters, the
crossbar, the top sequencer and bank 0. The requesters issue lookups, take
key beats and send releases. A release may be sent as soon as the first key
beat has arrived, before the stream ends. The crossbar grants lookups and
replays under the rule that a pending replay goes before any new lookup on
its bank or requester. Requester 0 also streams from bank 1, which only
occupies its response channel. The top sequencer takes frames (a header beat
and an unwrap), sends BEGIN, waits for DRAINED, writes the key in two halves
and sends COMMIT, or sends INVALIDATE without writes. An MBIST start
quiesces the block, sets ``bist_mode`` when it is empty, overwrites every
key with March data and at the end invalidates every slot. A message that a
receiver does not expect in its state is an error.

The sizes are listed below.

=========================== ====== ==========================================
Item                        Size   Note
=========================== ====== ==========================================
Requesters                  2      Commands 0 and 1 on requester 0, command 2
                                   on requester 1
Slots                       2      Symmetric (scalarset)
Wait queue                  2      The third waiting lookup gets BUSY
In-flight count limit       2      Three commands reach COUNT
Namespaces                  2      Lookups use namespace 0
Key                         2      Halves, each current, new or stale
=========================== ====== ==========================================

Key values are held relative to the slot: a half is current (written for
the committed generation), new (written in the running replacement) or
stale. A stream is marked stale if its slot is committed or invalidated
while it runs. This checks the same thing as generation numbers at a
fraction of the states.

The properties are listed below.

========================= ===================================================
Property                  Check
========================= ===================================================
Ownership                 No stream of a slot while its keys are written
Data                      Both halves of a served stream are the committed
                          key of the generation seen at lookup
Count                     The in-flight count equals the commands that hold
                          it, including releases in flight
Order                     Replays leave the queue in arrival order. A
                          pending replay is overtaken by no new lookup on
                          its bank or requester (overtake counter stays 0)
Check order               No INVALID or NSID answer to a slot with replace
                          pending
MBIST                     ``bist_mode`` only with an empty queue, no stream,
                          no update and no replacement
Progress                  From every state the block can answer every
                          lookup, end its replacement and reach
                          ``bist_mode`` after a start (rumur liveness), and
                          no state is stuck
========================= ===================================================

The model leaves out the time between messages. The crossbar's 30-cycle
window is taken to end after the bank has finished the granted request.
Bank 1 has no slot table, only one frame or INVALIDATE is ahead of the
replacement in progress, and rejected frames, resets and unsupported tags
are not modelled (the reference model covers them).

3. Pipeline model
=================

``model/bank_pipe.m`` runs the bank cycle by cycle with one rule per clock
edge. Its registers are the lookup input register, the table check stage
(checks, count, enqueue or pop), the address stage (the word read from the
SRAM in that cycle), the collar and output registers, the release input
register, the holding register of ``upd``, and the registered outputs
``upd_ready``, ``upd_drained`` and ``rpl_valid``. Its tables are the slot
table, the wait queue and the SRAM contents. The crossbar sends at most one
lookup or replay grant per window of one stream length and sends a replay
whenever ``rpl_valid`` is high. The top sends BEGIN, waits for
``upd_drained``, sends the writes in any order and then COMMIT, or
INVALIDATE without writes.

The sizes are listed below.

=========================== ====== ==========================================
Item                        Size   Note
=========================== ====== ==========================================
Slots                       2      Symmetric (scalarset)
Macros                      2      Word ``w`` in macro ``w mod 2``
Stream                      4      Words 0 1 2 3 for a write, 0 1 3 2 for a
                                   read, so a read uses macro 1 twice in a row
Wait queue                  2
In-flight count limit       2
Window                      4      Equal to the stream length
=========================== ====== ==========================================

Only the stalls and bypasses that the interface specification states are
modelled: a write waits while its macro is read, COMMIT and INVALIDATE wait
in the holding register for ``upd_drained``, a lookup or release is judged
on the count before the cycle, and a lookup checked in the cycle in which
BEGIN or COMMIT acts sees the slot before the update. The properties are
the count, ownership and data checks of section 2, no read and write of one
macro in one cycle, and progress (every waiting lookup replayed and every
replacement ended).

The reduction leaves out the namespace check, MBIST, the response channels
and the lookup latency. Because a stream lasts only four cycles, it leaves
the address stage before a release can reach ``upd_drained``. The model
therefore cannot tell a drain on the count alone from the stated one, and
the message model carries that check.

4. Results
==========

The runs of ``make -f model/model.mk model`` on two threads gave the
figures below. Most of each run is the liveness pass.

============ ============ ============= ========== ===========
Model        States       Rules fired   Bits/state Time
============ ============ ============= ========== ===========
replace.m    4,347,726    20,229,201    145        160 s
bank_pipe.m  231,393      13,377,568    108        123 s
============ ============ ============= ========== ===========

Neither model found a fault in the contract of the interface specification
at these sizes. The first version of the message model (four generations,
full namespace choice, per-requester release paths) passed 23 million states
without an error but did not finish in five minutes, and was cut down to
the sizes above.

5. Broken rules and testbench cases
===================================

Each rule below was switched off in a copy of the model, and each copy
failed as listed. Every counterexample is a testbench case under the name
given.

======================== ============================================ ===========================================
Rule switched off        Counterexample                               Testbench case
======================== ============================================ ===========================================
BUSY on a full queue     Two lookups wait on slot 1 during an         full wait queue answers BUSY and replays
(``replace.m``)          INVALIDATE. The queue is full, so the        after COMMIT (nine lookups to one slot,
                         replay and every new lookup are refused       other slots still served)
                         after the update. Stuck state.
Replay first             After INVALIDATE of slot 1 a replay for      replay granted ahead of alternating streams
(``replace.m``)          requester 0 is ready, and a new stream on    (requester 0 on bank 1 every 30 cycles,
                         bank 1 takes requester 0's channel first.    requester 1 on bank 0 offset by 15)
                         Repeats without bound.
Replace pending first    A lookup to slot 1 arrives after BEGIN of    lookup during first fill waits and is
(``replace.m``)          its first fill and is answered INVALID.      served after COMMIT; lookup with the new
                                                                      namespace waits during a replacement
MBIST waits for queues   A lookup waits on slot 1, INVALIDATE ends,   MBIST start with a lookup queued serves
(``replace.m``)          MBIST start sets ``bist_mode`` with the      the replay before ``bist_mode``
                         replay still queued.
``inj_ready`` falls      The header beat is taken, MBIST starts and   MBIST start after the injection header
only between frames      the frame can never finish. Stuck state.     beat completes the frame and then runs
(``replace.m``)
Drain waits for the      A command releases after its first beat,     early completion during a stream holds off
stream (``replace.m``)   INVALIDATE drains at once, and the stream's  the slot update (replay after INVALIDATE
                         second half reads an invalidated key.        returns INVALID)
Reads have priority      A WRITE of macro 1 is taken in the cycle in  injection into one slot during a
(``bank_pipe.m``)        which a decryption-order stream of the       decryption-order stream of another slot
                         other slot reads macro 1.
======================== ============================================ ===========================================

Switching off the stream term of the drain in ``bank_pipe.m`` did not fail,
for the reason given in section 3.

6. Decisions
============

The models needed the choices below. They hold for the RTL.

1. A replay leaves the wait queue at its table check, not at the grant. A
   grant that finds a new replacement of the head's slot leaves the entry
   at the head, and the crossbar's window for it passes with no beat.
2. ``upd_drained`` is computed from the count after the cycle's lookup and
   release, so a lookup counted in the BEGIN cycle keeps it low.
3. The crossbar opens a window of one stream length for every lookup and
   replay grant, including those that wait or fail. The next lookup can then
   be checked in the cycle in which the previous stream's last word is
   read, and the address stage never holds two requests.
4. A pending replay is one whose ``rpl_valid`` the crossbar has sampled. A
   new lookup granted before that sample may go first, which the order
   rules of the interface specification allow.
5. INVALIDATE is not started while an MBIST start is quiescing the block or
   a run is in progress.
