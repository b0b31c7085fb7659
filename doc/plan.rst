Oviedo-TSB plan
===============

Oviedo-TSB builds track stubs for one spectrometer arm of a Roman-pot pixel trigger chip. Four pixel planes,
two stations of two planes, send their hits. We cluster the hits of each plane, pair the clusters across every
pair of planes into doublets, and let each doublet vote for a (slope, intercept) bin. A bin that collects votes
from three planes fires a stub, and stubs leave in crossing order. The block is closed flat in IHP SG13G2 as one
level, ``oviedo_tsb``, with 16 SRAM macros. What the block does at its ports and registers is in the interface
document. This document says how it is built and why it is sized the way it is.

Clocks, resets and modes
------------------------

============ ============== ========================= ===============================================
Clock        Port           Frequency                 Notes
============ ============== ========================= ===============================================
``clk_core`` ``clk_core``   140.28 MHz (7.13 ns)      7/2 of the bunch-crossing clock, so a crossing
                                                      lasts 3.5 cycles
``hclk``     ``hclk``       40 MHz (25 ns)            AHB-Lite fabric, asynchronous to ``clk_core``
============ ============== ========================= ===============================================

``rst_core_n`` and ``hresetn`` are asserted asynchronously and released through a two-stage synchronizer in
their own domain. The modes are ``func`` and ``shift``. In ``shift`` both clock pins run at 20 MHz (50 ns),
``scan_en`` and ``test_mode`` are 1, the clock gates are forced open and ``test_mode`` bypasses the reset
synchronizers. Timing is signed off at ``slow_1p08V_125C`` (setup and hold) and ``fast_1p32V_m40C`` (hold),
with ``typ_1p20V_25C`` for power and clock slew, all with 5% OCV.

The register file lives in ``clk_core``. Each AHB access becomes a request toggle into ``clk_core`` and an
acknowledge toggle back, with ``hreadyout`` low in between. The address and write data are held in the
``hclk`` domain while the request is open, so the core samples them only after the toggle has passed its
synchronizer. The read data is held in the core domain in the same way.

A reset of one domain alone must not leave the two toggles unequal, because the other side would replay or
invent an access. So the handshake flops of both sides are cleared by either reset. The other domain's reset
reaches each side through a synchronizer of its own, on assertion as well as release, and acts as a
synchronous clear. The clear reaches the core side well before a toggle cleared in ``hclk`` can, so a core
write in progress at an ``hresetn`` assertion either completes in that edge or never starts. An access
pending at a core reset ends with ERROR.

A master that drives a transfer in the first cycle after ``hresetn`` is released would otherwise be lost while
our synchronizer still holds the slave in reset. The slave therefore captures every address phase in flops
that the ``hresetn`` port clears directly instead of the synchronized reset, and holds ``hreadyout`` low in the
data phase until it is out of reset. The port keeps them clear, and ``hreadyout`` high, for the whole reset,
as AHB-Lite requires of every slave. Their release needs no synchronizer, because the master drives IDLE
until it is out of reset itself, so both take 0 at the edge of the release. Each reset must be held for 16 ``hclk`` cycles (400 ns, 56 ``clk_core`` cycles), which covers both
synchronizers of both domains and one full handshake.

Pipeline
--------

=================== ====== =============================================================================
Unit                Copies Job
=================== ====== =============================================================================
cluster builder     4      takes one plane's hits, groups touching pixels in ten open groups, writes
                           each kept cluster to its list
cluster list        4      single-port 256x32 SRAM, 32 crossing slots of eight clusters
crossing loader     1      per plane eight staging slots of four clusters and two overflow rows; snoops the
                           list write bus, reads back only what it missed; one issue copy per half of the lanes
pair scheduler      1      once a crossing is loaded on all planes, enumerates the cluster pairs of the six
                           plane pairs, eight per cycle, and may start the next crossing on lane 4
doublet lane        8      y window, two 11x12 multiplications in radix-4 halves, offsets, bin, bank and
                           address
vote crossbar       1      eight lane FIFOs of thirteen items to twelve banks, two round-robin picks per
                           bank, heads of one bin sent as one group, registered credits, end-of-crossing
                           markers
