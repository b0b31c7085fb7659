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

========================== ========== ========= ========= ==================== ===================
RTL                        WNS (ns)   TNS (ns)  failing   front-end worst (ns) front end < -0.36
========================== ========== ========= ========= ==================== ===================
844e0a1 (CI run)           -1.063     -277.0    1,000     -1.063               268
1202191                    -0.795     -202.6    779       -0.431               6
9e58f1f                    -0.833     -38.8     297       -0.833               15
========================== ========== ========= ========= ==================== ===================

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

Charge compare, lane offsets and the close queue
------------------------------------------------

Placement p14 of commit 208abe2 read -1.953 ns, and its five worst paths all ran from plane 1's builder
``read_entry`` into ``cluster_drop``, the close queue's pointers and flags and ``kept_count``. About 20
levels, with two long wires. The builder of plane 1 sits around its list macro. Its read multiplexer of the
group charges was placed near (580, 450) um, beside the macro, but the keep decision behind it went through
two gates placed among plane 1's staging buffer registers near (300, 1005) um, 520 um away. The ``a22oi_1``
that drove that wire saw 0.142 pF (1.43 ns), and the ``nor2_1`` that brought it back to the drop pulse near
(430, 620) um saw 0.110 pF (1.23 ns):

.. code-block:: text

   5.089 ^ _262700_/Y (sg13g2_a22oi_1)   0.142 pF  1.433 ns   at (567, 484), loads at (302, 1005) and (466, 605)
   5.623 v _262702_/Y (sg13g2_nor2_1)    0.011 pF  0.534 ns   at (302, 1005)
   6.850 ^ _262724_/Y (sg13g2_nor2_1)    0.110 pF  1.227 ns   at (298, 1005), load at (431, 620)
   8.524 ^ cluster_drop/D                -1.953 ns slack

Cause
~~~~~

The keep decision compared the eight-bit charge of the group in read-out with the threshold, and the read
multiplexer of ten groups sat in front of that compare (commit 4944d56 only moved the compare ahead of the
queue head's select). The decision then fans out to the queue, the counters and the list write bus, whose
registers and clock gate the placer puts beside the staging buffer that reads them.

Fix
~~~

- The builder applies the threshold when it writes a group's sums and keeps the result as a flag beside
  them. The read-out picks that flag with the same ten-way select as the sums, and each close queue entry
  keeps its own copy, so the keep decision starts from a ten-way AND-OR of one bit behind the ``read_entry``
  flops. A group
  that takes no pixel after a threshold write is judged by the old value, which the interface's rule for
  constants written while crossings run allows.
- Our first placement of the fixed RTL brought out two other front-end paths. Each lane now selects its
  pair's slope and intercept offsets and its plane mask in the product stage and registers them, so its
  sum stage starts from flops. Before, the one-hot pair register drove 52 AND-OR gates across the lane
  through three buffers (2.5 ns to the first offset bit) ahead of the 25-bit sums. This costs 46 flops a
  lane.
- The scheduler flags a last round within the first beat straight from the candidate's total (below 16
  positions), instead of comparing the last round after subtracting eight and selecting the short case.
- The second placement showed the charge flag itself behind the read multiplexer, a saturating sum and the
  compare (-0.403 ns), and lane 0's fetch behind the decode of the pair number (-0.653 ns into ``dx``). The
  builder now takes the new pixel's charge off the threshold as the pixel is taken, a cycle early, so the
  flag is a single compare of the group's charge after the read. The scheduler sends each lane its pair's
  lower and upper planes one-hot beside the pair number, formed from the pair's one-hot, and the lane
  selects the plane with an AND-OR from those flops. This costs nine flops a builder and six in the
  scheduler for each lane.

Placed timing
~~~~~~~~~~~~~

``make place FLOW_THREADS=1`` with the committed flow, slow corner, ideal clocks, before repair:

============================== ========== ========= ========= ==================== ===================
RTL                            WNS (ns)   TNS (ns)  failing   front-end worst (ns) front end < -0.36
============================== ========== ========= ========= ==================== ===================
208abe2 (p14)                  -1.953     -22.7     52        -1.953               13
97c9846, charge flag           -1.281     -270.0    935       -0.450               3 (205)
74ad9f1, lane offsets          -0.653     -13.7     65        -0.653               9
============================== ========== ========= ========= ==================== ===================

The last column counts front-end endpoints below -0.36 ns, with the scan enable pins among them in
parentheses. The worst path of the placement of commit 97c9846 is not a path of the RTL. It runs from the ``scan_en``
port to the scan enable pins of the scheduler's ``next_end`` registers (-1.281 ns), and 429 of the
endpoints below -0.2 ns are scan enable pins behind that port's buffer tree as the placement leaves it. In p14 the same paths read -0.120 ns. The constraint on them (17.13 ns from ``scan_en``) and
the buffer tree belong to the flow. Leaving them out, every endpoint below -0.2 ns was:

