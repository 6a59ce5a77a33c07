.. ===========================================================================
.. specification.rst : function, structure and floorplan of Lericia-KTR
.. ===========================================================================

=================================
Lericia-KTR Design Specification
=================================

1. Design
=========

Lericia-KTR (``ktr_top``) is the Key Per I/O key-tag resolver of an NVMe SSD
controller. Four AES-XTS engines present a 16-bit key tag with a namespace
ID, a direction and a command ID, and each receives the 30 AES-256 round keys
of that tag in 30 consecutive cycles. Keys arrive wrapped (RFC 3394) from the
security subsystem, are unwrapped and expanded inside the block, and replace
a slot's key only after every command that still uses the old key has
completed. The block is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C) as eight hardened key-bank partitions (``ktr_bank``, instances
``u_bank0`` to ``u_bank7``) under one top. Ports and registers are defined in
the interface specification, which this document follows.

The main figures at the built size (``SLOTS`` = 48) are listed below.

=============================== =============================================
Item                            Value
=============================== =============================================
Tags                            384 (8 banks x 48 slots)
Round keys per slot             30 (15 tweak key, then 15 data key)
SRAM macros                     6 ``fakeram_256x128`` per bank, 48 in all
Requesters, completion ports    4 and 4
Throughput                      4 round keys per cycle, requesters on
                                different banks
First round key                 sampled by the requester 11 cycles after the
                                request, without contention
Core clock                      1.0 GHz (``clk``), AXI4-Lite 500 MHz
                                (``aclk``), TAP 25 MHz (``tck``)
Placed cells                    17,830 per partition, about 45,300 of the
                                top's own, about 188,000 in all
Die                             844.88 x 319.95 um (0.270 mm2), proposed
                                for RTL freeze
=============================== =============================================

A tag selects bank ``tag mod 8`` and slot ``tag div 8``. A tag at or above
``8 x SLOTS`` (384) is unsupported, and the block checks all 16 bits of it on
every path that carries a tag: lookups, completions, injected frames,
INVALIDATE and slot readback. Lookups with an unsupported tag are answered
by the top and never reach a bank.

2. Units
========

2.1 Top
-------

The top contains the units below.

================================ =============================================================
Unit                             Function
================================ =============================================================
``ktr_req_port`` (x4)            Request register, full-tag range check, bank decode
``ktr_xbar``                     Per-bank round-robin arbiter, bank and response-channel
                                 reservations, replay grants, 8-to-4 response mux,
                                 completion router
``ktr_inject``                   Injection stream buffer for the header and wrapped key
``ktr_unwrap``                   RFC 3394 unwrap on a 32-bit AES-256 decryption datapath,
                                 integrity and header checks
``ktr_keyexp``                   AES-256 key expansion, one round key per cycle, and the
                                 slot replacement sequence
``ktr_axi_regs``                 AXI4-Lite slave and register file on ``aclk``
``ktr_tap``                      IEEE 1149.1 TAP on ``tck``
``ktr_bist_ctrl``                MBIST start, quiesce, result collection, ``bist_mode``
``ktr_clock_mux``                Wrapper of the test clock mux for the ``aclk`` domain
``ktr_clock_gate``               Wrapper of the ICG cell
``ktr_sync``                     Two-stage synchronizer
``ktr_reset_sync``               Reset synchronizer and the two flops that follow it
================================ =============================================================

2.2 Key bank
------------

Each ``ktr_bank`` contains the units below.

===================== ======================================================================
Unit                  Function
===================== ======================================================================
``ktr_slot_table``    Per slot: valid, namespace ID, generation (8 bits), in-flight count
                      (16 bits), replace pending. Single-cycle lookup with checks and count
                      increment, one release per cycle, status snapshot
``ktr_wait_queue``    Eight lookups that found their slot under replacement, replayed in
                      arrival order
``ktr_read_pipe``     Stripe address, SRAM read, macro select, InvMixColumns, output register
``ktr_slot_writer``   Holding register for slot updates. A write waits until its macro is
                      not read by a stream
``ktr_sram`` (x M)    ``fakeram_256x128`` with its MBIST collar (input mux, comparator,
                      first-fail capture)
