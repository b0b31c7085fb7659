Back-end throughput and crossbar timing
=======================================

The workload run of the testbench (``+test=workload +seed=1``) gave 5.359 votes per cycle on the RTL of
commit c283886, against the 6 that the specification asks for. A back end that pops every lane head in
every cycle reached 5.983 on the same front end, so the back end as built lost about 10%. We counted
where the lane cycles went, fixed the two largest causes, and cut the longest crossbar paths at the same
time.

Where the cycles went
---------------------

The counts come from a probe bound into the crossbar, the scheduler and the banks for the bench build only.
It counts the cycles between the arrival of crossings 100 and 600 at the hit ports, the window in which the
workload run measures its rate. A lane cycle is counted once, in the first class that applies: no head,
head popped, head held at the N + 2 rule, head held for queue room, head with room that no pick took.

=============================================== ============ ============ ============
Share of cycles                                 c283886      stub FIFO 8  built
=============================================== ============ ============ ============
lane: no head                                   9.6%         12.2%        4.1%
lane: head popped                               73.3%        78.4%        80.4%
lane: held at the N + 2 rule                    11.1%        6.2%         11.8%
lane: held for queue room                       2.6%         0.4%         0.8%
lane: room but no pick                          3.4%         2.8%         3.0%
scheduler: beat held for lane credits           13.4%        5.7%         3.3%
bank: vote                                      41.5%        44.3%        45.6%
bank: marker                                    26.5%        28.3%        29.1%
bank: stopped by the stub FIFO room rule        14.6%        0.0%         0.5%
bank: idle while the other parity waits         5.4%         5.0%         6.4%
workload vote_rate                              5.359        5.736        5.879
=============================================== ============ ============ ============

The banks were stopped by their stub FIFO in 15% of their cycles, more than by anything else. A bank
passes each marker into its stub FIFO, and the collector takes marker N only when every bank shows it, so a
bank that runs ahead of the slowest one keeps one marker per crossing in its FIFO. With four items and the
room rule's pipeline term, a bank two crossings ahead stopped. Its queues then filled, the heads for it
waited, and the lanes behind them used up their eight credits, which held the scheduler's beats in 13% of
its cycles. The second cause was the lane credits themselves. Even with room in every stub FIFO a head
waits at the N + 2 rule or for a pick in about 15% of lane cycles, and each wait keeps a credit away.

Fix
---

The stub FIFO holds seven items: six entries of marker flag, address, mask and count, and a head register
that forms the bin number as it loads, so the collector's pick starts from flops. Each lane has thirteen
credits, and its FIFO holds thirteen items in a ring of twelve entries and the head register. The FIFO no
longer returns a credit early, since thirteen plain credits do exactly as well on the same flops.

Variants on the workload (front end of commit c283886, back end otherwise as built):

========================================================= ========= ======= ===============
Back end                                                  vote_rate latency back-end cells
========================================================= ========= ======= ===============
commit c283886: stub FIFO 4, 8 credits and one early      5.359     20      33,621
stub FIFO 8                                               5.736
stub FIFO 8, 10 credits and one early                     5.838
stub FIFO 8, 12 credits and one early (commit 7a9c1bb)    5.879     21      37,410
the same with queues of 6 entries                         5.359
stub FIFO 8 or 7, 12 credits                              5.859
stub FIFO 7, 11 credits and one early, crossing N first   5.862
stub FIFO 7, 13 credits (commit b8d8151)                  5.879     21      36,179
read side formed ahead of the pop (built, same cycles)    5.879     21      36,477
every lane head popped in every cycle                     5.983
========================================================= ========= ======= ===============

The front end then changed (commit bdcf5e2, 3.36 cycles per crossing alone). On it the back end as built
gives 5.876 and a back end that pops every head 6.041, so the share fell to 97.3%. The lane credits decide
the rest there: fourteen gave 5.917 (97.9%) and fifteen the same, but fourteen take 450 more cells, and
we keep the back end within 3,000 cells of its size before these changes (fourteen would make it 3,300). A stub FIFO of eight items gave 5.886 with
thirteen credits, and one of six 5.862 with fourteen.

