Placement of the RTL with vote groups and the eight-slot window
===============================================================

.. image:: place_p7.png

Run p7 went through ``make place check-floorplan`` on 6 threads with the RTL of commit 2745b05 and a core
of 3,458.88 x 2,305.80 um (the floorplan of commit 62e8df7). Against p6, the RTL has the vote groups in
the bank queues with eight entries a queue, lane FIFOs of nine items with early credit return, the
eight-slot staging window with overflow rows and two issue copies, a crossing that starts on lane 4 of
the beat before, and the rebuilt cluster builder. Timing is read as before: slow corner for setup, fast
for hold, ideal clocks, placement parasitics, 5% derates, no timing repair.

We ran it to size the core. On the p6 core the new RTL would have taken about 57%, over the 52% of the
specification, so the core was derived again from the cell area of this run's global placement and
from the growth that routing showed in run r1 (the placed cells grew 7.7% to the routed design)::

   (3.02 mm2 x 1.077 + 0.888 mm2) / 0.52 = 7.96 mm2, 3,458.88 x 2,305.80 um (7,206 sites, 610 rows)

================================== ============== ==============
item                               p6             p7
================================== ============== ==============
logic cells in synthesis           119,820        140,287
registers                          17,212         22,594
core (um)                          3,196 x 2,132  3,459 x 2,306
placed cell area                   2,451,748 um2  3,026,305 um2
cells and SRAMs over the core      49.0%          49.1%
worst setup slack, clk_core        -1.288 ns      -2.222 ns
failing clk_core endpoints         not recorded   2,388
total negative slack               -3,172 ns      -700 ns
worst hold slack (ideal clocks)    -0.222 ns      -0.234 ns
global placement                   about 900 s    1,514 s (6 thr.)
workload vote rate (bench)         3.47           5.38
latency run (bench)                24             22
================================== ============== ==============

From the floorplan check::

   core 3458.88 x 2305.80 um, 190625 cells of 3026305 um2, 16 macros of 888201 um2, utilization 49.1%
   scan chain 0: 3211 registers on clk_core
   scan chain 7: 82 registers on hclk

The builders are no longer the worst (-0.74 ns at most, from -1.47). The worst path now starts at the
crossbar's queue room flags and runs through the per-bank arbitration into the lane FIFO head
registers, 34 cells deep::

   Startpoint: u_voter.u_crossbar.queue_free[22]$_DFF_PN0_
   Endpoint: u_voter.u_crossbar.g_lane[1].u_lane_fifo.head_request[7]$_DFFE_PN0P_
   ...
                                    -2.222   slack (VIOLATED)

The queue room check now counts early credits and joined votes, which the old crossbar did not have.
Failing ``clk_core`` endpoints by unit, read in a session of our own on the same database:

=================================================== ========= =========== ===========
endpoints                                           count     worst (ns)  TNS (ns)
=================================================== ========= =========== ===========
crossbar lane FIFOs                                 329       -2.22       -216.4
registers of the front end's top (issue copies)     406       -1.42       -118.2
crossbar arbitration in the voter's top             53        -1.21       -19.5
vote banks with their queues                        825       -1.05       -185.8
staging buffers                                     237       -0.89       -63.7
cluster builders                                    86        -0.74       -25.0
doublet lanes                                       8         -0.18       -0.6
other                                               70        -0.94       -14.1
=================================================== ========= =========== ===========

The total negative slack fell to a fifth of p6's, but the worst path is 0.9 ns worse. Commits 0a04755
and d7df6ad then kept each queue's room in registered flags formed from the next cycle's count and
replaced the arbiter's ripple chain, with the same cycles. On the synthesized netlist of our own timing
script the worst crossbar path went from -1.46 to +1.35 ns; the placement of that RTL has not been run.
The issue copies' select is next.
This run was not routed; the routed figures of the session come from run r1 on the older RTL.
