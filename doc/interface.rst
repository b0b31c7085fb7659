Oviedo-TSB interface
====================

Oviedo-TSB takes the hits of four pixel planes, builds clusters, pairs clusters across every pair of
planes, and lets each pair vote for a (slope, intercept) bin. A bin that collects votes from three planes
in one bunch crossing sends a stub on the east port. This document gives everything that can be seen at
the ports and in the registers, with enough detail to predict every stub word from the hits and the
register settings. The plan document covers how the block is built.

Ports
-----

All hit and stub ports are timed on ``clk_core``. The AHB-Lite ports are timed on ``hclk``.

================= ===== ====== ============================================================
Port              Dir   Width  Description
================= ===== ====== ============================================================
``clk_core``      in    1      core clock, 140.28 MHz (7.13 ns)
``rst_core_n``    in    1      core reset, active low, asynchronous assertion
``hclk``          in    1      AHB-Lite clock, 40 MHz, asynchronous to ``clk_core``
``hresetn``       in    1      AHB-Lite reset, active low, asynchronous assertion
``hitN_valid``    in    1      plane N hit word valid (N = 0 to 3)
``hitN_data``     in    24     plane N hit word
``hitN_ready``    out   1      plane N hit word accepted when high together with valid
``stub_valid``    out   1      stub word valid
``stub_data``     out   32     stub word
``stub_ready``    in    1      stub word taken when high together with valid
``hsel``          in    1      AHB-Lite slave select
``haddr``         in    12     AHB-Lite byte address
``htrans``        in    2      AHB-Lite transfer type
``hwrite``        in    1      AHB-Lite write
``hsize``         in    3      AHB-Lite transfer size
``hwdata``        in    32     AHB-Lite write data
``hready``        in    1      AHB-Lite bus ready
``hreadyout``     out   1      AHB-Lite slave ready
``hresp``         out   1      AHB-Lite response (1 is ERROR)
``hrdata``        out   32     AHB-Lite read data
``scan_en``       in    1      scan shift enable, 0 in functional operation
``test_mode``     in    1      test mode, 0 in functional operation
``scan_in``       in    8      scan chain inputs
``scan_out``      out   8      scan chain outputs, 0 while ``scan_en`` is 0
================= ===== ====== ============================================================

Both streams use the usual valid/ready rule. A word moves at a rising edge of ``clk_core`` where valid and
ready are both 1. Once the sender raises valid it holds valid and the word until the word moves. The
block never makes a ready depend on the valid of the same port within a cycle, and it holds
``stub_valid`` and ``stub_data`` while ``stub_ready`` is low.

Functional operation needs ``scan_en`` and ``test_mode`` at 0. Leaving test mode needs a reset of both
domains, because scan leaves every register and memory in an unknown state.

Hit stream
----------

Each plane sends its bunch crossings in order. A crossing is a run of hit words that ends with exactly one
word that has the last flag set. Within a crossing the pixels are sorted by column, then by row, both
ascending. A crossing with no pixel is a single trailer word with both the last and the empty flag set.

===== ======== ===============================================================
Bits  Field    Meaning
===== ======== ===============================================================
23    last     last word of the crossing
22    empty    the word carries no pixel
21:18 charge   pixel charge, 0 to 15
17:9  column   pixel column, 0 to 319
8:1   row      pixel row, 0 to 191
0     spare    ignored
===== ======== ===============================================================

A word with the empty flag set and the last flag clear carries nothing and is dropped. A word with the last
flag set and the empty flag clear is the crossing's last pixel. Columns above 319 and rows above 191 are
outside the sensor and give undefined clusters. Pixels out of order also give undefined clusters, but
never stop the block.

Crossings are numbered from 0 after each release of ``rst_core_n``, separately on each plane. Crossing N of
plane 0 is paired with crossing N of the other planes. The receiver that feeds the hit ports is reset
together with this block. After the reset it must drop every word it had offered or held, and start all
four planes at the first word of one and the same crossing. A receiver that resumes each plane where it
stopped would pair crossings of different bunch crossings, and nothing in the stream can detect that.