``ktr_bist_engine``   March C- on all macros of the bank in parallel
===================== ======================================================================

3. Lookups
==========

3.1 Pipeline
------------

A lookup passes the stages below. Edge 0 is the ``clk`` edge at which
``reqN_valid`` and ``reqN_ready`` are both high. The partition input and
output registers stand at edges 2 and 8, and no register is placed between a
bank and the band of top logic.

====== ===== =====================================================================
Edge   Level Register loaded
====== ===== =====================================================================
0      top   Request register. Tag range check and bank decode follow it
1      top   Grant, with the bank and response-channel reservations, toward the bank
2      bank  Lookup input register (``lkp_*`` or ``rpl_grant`` sampled)
3      bank  Slot table result after the checks and the count increment
4      bank  Stripe address into the SRAM input register
5      bank  SRAM read (the macro samples its address)
6      bank  Collar register after the BIST compare tap
7      bank  Macro select and InvMixColumns
8      bank  Partition output register, ``key_valid`` high after this edge
9      top   Response mux
10     top   Output register, ``rspN_valid`` high after this edge
11     port  The requester samples the first round key
====== ===== =====================================================================

The requirement allows the first round key to be sampled 12 cycles after the
request, so the twelfth cycle is margin. A lookup of a supported tag accepted
at the first edge after ``rst_n`` ends, while the banks are still leaving
reset, is granted one edge later, and its first beat is sampled at edge 12.
Beats follow on consecutive cycles, and beat 30 is sampled at edge 40. The
latency is the same for every bank and requester, which the reservations
below depend on.

3.2 Reservations
----------------

The crossbar keeps a reservation for each bank and each requester. A grant
reserves both for 30 cycles, so a bank starts at most one stream every 30
cycles and a response channel carries at most one stream at a time. Because
the latency is fixed, two grants that do not overlap on a resource give beats
that do not overlap on it either. A request is granted when its bank and its
requester are both free. Requesters that compete for one bank are served
round-robin, and a request that loses is held in its request register.

The reservation is held for the full 30 cycles whatever the bank decides,
because the outcome is known only in the bank. A lookup that fails a check
uses one beat of it, and one that waits for a replacement uses none. A lookup
with an unsupported tag takes no bank. The top answers it with one error beat
(status UNSUPPORTED) and reserves the requester's channel for that one cycle.

3.3 Replays
-----------

A bank raises ``rpl_valid`` when the head of its wait queue may be replayed,
and ``rpl_port`` names the requester. The crossbar registers both, and from
the cycle in which it samples them no new lookup is granted on that bank or
on that requester. Pending replays are taken one at a
time in the order in which they were raised. The replay being served gets
``rpl_grant`` in the first cycle in which its bank and requester are both
free, never in the same cycle as a ``lkp_valid`` to that bank, and the grant
reserves both for 30 cycles like a lookup. The crossbar ignores
``rpl_valid`` for two cycles after a grant, while its register still shows
the head just granted. The bank checks the head again at the table stage
and pops it there, so a head that meets a new replacement stays.

Every reservation ends within 30 cycles and none is renewed while a replay
waits, so a replay is granted within 30 cycles of the grant of the replay
before it. With at most one queue head per bank, a replay waits at most
1 + 8 x 30 = 241 cycles after ``rpl_valid`` rises, however busy the other ports
are. Responses on one requester can return out of request order after a
replay, and the command ID tells them apart.

3.4 Checks
----------

The slot table applies the checks in the order below, on new lookups and on
replays alike.

1. If the slot has a replacement pending, the lookup joins the wait queue and
   is not counted. If the queue already holds eight entries, the lookup gets
   BUSY instead, so ``lkp_ready`` never depends on the queue.
2. Only when no replacement is pending is the slot checked for a key
   (INVALID), for the lookup's namespace ID (NSID) and for a count below
   65535 (COUNT).
3. A lookup that passes increments the count in the same cycle and is
   served.

Replace pending is tested first, so a lookup for the new namespace during a
drain, or any lookup during the first fill of an empty slot, waits and is
served after COMMIT. A replayed lookup that finds a new replacement pending
stays at the head of the queue. The outcomes of a lookup that meets a
release, a BEGIN or a COMMIT in the same cycle are given in the interface
specification, section 3.2.

