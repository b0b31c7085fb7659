Placement after the throughput and timing changes
=================================================

.. image:: place_r4.png

Runs p3 and p4 went through ``make place`` on the floorplan of p2 (core 3,098.40 x 2,063.88 um). p3
took the RTL after the front-end throughput changes (scheduler without its size stage, four-stage
lanes, close queues in the builders) and the back end's vote pairs. p4 added the timing changes of
the builder (pixel copies per pair of groups, flat priority trees, registered drop pulses), the
staging buffer (no ``head_slot`` in the list read request) and the lanes (constant multipliers
selected a stage early), at commit 6f85f01. p4 ran as its own flow variant (``FLOW_VARIANT=r4``) on
7 threads while p3 finished. Timing is read as in p2: slow corner for setup, fast for hold, ideal
clocks, placement parasitics, 5% derates and the flow SDC's uncertainty, before any timing repair.

================================ ============== ==============
item                             p3             p4
================================ ============== ==============
logic cells in synthesis         not recorded   115,398
registers                        not recorded   16,922
cells and SRAMs over the core    not recorded   47.8%
worst setup slack, clk_core      -2.716 ns      -2.631 ns
failing clk_core endpoints       5,395          4,805
total negative slack, clk_core   -7,189 ns      -2,369 ns
worst hold slack (ideal clocks)  -0.426 ns      -0.447 ns
global placement                 --             780 s
================================ ============== ==============

From the p4 timing report::

   clk_core setup:   4805 endpoints fail, TNS -2369.290 ns
   hclk     setup:      4 endpoints fail, TNS -3.362 ns
   wns max -2.631

Failing endpoints of p4 by unit (setup, slow corner):

=================================================== ========= =========== ===========
endpoints                                           count     worst (ns)  TNS (ns)
=================================================== ========= =========== ===========
scheduler ``final_beat``                            6         -2.96       -17.5
scheduler ``pair_end``                              34        -2.66       -41.9
cluster builders (group table, close queue)         4,054     -2.17       -2,797.7
``scan_out`` ports (hclk)                           4         -1.93       -3.4
scheduler ``command_upper`` and ``command_lower``   48        -1.84       -64.6
crossbar lane FIFOs                                 386       -1.23       -210.5
unnamed registers (``_466181_`` and others)         about 20  -1.36       about -15
``scan_en`` bounds into the staging slots           92        -0.65       -25.3
loader, banks, register file counters               110       -0.62       -31.3
=================================================== ========= =========== ===========

The slack that the report prints first (-2.96 ns in this table, against -2.631 ns in the flow's
own report) comes from a later read of the same database with the kit's RC settings in a session of
our own; both show the same paths.

Diagnosis
---------

The worst builder path now starts at a group's last column, goes through the closing decision (about
fourteen gates), the selection of the closing group with a fanout of eight, and then a ripple adder
that forms the x or y sum of the cluster in front of the close queue: 8.73 ns against 6.55. The
pixel copies of p4 took the buffer tree off the adjacency compares, which is why the total negative
slack fell to a third, but this path has no fanout to remove: the sum has to move one register
later. In the scheduler the issue stage, which now loads a crossing straight from the staging slots,
computes the pair sizes, their prefix sums and the final beat in the same cycle as it compares the
beat counter, 9.5 ns against 6.5. Those values depend only on the crossing's cluster counts and can
be registered a cycle earlier. The crossbar's lane FIFOs still miss by 1.2 ns on the arbitration
path. The ``scan_en`` and ``scan_out`` misses are port buffers and the stitched chain's output gates,
which the repair after the clock tree sizes.

What was not run: timing repair, the clock tree, routing. The worst slack stays far from the -0.36 ns
that the trial netlist aims at, so the RTL changes above come first.
