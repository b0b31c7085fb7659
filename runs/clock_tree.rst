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

Delay buffers, long nets and skew trim
======================================

This round starts from the placement of run r5 (the current RTL), where the tree stage above gave
3.464 ns of insertion and 0.746 ns of skew at the slow corner after its timing repair. We want the
placement estimate itself at or below 3.0 ns and 0.5 ns, since the routed and extracted check of
the run before read about 0.4 ns less than its estimate.

Cause
-----

The design has 694 clock gates (``sg13g2_slgcp_1``). 566 of them clock 16 to 168 registers each,
13,307 in all, spread over 340 um (median half perimeter) and up to 1,500 um, because the placer
puts them next to the logic that reads them. The builder hangs two or three buffer levels below
each gate and, since it counts the gates as macro sinks, pads the register tree against the gate
tree with 111 delay buffers, four of them (0.55 ns) at the register root. The latest register of
the committed stage shows it (tree only, slow corner, placement parasitics)::

     2    0.210    0.054    0.141    0.182 ^ clkbuf_port_clk_core82932/X (sg13g2_buf_16)
     1    0.052    0.047    0.274    0.456 ^ delaybuf_107_clk_core/X (sg13g2_buf_16)
   ...
     1    0.049    0.039    0.138    0.874 ^ delaybuf_110_clk_core/X (sg13g2_buf_16)
   ...
     8    0.154    0.079    0.217    2.418 ^ clkbuf_5_20_0_clk_core_regs/X (sg13g2_buf_16)
     5    0.164    0.048    0.149    2.568 ^ clkbuf_8_164_0_clk_core_regs/X (sg13g2_buf_16)
     5    0.032    0.044    0.321    2.889 ^ clkbuf_leaf_880_clk_core_regs/X (sg13g2_buf_16)

Most of the rest of the skew comes from a few long nets. Near the SRAM columns the builder leaves
branch buffers 700 to 1,100 um from their loads, and such a stage takes 0.4 to 0.75 ns against
0.15 ns for a short one (``clknet_5_21_0_clk_core_regs``, 8 loads over 1,066 um, took 0.75 ns). The
trunk from the port buffer to the die centre (1,190 um, no repeater) took 0.55 ns.

Fix
---

``flow/cts.mk`` sets the buffers 450 um apart instead of 300 um. ``flow/cts_tree.tcl`` keeps the
register and SRAM moves of the round above, except the move of register leaves to other branches,
which made skew 0.035 ns worse in the runs with cloned gates below. After them it:

- moves the gates of a gate leaf buffer up to its parent net wherever the parent has room for all
  of them, latest first (52 of 113);
- removes the builder's delay buffers (107 at 450 um);
- puts a repeater halfway along the trunk;
- splits, besides nets over the fanout limit, every net with three loads or more spread over
  500 um, and puts the new buffer halfway towards a group that is over 400 um from its driver;
- pads each leaf whose pins arrive over 0.42 ns (``CTS_SKEW_WINDOW``) ahead of the latest
  ``clk_core`` pin with up to three ``sg13g2_buf_4`` ahead of it, one for about 0.14 ns (4,423
  buffers, with the latest pin at 3.096 ns before the trim).

Results
-------

Tree only (``clock_tree_synthesis``, a detailed placement, the touch-up and another detailed
placement on the placed database of run r5), measured by ``scripts/check_clock_tree.tcl`` with
placement parasitics in the functional mode:

=========================== =========================== ======================
item                        before                      after
=========================== =========================== ======================
insertion, slow (ns)        3.464                       3.151
skew, slow (ns)             0.770                       0.507
insertion, typical (ns)     2.590                       2.350
skew, typical (ns)          0.699                       0.435
insertion, fast (ns)        2.095                       1.869
skew, fast (ns)             0.666                       0.401
worst tree fanout           8                           8
delay buffers               111                         none
trim buffers (sg13g2_buf_4) none                        4,423
check                       fails (slow, typical, fast) fails (slow insertion)
=========================== =========================== ======================

The latest pin is now ``u_front.u_scheduler.command_last[0]`` behind the scheduler's gate, the
earliest a bank register (slow) or a lane register (typical, fast). The slow corner's insertion is
still 0.151 ns over the limit on the estimate, and 0.5 ns over the aim.

Settings tried on the same placement, tree only, at the slow corner. The rows between the first
and the last two clone the clock gates, and those runs left out the flow's legalization between the builder and the
touch-up:

================================================================= ============== ========= ======
setting                                                           insertion (ns) skew (ns) check
================================================================= ============== ========= ======
committed stage                                                   3.464          0.770     fails
gates cloned by 8 within 80 um, no gate buffer                    3.825          0.796     fails
gates cloned by 8 within 200 um with a gate buffer, ``-clk_nets`` 3.208          0.769     fails
the same without moving register leaves                           3.205          0.732     fails
the same with ``repair_clock_nets -max_wire_length 400``          3.318          0.601     fails
long nets split at 500 um, delay buffers removed                  3.191          0.717     fails
the same with buffers 450 um apart                                3.066          0.704     fails
the same with buffers 600 um apart                                3.044          0.842     fails
450 um, trunk repeater and gates moved up                         3.059          0.751     fails
the same with the skew trim (2,949 pads)                          3.059          0.522     fails
the same with 600 um (4,466 pads)                                 3.052          0.514     fails
450 um, split buffers halfway to far groups (1,425 pads)          2.962          0.522     passes
the same with gates that drive small groups directly              3.059          0.780     fails
gates as synthesized, the whole fix at 300 um (6,626 pads)        3.334          0.557     fails
gates as synthesized, the whole fix at 450 um (4,423 pads)        3.151          0.506     fails
================================================================= ============== ========= ======

Cloning each gate for every group of at most 8 of its registers within 200 um (2,897 gates, 2,203
of them copies, each with one ``sg13g2_buf_8`` below it) met the aim with the tree alone, since a
gated register then sits two stages below the gate tree's leaves instead of three or four. Without the
buffer, groups within 80 um gave 6,159 gates, the builder built a tree under each and padded them
against each other with 2,188 delay buffers, and a weak gate that drives 8 registers over 200 um
directly reaches about 0.2 ns of slew at the typical corner against the clock-pin limit of 0.15 ns.
The full stage on the cloned gates failed on setup, though. The copies stand at their registers,
up to a millimetre from the logic that drives their enables, and the enable and test enable nets
took up to 32 gates each. Before repair the worst setup slack was -8.099 ns (-6,151 ns in all) at a
copy's test enable, -5.729 ns after a ``repair_design`` ahead of the setup repair, and the setup
repair was still at -1.122 ns after 370 of its 600 iterations, with 6,075 endpoints failing (most
of them gate enables), so that stage was stopped and the flow keeps the gates as synthesis gives
them. ``repair_clock_nets -max_wire_length 400`` warned that wires under 1,471 um only grow
slower, and it made the tree slower. The builder's ``-obstruction_aware`` changed nothing.

Full tree stage
---------------

The flow's tree stage (``make do-cts`` in our own work folder, 2 threads) on the same placement
builds the same tree as the run above (the same 4,423 trim buffers, latest pin 3.096 ns before the
trim), and its timing repair leaves the clock check's figures as they were: 3.151 ns and 0.507 ns
at the slow corner, 2.350 ns and 0.435 ns at the typical, 1.869 ns and 0.401 ns at the fast,
against 3.464 and 0.746, 2.596 and 0.698, 2.102 and 0.667 ns on the repaired database of run r5. The
flow's own figures after repair, against the tree stage of run r5:

============================= ================== ==================
item                          latest run         this tree
============================= ================== ==================
``clk_core`` setup, slow (ns) -0.337             -0.368
total negative slack (ns)     -72.6              -97.5
``clk_core`` hold, slow (ns)  +0.059             +0.143
``clk_core`` hold, fast (ns)  +0.050             +0.049
hold endpoints before repair  2,303              1,112
hold buffers                  1,170              1,199
design area (um2)             3,871,807          3,928,845
stage runtime                 12:44 on 8 threads 22:21 on 2 threads
============================= ================== ==================

Slack before repair read -2.441 ns (setup, TNS -970.5 ns) and -0.414 ns (hold), against -2.237 ns
and -0.402 ns. The worst setup endpoints before and after repair are clock gate enables
(``u_entry_gate.u_gate/GATE`` of the staging buffers, the lane FIFO gates). A balanced tree clocks
a gate its subtree's depth before its registers, and the trim buffers delay the registers that
launch the enables, so setup lost 0.031 ns and 25 ns of TNS. Hold gained, since fewer registers
arrive early. The trim buffers add 57,000 um2 (0.7% of the core) and clock power.

Not run
-------

The tree was not routed, so there is no extracted figure, and the check ran only in the
functional mode (the SDC sets no clock-path slew limit). The clock-pin slew at the typical corner
(sign-off's 0.15 ns) and the clock power were not measured. The slow corner still misses 3.0 ns on
the estimate. The cloned gates met it but need their enables fixed first (for example one gate
copy per register group with the enable logic placed or duplicated beside it), which is outside
the tree stage. ``make sim`` was not run, since no RTL changed.