The queues stay at eight entries, because six lose everything that the stub FIFO gained. Picking the heads
of the pending marker's crossing first shortened the N + 2 holds (8.6% of lane cycles) but moved the wait
to the picks, for 0.003 votes per cycle, which is not worth a deeper arbiter.

Timing
------

In the placement of the flow's check on commit 844e0a1 (the design reads -1.063 ns there), the worst
back-end paths started at the register of the N + 2 hold and went through both picks of every bank and the
lane pops into the lane FIFO heads, at -0.669 ns. Our own timing report of that database:

.. code-block:: text

   -0.669 u_voter.u_crossbar.lane_blocked[6]$_DFF_PN0_/Q -> ...g_lane[5].u_lane_fifo.write_ptr[0]$_DFFE_PN0P_/D
   -0.604 u_voter.u_crossbar.lane_blocked[6]$_DFF_PN0_/Q -> u_voter.u_crossbar.room_two[0]$_DFF_PN1_/D
   -0.490 u_voter.g_bank[1].u_vote_bank.u_stub_fifo.read_ptr[0]$_DFFE_PN0P_/Q -> u_voter.u_collector.stub_data[1]

124 back-end endpoints were below -0.36 ns. The hold flop fanned out to all 24 arbiters and the group
compares through 1.15 ns of buffers, and the pop then selected some fifty head flops of its lane. Now the
lane FIFO applies the hold as it loads a head (the hold of a new head follows from registers, because a head
that is replaced has been popped), so the arbiters see only live requests. Every item that arrives is
written into the ring, and the pop only opens the head register's clock gate and steps the read side. The
collector reads the stub FIFO's head register instead of its read multiplexer. The cycles are unchanged.

Placed with the committed flow (``make place``, two threads) on commit b8d8151, which also holds the
front end's timing changes of commit 1202191, the whole design reads -0.870 ns (a ``scan_en`` input path
into a builder) and -145 ns in total, against -1.063 and -277 ns before. The back end's worst path is now a room flag through both picks and the lane pop into a lane FIFO's
read side:

.. code-block:: text

   -0.382 u_voter.u_crossbar.room_one[2]$_DFF_PN1_/Q_N -> ...g_lane[6].u_lane_fifo.unread[3]$_DFF_PN0_/D
   -0.360 u_voter.u_crossbar.room_one[2]$_DFF_PN1_/Q_N -> ...g_lane[6].u_lane_fifo.unread[1]$_DFF_PN0_/D
   -0.267 u_voter.u_crossbar.room_one[2]$_DFF_PN1_/Q_N -> ...g_lane[6].u_lane_fifo.head_valid$_DFFE_PN0P_/D
   -0.211 u_voter.g_bank[0].u_vote_bank.update_addr[2]$_DFF_P_/Q -> ...u_stub_fifo.write_ptr[1]$_DFFE_PN0P_/D

One endpoint stays below the aim of -0.36 ns, by 22 ps, and 75 back-end endpoints are below zero. The last
0.8 ns of that path merged the pop into the read-side logic, so the lane FIFO now forms its read pointer,
its unread count and its head flag for a popped and for a kept head and lets the pop pick one (commit
8af9516, same cycles).

Not run
-------

The Murphi models were not run again, because the crossing-order protocol did not change: the hold, the
markers and the room rule are the same, with deeper FIFOs. The probe is not part of the repository. The
last change to the lane FIFO's read side was not placed again, so the -0.382 ns above is the figure of
commit b8d8151. The cell counts are the per-module counts of a synthesis that keeps the hierarchy, with
the logic of the RTL's assertions in them, as in the counts before.

Release at the marker
---------------------

On the front end of commit bdcf5e2 the back end kept 97.3% of what a back end that pops every head allows
(5.876 against 6.041). We counted the lane cycles again with a probe bound into the bench build, over the
same window of crossings 100 to 600. Lane heads held at the N + 2 rule were the largest loss, in 12.8% of
lane cycles, and the scheduler waited for lane credits in 4.9% of the workload's cycles. When it waited,
the lane without credits was nearly always popping its head in that cycle (97 of 114 lane cycles), so the
credits were tied up by waits that had happened earlier. A lane pops one item per cycle and receives one
with most beats, so a lost cycle is made up only in a cycle without a beat.