vote queue          24     one queue of eight groups for even and one for odd crossings beside each bank
vote bank           12     read, update and write back one bin per cycle, scrubber, fire decision, stub FIFO
                           of seven items
bank memory         12     two-port 256x16 SRAM, port A reads, port B writes
stub collector      1      drains the bank stub FIFOs crossing by crossing onto the stub port
AHB slave           1      ``hclk`` domain, one handshake per access
register file       1      ``clk_core`` domain, constants, thresholds, counters
=================== ====== =============================================================================

The lane count sets the size and the throughput. Eight lanes are built. Seven would need 3.46 cycles per
crossing before any bank conflict, against the 3.5 available, so eight is the floor.

Lanes run out of step, because a vote that a busy bank refuses waits in its lane FIFO while the other lanes go
on. A bank queue could then hold votes of crossings N and N + 1 interleaved, and a late vote of N would
overwrite the N + 1 word of its bin. So each bank has one queue for even and one for odd crossings. A lane
flags its last item of each crossing (an item without a vote where it has none). Once all eight lanes have
passed crossing N, the crossbar writes marker N into the twelve queues of N's parity, and no lane may pass an
item of crossing N + 2 before then. A bank drains the queue of crossing N up to its marker, passes the marker
into its stub FIFO, and only then turns to the other queue. The collector moves to crossing N + 1 once all
twelve banks have passed marker N.
Each bank picks up to two lane heads per cycle, the first by round robin upwards from its pointer and the
second downwards from just below it, so the two picks need no chain. A picked head takes along every other
head that votes for the same bin in the same crossing, and the group takes one queue entry. The crossbar
compares the eight heads pairwise from their registers, so the grouping runs beside the arbiters and adds
only an AND-OR to the lane pops. The picks use a registered flag per queue for one and for two free
entries, formed a cycle ahead from the queue's count, its returned credits and that cycle's picks and
marker, so the arbiters start from flops. The hold on crossing N + 2 stays out of the arbiters too. A lane
FIFO applies it when it loads a head, and a held head shows no request until it is released. The hold of
a new head is known from registers, because a head that is replaced has been popped and its last flag is in
the head register. The pop itself only opens the clock gate of the head register and steps the read side of
the FIFO, since every item that arrives is written into the FIFO's ring whether the head is free or not.
The pops do not wait for the banks' grants. A head requests a single queue, so its lane is picked exactly
when no other lane of the same bank with room comes before it in that bank's round-robin order, and the
order and the bank compares come from registers. The room flags then reach a lane pop through one AND-OR,
and the banks' grants only feed the outbound registers. A
second pick that falls into the first pick's group still goes
out with a registered repeat flag and counts against the room, and the bank drops it and returns its credit.
That keeps the group compare out of the room flags and out of the queue writes. The credit loop takes four
cycles (outbound register, queue write, pop, credit register). A queue can take both picks of a cycle, and it swaps them once
at its input so that each entry has a single source.

Held heads are released into the picks of the cycle in which marker N is placed, not the cycle after. The
crossbar decides this one cycle ahead from registers. It releases when every lane has passed N or shows a
live last head of N with room in its queue, and every queue of N's parity has three free entries, because
that cycle's picks may still take two. The lane FIFOs then load or resume their held heads as live. In the
next cycle the room flags of those queues leave out one entry for the marker, and the marker is placed
without looking at them. The marker's placement is known late in the cycle, behind the room flags of its
twelve queues, so the release, the hold of a new head and the state of a kept head are each formed for a
placed and for a waiting marker, and the placement only picks one. The lane FIFO decodes the request of its
kept head and of the head it would load beforehand, and the hold, resume and rehold choose between them in
the last gate. The queue writes a marker ahead of the groups that arrive with it, so a released
vote of N + 2 still lands behind marker N. If a last head of N misses its pick after all, the marker waits
and any pick of a released head is cancelled: the lane does not pop, the slot goes out with a cancel flag,
and the bank drops it and returns its credit as it does for a repeat. The lane FIFO then holds that head
again. For example, a crossing that starts on lane 4 puts lanes 4 to 7 one crossing ahead of lanes 0 to 3,
so the next crossing reaches lane 4 one beat after lanes 0 to 3 take their last items of N. Such a head now
goes out in the cycle in which marker N is placed instead of a cycle later.

