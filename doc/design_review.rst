Design review
=============

The plan was reviewed against the requirements before design work by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. A second reading of the plan and the requirements added cases S1 to S5, and
measurement of the built block added A1 to A3. The vote groups and the staging window changed the architecture,
so the changed plan was reviewed again in the same way, which added V1 to V5, and the size of the back end
added V6. The ECO revision's four-plane rule added E1. Every case below held against the plan as it stood, and all led to a change, though V2 is only
partly fixed. The last column names the testbench run (``+test=NAME``), model or flow run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A refused vote of crossing N waits in one lane while other lanes place N + 1 votes in the same bank. The
       queue holds N, N + 1, N, and the late N vote reads the N + 1 word as empty and overwrites it.
     - high
     - Two queues per bank by crossing parity, last-item flags, marker N once all lanes have passed N, no lane
       starts N + 2 before that.
     - crossing-order Murphi model; ``drift`` run
   * - R2
     - The bank memories hold random words at power-up and old words after a core reset, so stale masks fire
       false stubs or hide real ones.
     - high
     - Every bank writes all 256 words empty after ``rst_core_n`` is released, with the hit ports not ready.
     - ``reset_core`` run (a track into a bin used before the reset); gate simulation from random starts; our
       four-state simulation with the SRAMs unknown at start
   * - R3
     - A scrub slot forced once in nine cycles takes 658 crossings per sweep, over the 448 allowed, so a word
       tagged T reads as current at T + 512.
     - high
     - The scrubber takes every marker slot and every idle cycle; a sweep ends within 256 crossings.
     - ``scrub`` run with the sweep assertion in the bank and a stale-word case; bank-pipeline Murphi model
   * - R4
     - Seven lanes need 3.46 cycles per crossing before any conflict, and lanes that hold only one refused vote
       need 4.5.
     - high
     - Eight lanes at least, each with a FIFO.
     - ``workload`` run, FIGURE vote_rate of at least 6
   * - R5
     - With two staging slots the crossing after next finds both busy, its clusters are read back, and the loader
       falls to 4.35 cycles per crossing.
     - high
     - Three staging slots per plane (eight smaller ones since case A3).
     - ``workload`` run, with the snooped and read cluster counts
   * - R6
     - One reset alone leaves the request and acknowledge toggles unequal, so the core replays a write or the
       slave invents one.
     - high
     - The handshake flops of both sides are cleared by either reset; a pending access ends with ERROR.
     - ``reset_bus`` and ``reset_core`` runs, then a read of every register
   * - R7
     - With ``stub_ready`` low and one free stub FIFO entry, two fires a cycle apart both see room and the second
       stub is lost; a lost marker stops the collector.
     - medium
     - A bank issues only while free entries exceed the items in its pipeline.
     - ``stall`` run; crossing-order Murphi model
   * - R8
     - A fire rule of exactly three planes never fires a track whose first votes are the disjoint pairs 0011 and
       1100.
     - medium
     - Base rule: three or more planes after the vote and fewer before.
     - ``directed`` run
   * - R9
     - The list read reaches 5.44 ns (5.71 derated), the SRAM input hold is about 1.0 ns at a realistic clock
       slew, and the fast SRAM view is at -55 C.
     - low
     - Figures corrected in the plan.
     - placed and routed timing at both corners
   * - S1
     - A core reset in mid-traffic with the planes at different crossings leaves them misaligned for good, since
       hit words carry no crossing number.
     - high
     - The receiver is reset with the block and restarts all four planes at the first word of the same crossing.
     - ``reset_core`` run with the planes stopped at different crossings
   * - S2
     - ``hresetn`` falling just before a ``clk_core`` edge clears the core-side request inside the register
       file's setup window, so a constant is written in part.
     - high
     - The other domain's reset is synchronized on assertion too and acts as a synchronous clear that arrives
       before the cleared toggle; held address and data are not reset.
     - ``reset_bus`` run, sweeping the assertion over a write; the zero-delay run shows only the handshake order
   * - S3
     - A write in the first cycle after ``hresetn`` is released completes its address phase while our
       synchronizer still holds the slave in reset, and is answered OKAY but lost.
     - high
     - Address phases are captured by flops that the internal reset does not clear, and ``hreadyout`` stays low
       until the slave can serve them.
     - ``reset_bus`` run, accesses at the first and second edge after release
   * - S4
     - A stub's mask and count depend on the order of its votes, which depends on lane stalls.
     - medium
     - The specification gives mask and count after the firing vote and leaves the order free; the reference
       model accepts every value that some order gives.
     - every run's scoreboard
   * - S5
     - A column can open far more groups than the builder holds, and noise below the threshold could push out a
       good cluster.
     - medium
     - Ten open groups with an exact join and drop rule, and the threshold applied before the eight-cluster
       limit, the same in the reference model.
     - ``directed`` run (the nine-groups column, a ninth cluster, a full table)
   * - A1
     - Built to the plan, a staging slot is held from first capture to the final beat for 10.3 cycles on
       average (up to 31) against 10.5 available. On the front-end unit bench (Poisson cluster counts of mean
       1.87, one crossing every 3.5 cycles, ideal voter) the builders waited for a slot in 63% of cycles and the
       front end managed 3.60 cycles per crossing paced, 3.77 unpaced.
     - high
     - The first beat of a crossing copies every plane's slot into an issue copy that the lanes fetch from
       (608 flops), and the slot is released at that beat: 3.53 cycles per crossing paced (the pacing bound is
       3.51) and 3.50 unpaced. A fourth slot gave 3.52 but needs a 4:1 mux on 608 bits.
     - front-end unit bench sustained runs; ``workload`` run
   * - A2
     - The workload run sustains 3.47 votes per cycle against 6. A track puts its six votes into one bank, the
       parity queue of four entries fills and refills only after a four-cycle credit loop, the lanes stuck
       behind it run out of their eight credits and stall whole beats. Banks are idle in 55% of their cycles.
       Deeper queues gave 4.37 (eight entries) and 4.49 (sixteen), where the three-slot front end and the
       lane credits limit instead.
     - high
     - Votes for one bin of one crossing join a group in the queue, the parity queues hold eight entries, and a
       lane FIFO holds one item more than its credits and returns a credit early: 5.38 votes per cycle, for
       about 17,000 more cells. Still short of 6 (case V2).
     - ``workload`` run, FIGURE vote_rate; back-end unit bench
   * - A3
     - With three staging slots the front end alone (no doublet voting) needs 3.70 cycles per crossing on the
       workload, against the 3.42 that six votes per cycle allow, and no number of full slots with whole beats
       reaches 3.42 (four gave 3.59, eight 3.37).
     - high
     - Eight slots of four clusters per plane with an overflow row per crossing parity, two issue copies, and a
       crossing that starts on lane 4 of the previous crossing's last beat: 3.36 cycles per crossing, for
       about 6,700 more cells.
     - ``workload`` run; front-end unit bench
   * - V1
     - Under the later four-plane rule, a group of a track's votes that keeps only its first two masks (0011
       and 0101) reaches three planes and drops 1001, the vote that would complete four, so the track sends no
       stub.
     - high
     - A vote joins a group only if it adds no plane to the group's two masks; otherwise it opens an entry.
       Workload 5.47 to 5.38 votes per cycle.
     - back-end unit bench and every run's scoreboard (base rule); the four-plane case belongs to the bench of
       the rule change, which is not written yet
   * - V2
     - With the groups, the back end as built sustains 5.38 votes per cycle; a back end that takes every lane
       head at once reaches 6.03 with the same front end. Lanes still wait for the N + 2 rule and for the two
       grants a bank gives per cycle.
     - high
     - Partly. The crossbar sends the lane heads of one bin as one group (V6), which keeps 5.36 with far
       fewer cells. Banks that ran ahead of the slowest one then stopped at their stub FIFO of four items,
       full of markers, in 15% of their cycles, so the stub FIFO holds seven items and each lane thirteen
       credits: 5.88, against 5.98 for a back end that pops every head on the same front end. Lanes then
       still waited at the N + 2 rule in 13% of their cycles, so held heads join the picks of the cycle in
       which the marker is placed, and an empty queue hands a marker straight to its bank: 5.991 against
       6.041 (99.2%) on the front end of commit bdcf5e2, 5.998 against 6.099 on that of commit c49afc1.
       The miss of 6 stands as an open item.
     - ``workload`` run, FIGURE vote_rate; ``stall`` run and the unit bench's stall test (room rule with
       seven items); the crossbar's checks that a head is live exactly when its lane is not held at N + 2
       or was released, and that a released head pops only with its marker, in every run (``drift`` and
       the unit bench's lag test hold lanes there)
   * - V3
     - The floorplan was sized before the staging window and the deeper queues, which add about 24,000 cells.
     - medium
     - Core sized again from the placement of the new RTL (3,458.88 x 2,305.80 um). Staging only the x and y
       of a cluster (19 of its 31 bits) would save about 0.18 mm2 of cells and is not done.
     - floorplan check at placement
   * - V4
     - The latency table left out the queue write, so the planned total was one cycle short.
     - low
     - Table corrected to 21 cycles; the latency run measures 17 to 22.
     - ``latency`` run, FIGURE latency_cycles
   * - V5
     - A short crossing between a large one and the head can leave a single cycle for the read-back of
       clusters 4 to 7, and the scheduler then waits.
     - low
     - Stated in the plan as a performance cost, which the measured cycles per crossing include.
     - ``workload`` run
   * - V6
     - Counted per module, the back end takes 47,800 of the block's 118,700 cells against the plan's 32,000
       for the whole block, and 26,800 of them sit in the 24 queues of eight entries with their join logic.
     - high
     - The crossbar sends the lane heads of one bin as one group with its first mask, union, vote count and
       an opposite-pair flag, and the queues become plain FIFOs that take the bank's two picks (a second pick
       in the first pick's group is dropped at the bank and credited back). The union
       replaces the join rule of V1, so a group never hides the vote that completes four planes. The lane
       FIFOs keep two tag bits. The back end takes 33,600 cells at 5.36 votes per cycle, and the latency run
       gives 17 to 20 cycles.
     - back-end unit bench (directed groups that fire on the first or second vote and a group whose count
       decides a later stub, random runs checked against every vote order); every run's scoreboard;
       ``workload`` and ``latency`` runs
   * - E1
     - A write of ``FOUR_PLANES`` lands while votes of a crossing still wait in a bank. Votes applied
       before the write's ``clk_core`` edge follow the old rule and the rest the new one, so a bin that
       fired on three planes fires again with 1111 on its fourth plane once the bit is set, and a bin
       that holds three planes stays silent once it is cleared. A bench that judges each crossing by one
       rule reports false errors, and one that accepts anything near the write misses a bank that takes
       the bit a crossing late.
     - medium
     - The interface gives the outcome bin by bin (section "Four-plane rule"): crossings counted by
       ``CROSSING_COUNT`` before the write follow the old rule, crossings whose first hit word on every
       plane moves after the write's OKAY the new one, and a crossing in flight, bin by bin, the old rule
       up to some vote and the new one after it. A change on a crossing boundary pauses the sources and
       waits for ``CROSSING_COUNT``. The reference model accepts for a crossing in flight the stubs of
       some vote order and change point.
     - ECO revision's ``workload`` run (12 changes on crossing boundaries and 16 in traffic, 326
       crossings in flight), ``directed`` run (a bank held by ``stub_ready``: a bin fires again with 1111,
       and a bin holding three planes stays silent), ``reset_bus`` run (the bit cleared at the second edge
       after ``hresetn`` with crossings running), the model's self-test over every order and change point

Checked and found sound: macro area and core size, the bank stack height and channel tracks, pins on one long
edge on Metal2 with Metal5 crossing the macros, two-deep forwarding, the 21-cycle latency, the insertion
estimate of 2.2 to 2.6 ns, IR drop on the planned grid, and the size of the later rule change.