Much of the hold is built into the crossing order. A crossing that starts on lane 4 puts lanes 4 to 7 one
crossing ahead of lanes 0 to 3, so crossing N + 2 reaches lane 4 one beat after lanes 0 to 3 take their
last items of N. Marker N was placed in the cycle after their pops, and the held head became live one
cycle after that. The banks lost time at the same place: a bank that had drained crossing N waited for
marker N to be written into its empty queue and read back, idle in 7.1% of its cycles while the other
queue held votes.

Fix
~~~

The crossbar now decides a cycle ahead, from registers, that the marker will be placed: every lane has
passed N or shows a live last head of N with room, and every queue of N's parity has three free entries.
The held heads are then loaded or resumed as live and join the picks of the marker's own cycle, the room
flags of N's queues leave out the marker's entry, and a queue writes a marker ahead of the groups that
come with it. A last head of N that misses its pick after all leaves the marker for later, and the
released heads' picks of that cycle are cancelled and credited back like repeats (15 lane cycles on the
workload, 402 releases for 500 markers). A queue that is empty when a marker arrives hands it to the bank
in the same cycle.

Variants, with the vote rate of the workload's seed 1 and the mean over seeds 1 to 8 (front end of commit
bdcf5e2). The first release variant places heads in the marker's cycle from the placing decision itself,
which is too late a signal for the arbiters; it was measured on a copy of the RTL only.

========================================================= ========= ============== ===============
Back end                                                  seed 1    seeds 1 to 8   back-end cells
========================================================= ========= ============== ===============
before (13 credits)                                       5.876     6.046          36,532
14 credits                                                5.917     6.058
15 credits                                                5.917     6.064
release from the placing decision                         5.914     6.079
marker through an empty queue                             5.952     6.116
both                                                      5.983     6.157
built: release decided a cycle ahead, marker through      5.991     6.143          37,491
the same with 14 credits                                  5.991     6.152
every lane head popped in every cycle                     6.041     6.234
========================================================= ========= ============== ===============

Fourteen credits add nothing on seed 1 and 0.009 on the mean, so the lanes keep thirteen. They would
also take about 450 cells more than the 1,000 that we allow the back end for this change. The latency
run gives 22 cycles as before.

The front end of commit c49afc1 offers more. There the workload gives 5.998 (5.910 before), against 6.099
for a back end that pops every head, so the share falls to 98.3% (6.183 against 6.316 over seeds 1 to 8).
The lane cycles split much as in the built column below (held at the N + 2 rule 8.3%, no pick 3.1%), and
the scheduler waits for credits in 2.5% of the cycles.

Share of cycles, before and after, from the probe:

=============================================== ============ ============
Share of cycles                                 before       built
=============================================== ============ ============
lane: no head                                   2.6%         6.4%
lane: head popped                               80.3%        81.8%
lane: held at the N + 2 rule                    12.8%        7.7%
lane: held for queue room                       1.0%         0.8%
lane: room but no pick                          3.3%         3.3%
scheduler: beat held for lane credits           4.9%         2.4%
bank: vote                                      45.7%        46.7%
bank: marker                                    29.0%        29.6%
bank: stopped by the stub FIFO room rule        0.6%         0.8%
bank: idle while the other parity waits         7.1%         3.9%
workload vote_rate                              5.876        5.991
=============================================== ============ ============

The cells are the per-module counts of the back end in a synthesis that keeps the hierarchy, as above:
959 more, 531 of them in the crossbar and about 28 in each of the 24 queues, whose writes now take a
marker and two groups in one cycle.

Timing
~~~~~~