4. Slot replacement
===================

A good frame on the injection stream replaces the key of its tag in the steps
below.

==== ============== ======================================================================
Step Unit           Action
==== ============== ======================================================================
1    ``ktr_inject`` Receives the 11-beat frame (header, then wrapped semiblocks C0 to C9)
2    ``ktr_unwrap`` Runs the 54 AES-256 decryptions under the KEK and rejects the frame
                    on an unsupported header tag, a bad integrity value, a P1 that
                    differs from the header, or bad framing. With nothing ahead of
                    the frame, the bank samples BEGIN at most 3,240 cycles after the
                    frame's last beat
3    ``ktr_keyexp`` Waits until no other replacement or INVALIDATE is in progress
4    ``ktr_keyexp`` Sends BEGIN. The bank sets replace pending, and lookups to the slot
                    wait from then on
5    bank           Raises ``upd_drained`` once the count is zero and no stream of the
                    slot remains in the read pipeline
6    ``ktr_keyexp`` Expands both keys and sends 30 WRITEs, one round key per cycle while
                    ``upd_ready`` is high
7    ``ktr_keyexp`` Sends COMMIT with the namespace ID. It acts after the last write has
                    reached its macro, sets valid, the namespace ID and generation + 1,
                    and clears replace pending
8    bank           Raises ``rpl_valid`` for the waiting lookups of the slot
==== ============== ======================================================================

A rejected frame leaves the bank untouched and is reported in INJ_STATUS and
INJ_FAIL. A frame accepted while an injected key is being replaced waits
before its unwrap, which holds that key until COMMIT. A frame accepted while
an INVALIDATE runs is unwrapped and waits after it, and the next frame waits
before its unwrap. ``inj_ready`` falls only between frames.

An INVALIDATE written to the register file runs steps 3 to 5 and 8. In place
of the writes and COMMIT, the bank receives INVALIDATE, which clears valid and
replace pending and advances the generation. The waiting lookups are then
replayed and get INVALID. An INVALIDATE with an unsupported tag is rejected
before BEGIN.

5. MBIST
========

An MBIST run is started from BIST_CTRL or from the TAP's BIST register, and a
start while a run is in progress is rejected. Before the collars are
switched, the block is quiesced in this order:

1. Every ``reqN_ready`` falls. ``inj_ready`` falls once no frame is being
   received, so a frame that has started is completed.
2. Requests already accepted are served, and pending replays keep being
   granted.
3. A frame already received is unwrapped, and a replacement or INVALIDATE
   that is running or waiting is completed.
4. ``bist_mode`` is set when every bank reports ``bank_idle`` and the unwrap
   and replacement logic are empty.

The wait queues are therefore empty before the collars select the BIST
engine, and no replay can read March data as round keys. Each bank's engine
then runs March C- on its macros in parallel. At 10 operations a word and one
operation per cycle, a 256-word macro takes 2,560 cycles, unused words
included. With the sweep that invalidates the 48 slots and the handshakes,
a bank reports done at most 2,641 cycles after its start, so the 48 macros
of the block are tested in about 2.6 us once it has quiesced. At the end
every slot is made invalid with its generation advanced, as by INVALIDATE,
because March C- leaves every word at zero. ``bist_mode`` then falls and the
ports are released. Per-macro pass or fail and the first failing address
hold until the next accepted start. Completions are accepted throughout the
run.

6. Memories
===========

Each bank holds M = ``SLOTS``/8 macros of ``fakeram_256x128`` (256 words of
128 bits, 16.72 x 84.0 um, all pins on one 84 um edge on M4). Round key
``w`` (0 to 29, tweak key first) of slot ``s`` is stored in macro ``w mod M``
at address ``s x ceil(30/M) + w div M``, so a stream in encryption order
reads the macros in turn. The block is built with M = 6, which puts round
key ``w`` at address ``5s + w div 6`` and leaves words 240 to 255 of every
macro unused. The layouts for the allowed sizes are listed below.

