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
ahead, the noisy workloads). The RTL also holds dropped clusters that queue behind a crossing end that
waits, so a test that tells the two apart by where a plane's hold begins would have to fix the builder's
internal order of writes, which is the RTL's timing and not a rule of the specification. That is why the
mutant stood. The measurement also showed a gap in the specification, which said that a plane may run up
to 32 crossings ahead. *Oviedo-TSB interface* (section "Hit stream") says since then that the lead can end
at eight to eleven crossings while the scheduler is busy.

What the RTL does guarantee is weaker and needs no order of writes. A dropped cluster is never a store
request, so it never waits for the list port or the staging window itself, only behind a held kept
cluster or crossing end of its own plane. In a crossing whose clusters are all dropped and which lies at
most eight past the scheduler's oldest crossing, no earlier item of the plane is held (the ends of
crossings up to seven ahead pass, and without a read-back the port is free), so only the group table can
stall its words. The same section of the interface now states this at the ports, with the figure that
verification needs: while such a word is offered, ``hitN_ready`` is low for at most 10 cycles in a row,
apart from ``HOLD_HITS`` and a read-back of that plane's list. It also says that a stub of crossing N
leaves only after the scheduler has started N, which gives a testbench a lower bound on the oldest
crossing. The mutant breaks the rule, since its dropped clusters of the crossing eight ahead wait for the
window while the scheduler is busy.

The 10 cycles are the group table's: it closes one group a cycle, and a pixel can leave ten open groups
behind. We measured the RTL against the rule on a scratch bench that reads the scheduler's oldest crossing
directly. Plane 3 got 1,500 crossings of sub-threshold patterns (ten groups in one column before a far
pixel, ten groups at the crossing end, dense patches, a join while nine groups close, separate pixels)
beside workload crossings on the other planes, with long ``stub_ready`` stalls. On two seeds the longest
wait in a covered crossing was 9 cycles, while plane 3 spent 3,307 and 3,659 busy cycles exactly eight
crossings ahead and waited up to 484 cycles in crossings further ahead, where the hold is allowed. With
the mutant, a first version of that bench (without the join pattern) saw a wait of 326 cycles in a covered
crossing. That bench is not kept, since it
reaches into the design.

The test is a directed phase at the end of the stall run, after its own checks. Pairs 0 to 2 get a slope
constant of 192 and no intercept term, and a busy crossing holds eight clusters on each plane, those of
plane 0 in one column. These pairs then put 192 votes into eight bins of bank 8, which takes one vote a
cycle, so the lanes fill and the scheduler stays on the crossing long after its first stub. The plane
under test gets a threshold of 12, eight empty crossings follow, and the plane is held back from the ninth
until a stub of the busy crossing has left. It then sends 24 separate pixels below the threshold, and a
word of that crossing may wait at most 10 cycles. The phase runs on each plane in turn, plane 3 first.
Guards fail the run when no stub of the busy crossing leaves within 3,000 cycles, when the watched crossing
does not complete, when a busy pair votes outside bank 8, and when ``READ_COUNT`` moves during the phase,
since a read-back would void the rule. Each guard was seen to fail on a scratch copy of the bench with its
input broken.

We applied the mutation by hand to a scratch copy of the RTL, on plane 3's builder only, and ran the bench
there. With the bench of commit e00f135 the stall run fails and the other eleven pass:

.. code-block:: text

   plane 3 took crossing 189 (24 words) by core cycle 13541, longest wait of a word 70 cycles
   ERROR 96550.895 ns, core cycle 13541, stall: plane 3 held a word of crossing 189, whose clusters are
   all dropped and which is at most 8 past the oldest crossing, for 70 cycles, over the 10 allowed
   BENCH FAIL 1 errors

=============================================== ============== =================
stall run, seed 4, plane 3's phase              RTL            mutant 108
=============================================== ============== =================
first stub of busy crossing 180 (core cycle)    13,446         13,446
last word of crossing 189 moved (core cycle)    13,471         13,541
longest wait of a crossing 189 word (cycles)    0              70
last stub of crossing 180 (core cycle)          13,581         13,581
run                                             BENCH PASS     BENCH FAIL
=============================================== ============== =================

The same mutation on the builder of plane 0, 1 or 2 fails that plane's phase with a wait of 70 cycles as
well. On the RTL every plane's phase waits 0 cycles, and the stall run takes 1.13 s of CPU against 1.02 s
before.

The sign-off's groups lock, design, bench, coverage and mutants, run with the new bench on four jobs,
passed on commit e00f135 (the phase on plane 3 alone) and again on commit 3861d3a (every plane), where
bench, coverage and mutants took 181 s, 184 s and 461 s. Coverage stayed at 99.84% of lines and 99.26% of
branches. The lines of the second run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 461 s
           note: survivor 24 (all): rtl/tsb_cluster_builder.sv:262: u_front.g_plane[2].u_builder.group_current is never reset
           note: survivor 97 (control): rtl/tsb_vote_bank.sv:130: u_voter.g_bank[2].u_vote_bank.clearing stuck at 0 in '!clearing', in the logic of u_voter.g_bank[2].u_vote_bank.issue_scrub
   SIGNOFF PARTIAL oviedo_tsb (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, ...

Its mutants list now reads for mutant 108:

.. code-block:: text

   108,control,caught,"test=stall,seed=4","rtl/tsb_cluster_builder.sv:657: u_front.g_plane[3].u_builder.
   close_end stuck at 1 in 'keep_cluster || close_end', in the logic of u_front.g_plane[3].u_builder.store_request"

=================== ========================== ==========================
mutants check       bench of commit 74a2fcb    bench with the new phase
=================== ========================== ==========================
all modules         29 of 30                   29 of 30
control logic       18 of 20                   19 of 20
survivors           24, 97, 108                24, 97
=================== ========================== ==========================

What was not run
----------------

Before this change the mutants check was run again on main's commit 1156814 with the bench unchanged
(``--only bench,coverage,mutants``, two jobs, 1,431 s): bench 16 of 16 and coverage 3 of 3 passed, and
mutants passed with the same three survivors.

The new phase ran on the RTL with Verilator only. The netlist runs of the sign-off's gatesim check and the
ECO revision's bench (the copy that make eco-src patches) were not run with it. The phase checks crossings
of separate pixels below the threshold, and neither a crossing that drops a ninth cluster nor the two
exceptions of the rule, ``HOLD_HITS`` and a read-back. A crossing that mixes kept and dropped clusters has
no port rule, because its dropped clusters wait behind its kept ones. The bound of 10 cycles rests on the
argument above and on the scratch measurement (at most 9 cycles), not on a proof. The bench counts waits
only once a stub of the busy crossing has left, which is later than the scheduler starts it, so a fault
that held a dropped crossing only before that stub would pass. Mutants 24 and 97 stay as read above.
