.. ===========================================================================
.. 2026-12-25-top-replay-keyexp-gates.rst : replay register, regions, gates
.. ===========================================================================

====================================================
ktr_top Replay Register, Key-Expansion Region, Gates
====================================================

1. Run
======

The placed top of ``2026-12-25-top-band-and-timing`` missed by 14 ps on
the replay grant and showed the key expansion at the far end of the band
from ``u_bank3`` and ``u_bank7``. The same flows also reported table reads
that could pass the end of the 48 slots, and the top's floorplan check
failed because the top held no clock gate. The RTL and the top's placement
script were changed as below. The partition was synthesized and placed
again with its new RTL, and the top then synthesized and placed on its new
abstract and slow-corner model. Timing is at SS with the functional
constraints, ``scan_en`` free, ideal clocks and parasitics from placement,
as in the earlier records.

2. Changes
==========

The changes are listed below with the report that asked for each.

=============================== ============================================== =====================================
File                            Change                                         Reason
=============================== ============================================== =====================================
``ktr_slot_table``,             A slot index at or above ``SLOTS`` reads zero  Synthesis of the partition: seven
``ktr_wait_queue``              at every indexed read (lookup, status,         reads can pass the end of 48 entries
                                operation, drain view, queue head)
``ktr_xbar``                    ``rpl_valid`` and ``rpl_port`` registered at   Placed top: ``u_bank4`` to
                                the input, with the two cycles after a grant   ``u_xbar.lkp_nsid`` at -14.2 ps
                                masked
``ktr_top``                     Clock gates on ``u_inject``, ``u_unwrap`` and  Floorplan check: no clock gate
                                ``u_keyexp``
``ktr_axi_regs``                One clock gate per KEK word, ``scan_en`` port  Floorplan check: no clock gate
``place.tcl`` (top)             Regions for ``u_keyexp`` near the middle and   Placed top: ``u_keyexp.window`` to
                                the frame buffer at the west end               ``u_bank7/upd_data`` at -6.4 ps
=============================== ============================================== =====================================

The slot index from the top is always below ``SLOTS`` because the top
checks every tag, so the bounds change nothing at the ports. They let
synthesis drop the logic for the 16 unused codes of a 6-bit index, and the
partition went from 15,515 to 14,729 cells at synthesis.

3. Replay register
==================

The bank drops ``rpl_valid`` at the edge after it samples ``rpl_grant``
and holds it low for one more cycle while it checks the head. With the
register, the crossbar still sees the granted head in the two cycles after
the grant, so both are masked. A second grant of the same head could not
happen in any case, because the grant reserves the bank for 30 cycles. The
next head shows at the crossbar four cycles after the grant at the
earliest, after the mask has ended.

A replay now blocks new lookups from the cycle after the edge at which
the crossbar samples ``rpl_valid``. A lookup granted in the cycle in which
the bank raises ``rpl_valid`` can therefore still reserve the bank or the
channel, which adds that cycle to the replay bound, now 1 + 8 x 30 = 241
cycles after ``rpl_valid`` rises. The specification's replay section still
gives 240 and counts from the bank's cycle.

4. Key expansion placement
==========================

The table gives the tries. Slacks are the worst of the paths through the
partitions' ``upd_ready`` and ``upd_data`` pins, and the worst functional
path of the top. The first region was lost at the scan swap, which replaces the
flops, so the regions are now filled in the placement script.

============================================= ============ ========== ============ ========
Placement                                     upd_ready    upd_data   Worst path   Overflow
============================================= ============ ========== ============ ========
No region (RTL changes only)                  +22.3 ps     +89.2 ps   +22.3 ps     2
Region 60 um, centred                         +51.4 ps     +105.3 ps  -11.3 ps     442
Same, frame buffer held at the west end       +62.6 ps     +96.4 ps   -17.9 ps     1
60 um, ending 50 um short of the middle       +69.2 ps     +108.0 ps  +49.4 ps     637
80 um, ending 20 um short of the middle       +30.7 ps     +123.5 ps  +30.7 ps     2
============================================= ============ ========== ============ ========