======= === ============== ============= ================
SLOTS   M   Words per slot Words used    Macros in block
======= === ============== ============= ================
24      3   10             240 of 256    24
32      4   8              256 of 256    32
40      5   6              240 of 256    40
48      6   5              240 of 256    48 (built)
======= === ============== ============= ================

Reads have priority over writes. A WRITE waits in the bank's holding
register while a stream reads its macro, with ``upd_ready`` low, so an
injection can be slowed but never stalls a stream. In decryption order the
pattern is irregular (at M = 6, beats 15 and 19 both read macro 2), and the
writer must test the macro in every cycle.

A macro's chip enable is high only in a cycle in which a stream reads it,
a WRITE writes it or the MBIST march accesses it, so a bank without a
stream or an update leaves all of its macros disabled and they draw leakage
only. ``rst_n`` clears the enables and ``bist_mode``, so every macro is
disabled from edge 5 of a reset (section 9) until the bank leaves it. A
stream reads only words that a WRITE or the march has written since
power-up.

A macro enabled in an idle cycle only reads, and no port shows it. The
testbench's macro model therefore fails a read of a word not written since
power-up. It checks only once the macro has been disabled for eight cycles
in a row, which every reset of the minimum length gives, because a random
start state can enable a macro until the reset reaches the bank.

The macro's Liberty exists for the typical corner only. Sign-off applies a
10% derate to it, which takes the clock-to-output time from 0.218 to about
0.24 ns. Every figure in this document that rests on that model (read path
margin, hold buffers at the macro inputs, SRAM power) is an estimate.

7. Clocks
=========

The three clocks are listed below.

========== ========= ======= ===================================================
Clock      Frequency Enters  Relation
========== ========= ======= ===================================================
``clk``    1.0 GHz   south   Core clock of the top and the banks
``aclk``   500 MHz   west    Rises with every second ``clk`` rising edge at the
                             block's pins. Synchronous to ``clk``
``tck``    25 MHz    north   Asynchronous to both
========== ========= ======= ===================================================

``aclk`` comes from the system's clock controller with its edges aligned to
``clk`` at the block's pins, so the AXI4-Lite master and the block launch and
capture on the same edge. Paths between ``clk`` and ``aclk`` are timed as
synchronous paths, and the two trees are built so that their insertion delays
match at the crossing registers. Between the TAP and the core, control
crosses through two-stage synchronizers, and result reads are qualified by
the synchronized BIST done flag.

With ``scan_mode`` high, ``ktr_clock_mux`` feeds the ``aclk`` domain from
``clk``, so the tester drives one clock and the ``aclk`` domain must also
close at 1.0 ns in ``capture``.

8. Modes
========

The four modes and their test pins are listed below. ``bist_mode`` is an
internal net, held by case analysis on the output of its dont-touch buffer
in every mode but ``func``.

=========== ======== ================== ======= ============= =========== =============
Mode        ``clk``  ``aclk``           ``tck`` ``scan_mode`` ``scan_en`` ``bist_mode``
=========== ======== ================== ======= ============= =========== =============
``func``    1.0 ns   2.0 ns             40 ns   0             0           timed
``shift``   10 ns    ``clk`` (test mux) 40 ns   1             1           0 (forced)
``capture`` 1.0 ns   ``clk`` (test mux) 40 ns   1             0           0 (forced)
``mbist``   1.0 ns   2.0 ns             40 ns   0             0           1
=========== ======== ================== ======= ============= =========== =============

In ``func`` the collars pass the functional path, and in ``mbist`` they
select the BIST engine. ``bist_mode`` rises at each accepted MBIST start and
falls at the end of the run, on ``clk`` in functional operation, so ``func``
times it from the BIST controller's register to the collar muxes, the BIST
engine and ``lkp_ready`` of every partition. The ICG test enable is
``scan_en``, so every gated clock runs in shift. ``scan_mode``, ``scan_en``
and ``bist_mode`` are not registered at the partition boundary, so case
analysis on the partition ports reaches the logic. The constraints and their
reasons are given in Constraints and Budgets.

9. Resets
=========