Each plane may run up to 32 crossings ahead of the slowest plane. Beyond that its ``hitN_ready`` stays low
until the others catch up. No word is ever lost by back pressure. The 32 crossings are a bound, not
buffering that a receiver can count on. While the pair scheduler is busy, a plane whose next cluster
belongs to a crossing eight or more past the scheduler's oldest one holds that cluster until the
scheduler idles or a staging slot frees, so its ``hitN_ready`` can drop with a lead of only eight to
eleven crossings. A crossing end is held in the same way.

A cluster that the builder drops, below ``THRESHOLD`` or past the eighth of its crossing, is not written to
the list and never needs a list cycle of its own. Only kept clusters and crossing ends are held, by the
staging window above or while the loader reads clusters of that plane back from its list (counted in
``READ_COUNT``), and a dropped cluster waits only behind such a held one of its own plane. So a plane takes
the words of a crossing whose clusters are all dropped at the pace of its group table, as long as that
crossing is at most eight past the scheduler's oldest one. At exactly eight past, its words are still taken
at that pace and its end waits in the window, which holds the next crossing's words. While such a word is
offered, ``hitN_ready`` is
low for at most 10 cycles in a row, because the table closes one group a cycle and a pixel can leave ten
open groups behind. ``HOLD_HITS`` and a read-back of that plane's list are the exceptions. The scheduler's
oldest crossing is the oldest one whose doublets it has not started. A stub of crossing N leaves only after
N has started, so once one has left, the rule holds for every crossing up to N + 9.

Clusters
--------

Each plane builds its clusters on its own. A cluster is a group of pixels that touch at an edge or a
corner, found by the following streaming rule, which the reference model follows exactly.

The builder holds up to ten open groups (entries 0 to 9). Each open group keeps its column range, its row
range, its size (saturating at 15), its charge sum (saturating at 255), and the span of rows (lowest and
highest) that it holds in its last column and, if it has one, in the column before that. For each pixel at
(column c, row r) in arrival order:

1. Every open group whose last column is below c - 1 closes, in ascending entry order.
2. The pixel is adjacent to an open group if the group's last column is c and r is at most one above the
   top of its span in column c, or if r lies within one row of the group's span in column c - 1.
3. The pixel joins the adjacent group with the lowest entry number. Open groups are never merged with each
   other, so a pixel that touches two open groups joins only the lower entry.
4. A pixel that touches no group opens the free entry with the lowest number. If all ten entries are open,
   the pixel is dropped and counted in the plane's ``OVERFLOW`` register (hits field).

After the crossing's last word every group still open closes, in ascending entry order.

A group that closes becomes a cluster word. If its charge sum is below the plane's ``THRESHOLD`` it is
dropped and not counted. Otherwise, if the crossing already holds eight clusters of that plane, it is dropped
and counted in the plane's ``OVERFLOW`` register (clusters field). Otherwise it is kept.

========= ====== ===============================================================
Field     Bits   Value
========= ====== ===============================================================
x         10     lowest plus highest column (half pixels), 0 to 638
y         9      lowest plus highest row (half pixels), 0 to 382
size      4      number of pixels, saturating at 15
charge    8      sum of pixel charges, saturating at 255
========= ====== ===============================================================

Two examples. Pixels (10, 0), (10, 2), ..., (10, 16) open entries 0 to 8, each with a span of one row in
column 10. Pixels (11, 1), (11, 3), ..., (11, 15) then join the lowest entry whose column 10 span they
touch: (11, 1) joins entry 0, (11, 3) joins entry 1, and so on. The result is nine clusters, where a full
connected-component rule gives one. A U-shaped cluster whose two arms open two entries stays two clusters
in the same way. Both cases are rare at the planned occupancy and are accepted.

