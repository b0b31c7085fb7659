Clock tree of clk_core
======================

The requirements allow ``clk_core`` 3.0 ns of insertion and 0.6 ns of skew at every corner, over
every register and SRAM clock pin, with a fanout of 8 at most on the tree. We aim at 2.7 ns and
0.45 ns at the slow corner with placement parasitics, so that routing and extraction leave room.
The tree stage of the latest run missed both, at 3.72 ns and 0.72 ns.

Cause
-----

The tree builder splits ``clk_core`` into two trees. The 28 SRAM clock pins and all 794 clock gates
go on a macro tree, since the builder counts a clock gate as a macro sink, and the 10,638 ungated
registers on a register tree. By default the macro tree takes its sinks in groups of 4 over up to
840 um. The builder then pads one tree against the other with delay buffers: four at the register
tree's root and up to twelve on the way to an SRAM. Three more faults add to it:

- The bottom branches of the register tree's H-tree fall inside the SRAM columns and are pushed
  out into the channels, while their leaves stay where the clusters are. Some leaf nets ran 400 to
  900 um, and the leaf stage of the latest register took 0.52 ns instead of about 0.15 ns.
- 124 registers hang on a bottom branch net directly, a stage early. They were the earliest pins.
- The input port drives the 1.2 mm to the die centre through the SDC's ``sg13g2_buf_4``
  (0.26 ns), and the roots of the small gated trees drive 16 to 32 branches, over the fanout limit.

The latest register of that run shows it (slow corner, placement parasitics)::

     2    0.214    0.282    0.260    0.260 ^ clk_core (in)
     1    0.051    0.057    0.245    0.505 ^ delaybuf_88_clk_core/X (sg13g2_buf_16)
   ...
     4    0.223    0.053    0.144    9.708 ^ clkbuf_9_382__f_clk_core_regs/X (sg13g2_buf_16)
     8    0.035    0.061    0.518   10.226 ^ clkbuf_leaf_1254_clk_core_regs/X (sg13g2_buf_16)

Fix
---

``flow/cts.mk`` gives the macro tree groups of 8 within 100 um. ``flow/cts_detach.tcl`` takes the
SRAM clock pins off before the tree is built. After it, ``flow/cts_tree.tcl`` moves each register
leaf buffer to the nearest bottom branch with room (601 of 1,839 moved), moves the registers on
branch nets down to the nearest leaf, hangs each SRAM clock pin on the nearest register leaf with
room (66 to 275 um away), puts a ``sg13g2_buf_16`` at the ``clk_core`` pin and splits every net
of both clock trees that has over 8 loads under new buffers. Timing repair follows in ``flow/cts_repair.tcl`` as before.

Results
-------

Tree only (clock_tree_synthesis, the touch-up and a detailed placement), measured by
``scripts/check_clock_tree.tcl`` with placement parasitics in the functional mode. The before
column is the tree stage of the latest run, after its timing repair.

=========================== ============ ============
item                        before       after
=========================== ============ ============
insertion, slow (ns)        3.717        3.272
skew, slow (ns)             0.724        0.450
insertion, typical (ns)     2.664        2.376
skew, typical (ns)          0.611        0.414
insertion, fast (ns)        2.078        1.878
skew, fast (ns)             0.557        0.397
worst tree fanout           16           8
check                       fails        fails (slow)
=========================== ============ ============

Other settings tried on the same placement, at the slow corner:

================================================= =========== ======== ==================
setting                                           insertion   skew     delay buffers
================================================= =========== ======== ==================
macro groups of 8 within 100 um                   3.51        0.68     157
the same with ``-delay_buffer_derate 0``          3.51        0.68     no change
the same with ``-balance_levels``                 3.51        0.68     no change
two clustering levels, 120 um                     3.43        0.54     156
fix above with buffers 450 um apart               3.320       0.655
fix above with buffers 600 um apart               3.232       0.618
fix above with buffers 900 um apart               3.622       1.034
fix above with every delay buffer removed         3.280       0.792    none
fix above, delay buffers trimmed to 2.55-2.95 ns  3.17        0.55     24 removed
================================================= =========== ======== ==================

The rows without three decimals are from our own latency report over all clock pins, not from the
check. With every delay buffer gone, the register tree arrives 0.26 ns earlier but the gated
branches spread over 0.78 ns, since the builder's pads balance them against each other. Trimming
only the pads whose whole branch stays inside a window gains 0.06 ns of insertion for 0.1 ns of
skew, so it was left out.

Full tree stage
---------------

The flow's tree stage (``make do-cts`` on 4 threads, same placement) runs the touch-up as it is
landed. Its first attempt stopped at EST-0104 on the port buffer, because the flow estimates the
wires before the hook and our edits went through odb, so the estimate is now made again first.
Before timing repair the slack reads as follows (both corners loaded, propagated clocks):

=========================== ============ ============
item                        latest run   this tree
=========================== ============ ============
worst setup slack (ns)      -2.036       -1.603
worst hold slack (ns)       -0.588       -0.370
total negative slack (ns)   -2,022       -1,801
=========================== ============ ============

After the hook's timing repair on the same placement (flow's figures, slow corner unless named):

=========================== ============ ============
item                        latest run   this tree
=========================== ============ ============
``clk_core`` setup (ns)     -0.633       -0.547
total negative slack (ns)   -218         -160
``clk_core`` hold, slow     +0.051       +0.053
``clk_core`` hold, fast     +0.050       +0.049
hold buffers                2,352        1,414
=========================== ============ ============

Not run
-------

Our clock check was not run on the repaired database. The slow corner's insertion stays over the limit of 3.0 ns, and well over
the aim of 2.7 ns: the register tree alone is 13 buffers deep from the die centre, at about
0.14 ns a buffer, so a shallower tree needs a trunk and upper tree of our own. SRAM clock pins
arrive with the registers, not earlier. Routed and extracted figures follow the next full run.