``rst_n`` and ``axi_aresetn`` are asserted asynchronously at the pins. Each
enters a two-stage reset synchronizer on its own clock, whose output is
cleared at once and released after two edges. Two plain flops of the same
clock follow the synchronizer, and only their output drives the synchronous
resets of the domain. Assertion therefore reaches every register on a clock
edge, with the same timing as any other path, and a reset that falls just
before an edge cannot clear some bits of a register one edge before the
others. The partition receives ``rst_n`` from the top and registers it once
more.

The resets are summarized below. What each does when asserted alone is given
in full in the interface specification, section 9.

================= ============ ======================== ===================================
Reset             Minimum      Registers reset at       Effect alone
================= ============ ======================== ===================================
``rst_n``         8 ``clk``    top at edge 3, banks at  Core and banks cleared, every slot
                               edge 4                   invalid, register file and MBIST
                                                        results kept
``axi_aresetn``   8 ``aclk``   at ``aclk`` edge 3       Register file cleared with the KEK,
                                                        core keeps running
``trst_n``        one ``tck``  at once (asynchronous)   TAP in Test-Logic-Reset, no start
                                                        pending
================= ============ ======================== ===================================

``rst_n`` and ``axi_aresetn`` asserted together, as at power-up, also clear
the MBIST results. Edges are counted from the first one after the reset falls. A fall that
lands close to that edge can leave the first plain flop settling either way,
and then every figure is one edge later, so the last bank register is reset
by edge 5 at the latest. Eight cycles leave three edges of margin beyond
it. Both clocks must run while their resets are asserted, because assertion
passes through flops. The TAP is cleared directly by ``trst_n`` with
asynchronously reset flops, as IEEE 1149.1 requires, and needs no ``tck``
edge.

10. Test
========

10.1 Scan
---------

Each partition has 16 scan chains, equal in length within one flop and
ordered by placement. Each partition chain ends in a lockup latch on the
partition's clock at its ``scan_out``. Block chain N runs from
``scan_in[N]`` straight into chain N of ``u_bank0``, through ``u_bank0`` to
``u_bank7`` in that order, then through a top segment in the band, and ends
on a rising-edge top flop below the north row's middle channel that drives
``scan_out[N]``. Every partition scan pin is thus connected as in the RTL,
and only the ``scan_out`` ports change drivers. The last flop keeps the
falling-edge lockup latch of the segment's last element off the port path,
which could not meet the output budget. The top segments are sized so that
the 16 block chains are equal within one flop, and a lockup latch sits at
every crossing between clock trees.

The partition has 4,879 scan flops in chains of 304 or 305, and the top
segments hold 404 to 411 flops, so a block chain holds 2,843 or 2,844 flops
and a load at 100 MHz takes 28.4 us. These are the lengths stitched at
placement. Scan nets must add at most 5% to the routed wire length at each
level.

The TAP and the reset synchronizers are kept out of the chains. The flop
behind ``bist_mode`` in ``ktr_bist_ctrl`` is scanned, so its output is
forced to 0 while ``scan_mode`` is high, ahead of the dont-touch buffer. A
pattern can then never switch the collars during capture, and the value 0
that the shift and capture constraints set on the buffer output is the value
that the logic sees.

10.2 MBIST
----------

MBIST runs as described in section 5, started from the TAP or from
AXI4-Lite, and per-macro pass or fail and the first failing address are
readable through both.

11. Floorplan
=============

11.1 Partition
--------------

The partition is a 2:1 rectangle with its long edge horizontal, at a starting
utilization of 56%, counted as standard cells plus macros over the core area.
The floorplan script sizes it from the synthesized netlist, with every flop
counted in its scan form. At 48 slots the two areas are:

* Macros: 6 x 16.72 x 84.0 = 8,427 um2.
* Standard cells: 2,990 um2, from 15,515 cells at first synthesis.

The core area is (8,427 + 2,990) / 0.56 = 20,387 um2. As a 2:1 rectangle
rounded up to whole rows and sites it is 201.91 x 100.98 um, and with a
1.08 um margin on every side the partition is 204.07 x 103.14 um. Taps,
port buffers, repair buffers and lockup latches bring it to 17,830 cells
(3,242 um2) and 57.6% at detailed placement (ktr_bank Placement at
48 Slots).