Doublets
--------

For every crossing, every plane pair k and every kept cluster a of the lower plane p with every kept cluster
b of the upper plane q forms one doublet. The pairs are numbered in this order:

===== ===== ===== ===========
Pair  p     q     mask
===== ===== ===== ===========
0     0     1     0011
1     0     2     0101
2     0     3     1001
3     1     2     0110
4     1     3     1010
5     2     3     1100
===== ===== ===== ===========

With signed integer arithmetic and ``>>>`` as a shift that rounds towards minus infinity:

.. code-block:: text

   dx        = x_b - x_a
   dy        = y_b - y_a
   slope     = dx * SLOPE_K[k] + SLOPE_OFFSET[k]
   intercept = x_a * 1024 + dx * ICPT_K[k] + ICPT_OFFSET[k]
   sbin      = slope >>> 10
   ibin      = intercept >>> 13
   bin       = sbin * 64 + ibin

The doublet casts one vote for ``bin`` when ``YWIN_LO[k] <= dy <= YWIN_HI[k]``, ``0 <= sbin <= 47`` and
``0 <= ibin <= 63``. Otherwise it casts none. ``SLOPE_K`` and ``ICPT_K`` are 12-bit and the offsets 24-bit
two's complement values, and every intermediate result fits 25 bits, so no sum wraps. The bin lies in 0 to
3,071. Its bank is ``bin mod 12`` and its address in the bank is ``bin div 12``.

Votes and stubs
---------------

Every bin starts each crossing empty, with no plane and a count of 0. The votes of one crossing are applied
to their bins one at a time, in an order that the block chooses. Each vote ORs its mask into the bin's plane
mask and adds one to its count, which saturates at 7. A bin fires once, on the vote where its mask first
holds three or more planes: the plane count after the vote is three or more and before it was less than
three. A mask that jumps from two planes to four fires too.

The stub carries the bin's mask and count right after the firing vote. Because the vote order is free,
a track's stub can carry three or four planes and a count of two or more, depending on which votes came
first. Any (mask, count) that some order of that crossing's votes for the bin produces is correct.

===== ======== ====== ================================================
Bits  Field    Width  Meaning
===== ======== ====== ================================================
31:19 crossing 13     crossing number modulo 8,192
18:7  bin      12     bin, 0 to 3,071
6:3   mask     4      plane mask after the firing vote (bit N is plane N)
2:0   count    3      votes after the firing vote, saturating at 7
===== ======== ====== ================================================

Stubs leave in crossing order: every stub of crossing N leaves before any stub of crossing N + 1. Within a
crossing the order is free. A crossing with no fired bin sends nothing.

A bin's word keeps a 9-bit crossing tag, so a word left from crossing N would match again at crossing
N + 512. A scrubber clears every word at least 64 crossings old within 256 crossings at any load, so this
never shows at the ports. It is tested by a run that keeps one bank busy for more than 512 crossings.

Registers
---------

The slave decodes ``haddr[11:0]``. Every register is 32 bits wide. Bits not listed read 0 and ignore
writes. The register file sits in the ``clk_core`` domain and is cleared by ``rst_core_n``: after a core reset
every register holds its reset value again and software must program the constants again.