.. code-block:: text

   -0.713  u_voter.g_bank[1].u_vote_bank.stub_valid -> u_voter.g_bank[1].u_vote_bank.crossing[8]
   -0.551  u_voter.g_bank[1].u_vote_bank.stub_valid -> u_voter.g_bank[1].u_vote_bank.crossing[7]
   -0.450  u_front.u_scheduler.candidate_size[0] -> u_front.u_scheduler.last_near
   -0.433  u_front.g_lane[0].u_lane.product_select[5] -> u_front.g_lane[0].u_lane.slope_bin[14]
   -0.391  u_front.g_lane[0].u_lane.product_select[5] -> u_front.g_lane[0].u_lane.slope_bin[13]
   -0.326  u_voter.g_bank[1].u_vote_bank.stub_valid -> u_voter.g_bank[1].u_vote_bank.crossing[6]
   -0.308  u_front.g_lane[0].u_lane.product_select[5] -> u_front.g_lane[0].u_lane.slope_bin[12]
   -0.271  u_front.u_scheduler.candidate_size[0] -> u_front.u_scheduler.last_rest[0]
   -0.270  u_front.u_scheduler.candidate_size[0] -> u_front.u_scheduler.final_beat[0]
   -0.233  u_voter.u_crossbar.room_one[20] -> (crossbar)

No builder path is left below -0.2 ns.

In the placement of commit 74ad9f1 the scan enable paths are back above -0.2 ns, the lanes' sum stage and
the scheduler's last round are gone from the list, and the only endpoints below -0.36 ns are in the front
end:

.. code-block:: text

   -0.653  u_front.u_scheduler.g_command[0].pair[2] -> u_front.g_lane[0].u_lane.dx[10]      (4 endpoints)
   -0.403  u_front.g_plane[1].u_builder.read_entry[0] -> u_front.g_plane[1].u_builder.g_sums[N].above   (5)
   -0.337  u_voter.u_crossbar.room_two[9] -> (crossbar)
   -0.319  u_front.u_scheduler.oldest_crossing[0] -> u_front.g_plane[1].u_builder.build_crossing[5]
   -0.307  u_front.u_scheduler.oldest_crossing[0] -> u_front.u_scheduler.pair_rest[42]

The first path spends 3.2 ns in the pair decode in front of lane 0's fetch multiplexers (an ``inv_1`` at
0.119 pF, then a ``nand2_1`` and an ``o21ai_1`` at 0.045 pF each), and the second 2.1 ns in the buffers of
the ``read_entry`` select and 2.6 ns in the sum and compare behind the multiplexer. The fix of both
(commit 41c8807) has not been placed.

Cycles per crossing
~~~~~~~~~~~~~~~~~~~

The front end alone was measured as before, on the workload run with every doublet outside the y window.
Its 3.36 cycles per crossing split, on the unit bench, into 3.12 beats and 0.24 cycles in which the
scheduler has no crossing to issue. We counted those idle cycles by the state of the planes that had not
finished the head crossing. In 42% of them every plane is done, and the scheduler is loading the crossing,
which it does one edge after the staging buffer reports it complete. In the others, the unfinished plane's
builder is still taking the crossing's words in about half of the cases, has decided the crossing's end,
which is still on its way through the registered write bus and the staging buffer, in a fifth, and waits
for read-backs in the rest. So every time the scheduler catches up with a builder it loses about three
cycles, and it catches up whenever a burst of words meets a builder that was held at the edge of the
eight-slot window.

The builder's close queue is what lets the group table go on while a write waits for a slot. It had two
entries, and a crossing needs about two (its clusters and its end, which usually shares the last cluster's
write). With four it holds about two crossings, so the table keeps taking words for about one crossing
more while a builder is held:

================================================================== ========= ========= =========
RTL                                                                front end vote_rate latency
================================================================== ========= ========= =========
208abe2, before                                                    3.36      5.876     22
close queue of four entries (commit c49afc1)                       3.32      5.910     22
the same, with the back end of commit 5defde2 (commit 74ad9f1)     3.32      5.998     22
last timing changes (commit 41c8807)                               3.32      5.998     22
close queue of eight entries, about 1,100 cells more               3.29      6.026     22
================================================================== ========= ========= =========

The queue of eight entries was taken once the back end's release at the marker had brought the rate to
5.998, since the workload run now fails under the specification's 6 votes per cycle. Over seeds 1 to 8 of
the workload it gives 6.207 votes per cycle on average (6.026 to 6.347), and a queue of six 6.195 (6.015 on
seed 1). Its wider read select has not been placed.

