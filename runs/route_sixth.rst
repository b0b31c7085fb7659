Sixth routed layout
===================

.. image:: route_sixth.png

The routed layout of run r9 after its ECO, from the flow's final report of the ECO variant
(``final_all.webp.png``, made smaller by ``scripts/scale_image.py``).

Run r9 is main at commit 74a2fcb from a fresh clone and an empty build folder: the collector, crossbar
and lane changes of *Back-end throughput and crossbar timing*, the stub counter's registered enable,
the synthesis recipe of *Synthesis recipe* (section "Choices and area flow") and the outline of
3,549.60 x 2,366.28 um. ``make finish FLOW_THREADS=11`` took it to the GDS of the base variant. The
ECO commit 38572dd was then pulled into the clone (it changes only the ECO stage and the run records,
so no earlier stage's content key moved), and ``make signoff FLOW_THREADS=14 SIGNOFF_FLAGS="--record
-j 14"`` ran the ECO, the whole sign-off, our own checks and the hand-off views. An ECO test on run r7
and a placement of another branch ran beside it until the routing stage.

Flow
----

============================= =============== =============== =============== =============== ===============
item                          placement       clock tree      global route    routed (base)   ECO
============================= =============== =============== =============== =============== ===============
runtime, 11 threads           25 min          13 min          54 min          1 h 23 min      58 min
worst setup, slow (ns)        -0.575 (ideal)  -0.282          -0.381          -0.598          -0.546
total negative slack (ns)     -61.2           -5.9            -44.6           -13.1           -1.75
worst hold (ns)               -0.489 (ideal)  +0.050          +0.073          -0.040 (slow)   +0.030 (fast)
overflow                      --              --              0               --              --
design area with SRAM (um2)   --              4,221,540       4,248,440       4,248,805       see below
============================= =============== =============== =============== =============== ===============

Slack up to global routing is the flow's own, and the routed column is from the ECO's first session,
which extracts as sign-off does. The synthesized netlist holds 95,528 logic cells by our count. The
placement's worst paths are bank 6's ``update_addr`` into its stub FIFO entries (-0.575 ns); the
``stub_ready`` path of run r8 is gone. The tree stage read -1.919 ns (TNS -276 ns) before its repair
and added 1,764 hold buffers. Global routing had no overflow (Metal2 48%, Metal3 43%, 12.09 m of
wire), and its hold repair added 1,004 buffers. Detailed routing took 44 minutes to no violation
(35,653 after the first pass, then 5,540, 3,849, 40, 9, 5, 5 and 0). The router's check then found 25
nets over the antenna rule: 66 diodes and a second routing (346, 33, 4, 0) left one, and a second
round of one diode cleared it. The congestion map after global routing:

.. image:: route_sixth_congestion.png

The ECO's first session read the routed base variant at -0.598 ns of setup (TNS -13.1 ns) and hold of
-0.040, -0.027 and -0.021 ns at the slow, typical and fast corners, and a clock-pin slew of 212 ps at
the slow corner on plane 1's builder again.

ECO
---

Two steps are new since run r7, both tried first on r7's routed database (run e8):

- Clock-pin slew. Sign-off bounds every register clock pin at 150 ps at the typical corner, and on r7
  six pins of plane 1's builder saw 169 ps there (209 ps at the slow corner). Their net is a buf_16 of
  the builder's write branch driving registers 770 um away from it, so a stronger driver cannot help.
  A buffer at the middle of the loads made it worse (218 ps in e8), since the loads lay far apart. The
  stage now gives each group of loads within 60 um that has a pin over 175 ps at the slow corner a
  buffer of its own among them. A session that ran the stage's first steps on r7's routed database put
  three buffers there (that version was not routed on r7); on r9 it put one.
- Useful skew. Of the failing setup paths, one whose capture clock arrives at least 0.15 ns before
  its launch clock gets a buffer in front of the capture leaf, when every register on the leaf keeps
  0.2 ns of hold slack at its data inputs and of setup slack on the paths it launches (scan inputs are
  left to the hold repair). The tree's dummy loads do not count. In e8 five leaves were padded and the
  scheduler's path went from -0.217 to -0.209 ns after routing. On r9 twenty leaves were padded, all
  in the crossbar (read pointers, free counts, room flags), and seven were left out for lack of room.

On r9 the stage padded 33 leaves that arrived more than 0.57 ns before the latest register (2.637 ns),
buffered four SRAM outputs, and sized and buffered for setup. The resizer's estimate ended at
-0.428 ns on two endpoints of bank 4's stub FIFO (RSZ-0062), and 34 hold buffers took hold to
+0.030 ns. The 147 changed cells and 331 nets were routed clean in the first pass, and the
router's check found no antenna violation. The ECO's own extraction after it read::

    ECO timing after
    tns max -1.746
    ECO worst clock pin slew 0.144 ns at u_front.g_plane[0].u_builder.write_cluster[19]$_DFF_P_/CLK
    clk_core   -0.546 (slow, setup)    +0.100 / +0.056 / +0.030 (hold, slow / typical / fast)

So setup is left at -0.546 ns in bank 4's stub FIFO, which neither sizing nor buffering could reach,
while hold passes at every corner and the worst clock-pin slew falls from 212 to 144 ps at the slow
corner. The stage took 58 minutes on 14 threads: 7 for the extraction before, 28 for the edits and
routing, 8 for the extraction after, 14 for the final report and 1 for the GDS.

Sign-off
--------

``signoff run signoff/oviedo_tsb.toml --record -j 14`` on the ECO variant, 62 minutes
(``runs/signoff.csv`` holds its figures)::

    SIGNOFF FAIL oviedo_tsb (not signed off): 26 passed; failed: size, clocks; open: slack

The size and clocks checks passed every measured item (95,545 logic cells against 96,000; clock-pin
slew 112.89 ps at the typical corner against 150 ps, port skew within its limits) and failed only on
the open items, because the rows of run r7's size and slew misses no longer covered a miss. Both rows
are gone. The size and clocks checks, run again alone on r9 with the open items of this landing
(``--only size`` and ``--only clocks``), pass (2 of 2 and 16 of 16 items). Among the passes are
drc (590 rules, no marker), lvs, routing, antenna, rtl, equiv, gatesim, electrical, ir (0.16% on VSS,
1.91 mV), power (224.2 mW on the workload), crossings, bench (vote rate 6.026, latency 22), coverage
(99.84% of lines, 99.26% of branches) and mutants (29 of 30, and 18 of 20 in control logic).
Sign-off's own utilization figure is 50.61%. The slack check is open on one item, setup in ``func``
at the slow corner:

.. code-block:: text

   -0.54552 ns, u_voter.g_bank[4].u_vote_bank.update_addr[0] -> ...u_stub_fifo.g_entry[0].u_clock_gate
   22 of 50627 endpoints miss, by 1.747 ns in all

   7.0162 v place63907/X (sg13g2_buf_8)
   8.5953 ^ _367389_/Y (sg13g2_nor3_2)     213.5 fF, slew 2.080 ns, 1.579 ns
   8.6692 ^ ...g_entry[0].u_clock_gate.u_gate/GATE

Hold passes at every corner in both modes (+0.030 ns at the fast corner), and shift-mode setup has
+0.890 ns. The logic of the path is not deep (the bank's update address through the stub FIFO's room and pointer
compare, 24 cells ending at 7.02 ns), but its last gate, a ``nor3_2``, drives 213 fF of wire to the
clock gate of the FIFO entry, which the tree stage had placed far from it, and that wire costs 1.58 ns.
The ECO's repair tried to buffer the net and gave up (RSZ-0075, ``makeBufferedNet failed``). The clock
gates of the stub FIFO have to stay beside their enable logic, or the ECO has to buffer such a net
itself.

Our own checks on the ECO variant read utilization 50.61% (limit 52%), and the clock tree clean at every
corner with 2.636 ns of insertion and 0.585 ns of skew at the slow corner (1.772 and 0.396 ns typical,
1.278 and 0.287 ns fast); no TopMetal2 shape in the GDS. The scan shift simulation of the routed
netlist pushed its pattern through all eight chains (``SCAN PASS``), and the four-state simulation
found no unknown control output after reset (``FOURSTATE PASS``). The hand-off views were written.
``make signoff`` then ended with an error, as it does whenever the sign-off does not pass.

What was not run
----------------

The base variant had no sign-off run of its own. The ECO's new steps were routed once on r7 (run e8,
before the clock-slew step took its present form) and once on r9. No second ECO round was tried on
bank 4's path. A branch that shortens the scheduler's issue stage was placed but not taken, because
the synthesis recipe then maps the rest of the block tighter and the netlist grows by about 3,300
logic cells, over the size check.