======== ==================== ===== ============ ==============================================
Address  Name                 Type  Reset        Fields
======== ==================== ===== ============ ==============================================
0x000    ID                   RO    0x5453_4201  block identifier and revision
0x004    CONTROL              RW    0x0000_0000  bit 1 ``HOLD_HITS``, bit 0 ``FOUR_PLANES`` (ECO revision)
0x008    STATUS               RO    see below    bit 0 ``CLEAR_DONE``
0x010    THRESHOLD0           RW    0x0000_0000  [7:0] charge threshold of plane 0
0x014    THRESHOLD1           RW    0x0000_0000  plane 1
0x018    THRESHOLD2           RW    0x0000_0000  plane 2
0x01C    THRESHOLD3           RW    0x0000_0000  plane 3
0x020    OVERFLOW0            RC    0x0000_0000  [15:0] clusters dropped, [31:16] hits dropped, plane 0
0x024    OVERFLOW1            RC    0x0000_0000  plane 1
0x028    OVERFLOW2            RC    0x0000_0000  plane 2
0x02C    OVERFLOW3            RC    0x0000_0000  plane 3
0x030    STUB_COUNT           RC    0x0000_0000  stubs sent, wraps at 2^32
0x034    CROSSING_COUNT       RC    0x0000_0000  crossings finished by the stub collector, wraps
0x038    SNOOP_COUNT          RC    0x0000_0000  clusters the loader took off the list write bus
0x03C    READ_COUNT           RC    0x0000_0000  clusters the loader read back from a list
0x100    SLOPE_K0             RW    0x0000_0000  [11:0] slope constant of pair 0
0x104    SLOPE_OFFSET0        RW    0x0000_0000  [23:0] slope offset of pair 0
0x108    ICPT_K0              RW    0x0000_0000  [11:0] intercept constant of pair 0
0x10C    ICPT_OFFSET0         RW    0x0000_0000  [23:0] intercept offset of pair 0
0x110    YWINDOW0             RW    0x01FF_0200  [9:0] ``YWIN_LO``, [25:16] ``YWIN_HI`` of pair 0
0x120    pairs 1 to 5         RW    as pair 0    the five registers above for pair k at 0x100 + 0x20 * k,
                                                 up to pair 5 at 0x1A0 to 0x1B0
======== ==================== ===== ============ ==============================================

RC registers count up and are cleared by a write of any value. ``STUB_COUNT`` counts a stub in the core
cycle after it leaves. ``SNOOP_COUNT`` and ``READ_COUNT`` add up the kept
clusters of all four planes, so on a steady workload they add up to the clusters that reach the doublet former. The two fields of ``OVERFLOW`` saturate at
0xFFFF. ``STATUS.CLEAR_DONE`` is 0 from a core reset until the bank memories have been cleared, then 1. While
``CONTROL.HOLD_HITS`` is 1 every ``hitN_ready`` is low. The signed fields are two's complement, so the reset
value of ``YWINDOW`` is a window from -512 to 511 that passes every doublet.

Four-plane rule
~~~~~~~~~~~~~~~

The block is delivered in two revisions with the same ports. The base revision fires a bin on three planes,
as above. The ECO revision adds ``CONTROL.FOUR_PLANES`` (bit 0). It is cleared by ``rst_core_n`` like every
other register, and ``hresetn`` alone leaves it as it is. While it is 0 the ECO revision sends exactly the
stubs of the base revision. In the base revision bit 0 reads 0 and ignores writes, so software tells the
revisions apart by writing 1 to it and reading it back.

While ``FOUR_PLANES`` is 1, a bank fires a bin when the bin's mask first holds all four planes. The stub's mask
is then 1111 and its count is the number of votes after the firing vote, saturating at 7. For a group of votes
that a bank applies at once (see the plan), the firing vote is the first vote when the old mask and the first
mask hold all four planes, and the second when they hold three, or when the group holds the opposite pair of
the first mask. Otherwise it is the third. For example, the heads 0011, 0101 and 1001 for one empty bin,
picked at the first of them, give the stub (1111, 3), where the base rule gives (0111, 2). The heads 0011
and 1100 give (1111, 2). Votes 0011 and 0101 for a bin in one cycle and 1001 in a later one give no stub
for the first two (mask 0111) and (1111, 3) for the third.

A write of ``FOUR_PLANES`` takes effect at one edge of ``clk_core``, as every register write does, and each
vote that a bank applies after that edge follows the new rule. Votes reach the banks several cycles after
their hits, so a crossing in flight at the write can be judged by both rules, bin by bin: the votes of a bin
that a bank applied before the edge under the old rule, the rest under the new. So, in that crossing only:

- a bin that fired on three planes under the base rule fires again, with mask 1111, when its fourth plane
  arrives after ``FOUR_PLANES`` is set;
- a bin that holds three planes under the four-plane rule without a stub does not fire in that crossing
  once ``FOUR_PLANES`` is cleared, when its fourth plane arrives, since its mask already holds three.

Every crossing that ``CROSSING_COUNT`` has counted before the write is judged by the old rule alone, and every
crossing whose first hit word on every plane moves after the write's OKAY by the new rule alone. To change the
rule on a crossing boundary, the hit sources pause after the end word of the same crossing on every plane,
software waits until ``CROSSING_COUNT`` has counted that crossing, writes ``CONTROL``, and the sources go on.
``HOLD_HITS`` can hold the streams while this is done, as long as it is set between crossings.

AHB-Lite behaviour
------------------

The slave takes a transfer in the usual AHB-Lite way, when ``hsel``, ``hready`` and ``htrans[1]`` are 1 at a
rising edge of ``hclk``. IDLE and BUSY transfers get a zero-wait OKAY. ``hburst``, ``hprot`` and ``hmastlock``
are not connected. A burst is served as single transfers.

A valid transfer to a listed register with ``hsize`` = 2 (word) and ``haddr[1:0]`` = 0 is carried into the
``clk_core`` domain and back. The slave holds ``hreadyout`` low for the wait states that this takes, and then
gives OKAY with the read data. The write takes effect at one edge of ``clk_core``, with all its bits together.

==================================================== ===========
Served transfer, both clocks at their rated rates    Wait states
==================================================== ===========
any                                                  5 to 7
address phase on the first edge after the release    6 to 8
of ``hresetn``
==================================================== ===========

The upper figures allow each synchronizer on the way to take its input one edge late. With every
synchronizer taking it at the first edge, as in simulation, the most are 6 and 7.

The slave answers with the two-cycle ERROR response (``hresp`` high with ``hreadyout`` low, then both high) to a
transfer to an address that is not listed, with another ``hsize``, or not aligned, and to every transfer while
the core is in reset. Such a transfer changes nothing. A write to ID or STATUS is ignored with OKAY.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own domain. Each must be
held low for at least 16 cycles of ``hclk`` (400 ns), with both clocks running, which covers the synchronizers
of both domains and the handshake between them.

========================== ==================================================================
Event                      What the block does
========================== ==================================================================
``rst_core_n`` alone       Clears all core logic and the register file. ``hitN_ready`` and
                           ``stub_valid`` go low at once. Crossing numbers restart at 0. The
                           slave answers every access with ERROR from the assertion until the
                           core is out of reset, and an access waiting for the core at the
                           assertion ends with ERROR. An access that the core had already served
                           before the assertion may still end with OKAY up to three ``hclk``
                           cycles later; a write is then cleared by the reset like every other
                           register. Every access whose address phase falls on the fourth
                           ``hclk`` edge after the release or later is served. After the release
                           every bank memory is cleared (256 cycles). ``hitN_ready`` rises and
                           ``CLEAR_DONE`` reads 1 at the 259th ``clk_core`` edge after the
                           release, or the 260th where the synchronizer takes it one edge late.
``hresetn`` alone          Clears the slave and the handshake flops of both domains.
                           ``hreadyout`` is high and ``hresp`` low from the assertion until the
                           release. The register file and all core traffic go on. A register
                           write that the core is taking at the assertion is applied whole or
                           not at all.
both                       As both rows above.
========================== ==================================================================

A transfer whose address phase falls on the first or second ``hclk`` edge after ``hresetn`` is released is
not lost: the slave holds ``hreadyout`` low in its data phase until it is out of reset, and then serves the
transfer as usual.

Where requests meet
-------------------