Tried on the same workload and not kept:

================================================================== =========
Variant                                                            front end
================================================================== =========
close queue of six entries (about 550 cells more than four)        3.31
a write past the window goes through while the close queue is full 3.33
================================================================== =========

What limits the front end now is the same coupling. The builders need about 3.05 cycles per crossing (one
word a cycle, 2.77 words, plus closes of two or more groups, crossing ends and the list port), and the
scheduler about 3.1 beats with starts on lane 0 or 4, while the window and the close queue hold about ten crossings between them.
Each catch-up costs the three cycles of the end's path, and neither side alone can go much faster: the
builders take one word a cycle, and finer starts than lane 0 or 4 need a second fetch in the lanes that
start a crossing. A deeper queue gains less with each entry.

Size
~~~~

Counted per module as before (typical library, buffers and ties left out), with the same script for both
commits. The staging buffer and the loader have the same RTL in both, so their difference is synthesis
noise:

============================== ============= ============= ======
Unit                           208abe2       41c8807       Change
============================== ============= ============= ======
cluster builder (each)         3,489         3,618         +129
staging buffer (each)          2,603         2,637         +34
crossing loader                1,829         1,829         0
pair scheduler                 4,354         4,424         +70
doublet lane (each)            2,776         2,696         -80
front end in all               53,394        53,610        +216
flops in the front end         11,592        12,380        +788
============================== ============= ============= ======

A builder gains 93 flops (two queue entries of 34 bits, their pointers, the ten charge flags and the
threshold less the new pixel's charge), the scheduler 48 (the one-hot planes of every lane's command), and
a lane 46 (the two offsets and the mask in place of the six-bit pair register). The lane is smaller in
all, since its fetch selects the plane from one-hot flops instead of decoding the pair number. At commit
74ad9f1, before the last changes, the front end counted 54,276 cells.

Checks
~~~~~~

``signoff run signoff/oviedo_tsb.toml --only lock,design,bench,coverage,mutants`` on commit 41c8807 (and
before on commit 74ad9f1, with the same verdicts): design, bench (12 runs, vote rate 5.998, latency 22),
coverage (99.83% of lines, 99.24% of branches) and mutants (28 of 30 and 18 of 20 caught) pass, and lock
has nothing to compare. The survivors are the builder's group column flags without reset, the store
request's end flag, the bank's clear flag in the scrubber's issue, and the lane FIFO's resume flag. The
uncovered branch in the builder is the saturation of a group's charge sum at 255. The front-end unit bench
(``tests/unit/front/run.sh``, lint included) passes, with its lane bench driving the new one-hot plane
selects from the pair number as the scheduler does. ``make sim`` passed after every rebase.

What was not run
~~~~~~~~~~~~~~~~

Commit 41c8807 was not placed, so its two fixes are not measured. No clock tree, repair or routing was run
on these placements, and gate-level simulation, equivalence and the flat size check were not run. The
scan enable paths of the first placement were not followed up, since they come and go with the flow's
buffering of that port. The unit bench's copy of the workload changes with the design's timing, because its
stimulus is drawn in processes that run beside the design, so we compared cycles per crossing on the
top-level workload run, which repeats from its seed.

Staging read-back pick and lane differences
-------------------------------------------

The placement of commit 0660648 (run p18, the committed flow, slow corner, ideal clocks, before repair) read
-0.777 ns worst and -33.9 ns total. Twelve front-end endpoints were below -0.36 ns:

.. code-block:: text

   -0.777  u_front.u_scheduler.head_slot -> u_front.u_loader.g_plane[0].u_staging.slot_pending   (7 endpoints)
   -0.587  u_front.u_scheduler.g_command[1].lower -> u_front.g_lane[1].u_lane.dx               (2)
   -0.546  hit2_data -> u_front.g_plane[2].u_builder.touch_before
   -0.505  u_front.u_scheduler.g_command[0].upper -> u_front.g_lane[0].u_lane.dy
   -0.493  u_front.u_scheduler.g_command[0].upper -> u_front.g_lane[0].u_lane.dx

Cause
~~~~~

A staging buffer found the slot to read back by rotating its pending flags by the head slot number and
taking the first one in ring order. The slot number was then the head plus that offset, and it selected the
slot's read counter, whose increment was compared with the slot's end to form every slot's next pending
flag. That is about 22 levels in series, with the head's add at a slew of 0.94 ns and the offset's
priority encoder at 0.72 ns. The lanes' ``dx`` and ``dy`` are ten- and nine-bit differences of the two
fetched positions, and synthesis maps them as borrow chains behind the 24-way fetch. Each bit of the
command's cluster indices selects some 114 multiplexers of the fetch, and the placement's buffer trees
take 2.3 to 2.8 ns from the flop to the last select.

