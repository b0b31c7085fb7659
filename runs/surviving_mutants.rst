Surviving mutants
=================

The sign-off's mutants check on commit 74a2fcb (run r9) caught 29 of 30 drawn mutants and 18 of 20 in
control logic, with two hung runs counted as caught. Three survived, the same three as on commit
e6eeb9e. We read each against the RTL and the specification and tried it by hand on a scratch copy of
the RTL with the mutation applied to the drawn instance only.

Group register without reset
----------------------------

Mutant 24 leaves plane 2's ``group_current`` out of the builder's reset. Every read of a
``group_current`` bit is qualified by the same entry's ``group_open`` bit: the adjacency test, the
choice of the group to close, the join wait, the low-row write and the last-column close. The copy
``group_before_valid`` is read under ``group_open`` too, and is cleared when the entry opens.
``group_open`` is reset, and an entry opens only through ``pixel_opens``, which writes its
``group_current`` bit in the same cycle. So after any reset the bits of closed entries are never
read, just as the stale bits of closed entries are never read between crossings in normal
operation. The mutant cannot change the ports.

A property check (SymbiYosys, k-induction) on an instrumented copy of the builder, holding the
mutant's two registers beside the real ones, proved at depth 1 that they agree on every open entry
and that every signal derived from them is equal. The same check with the open-entry mask taken off
``open_before`` failed at the first step after reset. The copy is not kept here, since it carries the
sign-off's mutation.

Scrubs during the bank clear
----------------------------

Mutant 97 lets bank 2 issue scrub reads during its 256-cycle clear after ``rst_core_n``. The clear
still forces the write port to (``scrub_addr``, 0) every cycle, and its length, the votes and the
markers are unchanged. A scrub read during the clear reads the address that the clear writes in the
same cycle. The scrubs still in flight when the clear ends (addresses 254 and 255) take the forwarded
empty word, so they write nothing stale. Port A's data is overwritten by each access's own read
before it is used. With the kit's SRAM model the mutant cannot change the ports. On silicon it would
add 256 reads that meet a write to the same address, which the kit's documentation does not cover,
and which the design as written avoids.

A property check (SymbiYosys, k-induction at depth 4) on a copy of the bank with the memory data,
queues and stub FIFO left free proved that a scrub read issued during the clear never causes a write
after it. With forwarding from the older of the two last writes removed, the bounded check failed at
step 257, the first cycle after the clear. This copy is not kept either.

Store request with the end flag stuck
-------------------------------------

Mutant 108 holds plane 3's ``store_request`` at 1, so a dropped cluster (below the charge threshold,
or a ninth one) waits for the list port like a kept one, and then goes onto the list bus with neither
store nor end set. The list, the staging buffer and the scheduler ignore such a write. Stub words,
their order, the lists and every counter stay the same. Only the cycle in which later items pass
changes, when plane 3 runs eight or more crossings ahead of the scheduler's oldest crossing while the
scheduler is busy, or while its list is read back. Measured on the scratch copies:

=========================================================== ========== ==========
scenario                                                    RTL        mutant
=========================================================== ========== ==========
plane 3 words taken during a long ``stub_ready`` stall, 8
sub-threshold pixels a crossing                             244        237
the same with 27 sub-threshold pixels a crossing            738        712
plane 3's lead over the scheduler while it is busy          11         10
=========================================================== ========== ==========

Every bench run gave identical figures and end times (vote rate, latency, catch-up after 32 crossings
ahead, the noisy workloads). The RTL also holds dropped clusters that queue behind a crossing end
that waits, so a test that tells the two apart would have to fix the builder's internal order of
writes, which is the RTL's timing and not a rule of the specification. The mutant still has no
better test. The measurement showed a gap in the specification, which said that a plane may run up
to 32 crossings ahead. *Oviedo-TSB interface* (section "Hit stream") now says that the lead can end
at eight to eleven crossings while the scheduler is busy.

What was not run
----------------

The sign-off's mutants check was run again on main's commit 1156814 with the bench unchanged
(``--only bench,coverage,mutants``, two jobs, 1,431 s): bench 16 of 16 and coverage 3 of 3 passed,
and mutants passed with the same three survivors.