The SRAMs stand upright across the core, which must be at least 85.35 um
tall for that: the 84.0 um macro, the 1.08 um halo below it and one row. At
32 slots the RTL came to 2,171 um2 of cells, about half the estimate of
22,000 instances, and the 2:1 core at 56% with four macros was
166.8 x 83.4 um, too short for the SRAM. The back-to-back pairs also need an
even macro count, which rules out 24 and 40 slots. At six macros the SRAMs
alone give a 2:1 core 86.7 um tall, so the fit no longer depends on the size
of the logic. The script derives the arrangement from the macros it finds
and fails on an odd count or a core shorter than a macro.

The six macros are placed in pairs whose pin edges face one of three logic
columns. The outer two stand flush with the core edges and the inner four
back to back, from west to east:

========== ============== ==========================================================
Position   Orientation    Content
========== ============== ==========================================================
M0         MY             Flush with the west edge, pins facing east
Column A   Logic          Serves M0 and M1. Lookup, replay, key stream, release,
                          status, clock, reset and test ports in front
M1, M2     R0, MY         Back to back, pins facing west and east
Column B   Logic          Serves M2 and M3. Slot update and MBIST ports in front
M3, M4     R0, MY         Back to back, pins facing west and east
Column C   Logic          Serves M4 and M5, no ports
M5         R0             Flush with the east edge, pins facing west
========== ============== ==========================================================

The macros take 100.32 um of the width, and each column is about 33.7 um
wide between pin edges. The SRAMs stand against the north edge
(y = 18.05 to 102.05 um), so about 16 um of rows run the full width along
the port edge below them. Rows stop 2.16 um short of an SRAM side and
1.08 um below it. At placement the standard cells fill about 27% of the
core outside the SRAMs, and scan, lockup latches and hold buffers take rows
from the same area. Column C holds few cells, because the ports face
columns A and B. Signals cross the macros on M5 and M6.

All 560 ports are placed on M5 along the south edge, 328 in front of
column A and 232 in front of column B. In front of column A they stand
about 0.10 um apart, about one on every second M5 track (0.048 um pitch).

11.2 Die
--------

The eight partitions stand in two rows of four, all R0 with their port edge
to the south. ``u_bank0`` to ``u_bank3`` form the south row, from east to
west, and abut the band of top logic along the south edge. ``u_bank4`` to
``u_bank7`` form the north row, from west to east, one 10 um channel above.
The block scan chains pass the partitions in that order, and each
partition's scan pins lie at the west end of its port edge, so a chain
steps from ``u_bank3`` straight up to ``u_bank4`` instead of across the
die. The band holds the crossbar near the middle,
the injection, unwrap, key-expansion and AXI4-Lite logic west of it, and the
TAP and BIST controller between them. North-row signals drop to the band on
M7 over the south row, because the partitions route M1 to M6 only.
Each north-row bank uses about 560 of the 3,190 M7 tracks across its
neighbour's width. TAP and scan ports on the north edge reach the band
through the channel between ``u_bank5`` and ``u_bank6``.

The outline is derived from the partition size ``w x h``, the channels, the
band height ``b`` and a north strip ``n``, with a margin ``m`` of 1.08 um on
every side:

* Width: ``W = 4w + 3c_v + 2m + a``
* Height: ``H = 2m + rows(b + 2h + c + n)``

Partition origins step by 213.888 um, the largest multiple below
``w`` + 10 um of the 0.192 um pitch on which the M5 and M7 tracks meet. The
vertical channels ``c_v`` are therefore 9.82 um, and ``a`` = 0.07 um puts the
first partition on that pitch. The channel ``c`` between the rows is
10.00 um. The north strip of four rows (``n`` = 1.08 um) holds the
buffers of the TAP and scan ports and nothing else, so that repeaters of
the north row's nets stand in the band, and ``rows()`` rounds up to whole
0.27 um rows. With w = 203.26, h = 103.14 and b = 100.17 um, origins stepping by
213.12 um (``c_v`` = 9.86 um) and the core width rounded up to whole sites:

* W = 813.02 + 29.59 + 2.16 + 0.07 + 0.04 = 844.88 um
* H = 2.16 + rows(100.17 + 206.28 + 10.00 + 1.08) = 2.16 + 317.79 = 319.95 um