Fix
~~~

- The staging buffer keeps its own one-hot copy of the head slot, which steps with every release as the
  scheduler's head does. The pick takes the lowest pending slot at or above the head, or else the lowest
  below it, as a one-hot select. Each slot steps its own read counter when it is picked, so its pending flag
  waits only for the pick. The read address takes the slot's crossing from the slot number and the oldest
  crossing's upper bits, since the head slot always equals the oldest crossing's three low bits.
- Each lane forms the upper half of ``dx`` and ``dy`` for both borrows and picks one with the lower half's
  borrow.
- After the first placement, the scheduler sends each lane a second copy of the cluster indices through a
  clock gate of its own. The lane selects the x half of each position with one copy and the y half with
  the other, so each flop drives half the selects.

Placed timing
~~~~~~~~~~~~~

``make place FLOW_THREADS=2`` with the committed flow, slow corner, ideal clocks, before repair:

============================== ========== ========= ========= ==================== ===================
RTL                            WNS (ns)   TNS (ns)  failing   front-end worst (ns) front end < -0.36
============================== ========== ========= ========= ==================== ===================
0660648 (p18)                  -0.777     -33.9     149       -0.777               12
7789eae, pick and differences  -0.893     -154.2    440       -0.543               12
e6eeb9e, copy of the indices    -1.012     -77.6     280       -0.441               1
============================== ========== ========= ========= ==================== ===================

The last column counts front-end endpoints below -0.36 ns. Both later placements also hold the builder's
close queue of eight entries (commit f6b7c5b), which p18 does not. The slot pending flags are gone from
every list below -0.2 ns, and so is the builder's input path (``hit2_data`` into ``touch_before``,
-0.546 ns in p18), which we did not change. The worst paths of both later placements are in the back
end: the crossbar's ``room_one`` into the lane FIFOs' ``head_request`` (-0.893 ns in 7789eae, -0.454 ns in
e6eeb9e) and the collector's ``skid_valid`` into ``skid_data`` (-1.012 ns in e6eeb9e, not listed before).
In the placement of commit e6eeb9e the front end's endpoints below -0.2 ns are:

.. code-block:: text

   -0.441  u_front.u_scheduler.g_command[6].upper[0] -> u_front.g_lane[6].u_lane.dx[10]
   -0.306  u_front.u_scheduler.g_command[6].upper[0] -> u_front.g_lane[6].u_lane.dx[8]
   -0.255  u_front.u_scheduler.g_command[0].lower[0] -> u_front.g_lane[0].u_lane.dx[10]

The remaining path still spends 2.3 ns from the index flop to the fetch multiplexers, through a ``buf_1``
at 0.106 pF and three ``buf_2`` levels, and 2.7 ns in the difference. In the placement of commit 7789eae
the scheduler's ``final_beat`` into the command and held positions of lanes 5 and 7 read -0.387 ns. That
path did not change with our RTL and is not below -0.2 ns in the other two placements, so it comes and
goes with the placement.

Cycles and size
~~~~~~~~~~~~~~~

The pick chooses the same slot as the ring order did, so the cycles are unchanged: the workload run gives
6.026 votes per cycle and the latency run 22 cycles, as on commit f6b7c5b.

Counted per module (typical library, buffers, ties and clock gates left out), with the same script for the
RTL of commit 7d30c36 and of commit e6eeb9e:

============================== ============= ============= ======
Unit                           7d30c36       e6eeb9e       Change
============================== ============= ============= ======
staging buffer (each)          2,612         2,655         +43
pair scheduler                 4,435         4,447         +12
doublet lane (each)            1,830         1,844         +14
front end in all                                           +296
============================== ============= ============= ======

The lane's count leaves out its four partial products, which did not change. A staging buffer gains eight
flops (the one-hot head) and the scheduler 48 (the copies of the indices) and eight clock gates. The
scheduler's logic came out 36 cells smaller, which is synthesis noise of the size seen before.

Checks
~~~~~~

``make sim`` passed after every rebase (12 runs, vote rate 6.026, latency 22). The front-end unit benches
of the lane, the partial products and the whole front end pass, and so does the lint of the front end.

What was not run
~~~~~~~~~~~~~~~~

The builder's unit bench was not rerun, since the builder did not change. The sign-off groups lock,
design, bench, coverage and mutants were started on commit e6eeb9e after it landed, and had not finished
when this record was written. No clock tree, repair or routing was run on these placements, and
gate-level simulation, equivalence and the flat size check were not run. The remaining lane path and the
back-end paths were not followed up.
