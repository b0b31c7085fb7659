First routed layout
===================

.. image:: route_first.png

Run r1 took the placed database of p6 (commit d485319, core 3,196.32 x 2,131.92 um) through the clock
tree, timing repair, global and detailed routing, filler and the final report to a GDS, in flow
variant ``base`` on 10 threads, with the stage settings of commit e74d43b and the routing settings of
the commit after it. It is a first pass: we wanted every sign-off check to run once on a real layout,
so no stage was run twice. The design has 169,900 placed cells (fill aside), 16 SRAMs and 17,212
registers.

============================= =============== =============== =============== ===============
item                          placement (p6)  clock tree      global route    final
============================= =============== =============== =============== ===============
runtime                       --              34 min          18 min          58 + 13 min
worst setup, slow (ns)        -1.288 (ideal)  -1.577          -2.280          -1.621
total negative slack (ns)     -3,172          -1,682          -5,433          -1,779
worst hold, slow (ns)         -0.222 (ideal)  +0.052          -0.198          -0.268
worst hold, fast (ns)         -0.101 (ideal)  +0.043          -0.168          -0.192
overflow                      --              --              0               --
router violations             --              --              --              0
cell area (um2)               2,230,000       2,706,390       2,707,500       2,707,489
cells and SRAMs over the core 49.0%           52.8%           52.8%           52.8%
============================= =============== =============== =============== ===============

Slack after the tree and after global routing is the flow's own (placement or global-route
parasitics, both corners in one session). The final column is sign-off's, from extracted parasitics.
The final step took 58 minutes of detailed routing and 13 of final report, and the violations fell
from 35,383 after the first iteration to 0 after the seventh. Signals use 7.93 m of wire on Metal2 to
Metal5, with 1.09 million vias, and nothing above Metal5.

Clock tree
----------

The tree was built with at most 8 sinks a leaf, buffers 100 um apart and no non-default rule.
``clk_core`` enters at the middle of the south edge, and the trunk reaches the die centre over two
``sg13g2_buf_16``. Below it the register tree is 21 to 22 buffers deep, and a register's path from
the pin wanders through several buffers within 300 um of it near the leaves. Measured at each
register's clock pin (mean of the early and late arrival):

================================ ============== ==============
``clk_core`` registers           slow           fast
================================ ============== ==============
earliest                         3.23 ns        1.67 ns
mean                             3.49 ns        1.80 ns
latest                           3.84 ns        2.12 ns
spread                           0.61 ns        0.45 ns
================================ ============== ==============

Gated and free branches came out alike (means 3.47 and 3.50 ns at the slow corner), so the balancing
works. The insertion is 0.84 ns over the 3.0 ns limit, and sign-off reads 0.70 ns of skew against the
0.6 ns limit and a clock-pin slew of 198 ps at the typical corner on 5 pins, against 150 ps. The SRAM
clock pins arrive 0.4 ns after the registers that drive their inputs at the fast corner, where the
plan wants them up to 0.3 ns early: the tree builder balances its macro tree with delay buffers
(``delaybuf_*``) up to the register tree's latency.

We tried the tree alone on the same placement in sessions of our own, with everything else as in r1:

============================= =========== =========== =========== ===========
buffer distance               100 um (r1) 200 um      300 um      400 um
============================= =========== =========== =========== ===========
slow: earliest to latest (ns) 3.23--3.84  2.79--3.27  2.38--2.90  2.27--2.80
fast: earliest to latest (ns) 1.67--2.12  1.52--1.88  1.28--1.63  1.24--1.63
============================= =========== =========== =========== ===========

The 200 um column has no cluster diameter limit, the r1 column 60 um. At 300 um the register tree is
10 to 11 buffers deep and meets the 3.0 ns limit at every register, which is why the next run uses it.

Timing
------

The worst path after the tree and after global routing is the same one in the builder of plane 3::

     1    0.013    0.121    0.170    6.314 ^ _347007_/Y (sg13g2_nand2_1)
     1    0.009    0.075    0.172    6.487 ^ rebuffer90786/X (sg13g2_buf_1)
     ...  (31 more buffers)
     1    0.006    0.053    0.122   10.658 ^ rebuffer90754/X (sg13g2_buf_1)
                                    -2.280   slack (VIOLATED)

Repair after the tree strung 33 ``rebuffer`` cells in series on one net, 4.2 ns of delay, and then
could not repair the path. In a session of our own on the database after the tree, removing the 59
``rebuffer`` cells that sit between two others took the worst slack from -1.577 to -0.745 ns and kept
hold at +0.043 ns. With that removal in the repair hook and 300 um between tree buffers, the stage
ended at -0.570 ns (TNS -1,179 ns) on the p6 placement, with hold met at both corners.