The release decision runs from registers (the lanes' crossing counts, the head flags and the room sums)
into the lane FIFOs' hold, the room flags' thresholds and one register, and it meets a late signal only
at the lane pops, which are cancelled by a signal that is ready early. We placed commit 5defde2 with the
committed flow (``make place``, two threads). The whole design reads -0.839 ns and -80.1 ns in total,
worst in the loader's staging slots. Our own report of both databases, over endpoints in the back end:

.. code-block:: text

   placement p14 (commit 1cff44c)
   -0.324 u_voter.g_bank[6].u_vote_bank.update_vote$_DFF_PN0_/Q -> u_voter.g_bank[6].u_vote_bank.crossing[8]$_DFFE_PN0P_/D
   -0.223 u_voter.u_crossbar.room_one[8]$_DFF_PN1_/Q_N -> _357558_/D
   -0.204 u_voter.u_crossbar.room_one[8]$_DFF_PN1_/Q_N -> u_voter.u_crossbar.g_lane[7].u_lane_fifo.read_ptr[1]$_DFFE_PN0P_/D
   commit 5defde2
   -0.287 u_voter.u_crossbar.room_two[14]$_DFF_PN1_/Q_N -> _365737_/D
   -0.228 u_voter.g_bank[7].u_vote_bank.update_addr[1]$_DFF_P_/Q -> u_voter.g_bank[7].u_vote_bank.u_stub_fifo.count[2]$_DFF_PN0_/D
   -0.226 u_voter.u_crossbar.room_two[14]$_DFF_PN1_/Q_N -> u_voter.u_crossbar.g_lane[3].u_lane_fifo.unread[3]$_DFF_PN0_/D
   -0.226 u_voter.u_crossbar.room_one[7]$_DFF_PN1_/Q_N -> u_voter.u_crossbar.queue_free[27]$_DFF_PN1_/D

No back-end endpoint is below -0.36 ns in either placement, and 41 are below zero against 11 before. The
worst paths are the same picks into the lane FIFOs' read side, and the bank's fire decision into its stub
FIFO count.

Sign-off of the sources
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run`` of lock, design, bench, coverage and mutants on commit b8cd8fb passed, with the figures
vote_rate 5.998 and latency_cycles 22. The benches catch 28 of 30 mutants over all modules and 18 of 20
in control logic, as before. One survivor is new and sits in the lane FIFO:

.. code-block:: text

   survivor 10 (all): rtl/tsb_lane_fifo.sv:112: u_voter.u_crossbar.g_lane[3].u_lane_fifo.resume stuck at 1
   in 'resume || rehold', in the logic of u_voter.u_crossbar.g_lane[3].u_lane_fifo.keep_head

It loads every new head of that lane as held, and the crossbar resumes it a cycle later, so the stubs stay
right and only the rate drops. The crossbar's check that a head is live exactly when its lane is not held
catches it in the RTL, but the mutants run without assertions, and the workload run does not fail on a
low rate. A floor on the workload's vote rate in the testbench would catch it.

Not run
~~~~~~~

The Murphi models were not run again. The protocol keeps its rules, since a released head is passed only
after its marker stands in every queue, and a crossbar cycle that does both is a sequence of the models'
moves. The probe and the copies of the RTL with the other variants are not part of the repository. The
placement of commit 5defde2 was not taken on to a clock tree or routing.

Collector skid and the crossbar's late signals
----------------------------------------------

The placement of commit e6eeb9e (run p20, the CI's flow settings) read -1.012 ns at the slow corner before
repair, and its worst paths ran from the collector's ``skid_valid`` into ``skid_data``. Behind them came the
crossbar's room flags into the lane FIFOs' requests and the lanes' x difference. Our own report of the same
database, over every endpoint below zero:

.. code-block:: text

   -1.114  u_voter.u_collector.skid_valid -> u_voter.u_collector.skid_data          (32 endpoints)
   -0.660  u_voter.u_collector.skid_valid -> u_voter.u_collector.stub_valid
   -0.652  u_front.u_scheduler.g_command[6].upper -> u_front.g_lane[6].u_lane.dx     (3 below -0.36)
   -0.617  u_voter.u_crossbar.room_one -> ...u_lane_fifo.head_request               (64 below -0.36)
   -0.515  u_voter.u_crossbar.room_one -> u_voter.u_crossbar.queue_free

Our report reads 0.1 to 0.25 ns lower than the flow's on the same database, so we use it only to compare
runs and groups. The flow's figures are in the table below.

Cause
~~~~~

The skid register loaded the picked stub while the output was stalled, so its load enable was the pick.
Synthesis formed the lowest stub head of the twelve banks as ``x & (~x + 1)`` and the pick as the OR of the
result, a carry chain gated by ``skid_valid``, and that enable then drove the multiplexers of all 32 skid
flops. The banks sit along the whole height of the die, so the chain ran up and down it. The flop drove
its first gate about 700 um away, and a ``nor4_1`` and a ``nand3_1`` of the chain each took over a
nanosecond on their wires:

.. code-block:: text

   0.855 ^ u_voter.u_collector.skid_valid/Q    at (3342, 1115)
   1.236 v _208443_/Y (sg13g2_a21oi_1)          at (2982, 763)
   5.473 ^ _334174_/Y (sg13g2_nor4_1)           1.060 ns
   6.602 v _334392_/Y (sg13g2_nand3_1)          1.128 ns
   7.657 v u_voter.u_collector.skid_data[2]/D   -1.114 ns slack

In the crossbar, the request that a lane FIFO loads depends on the hold, the hold on the early release,
and the release on whether marker N is placed in this cycle, since a lane one crossing ahead has passed
only while the marker waits. The marker needs the room flags of its twelve queues, so the path ran from the
room flags through the marker (about 1.7 ns), the release (about 4.5 ns), the hold (about 5.7 ns), the
choice of the kept or the next head and the bank decode into ``head_request`` (7.2 ns). With that fixed, the next placement showed two paths of the
banks' arbiters: the room flags through the grant selects and an OR over the twelve banks into the lane
pops and the lane FIFOs' read side (-0.556 ns in our report), and through the grants and their parity into
the room flags and free counts (-0.784 ns in the second placement). The collector's lowest-head pick was
still a chain along the banks (-0.670 ns in the second placement).

The lanes' x difference is the fetch of two positions by the scheduler's three-bit indices, 1.2 to 1.6 ns
of buffer tree on the index, and a ten-bit difference in two halves whose upper half is selected by the
lower half's borrow. Synthesis merged that select into a ripple across the width (twelve levels in the
third placement), and the four products pull the ``dx`` register 300 to 600 um away from the fetch.

Fix
~~~

- The collector's skid register loads the lowest head in every cycle in which it is empty, because its
  content matters only once it is full. Its enable is then the ``skid_valid`` flop, and the pick drives
  only data. The lowest head is found in groups of the four banks around one channel, from the lower
  banks of the group and the lower groups as a whole, so no chain runs along the twelve banks.
- The crossbar forms the release, the hold of a new head and the state of a kept head for a placed and
  for a waiting marker, and the placement picks one. The lane FIFO decodes the request of its kept head
  and of the head it would load beforehand, and the hold, resume and rehold choose in the last gate.
- A head requests a single queue, so its lane is picked exactly when no other lane of its bank with room
  comes before it in the bank's round-robin order. Each lane works that out from the room of the heads'
  requests, pairwise bank compares of the head registers and its own bit of its bank's round-robin mask,
  and the pops and the sends that set the room flags and free counts are formed from those decisions. The
  banks' grants now only feed the outbound registers, and checks compare them with the lanes' decisions.
- The lane registers both upper halves of ``dx`` with the lower half's borrow and selects behind the
  register, at the start of the product stage.

Placed timing
~~~~~~~~~~~~~

``make place FLOW_THREADS=3`` with the committed flow, slow corner, ideal clocks, before repair. The
first four columns are the flow's report (TNS and failing endpoints of ``clk_core``), and the group
columns our own report (worst slack, and in brackets the endpoints below -0.36 ns):

=================== ======== ======== ======== ======== ============= ============= =============
RTL                 WNS (ns) RTL (ns) TNS (ns) failing  collector     crossbar      lane dx
=================== ======== ======== ======== ======== ============= ============= =============
e6eeb9e (p20)       -1.012   -1.012   -77.6    280      -1.114 (34)   -0.617 (69)   -0.652 (5)
0c418e1             -0.486   -0.486   -60.2    446      -0.355 (0)    -0.556 (10)   -0.711 (5)
650e97d             -0.612   -0.612   -58.0    340      -0.670 (22)   -0.784 (56)   -0.310 (0)
a49524f             -1.005   -1.005   -32.9    180      -0.063 (0)    -0.567 (32)   -1.250 (3)
7565d1f             -0.655   -0.369   -42.0    298      -0.015 (0)    -0.192 (0)    above 0
=================== ======== ======== ======== ======== ============= ============= =============

The RTL column is the flow's worst path that does not start at the ``scan_en`` port. In the last run the
worst path overall is ``scan_en`` into ``scan_out[6]``, and the worst ``clk_core`` path is ``scan_en`` into
a builder's span register (-0.598 ns). Those paths come and go with the flow's buffering of that port: our
report counts 533 endpoints behind it for commit 0c418e1, 413 for commit 7565d1f and at most 16 in the
other runs. Without them the endpoints below zero went from 419 to 358, 500, 276 and 232 in our report, and
those below -0.36 ns from 108 to 15, 96, 49 and 7.

The same RTL places its paths 0.3 to 0.9 ns apart from run to run, so we judge the changes by the structure
of the paths as well. Lane 1's ``dx`` read -1.005 ns in the flow's report of commit a49524f on lane RTL
that had not changed since commit e6eeb9e, and bank 6's ``update_marker`` into its scrub address and queue counts
read -0.648 ns there, in logic that none of our changes touched. In the last run the collector's pick is a
few gates from the bank heads, the crossbar's room flags reach the lane FIFOs through the lanes' pick
decisions, and the x difference ends in five-bit differences, with no lane endpoint below zero. The worst
back-end path is a lane head's group compare into a slot's repeat flag (-0.192 ns). The seven endpoints
below -0.36 ns all start in the scheduler, at ``pair_rest``, ``candidate_size`` and ``beat`` (-0.531 ns in
our report, -0.369 ns in the flow's), in RTL that we did not change. The product stage has no endpoint
below zero with the borrow select in front of it.

Cycles and size
~~~~~~~~~~~~~~~

The vote rate (6.026) and the latency (22 cycles) are unchanged, and the stubs match the reference model
in all twelve runs of the testbench after every change. The flow's synthesis of the whole block, counted
without buffers and inverters, gave these cells (814 clock gates in every run):

=================== ============ ============ ======
RTL                 logic cells  flops        Change
=================== ============ ============ ======
e6eeb9e             69,177       24,550
0c418e1             69,505       24,550       +328
650e97d             70,237       24,550       +1,060
a49524f             69,757       24,550       +580
7565d1f             69,509       24,606       +388
=================== ============ ============ ======

The lanes' own pick decisions took most of it. Selecting each lane's whole round-robin mask by its bank
cost about 480 cells in commit 650e97d, and a single bit per lane brought that back down. The x difference
adds seven flops a lane, and the 248 logic cells fewer of the last synthesis are its noise, since the lane's
logic hardly changed.

Checks
~~~~~~

``make sim`` passed after every change (12 runs). The voter's unit bench (``tests/unit/voter/run.sh``, with
assertions) passes all six tests, and its new checks were seen to fail: a lane order that ignores the
lane's own place against the pointer fails ``lane_picked == lane_granted`` in the directed and random
tests, and a second send that does not leave out the first pick fails the sends check in the random test.
The front end's unit benches (``tests/unit/front/run.sh``, lint included) pass on the last RTL.
``signoff run signoff/oviedo_tsb.toml --only lock,design,bench`` on the last commit passes design and bench
(vote rate 6.026, latency 22), and lock has nothing to compare.

What was not run
~~~~~~~~~~~~~~~~

No clock tree, repair or routing was run on these placements, and gate-level simulation, equivalence,
coverage and mutants were not run. The mutants run without assertions, so the new checks of the lanes'
pick decisions do not help there. The Murphi models were not run again, because the order of crossings and
markers did not change. The scan enable paths and bank 6's marker path were not followed up.
