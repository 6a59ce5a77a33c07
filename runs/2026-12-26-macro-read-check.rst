.. ===========================================================================
.. 2026-12-26-macro-read-check.rst : macro model read check, random start
.. ===========================================================================

=====================================
Macro Read Check and the Random Start
=====================================

1. Cause of the random-start read
=================================

The first read check in the macro model (a read of a word not written
since time zero fails, from the first cycle without ``ce_in``) failed
sign-off's mutant harness with no mutant on. The read that it reported was
not a functional read. It came from the random start state, before reset
had reached the bank.

Every reset is low from time zero, but ``rst_n`` reaches the banks'
synchronously reset registers only at edge 4, or 5 at the latest
(specification, section 9). Until then the read pipe's ``stream_active``,
``beat``, ``stream_slot`` and ``memory_enable``, the slot writer's held
write and the top's ``bist_mode`` keep their start values, so a macro can
be enabled at any address in the first few edges. The check armed at the
first cycle without ``ce_in``, and a random start can give such a cycle
inside that window. The harness starts from seed 1 on its own build of the
RTL, which gives other start values than the bench's default seed, so it
met the case that ``make bench`` had missed. With the first check, the
random-start run in Verilator on the RTL failed with 11 of seeds 1 to 16,
each within the first 3 ns::

   [1000] ... u_bank1.g_macro[5].u_sram.u_ram: read of word 90, which was never written
   [2000] ... u_bank1.g_macro[0].u_sram.u_ram: read of word 96, which was never written

A copy of the model that printed every enable before the check armed, run
from 100 random starts, found the last such enable at 4 ns and at most four
cycles without ``ce_in`` ahead of one. The read is no fault of the
design, because it happens before reset has acted, when no output counts.

2. Check
========

The model now arms its check after eight cycles in a row without
``ce_in``. Reset gives that interval, since every macro is disabled from
edge 5 of a reset until the bank leaves it, and a reset of the minimum
length (8 ``clk``) keeps a macro disabled for at least nine sampled edges.
The random-start window holds at most four, so it cannot arm the check.
Once armed, a read of a word that no WRITE or MBIST write has reached since
time zero is an error. The specification (section 6, Memories) now states
the rule. The scan shift simulation loads the enable registers with chain
data, so it builds the model without the check, as before.

The surviving mutant (``'read_here || write_here'`` stuck at 1 in
``u_bank7.u_read_pipe``) enables its macro in the first cycle after the
bank leaves reset, when no word of the bank has been written, so every run
fails there. A copy of the RTL in the build folder, with the term stuck at
1 in ``u_bank7`` alone for a mask of macros chosen by a plusarg, was run
for each macro alone and for all six. ``make test-macro-read`` keeps a
failing case in the project: it holds every bank's enables at 1 outside
reset in a copy of the RTL and expects the ``streams`` run to fail on the
check.

3. Results
==========

The runs and their results are listed below. Seeds are Verilator's
``+verilator+seed``, and the all-ones start is ``+verilator+rand+reset+1``,
as the harness uses for the runs without a random start.

=================================================== ====================================
Run                                                 Result
=================================================== ====================================
Random start, first check, seeds 1 to 16            11 fail
Random start, this check, seeds 1 to 40             40 pass
Random start, 100 seeds, enables before arming      latest at 4 ns, at most 4 quiet
``make bench``, eleven runs                         11 pass, 41 s
Eleven runs, seed 1 from all ones                   11 pass
Eleven runs, random starts from seeds 3 and 7       22 pass
Eleven runs in the four-state simulator             11 pass
Four-state reset check on the RTL                   pass, 240 cycles
Mutant copy, stuck mask 0 (control)                 11 pass
Mutant copy, each macro alone and all six           11 of 11 fail for each mask
Mutant copy, seed 1 from all ones, macros 0 and 5   11 of 11 fail, at 125 ns
``make test-macro-read``                            ``streams`` fails at 125 ns, word 0
Sign-off, top, ``lock``, ``design``, ``bench``      pass: 2 of 2, 14 of 14, 16 of 16
Sign-off, top, ``mutants``                          30 of 30, control 20 of 20, 23 min
Sign-off, partition, the same three checks          pass: 2 of 2, 14 of 14, 14 of 14
Sign-off, partition, ``mutants``                    30 of 30, control 20 of 20, 14 min
=================================================== ====================================

In the sign-off run the harness passed all 22 of its runs with no mutant
on, the random-start run from seed 1 among them, and caught the former
survivor in its first run::

   104,control,caught,test=axi,"rtl/bank/ktr_read_pipe.sv:175: 'read_here ||
   write_here' stuck at 1, in the logic of u_bank7.u_read_pipe.memory_enable"
   [125000] ... u_bank7.g_macro[1].u_sram.u_ram: read of word 59, which was never written

4. Not run
==========

Sign-off ``coverage`` and ``gatesim``, the scan shift simulation, and MBIST
through the TAP and the reset check on a netlist were not run with this
model. The first check passed MBIST through the TAP and the reset check on
run N7's routed netlist. This one arms later, so it can fail only where
that one failed. The gate-level runs start from random states and from all
ones like the bench, through the same reset path.

5. Open
=======

The check sees an idle enable only while the macro's address register
points at an unwritten word. That holds at the first release of reset,
which is where it catches the mutant, but an enable that stays high for a
cycle after a stream reads a word already written, and passes unseen. In
the four-state simulator the addresses are unknown at that release, so
only the ``streams`` run catches the mutant there.