The hold misses of r1 are all at SRAM inputs (55 endpoints at the slow corner, 176 at the fast one,
worst -0.268 ns), for example ``u_voter.g_bank[9]`` ``read_ptr[0]`` to ``A_ADDR[5]``, where the
SRAM's clock comes 0.40 ns after the register's and the SRAM wants 0.28 ns of hold. The repair after
the tree met them with placement parasitics and a margin of 0.05 ns, and routing took the margin
away. r1 skipped repair after global routing to reach detailed routing in time. Detailed routing took
less than an hour, so the next run repairs there again, which also covers the 17 SRAM inputs over
their slew limit (up to 1.07 ns against 0.6 ns on the plane 2 list memory's address).

Routing and antennas
--------------------

.. image:: route_first_congestion.png

Global routing met no overflow with the layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15
above. Metal2 is 51.6% used and Metal3 47.5%. The hot spots are the loader and scheduler in the west
half and the doublet lanes in a band below them, which reach 90 to 100% in places. Antenna repair at
global routing placed 204 diodes and 80 jumpers and left no violation. Filler went in before
detailed routing, and with it the flow's antenna repair after routing was switched off, so 16 nets
still break the antenna rule after detailed routing (ratios up to 273 against 200, on Metal2 and
Metal4). The next run takes the filler out around a repair after routing. Tried on the routed
database of r1, that repair placed 31 diodes and the filler went back in, but the second detailed
routing that it starts was not run.

Sign-off
--------

Every check ran on the final layout, in runs of a few groups each. A whole run was started beside
them and was stopped by the kernel for lack of memory after its first ten checks, so no run holds all
the figures. Where the verdict below reads "passes", the check itself passed and failed only because
its open-items row no longer matches a failure.

=============== ========= ====================================================================
check           verdict   figure or cause
=============== ========= ====================================================================
lock            PASS
design          PASS
bench           PASS      vote rate 3.469, latency 24 cycles
coverage        PASS      lines 99.9%, branches 99.2%
mutants         PASS      93.3%, control 80.0%
size            open      119,781 logic cells against 96,000
gatesim         passes    stale open-items row
equiv           passes    stale open-items row
rtl             passes    stale open-items row
structure       open      11 unread inputs (``hit0_data[0]`` to ``hit3_data[0]``, ``htrans[0]``
                          and 6 more)
crossings       open      7,597 crossings with no listed scheme, among them both resets
frozen          N/A       nothing is frozen
rebuilt         N/A       no view is listed
levels          N/A       no hardened block
faults          N/A       no fault is listed
placement       passes    stale open-items row; utilisation 52.8%
macros          passes    stale open-items row
grid            passes    stale open-items row
routing         passes    stale open-items row; 0 router violations
antenna         open      16 nets, as above
power           passes    205.9 mW (clock 87.7 mW), with the workload named
                          ``test=workload,seed=1``
ir              passes    0.18% (2.1 mV) over the TopMetal1 pins, same workload
drc             passes    no marker from the kit's main decks (front end, wells, back end) in
                          a later run of 34 minutes with the extra decks left out; four of the
                          six extra decks had found none before their session ended
lvs             passes    stale open-items row; the SRAMs are the kit's black boxes
corners         passes    stale open-items row
parasitics      passes    stale open-items row
slack           open      setup -1.621 ns func slow (4,930 endpoints), -8.698 ns shift slow;
                          hold -0.268 ns
clocks          open      clock-pin slew 198 ps on 5 pins; latency 3.25 ns, skew 0.70 ns
electrical      open      17 slew and 5 capacitance misses at SRAM pins; 7 ``scan_in`` ports
                          meet logic with no buffer
sdc             passes    stale open-items row
constrained     passes    stale open-items row
exceptions      passes    stale open-items row
goals           open      vote rate 3.469 against 6; latency met
record          open      no ``runs/signoff.csv`` yet, which needs a whole run
=============== ========= ====================================================================

The shift mode misses setup by 8.7 ns from ``rst_core_n`` into the hclk synchronizer
``u_ahb_slave.u_core_alive_sync.stage[0]``. In that mode the port carries a 10 ns input delay on
clk_core, and the 7.13 ns bound between the two clocks counts it, so no layout can meet the path.
The power check's ``[power]`` workload names ``test=workload``, which the bench runs
as ``test=workload,seed=1``, so the check could not start with the committed configuration.

Changes for the next run
------------------------

- Clock tree buffers 300 um apart with no cluster diameter, and the chained ``rebuffer`` cells
  removed after repair, with slew and hold repaired again (tried up to the end of the tree stage).
- Repair after global routing back on.
- Antenna repair after detailed routing, with the filler taken out around it (tried without the
  second routing).
- The stage keys are formed only for the flow's goals. In r1 a make of the bench in another checkout
  rewrote them, and the finish stage would have started again from synthesis.

Not done in r1: the SRAM clock pins are not placed early in the tree, no run met timing, and the
stricter antenna deck of the kit was not run on the GDS.