================================================ ===================================================
Case                                             Outcome
================================================ ===================================================
two votes to one bin in consecutive cycles       both apply, as if one after the other
a vote and a scrub of one address                the vote sees the word as if no scrub had happened
a ninth kept cluster of a plane in a crossing    dropped and counted in ``OVERFLOW`` (clusters)
a pixel that finds ten open groups               dropped and counted in ``OVERFLOW`` (hits)
a plane 32 crossings ahead (full list)           ``hitN_ready`` low until a slot frees; nothing lost
several stubs of one crossing                    any order among them
stubs of different crossings                     crossing order
an AHB write to a constant or a ``THRESHOLD``    new value from one ``clk_core`` edge; each doublet
while crossings run                              and each cluster of a crossing in flight uses the
                                                 old or the new value
an RC register write and a count in one cycle    the write wins and the count is lost
``HOLD_HITS`` set in the middle of a crossing    ready falls between words; nothing is lost
``FOUR_PLANES`` changed while crossings run      each bin of a crossing in flight follows the old rule
                                                 up to some vote and the new one after it (Four-plane
                                                 rule above); earlier and later crossings one rule each
================================================ ===================================================

Software is expected to program the constants after a core reset and before the first hit.

Performance
-----------

The block sustains six votes per ``clk_core`` cycle on the reference workload, with every hit port offered a
word in every cycle. The workload's constants refer the slope to one plane spacing in slope bins of 8 half
pixels, and the intercept to z = 1.5, between planes 1 and 2, in bins of 8 half pixels from x = 64 (the planes
lie at z = 0 to 3):

===== ======== ============== ======= ============= ===================
Pair  SLOPE_K  SLOPE_OFFSET   ICPT_K  ICPT_OFFSET   YWINDOW
===== ======== ============== ======= ============= ===================
0     128      25,088         1,536   -65,536       -300 to 300
1     64       25,088         768     -65,536       -300 to 300
2     43       25,088         512     -65,536       -300 to 300
3     128      25,088         512     -65,536       -300 to 300
4     64       25,088         256     -65,536       -300 to 300
5     128      25,088         -512    -65,536       -300 to 300
===== ======== ============== ======= ============= ===================

Every ``THRESHOLD`` is 2. The hits of a crossing are:

========== ====================================================================================
Part       Content
========== ====================================================================================
tracks     Poisson, mean 0.35 a crossing. A straight track has one single-pixel cluster on each
           plane, a column step of 0, 4, 8 or 12 either way from plane to plane, all four pixels in
           columns 96 to 223, a first row from 3 to 188 and a row step of -1, 0 or 1, and one charge
           from 4 to 15
noise      Poisson, mean 1.52 clusters a plane, in columns 96 to 223 and any row. One pixel (70%),
           two in a column (15%), three (10%) or a square of four (5%), each pixel's charge from 2
           to 15
========== ====================================================================================

Every other choice is uniform over its range. That gives 1.87 clusters per plane and crossing and about 22
doublets. The rate depends on how the constants spread a crossing's votes over the twelve banks, because each
bank applies one bin a cycle and the bank is the bin mod 12 (a slope row holds 64 bins, so bins one slope
row apart are four banks apart). On the same hits, an intercept referred to one of the planes gave 5.0 to 5.4 votes per cycle in
the bench's workload run (run record *Reference workload constants*), so constants for six refer it
between planes, as above.

The latency from the edge where a crossing's last hit word moves to the edge where its last stub moves is at
most 24 cycles for a crossing of up to 21 doublets under the reference workload's constants that sends one
stub, votes for at most one bin in each bank and opens at most three groups on each plane, when only that
crossing is in flight and ``stub_ready`` is high, whatever crossing came before. Other crossings have no
stated bound. Each plane closes one group a cycle, each bank applies one set of votes a cycle (the votes for
one bin that reach it in the same cycle), and the stub port moves one stub a cycle, so more groups on a
plane, bins that share a bank and further stubs each lengthen the latency.
