Front-end timing and cycles per crossing
========================================

The placement of the CI run of commit 844e0a1 (our ABC recipe, 88,199 logic cells, ideal clocks, 5% derates,
0.21 ns of uncertainty, scan flops in) read -1.063 ns at the slow corner before any repair, against an aim of
-0.36 ns at placement. Commit c283886, where this work started, has the same RTL. We read every endpoint of
that database below -0.2 ns again. Of the 287 endpoints below
-0.36 ns, 268 were in the front end:

.. code-block:: text

   -1.063  u_front.g_plane[N].u_builder.queue_valid -> u_front.u_scheduler.candidate_size
   -1.043  u_front.g_lane[N].u_lane.product_pair -> u_front.g_lane[N].u_lane.slope_bin
   -0.773  u_front.g_plane[N].u_builder -> u_front.u_loader (staging counts, pending flags, entry gates)
   -0.760  u_front.u_scheduler.command_pair, held_upper -> u_front.g_lane[N].u_lane.dx, dy
   -0.655  u_front.u_loader...snoop_pulse -> u_register_file.snoop_count
   -0.574  u_front.u_scheduler.pair_rest -> u_front.u_scheduler.held_lower, held_upper
   -0.564  u_front.g_lane[N].u_lane.difference_slope_k -> u_front.g_lane[N].u_lane.slope_low

Cause
-----

The builder's list write bus was combinational from its close queue. The queue head's charge compare and
keep decision ran into the staging buffer's counts, its read-back bookkeeping and its entry clock gates, and
on through the head counts into the scheduler's pair sizes, about 25 levels across two units. The lane's sum
stage selected its two offsets with the three-bit pair register, which drives 48 multiplexers behind slow
placement buffers (0.94 ns for one ``a22oi`` at a slew of 1.0 ns), in front of a 25-bit sum of three terms.
Its product stage decoded the radix-4 digits of each constant in front of the rows. Synthesis merged the
scheduler's command registers of the cluster indices with the held positions that the scheduler steps, so
one register fed both the stepping and the lanes' 24-way fetch across the die, 2.3 ns before the fetch
multiplexers. The scheduler's compares of the positions with the lane numbers started with a six-bit zero
test of each position.

The first placement of the changed RTL brought out two paths of the same kind. A staging buffer's copy of
the head slot number had become equal to the scheduler's head register and was merged with it, so one
register drove the 76-bit head multiplexers of all four planes through eleven buffers (-0.414 ns). The
lanes that a crossing starting on lane 4 takes in the current beat counted the passed pair ends before
selecting from them (-0.431 ns). The second placement showed the scheduler's head count running through the
staging buffer's write offset and head counts into the pair sizes (-0.833 ns), and the builder's charge
compare after the queue head's select (-0.569 ns).

Fix
---

- The builder registers the list write bus. A write is decided a cycle ahead, from the loader's read request
  and the read in flight, and a read that becomes pending in that cycle waits one cycle for it. The builder
  judges the staging window from the crossing it decides, and sends each write with that crossing's distance
  from the head, which the staging buffer corrects by the release of that cycle.
- The builder compares the charge of the queue head and of the group in read-out before it picks one.
- The lane selects each constant at the fetch and registers its radix-4 digits (one, two and negative for
  each digit, ``tsb_radix4_digits``), so the product stage starts from the digit selects. The pair goes on
  one-hot, and the sum stage selects its offsets and the pair's mask with a single AND-OR level.
- Each lane's command registers, and each staging buffer's view of the head slot, load through a clock gate
  of their own, which keeps them apart from the registers that they would otherwise merge with.
- The scheduler keeps beside each position a flag for "within the current beat", and the lane-4 lanes use
  the thermometer of passed pair ends, as the other lanes do.

The path into ``u_register_file.snoop_count`` starts in the loader's pulse, but the sum of the four pulses and
the 32-bit increment are in the register file, outside the front end.

Placed timing
-------------

Two placements of our own, with ``make place`` and the committed flow, at the slow corner before repair:

========================== ========== ========= ========= ================== ===================
RTL                        WNS (ns)   TNS (ns)  failing   front-end worst (ns) front end < -0.36
========================== ========== ========= ========= ================== ===================
844e0a1 (CI run)           -1.063     -277.0    1,000     -1.063             268
1202191                    -0.795     -202.6    779       -0.431             6
9e58f1f                    -0.833     -38.8     297       -0.833             15
========================== ========== ========= ========= ================== ===================