The die is 844.88 x 319.95 um, or 0.270 mm2. This outline is proposed to
join the locked targets at RTL freeze. The west-edge ports enter the band
directly, so no side margin is needed.

Global routing, not cell area, sets the band height. Only M2, M4 and M6 run
east-west at the top, and the partitions block them, so every bus between
the west end and the crossbar runs in the band. The heights tried are listed
below (ktr_top Band Height and Placed Timing, and ktr_top Band, Clock Tree
and Route).

========== ================================================================
Band       Result
========== ================================================================
22.41 um   Global-route overflow 655,707
46.71 um   Global-route overflow 4,352
62.10 um   No overflow with the full tracks. The detailed route left 1,465
           markers at the east edge of the injection region. With 40% of
           M2 and M3 and 25% of M4 to M7 kept for pin access, 3,335 nets
           must cross that edge against 2,810 tracks.
100.17 um  No overflow with that reserve. The detailed route left 2
           markers, and the ECO route none.
========== ================================================================

The band is therefore set to 100 um in the floorplan script. The top's
57,144 routed cells (7,630 um2) fill about 9% of it.

12. Power
=========

The top grid is a mesh on M8 and M9 fed from bumps on a 50 um pitch, VDD and
VSS in a checkerboard, with M7 straps landing on the partitions' M6 grid
pins. The partition grid uses M1 rails and straps on M2, M5 and M6, and the
M5 straps over the macros reach the macros' M4 supply pins. The M5 straps
stand every 2.7 um, half the M6 pitch: at 5.4 um the partition's drop under
the MBIST load peaked at 0.78% under two macros' edge.

The static IR drop must stay within 3% per rail at 1.25 times the heavier
load. Static drop scales with the load, so at the load itself the limit is
3% / 1.25 = 2.4%. The drops of the two levels add, and the budget is shared
as 1.7% at the top (bump to partition pin) and 0.7% in the partition.

The two loads compare as below, with 6 mW for a macro accessed in every
cycle (an estimate that rests on the SRAM model).

================================ ==================================== =========
Load                             SRAM accesses                        SRAM power
================================ ==================================== =========
MBIST on all macros              48 macros, every cycle               288 mW
Four streams and an injection    24 macros at one read in six         30 mW
                                 cycles, plus one macro written
================================ ==================================== =========

MBIST is expected to be the heavier load. At 1.25 times its SRAM power the
block draws about 360 mW, about 510 mA at 0.7 V before the logic, shared by
about 40 VDD bumps over the die. In one partition the six macros put 36 mW
on 20,387 um2, about 1.8 W/mm2. Both loads are analysed at both levels, and
the heavier is signed off.

The streaming load takes the logic's activity from the whole workload run.
The MBIST load takes it from the first march of the mbist run only, between
the times that the testbench prints as ``mbist_start_ns`` and
``mbist_end_ns``, and adds 6 mW to every macro. The macro's Liberty already
gives it about 2.8 mW at 1 GHz, so the MBIST load is pessimistic by that
much. At the top each partition counts with the power of its own run under
the same load, so the partition's MBIST run must be made first, on the GDS
that the top merges. The runs are listed below.

========= ========= ========================================= ==================
Load      Level     Configuration                             Target
========= ========= ========================================= ==================
Streaming Partition ``signoff/ktr_bank.toml``                 ``ir-bank``
MBIST     Partition ``signoff/ktr_bank_mbist_load.toml``      ``ir-mbist-bank``
Streaming Top       ``signoff/ktr_top_eco.toml``              ``ir-top``
MBIST     Top       ``signoff/ktr_top_eco_mbist_load.toml``   ``ir-mbist-top``
========= ========= ========================================= ==================

13. Budgets
===========

13.1 Ports
----------

The input and output delays of the top ports are listed below, with the time
left inside the block after the 30 ps setup uncertainty.

======================================== ================ ========== =============
Interface                                Budget           Delay      Left inside
======================================== ================ ========== =============
Requester, response, completion (south)  40% of 1.0 ns    400 ps     570 ps
Injection (west)                         55% of 1.0 ns    550 ps     420 ps
AXI4-Lite (west)                         50% of 2.0 ns    1,000 ps   970 ps
TAP (north)                              50% of 40 ns     20 ns      about 20 ns
Scan (north), shift                      50% of 10 ns     5 ns       about 5 ns
Scan (north), capture                    50% of 1.0 ns    500 ps     470 ps
======================================== ================ ========== =============