A queue that is empty when a marker arrives hands it to its bank in the same cycle, and its entry is written
and read at the same edge. A bank that has drained crossing N then turns to the other queue a cycle earlier.

Two protocol models in Murphi check this order and the bank pipeline below at the smallest size where requests
collide (*Protocol models*, in the model notes). They settled these rules, which the RTL follows:

- The last flag rides on a lane's last vote of a crossing. An item without a vote carries it only when the lane
  has no vote left for that crossing.
- The hold on crossing N + 2 applies to every lane item, empty ones too, so the crossings in flight stay
  bounded. That bound is what the 9-bit tag and the 13-bit stub crossing field rely on.
- A marker counts as a pipeline item and takes a stub FIFO entry in the room rule.
- The collector takes nothing more from a bank that has passed the current marker until every bank has.

Releasing held heads in the marker's own cycle keeps the second rule, since the queue writes the marker
ahead of every released vote. Such a cycle is a sequence of the models' moves (the marker placed in every
queue, then the released items passed), so the models stay as they are.

Each counterexample that the models found on a broken variant (one queue per bank, no hold on N + 2, the room
rule without its pipeline term, one forwarding stage, no scrub in marker slots) has a directed case in the
testbench or in the back end's unit bench.

Bank pipeline
-------------

Port A reads the bin at the queue head in cycle 1. The read data is registered beside the macro in cycle 2.
In cycle 3 the forwarding compare, the update and the fire decision run between that register and port B,
which writes the new word at the end of the cycle. The macro has no collision logic, and a read and a write
of one address at the same edge return undefined data. So a vote forwards from the two writes before it, and
the scrubber's reads take the same path. We take it that such a collision corrupts only the read data
and that the write completes. The kit's documentation does not say so, and the forwarding never uses the
corrupted data either way.

A queue entry holds a group of votes for one bin of one crossing, which the bank applies on one read. The
crossbar forms the group from the lane heads of one cycle and sends, for every head, the group that it
would lead:

=============== ==================================================================================
Field           Value
=============== ==================================================================================
first mask      the picked head's own mask
union mask      OR of the masks of all members
votes           number of members, saturating at 7
opposite        a member holds the pair opposite to the first mask (0011 and 1100, for example)
=============== ==================================================================================