The back end changed between these runs too, and its crossbar set the worst path of the first one. The first
placement also listed 24 front-end endpoints behind ``scan_en`` (-0.405 ns, the scan enable of the builder's
sum registers through the port's buffer tree), which is not a path of the RTL and is gone in the second.
In the second placement the front end's worst paths were:

.. code-block:: text

   -0.833  u_front.u_scheduler.oldest_crossing -> u_front.u_scheduler.candidate_size (12 endpoints)
   -0.569  u_front.g_plane[3].u_builder.read_entry -> u_front.g_plane[3].u_builder.build_crossing (2)
   -0.366  u_front.g_lane[6].u_lane.dx -> u_front.g_lane[6].u_lane.intercept_high (1)
   -0.312  u_front.g_lane[N].u_lane.product_select -> u_front.g_lane[N].u_lane.slope_bin

The last RTL (commit 4944d56) takes the write offset and the charge compare out of the first two. It has not
been placed yet, so its slack is not measured.

Cycles per crossing
-------------------

Measured as in *Throughput and latency of the first full RTL*: the workload run with every doublet outside the
y window, so that nothing votes, gives the cycles per crossing of the front end alone. The vote rate and
latency are those of the testbench with the back end of the same commit:

=================================================================== ========= ========= =========
RTL                                                                 front end vote_rate latency
=================================================================== ========= ========= =========
c283886, before                                                     3.39      5.359     20
1202191, registered write bus, lane-4 starts back to back           3.41      5.832     22
bdcf5e2, an empty crossing in one builder cycle                     3.36      5.886     22
4944d56, last timing changes                                        3.36      5.876     22
=================================================================== ========= ========= =========

The back end's own changes raised the vote rate from 5.359 to 5.879 and the latency by one cycle in the
same period. The registered write bus adds one cycle of latency and cost 0.02 cycles per crossing.

The front-end unit bench splits the cycles. On its copy of the top-level workload (1,000 crossings, input not
paced), the scheduler issued 3.16 beats per crossing, against 2.99 if every lane position were used and 3.14
with crossings that start on lane 0 or lane 4, and waited 0.24 cycles per crossing for a crossing that a
slower plane had not finished. Each builder took 2.79 hit words per crossing, which is the input rate, and
spent 0.1 cycles per crossing on words that leave two or more groups behind and 0.1 on crossing ends. It was
held 0.3 cycles per crossing because it was eight crossings ahead. The builders and the scheduler now need
about the same time per crossing, 3.0 to 3.2 cycles, and what limits the front end is their coupling through
the eight-slot window, with planes whose word counts differ from crossing to crossing. Starting a crossing
on any lane would take the scheduler towards 2.99 beats, but with two issue copies every lane would need a
second 24-way fetch (about 4,800 cells). A ninth lane would not help, since the builders alone need 3.0 to
3.1 cycles per crossing.

Tried and not kept, on the unit bench's copy of the top-level workload:

============================================================================ =========== =========
Variant                                                                      with it     without
============================================================================ =========== =========
groups left behind close in the cycles after, while new pixels are placed    3.46        3.47
no hold of writes past the staging window (6 to 8 times the read-backs)      3.40        3.40
hold only while the head crossing is complete                                3.45        3.46
no lane-4 start right after a lane-4 start (saves 608 cells)                 3.46        3.40
============================================================================ =========== =========

Size
----

Counted per module from a synthesis that keeps the hierarchy (typical library, buffers and ties left out),
the front end's units grew from 51,361 to 53,500 cells (11,204 to 11,592 flops), which is 139 cells more than
the 2,000 that the work was given. The largest parts are the 608 multiplexers in front of the low issue copy,
which are worth 0.06 cycles per crossing on the unit bench, and the lanes' one-hot offset selects and
digit registers (137 cells a lane). The flow's synthesis of the placed RTL of commit 9e58f1f counted 191,719
cells with buffers, against 186,253 for the CI run of commit 844e0a1, with the back end's changes in both.

Checks
------

``signoff run signoff/oviedo_tsb.toml --only lock,design,bench,coverage,mutants`` on commit 4944d56: design,
bench (12 runs), coverage (99.57% of lines, 99.03% of branches) and mutants (28 of 30 and 18 of 20 caught)
pass, and lock has nothing to compare. The survivors are the four of earlier runs (the builder's group
column flags without reset, a sum register's size bit, the store request's end flag, and the bank's clear flag
in the scrubber's issue). The front-end unit bench (``tests/unit/front/run.sh``) passes, and its list write
check was seen to fail (3,956 errors) on a builder that ignores the loader's port.

What was not run
----------------

The last RTL (commit 4944d56) was not placed, so the two fixes of the second placement's worst paths are not
measured. No clock tree, repair or routing was run on any of these placements, and gate-level simulation,
equivalence and the flat size check were not run.