Budgets count from the mean clock arrival at the port registers. The
injection stream has the larger budget because the security subsystem sits
across the die, while the XTS engines abut the south edge.

13.2 Latency
------------

The longest route between a bank and the crossbar runs from the port edge of
``u_bank4`` to the crossbar, which the placer puts about 462 um from the west
edge of the band. The key-stream ports of ``u_bank4`` lie in front of its
column A, about 36 um from the west edge and 144 um above the middle of the
62 um band placed first, so the route is about 570 um, against 450 um
planned. Buffered, it took about 370 ps at that placement, and the 100 um
band adds about 19 um. Edges 1 to 2 and 8 to 9 each cross it once. On 8 to
9 the partition's output register and its port buffer (BUFx6f then, BUFx16f
now) take about 250 ps to the port, and after the route and the 30 ps uncertainty
about 350 ps is left for the response mux and its setup. No register is
needed in the band, and the twelfth cycle stays as margin. Routed (run N3),
the worst path from ``u_bank4`` into the crossbar took 903 um of wire and
575 ps from the port to the register, and missed by 45 ps (constraints
document, section 5.4).

At placement, with ideal clocks at SS, the paths within 30 ps of the clock
were the replay grant, the update port of ``u_bank7``, a status read and the
unwrap round loop, none of them on the path of the first round key. The
worst runs from ``rpl_valid`` of ``u_bank4`` through 15 gate levels of grant
logic into the crossbar's lookup registers and misses by 14 ps (ktr_top Band
Height and Placed Timing). Nothing is routed yet.

The SRAM read from edge 5 to edge 6 takes about 0.24 ns in the macro
(derated) before the BIST compare tap, which leaves well over half the cycle
(an estimate). The partition's worst path after detailed placement, with
91 ps to spare, is the stripe address (``5s + w div 6``), which needs an
adder at six macros where eight words a slot needed only a shift. After the
trial clock tree the partition's worst slack is 35 ps.

13.3 Cells
----------

At each level, SLVT cells may be at most 28% of the instances, and hold
buffers must take under 10% of the cell area. Every macro input has 50 ps
of hold at every corner (typical model only). Up to five hold buffers on
each of the 138 inputs of six macros would take about 240 um2, about 7% of
the partition's 3,242 um2 of cells (an estimate), and the rest of the
partition's hold repair must fit in the remaining 3%. The trial clock tree
needed 310 hold buffers at SS, and the fast corner has not been loaded. At
the top, the hold buffers on the scan wires between partitions, which are
tight in shift at the fast corner, count against the top's own 10%.

14. Sizing
==========

``SLOTS`` may be any of 24, 32, 40 and 48, and the block is built with 48.
The tag count, the number of macros per bank and all widths follow from it
in ``ktr_pkg``. The value was settled at first synthesis against the
estimates of 22,000 instances per partition and 195,000 placed cells (First
Synthesis of ktr_bank and the Choice of SLOTS). The results for each value
are listed below. The placed totals at 24 to 40 slots are scaled from the
one placed run at 48.

======= ====== ============ ============== ================ ======================
SLOTS   SRAMs  Cells at     2:1 core at    Placed in all    Partition floorplan
               synthesis    56% (um)
======= ====== ============ ============== ================ ======================
24      3      9,296        146.2 x 73.4   about 131,000    fails, odd SRAM count
32      4      11,224       166.8 x 83.4   about 148,000    fails, core below 84 um
40      5      13,217       184.7 x 92.9   about 167,000    fails, odd SRAM count
48      6      15,515       201.9 x 101.0  about 188,000    fits, three columns
======= ====== ============ ============== ================ ======================

At 48 slots the partition comes nearest to the estimate of 22,000 instances
and the block nearest to 195,000 placed cells, and the six SRAMs fit in
pairs around three logic columns. A change of ``SLOTS`` redoes the partition
floorplan of section 11.1 and the die outline of section 11.2 before
placement.