The bank applies the group as the first vote, then a second one, then the rest, which is one of the allowed
orders because the vote order within a crossing is free. The word after the group has the old mask OR the
union and the old count plus the votes. The second vote is the opposite pair when the group holds one.
Otherwise it is a member that adds the lowest plane missing from the old mask OR the first mask. Such a
member exists because every other pair shares exactly one plane with the first mask. The stub shows the word
right after the vote that fires. Under the base rule a group that does not fire on its first vote holds a
mask of at most two planes, and then any other mask fires, so the stub is either (old mask OR first mask,
old count + 1) or (that mask OR the second vote's, old count + 2). For example, the heads 0011, 0101 and
1001 for one empty bin, picked at the first of them, give first mask 0011, union 1111, three votes and no
opposite pair. The stub is (0111, 2), which the order 0011, 0101, 1001 gives, and the word keeps (1111, 3).

Because the union keeps every plane, a group never hides the vote that completes four planes, which the
stricter rule of the later revision waits for. Under that rule the bank fires when the old mask OR the
union first holds all four planes. If the first or the second vote completes them the stub count is the old
count + 1 or + 2. Otherwise the first two votes hold three planes, any member with the fourth completes
them, and the stub is (1111, old count + 3). The fire rule module gives the bank the number of group votes
up to the firing one, so the later revision changes that module and sets the stub mask to 1111.

The protocol models take each entry as one vote. A group takes one entry and one credit where its votes
would take several, and it leaves the order of crossings and markers as it is. The group's fire decision is
checked by the back end's unit bench and by the testbench's scoreboard, which accepts exactly the stubs of
some vote order.

A bank word holds a 9-bit crossing tag, the plane mask and a saturating count. A word whose tag is not the
vote's crossing reads as empty, so no bin needs clearing between crossings. The scrubber walks the 256
addresses and writes an empty word where the tag is 64 or more crossings old. A tag would match again after
512 crossings, so a sweep must end within 448. The scrubber takes every marker's slot (a marker needs no read)
and every idle cycle, so a sweep ends within 256 crossings at any load.

A bank issues a read or passes a marker only while the free entries of its stub FIFO exceed the items already
in its pipeline. Without the pipeline term two fires a cycle apart could both see the last free entry. The
stub FIFO holds seven items, six entries of marker flag, address, mask and count and a head register that
the collector reads. The head register forms the bin number as it loads, so the collector's pick starts
from flops.

The collector takes the lowest bank whose head holds a stub of the current crossing, and the crossing's end
once every head shows its marker. The picked stub goes into the output register, or into a skid register
while ``stub_ready`` is low, so ``stub_ready`` reaches only the output stage. The skid register loads the
lowest head in every cycle in which it is empty, since its content matters only once it is full. Its load
enable is then a flop, and the pick across the twelve banks, which sit along the whole height of the die,
drives only data inputs.

The bank memories hold random words at power-up and after scan, and old words after a core reset. After
``rst_core_n`` is released every bank writes an empty word to all 256 addresses through port B, and the hit
ports stay not ready until that is done (256 cycles).

Budgets
-------

Throughput. Six votes per cycle are needed: about 21 doublets per crossing at 3.5 cycles per crossing. With
Poisson cluster counts of mean 1.87 per plane, each of the six plane pairs gives 1.87 x 1.87 = 3.5 doublets on
average. Eight lanes take eight doublets per cycle, and the lanes carry 0.75 of a vote each per cycle on
average. Every lane carries at least one item of each crossing, because its last item of the crossing holds
the last flag, so a crossing takes at least eight lane positions. A crossing starts on lane 0 or, when the
crossing before it ends within lanes 0 to 3 of its final beat, on lane 4 of that beat. For example, a crossing
of 19 doublets that starts on lane 0 fills beats 0 and 1 and lanes 0 to 2 of beat 2, and the next crossing
starts on lane 4 of beat 2. The rounding to whole beats then costs at most half a beat per crossing. On the
workload the lanes need 3.12 beats per crossing, against 3.24 in whole beats. A bank carries half a vote and
about 0.3 markers per cycle. The lane FIFOs give the lanes room to run ahead of a busy bank. The workload run of the
testbench measures the real figure.

Bank queues. The banks are idle most of the time, so the queues are sized by the credit loop and by the
bursts, not by the mean load. An entry that the bank frees reaches the crossbar's room count four cycles after
the grant that filled it, so a queue that drains an entry every cycle needs four entries for the loop alone. A
bank also keeps the next crossing's votes in its other queue until its marker passes, and a track puts six
votes into one bin of one bank. A full queue holds its lane's head, the lane runs out of its credits, and
the whole beat stalls. On the workload run, with the front end of the time, the back end gave:

============================================================ ========= =============
Back end                                                     vote_rate back-end cells
============================================================ ========= =============
groups formed in the queues, two heads per bank, 8 entries   5.38      47,800
lane-head groups, two picks per bank, 4 entries              4.11
lane-head groups, two picks per bank, 6 entries              5.02
lane-head groups, two picks per bank, 8 entries              5.36      33,600
the same without groups                                      4.53
lane-head groups, one pick per queue, 6 entries              4.84
lane-head groups, one pick per queue, 8 entries              5.05      30,200
lane-head groups, one pick per queue, 12 entries             5.08
two picks, 8 entries, stub FIFO 7, 13 credits (built)        5.88      36,500
the same with queues of 6 entries                            5.36
============================================================ ========= =============

With one pick per queue the queues are seldom full, but a head often loses the pick to another head of its
queue, so the second pick is worth 0.3 votes per cycle for about 3,400 cells. Without groups a track's votes
take six entries of one queue and the rate falls to 4.53. The cells are counted per module from a synthesis
that keeps the hierarchy (typical library, buffers and ties left out), which gives 118,700 for the whole
block before these changes.

Stub FIFOs. A bank passes each marker into its stub FIFO, and the collector takes marker N only when every
bank shows it, so a bank that runs ahead of the slowest one keeps a marker per crossing in its FIFO. With
four items a bank two crossings ahead stopped at the room rule, its queues filled, and the lanes waiting
for it used up their credits. The banks were stopped that way in 15% of their cycles on the workload. With
seven items they are stopped in under 1%, and eight items give the same rate.

Lane credits. A lane's credit comes back about eight cycles after the beat that used it when the crossbar
takes its item at once, and every cycle that a head waits for a pick or at the N + 2 rule keeps a credit
away. A lane can pop only one item per cycle and receives one in most cycles, so a wait is made up only in
cycles without a beat. Each lane has thirteen credits, and its FIFO holds thirteen items, a ring of twelve
entries and the head register. Lane FIFOs of 9, 11, 12 and 13 items gave 5.74, 5.84, 5.86 and 5.88 with the
larger stub FIFOs. With the early release, fourteen credits give the same 5.991 as thirteen. An earlier FIFO
held one item more than its credits and returned one credit as the item arrived. Thirteen plain credits do
as well on the same flops, because the scheduler then holds that credit from the start. The scheduler's
credit counter has four bits, so up to fifteen credits fit. The FIFO keeps only the two low bits of an
item's crossing tag.

A back end that pops every lane head in every cycle, with the votes dropped, lets the front end of commit
bdcf5e2 reach 6.041 on the workload. Before the early release the back end reached 5.876 there (97.3%),
and a lane head waited at the N + 2 rule in 13% of lane cycles. With the release and the marker handed
through an empty queue it reaches 5.991 (99.2%), the wait at the N + 2 rule falls to 8% of lane cycles,
and the scheduler waits for credits in 2.4% of the workload's cycles instead of 4.9%. What remains is
mostly heads that lose a pick (3% of lane cycles) and the lanes they keep at the N + 2 rule. The faster
front end of commit c49afc1 reaches 6.099 with every head popped, and the back end 5.998 (98.3%). The run
record *Back-end throughput and crossbar timing* has the counts.

List ports. Each list has one port and 3.5 accesses per crossing. A crossing needs 1.87 cluster writes and
1.87 reads per plane, 3.74 in all, which does not fit. The loader therefore takes clusters off the write bus
whenever a staging slot is loading the crossing being written, and reads back only what it missed. The
loader's reads win the port, so a plane that runs ahead after an overload is held back by its ready until the
loader catches up. The list write bus leaves the builder from registers, so the builder decides a write a
cycle ahead, from the loader's pending reads and the read in flight. A read that becomes pending in that
cycle waits one cycle for the decided write.

Staging window. A slot is held from its first capture to the first beat of its crossing. The builders take
about 2.9 cycles per crossing on the workload and the scheduler about 3.1, and a crossing can start only once
its slowest plane is done, so the window of staged crossings decides how well the bursts of the two sides
even out. With three slots a builder was held for a slot in a fifth of its cycles, and the front end alone
managed 3.70 cycles per crossing. Eight slots keep the builders going, but eight slots of eight clusters
would take 1.6 times the staging flops of the built window. A plane has five or more clusters in about 4% of crossings (Poisson, mean
1.87), so a slot keeps clusters 0 to 3 only. Clusters 4 to 7 have room in one overflow row per crossing
parity, which serves the head crossing and the one behind it. A cluster 4 to 7 written earlier is read back
from the list when its crossing reaches the second place. That usually leaves a crossing's time for the
reads, but a short crossing in between can leave a single cycle, and the scheduler then waits two or three
cycles for the reads, which the measured cycles per crossing include. A
builder holds a write for a crossing eight or more places past the head while the scheduler is busy, so
almost every other cluster is snooped. Its close queue of eight entries, about four crossings of clusters and
ends, lets the group table go on taking words while such a write waits. Read-backs go to the first slot with
clusters missing, in ring order from the head. The loader picks it with a one-hot copy of the head, and each
slot steps its own read counter, so no select by the head's number lies in front of the pending flags.

Latency from a crossing's last hit to its last stub, with no contention and 21 doublets, as planned:

========================================================= =======
Stage                                                     Cycles
========================================================= =======
input register, clustering, list write and capture        4
scheduler and three beats of eight doublets               4
lane (fetch and difference, two multiply stages, bin)     4
lane FIFO, crossbar arbitration, outbound register        3
queue write, read, read register, update                  4
collector and output register                             2
total (limit 24)                                          21
========================================================= =======

The built pipeline is longer in the builder (a close queue and a register in front of the list write bus)
and in the bank (the stub FIFO's head register), and shorter in the lane. The testbench's latency run, on
the reference workload's constants, measures it: 19 to 22 cycles over its crossings.

Contention adds to this, in three places. A plane's group table closes one group a cycle, kept or
dropped, so groups that close together at the end of a plane's crossing wait for each other. A bank applies
one group of votes a cycle, and votes of one bin that reach the bank in different cycles form separate
groups, so bins that share a bank wait for each other. The round-robin pointers that the crossing before
left behind decide the order in which the bank takes them, and so which bin waits, even when that crossing
ended long before. The stub port moves one stub a cycle, so when a crossing's stubs fire close together each
stub after the first adds a cycle. The interface gives the 24 cycles only for crossings without contention
in any of the three places, and no bound for the rest, after a search of lone crossings (run record *Latency
of lone crossings*). The latency run's crossings each carry one track and one noise cluster per plane, 24
doublets, and the testbench holds each of them to 24 cycles, so it does not aim at crowded planes, crowded
banks or several stubs per crossing.

The issue copies. The lanes fetch positions from two issue copies, lanes 0 to 3 from the low copy and lanes 4
to 7 from the high copy. The first beat of a crossing copies the head slot and its overflow row of all four
planes into both copies, and the staging slot is released at that beat. When the crossing starts on lane 4,
only the high copy is written at that beat, since lanes 0 to 3 still fetch the end of the crossing before
it. The low copy takes the crossing from the high copy one edge later. A crossing of eight positions that
starts on lane 4 ends on lane 3 of the next beat, and the crossing after it can then start on lane 4 of that
beat, so the high copy needs the staging output again at the edge where the low copy loads. That costs a
multiplexer of 608 bits in front of the low copy. The scheduler loads the following crossing while the
current one is issued, and loads the one after it in the cycle where the following crossing moves on, so a
short crossing is followed by a start on lane 4 as well. Every lane counts the last flags that it sends,
which gives the crossing tag of its items.

Measured on the workload with nothing voting (every doublet outside the y window), cycles per crossing of the
front end alone:

=================================================================== =======
Front end                                                           Cycles
=================================================================== =======
three slots of eight clusters, whole beats                          3.70
four slots of eight clusters, whole beats                           3.59
eight slots of eight clusters, whole beats                          3.37
eight slots of four clusters and two overflow rows, whole beats     3.46
four slots of four clusters, start on lane 4                        3.58
eight slots of four clusters, start on lane 4                       3.35
the same, measured again before the changes below                   3.39
registered list write bus, lane-4 starts back to back               3.41
an empty crossing in one builder cycle                              3.36
close queue of four entries instead of two                          3.32
close queue of eight entries (built)                                3.29
=================================================================== =======

The front end alone is limited by the coupling of its two halves. On the front-end unit bench's copy of
the workload, each builder takes 2.79 hit words per crossing (one a cycle, the input rate) and about 0.25
cycles more for words that leave two or more groups behind, for crossing ends and for the list port, and
the scheduler issues 3.12 beats per crossing, against 3.09 with starts on lane 0 or 4 and 2.93 if every
lane position were used. A builder is held about a third of a cycle per crossing because it is eight
crossings ahead, and with a close queue of two entries the scheduler waited 0.24 cycles per crossing for a
crossing that a slower plane had not finished. Each such wait costs about three cycles, since a crossing's
end passes the registered write bus and the staging buffer, and the scheduler loads the crossing one edge
after it is complete. The queue of four entries brings the wait to about 0.2 cycles per crossing. Six and
eight entries would give 3.31 and 3.29 for about 550 and 1,100 more cells. Starts on any lane would need a
second 24-way fetch in every lane (about 4,800 cells).

Front-end size. A synthesis that keeps the hierarchy (typical library, buffers and ties left out) gives the
front end's units these sizes:

=============================== ====== ============ ===========
Unit                            Copies Cells each   Flops each
=============================== ====== ============ ===========
cluster builder                 4      3,618        1,014
staging buffer                  4      2,680        1,081
crossing loader (issue copies)  1      1,829        1,217
pair scheduler                  1      4,436        631
doublet lane                    8      2,710        269
=============================== ====== ============ ===========

A lane's four partial products take 956 of its cells, and the rest is mostly the 24-way position fetches
(by a one-hot plane from the scheduler and a three-bit index), the six-way constant and offset selects and
the sums. A staging buffer is mostly its 760
position flops, the cluster counts of the 32 list slots and the slot bookkeeping. The loader's count
includes the 608 multiplexers in front of the low issue copy. Each position entry and each list count has
its own clock gate (the 73 gates of a staging buffer are not in its count), and so have the scheduler's beat
and next-crossing registers, each lane's command registers and the builder's list write bus. Against the
RTL of commit c283886 the front end's units grew by 2,139 cells, 388 of them flops, and the builder's charge
flags and longer close queue, the lanes' offset registers and the one-hot plane selects then added 216
more, with 788 more flops (the lanes' fetch got smaller). The staging buffers' read pick, the lanes'
differences in two halves and a second copy of each command's cluster indices added 296 cells (80 flops).
The x difference now registers both upper halves with the lower half's borrow and selects behind the
register, at the start of the product stage, so the fetch stage ends in five-bit differences. That costs
seven flops a lane.

SRAM timing. At the slow corner a read takes 5.07 to 5.44 ns from clock to data, up to 5.71 ns with the 5%
derate. With 0.21 ns of uncertainty and about 0.1 ns of flop setup, that leaves about 1.1 ns in the 7.13 ns
period for wire and clock skew, so every read port is captured by a register within about 50 um of its pins,
with no logic in between. The SRAM inputs need 0.85 ns (banks) to 0.91 ns (lists) of hold at the slow corner at
the fastest slews, about 1.0 ns at a 0.19 ns clock slew, and 0.34 ns at the fast corner, on about 600 pins. The
hold repair meets that with delay cells, since those input paths have over 4 ns of setup slack. The SRAMs' fast
Liberty is characterized at -55 C and the cells' at -40 C, so fast-corner SRAM figures are estimates.

Clock. The tree has at most 3.0 ns of insertion and 0.6 ns of skew at every corner, counted over every
register and SRAM clock pin. ``clk_core`` enters at the middle of the south edge, and a trunk takes it to the
die centre before the tree fans out. The SRAM clock pins may arrive up to 0.3 ns before the registers, inside
the skew limit.

Floorplan
---------

The macros take 888,190 um2: twelve bank memories of 419.95 x 136.97 um and four lists of 416.64 x 118.78 um.
The first estimate of the logic, 32,000 cells with scan flops, was about 670,000 um2, the third staging slot
adds about 68,000, and tree, repair and hold cells add about 15%. At 52% utilization (cells and macros over
the core) the core is then about 3.34 mm2, 2,240 x 1,490 um at 3:2.

The first synthesis of the full RTL gave far more: about 110,000 logic cells and 1.89 mm2 with scan flops.
The placed design of run p5 held 2.449 mm2 of cells, with the placement buffers and one tie cell for each
register without a reset. With 8% more for the clock tree and hold repair the core becomes

.. code-block:: text

   (2.449 x 1.08 + 0.888) mm2 / 0.52 = 6.79 mm2, 3,196.32 x 2,131.92 um at 3:2

which the floorplan used until the first full pass. That pass (run r7) routed 3.459 mm2 of standard cells,
with the tree, repair and hold cells, beside the SRAMs, 54.51% of the core of 7.975 mm2 that the floorplan had
reached by then. The outline now comes from that routed design:

.. code-block:: text

   (3.459 + 0.888) mm2 / 0.5176 = 8.399 mm2: core 3,549.60 x 2,366.28 um (7,395 sites by 626 rows), 3:2
   die 3,569.76 x 2,388.96 um = 8.528 mm2

It leaves about a quarter of a point below the 52% for the cells that the next pass adds or removes. Run r9,
the first pass on this outline, routed 50.61% by our check, with the smaller netlist of the later synthesis
recipe.

Data flows from west to east. The four lists stand at the west edge in two pairs, pin edge facing pin edge
across a channel that holds the two builders and the read registers. The hit pins of each plane sit at the
mouth of its channel. The former (loader, scheduler and lanes) fills the middle, with the crossbar's outbound
registers on its east side. The twelve banks stand in two columns of six in the east, rows paired pin edge to
pin edge across three horizontal channels, and each channel holds the queues and bank logic of its four banks.
The collector is a strip at the east edge fed by the channels' east ends, with the stub pins beside it. The
AHB slave and the register file sit at the south edge below the former, with the bus, clock and scan pins.

The SRAM pins are all on one long edge on Metal2, and Metal1 to Metal4 are blocked over the macros, so a
channel carries pin escape as well as logic. Signals use Metal1 to Metal5. The supply grid is Metal1 rails,
Metal5 horizontal straps and TopMetal1 vertical straps, and the TopMetal1 straps are the block's supply pins.
The Metal5 straps cross each SRAM's Metal4 supply pins. There is no TopMetal2 in the block. The static drop
is at most 2% on each rail.

Scan and clock gating
---------------------

Scan uses muxed scan flops (``sg13g2_sdfrbp_1``) in eight chains. No chain mixes clocks, and none ends on a
synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on
``scan_en`` or ``test_mode``. Synchronizers, clock gates and SRAMs are each behind a wrapper. Leaving test mode
takes a reset of both domains, because scan leaves every register and memory in an unknown state.

The four-plane ECO
------------------

Physics coordination is expected to approve a stricter stub rule after netlist freeze: a bank then fires only
when the mask first holds all four planes. The base revision ships without it, and the ECO revision adds it
as ``CONTROL.FOUR_PLANES`` (interface document, section "Four-plane rule"). The change touches one flop, the
register decode and read mux, and the fire decision of the twelve banks. Each fire decision is a small piece
of logic in its bank's channel, and the floorplan leaves room beside the register file and in the bank
channels for it.

The ECO is a script on the signed-off base's routed database, not a new run of the flow. The frozen RTL,
constraints and flow stay as they are, so that make still rebuilds the base, and the RTL change is a patch
that make applies to a copy. The patched RTL is synthesized with the base's recipe, and equivalence proves the
ECO's routed netlist against that synthesis. Its targets:

=========================================== ==========================================================
Target                                      Limit
=========================================== ==========================================================
instances added or moved                    200 at most, counted against the base's final database
macros, pins, pin order, outline            unchanged
power grid and clock tree                   unchanged, but for the new flop as a sink of its leaf
the new flop's clock                        an existing ``clk_core`` leaf, whose fanout stays within the
                                            kit's limit of 8 with it
the new flop's scan                         in an existing chain, which gets one register longer
timing, layout and electrical limits        those of the base, at every corner and mode
=========================================== ==========================================================

Synthesis maps the bank logic flat, so the nets that the change needs are found by their function. The
script simulates each bank's update stage from its registers and matches the old mask, the first mask, the
written mask, the group's three-plane and opposite flags, the push of the stub FIFO and the base's stub
count. Where the bit is set and the first mask lacks a plane, the group's three-plane flag is cleared and its
opposite flag set. The base's mask select then takes the second mask, which is 1111 with the opposite pair,
and its count adds two votes. A group whose first mask holds two planes without the opposite pair completes
four planes on its third vote, so an increment adds one more. The push takes the written mask with four
planes where the old mask lacked one. That is 15 cells in each bank, and five in the register file.
