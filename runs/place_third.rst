Placement of the session's final RTL
====================================

.. image:: place_p5.png

Run p5 went through ``make place`` on 8 threads at commit 1ce82c5, which adds to p4 the builder's
close queue of raw bounds (the centre sums move behind the queue head), the scheduler's per-slot pair
ends and final beat, its per-lane beat copies, and the bench's two new runs. Floorplan and settings are
those of p4. Timing is read as before: slow corner for setup, fast for hold, ideal clocks,
placement parasitics, 5% derates, no timing repair.

================================== ============== ==============
item                               p4             p5
================================== ============== ==============
logic cells in synthesis           115,398        119,820
registers                          16,922         17,212
cells and SRAMs over the core      47.8%          48.7%
worst setup slack, clk_core        -2.631 ns      -1.467 ns
worst setup slack, all groups      -2.631 ns      -2.366 ns (``scan_en`` to ``scan_out[6]``)
failing clk_core endpoints         4,805          5,286
total negative slack               -2,373 ns      -3,583 ns
worst hold slack (ideal clocks)    -0.447 ns      -0.406 ns
global placement                   780 s (7 thr.) 968 s
================================== ============== ==============

From the p5 timing report::

   clk_core setup:   5286 endpoints fail, TNS -3577.169 ns
   hclk     setup:      5 endpoints fail, TNS -6.242 ns
   wns max -2.366

Failing endpoints by unit, from a read of the same database in a session of our own (its figures lie
about 0.2 ns below the flow's):

=================================================== ========= =========== ===========
endpoints                                           count     worst (ns)  TNS (ns)
=================================================== ========= =========== ===========
``scan_out`` ports (hclk)                           5         -2.38       -6.3
cluster builders (group table)                      4,489     -1.69       -4,266.8
unnamed registers                                   60        -1.45       -27.4
crossbar lane FIFOs                                 361       -1.43       -200.4
scheduler ``command_upper`` and ``command_lower``   42        -0.92       -20.2
register file counters                              14        -0.91       -5.3
scheduler ``pair_end`` and ``final_beat``           16        -0.85       -7.2
doublet lanes                                       68        -0.83       -16.1
=================================================== ========= =========== ===========

The scheduler's issue stage went from -2.96 to -0.85 ns. The builders' worst path now runs from a
group's last column through the closing and adjacency decisions into the group table's span and charge
registers (-1.47 ns in the flow's report); it is the one decision left in a single cycle, and about 4,500
group-table endpoints miss by less than that, which is why the total negative slack grew. The next
change is to take the left-behind and same-column compares one cycle early, when the pixel enters its
skid register. The ``scan_out`` misses come from the stitched chains' last flops driving the
``scan_en`` gates and the ports across the die, which the repair after the clock tree buffers.

Run p6: the core sized again
----------------------------

.. image:: place_p6.png

Our floorplan check failed on p5::

   core 3098.40 x 2063.88 um, 161560 cells of 2448653 um2, 16 macros of 888201 um2, utilization 52.2%
   FAIL utilization 52.2% over the planned 52%

The core was sized again from p5's placed cell area, (2.449 x 1.08 + 0.888) mm2 / 0.52 = 6.79 mm2, to
3,196.32 x 2,131.92 um (6,659 sites by 564 rows), and p6 placed the same netlist on it with 10 threads.
The macro and pin scripts found their places from the new core without change. From the check and the
timing report of p6::

   core 3196.32 x 2131.92 um, 161765 cells of 2451748 um2, 16 macros of 888201 um2, utilization 49.0%
   check_floorplan: clean
   clk_core setup:   4997 endpoints fail, TNS -3172.023 ns
   hclk     setup:      1 endpoints fail, TNS -0.041 ns
   wns max -1.288

The worst path is still the builders' closing decision, now into the close queue's summary registers
(-1.288 ns). The scan output paths went from -2.37 to -0.04 ns, because the chain ends now sit nearer
their ports. Worst hold with ideal clocks is -0.222 ns. Global placement took 842 s.