Centred, the region pulled the unwrap and frame buffer east, and the
injection inputs missed on the 640-bit shift enable (``inj_valid`` to
``u_inject.frame_wrapped``, -11.3 ps). Holding the buffer at the west end
cured that, but the centred region also pushed the crossbar apart, and its
``rel_ready`` and ``lkp_ready`` paths from the north row missed (-17.9 ps
into ``u_xbar.rel_slot``). West of the crossbar the timing closed, but the
window flops piled up against the east edge of a 60 um region::

   [INFO GRT-9011] Tightest area (377.3, 62.7) (379.6, 65.0) um: 145% of what detailed routing can fill; 4.1% of the die is above 100%.

The 80 um region routes as before. Only the named cells of ``u_keyexp``
join the region. Its handshake logic is left to the placer, which puts it
next to the crossbar, so the worst ``upd_ready`` path is now that of
``u_bank4`` and not ``u_bank7``, at about the same slack as with no region.

5. Clock gates
==============

The three injection units are gated as a whole. Each enable covers reset,
a transfer offered to the unit, its busy state and the edge that clears
its one-cycle pulses. The enables meet the gate's setup with the margins
below, at ideal clocks.

=================== ================================================= ==========
Gate                Enable                                            Slack
=================== ================================================= ==========
``u_inject_gate``   Reset, ``inj_valid``, busy, ready unlike quiesce  +198.9 ps
``u_unwrap_gate``   Reset, ``frame_valid``, busy, ``fail_valid``      +371.1 ps
``u_keyexp_gate``   Reset, key or INVALIDATE offered, busy, pulses    +479.9 ps
KEK words (8)       Reset, write of that word                         +1201 ps
=================== ================================================= ==========

The committed testbench was run with a second copy of the top whose three
unit gates were held open, compared at every output in every cycle. The
outputs were equal in all ten runs. In the streams run the gates were shut
33 % (injection), 14 % (unwrap) and 98 % (key expansion) of the cycles,
and in the MBIST run 79 %, 49 % and 98 %. The testbench as it now stands
passes all eleven runs on the new RTL, with 4.000 beats per cycle and the
first key after 11 cycles.

6. Results
==========

The figures are at detailed placement. The second column is the earlier
record, the third the same flow on the new partition with the old top, and
the last the run with every change. A worst slack of 0.000 is that of the
lockup latches, which borrow.

=================================== =============== =============== ===============
Figure                              Earlier run     New partition   All changes
=================================== =============== =============== ===============
Partition cells at synthesis        15,515          14,729          14,729
Partition WNS                       +0.091 ns       +0.093 ns       +0.093 ns
Top cells at synthesis              29,709          29,703          29,319
Top registers at synthesis          6,889           6,889           6,921
Top WNS                             -0.014 ns       0.000 ns        0.000 ns
Top TNS                             -0.706 ns       0               0
Worst functional path               -14.2 ps        +31.9 ps        +30.7 ps
Paths through ``rpl_valid``         -14.2 ps        +53.0 ps        +229.3 ps
Paths through ``upd_data``          -6.4 ps         +62.8 ps        +123.5 ps
Paths through ``upd_ready``         +5.5 ps         +31.9 ps        +30.7 ps
Hold                                +0.025 ns       +0.003 ns       +0.010 ns
Placed cells                        45,331          44,955          46,540
Placed cell area                    6,327 um2       6,292 um2       6,448 um2
Trial route overflow                2               6               2
Clock gates in the top              0               0               11
Floorplan check of the top          fails           fails           passes
=================================== =============== =============== ===============

7. Not checked
==============

Nothing was routed and the tree was not built. The gates' enables were
timed against an ideal clock, while the gate's own clock will arrive
earlier than its flops' by the depth of the tree behind it, which the
injection gate, on a port path, has the least room for. Hold was read at
SS only. The top was not proved equal to its RTL.

The unit benches of the key expansion and of the frame path fail with the
same errors before and after these changes, because they expect tag 256 to
be unsupported, which holds at 32 slots only. The committed testbench's
``axi``, ``tap`` and ``mbist`` runs fail with the same errors before and
after. Its ``random_start`` run passes on the new RTL without the second
copy of the top, whose own random start makes the first cycles differ.
