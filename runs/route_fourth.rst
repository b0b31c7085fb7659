Fourth routed layout
====================

.. image:: route_fourth.png

The routed layout of run r6, from the flow's final report (``final_all.webp.png``, made smaller by
``scripts/scale_image.py``).

Run r6 took the RTL of commit 208abe2 (the placement p14 of *Third routed layout*) through the clock
tree stage of *Clock tree of clk_core* (commit 29216c4) and the routing stage of commit 122d522 to a
GDS, and ``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off, our own checks and the
hand-off views on it as one command. Synthesis and placement were taken over from p14, whose inputs
have the same content. The run used 8 threads in its own worktree, with other work beside it.

SRAM pins in the routing stage
------------------------------

In run r5 the slew and load misses were all at plane 1's list SRAM. The flow's repair after global
routing had seen those nets well inside the limits: an ``A_DIN`` net driven by a ``buf_1`` read 31.7 fF
and 0.28 ns there and 92 fF and 0.904 ns in sign-off's extraction, and an ``A_DOUT`` net 55.2 fF
against 86.6 fF. The SRAM pins sit on the macro's edge, and the wires to them go around the macro, which
the estimate does not see. The routing stage now gives every SRAM output net over 30 fF a ``buf_4``
beside its pin, and every input net over 25 fF that a cell of drive 1 or 2 drives a ``buf_4`` in the
driver's place (a buffer) or behind it (a gate). These cells are kept through the setup repair. On r6
that was 32 output buffers and 288 input drivers. The repair after global routing also keeps 0.1 ns of
hold margin instead of 0.05 ns, since bank SRAM hold lost 0.14 ns between that repair and sign-off in
r5. The first try kept the SRAM pin cells through the hold repair as well, and the resizer stopped
with RSZ-3009 on a net whose only load was such a cell, 33 minutes into the stage.

Flow
----

============================= =============== =============== =============== ===============
item                          placement (p14) clock tree      global route    final
============================= =============== =============== =============== ===============
runtime                       --              11 min          51 min          see below
worst setup, slow (ns)        -1.953 (ideal)  -0.133          -0.421          -0.289 (sign-off)
total negative slack (ns)     -22.7           -1.0            -68.6           -5.24 (sign-off)
worst hold (ns)               -0.494 (ideal)  +0.049          +0.019 (fast)   -0.019 (sign-off)
overflow                      --              --              0               --
design area (um2)             --              4,045,926       4,072,513       see below
============================= =============== =============== =============== ===============

Slack up to global routing is the flow's own; the final column is sign-off's. The design area includes
the 16 SRAMs (888,201 um2). The tree stage read -2.445 ns (TNS -381 ns) before its repair, which took
it to -0.133 ns and added 285 hold buffers. With placement parasitics the tree reads 3.020 ns insertion
and 0.735 ns skew at the slow corner (latest at the loader's fetch positions and a builder's write
register, earliest at the collector's stub word), against 3.151 ns and 0.507 ns on r5's placement. So
the rebuilt stage does not hold its skew on this placement. Global routing had no overflow (Metal2
48%, Metal3 44%), and its repair hook took 37 minutes: 12 of pin access, 14 in ``repair_design``, 4 in
the setup repair and 13 in the hold repair. The congestion map after global routing:

.. image:: route_fourth_congestion.png

Detailed routing took 58 minutes and ended with no violation (34,423 after the first pass, then 4,709,
3,435, 37, 5, 3, 3 and 0). The router's antenna check found 19 nets; the first round inserted 34
diodes and routed again, the second found one net and inserted one diode, and the third found none.
The rounds took 51 minutes, and the routing stage 1 hour 50 minutes in all. The final report took 13
minutes.

================================== ========== ============
kind (flow's final report)         count      area (um2)
================================== ========== ============
registers                          22,971     1,583,880
logic                              87,417     1,015,260
clock buffers and inverters        8,350      304,736
timing repair buffers              21,388     193,283
clock gates                        782        24,121
inverters and other buffers        5,839      62,085
antenna diodes                     209        1,138
standard cells in all              146,956    3,184,502
================================== ========== ============

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off on r6 (``signoff run
signoff/oviedo_tsb.toml --record``, 47 minutes with other work beside it), then our own checks and the
hand-off views, and ``runs/signoff.csv`` holds its figures. 25 checks pass, among them drc (main decks,
no marker), lvs, routing, antenna, ir (0.19%, 2.32 mV), power (209 mW on the workload, 89 mW of it in
the clock), clocks (latency 2.191 ns, skew 0.572 ns, clock-pin slew 149 ps), size (91,770 logic
cells), placement, crossings, equiv, gatesim, bench, coverage and mutants. The verdict lists::

    SIGNOFF FAIL oviedo_tsb (not signed off): 25 passed; failed: rtl, electrical;
      open: slack, goals

The rtl and electrical failures are open items that r6 has closed (``nothing fails under the pending
row``): the routed netlist matches its own RTL, and no pin is over Liberty's slew, capacitance or fanout
at any corner, where r5 had five SRAM pins over. The electrical row is gone; the rtl row stays, since
main's RTL has moved on. The goals item is r6's RTL at 5.876 votes per cycle; main's RTL gives 6.026,
and that row is gone too.

=================================== ================== ==================
figure                              r5                 r6
=================================== ================== ==================
setup, func slow (ns)               -1.179             -0.289
failing setup endpoints             290                51
total negative slack (ns)           -49.4              -5.24
setup, shift slow (ns)              +0.433             +1.139
hold, slow (ns)                     -0.221             -0.019
hold, fast (ns)                     -0.092             -0.010
failing hold endpoints, slow        17                 2
SRAM pins over slew or capacitance  5                  0
standard-cell area (um2)            2,991,626          3,184,502
utilization, our check              48.65%             51.07%
power on the workload (mW)          188                209
=================================== ================== ==================

The worst setup path runs from lane 0's product select through its intercept sum into
``u_front.g_lane[0].u_lane.intercept_bin[10]`` (-0.289 ns); a ``nand3_1`` on it drives 57 fF for
0.73 ns, which sizing alone would recover. The two hold misses are bank 3's scrub address bit 6 into
``B_ADDR[6]`` of its SRAM, by 19 ps at the slow corner and 10 ps at the others. Both are what the ECO
stage is for, and it does not yet route.

Our own checks, from the same command: utilization 51.07% (limit 52%), no TopMetal2 shape in the GDS,
and the scan shift simulation passes all eight chains of the routed netlist. The clock tree check fails
by 4 ps at the slow corner, over every register and SRAM clock pin with our own extraction::

    slow clk_core: 22917 clock pins, insertion 2.631 ns at u_front.u_loader.fetch_position[299],
      earliest 2.028 ns at u_voter.u_collector.skid_data[30], skew 0.604 ns
    FAIL clk_core skew 0.604 ns at slow is over 0.6 ns

Typical reads 1.759 ns and 0.390 ns and fast 1.259 ns and 0.262 ns, and the tree's fanout is at most
8. Against r5 (3.293 ns and 1.013 ns at the slow corner) the rebuilt tree stage brought insertion under
its limit and skew to it. The four-state simulation passes (no unknown sample of the control outputs
after reset, with the SRAM models starting unknown).

Placement of commit 0660648 (p18)
----------------------------------

The RTL of commit 0660648 (the builder's charge flag and close queue of four, the lanes' offset
selects and one-hot planes, the back end's release at the marker) was placed with the placement and
synthesis settings of *CI time*, on 2 threads. It reads -0.777 ns and -33.9 ns in all before repair,
with ideal clocks::

    -0.777 u_front.u_scheduler.head_slot[1] -> u_front.u_loader.g_plane[0].u_staging.slot_pending[7]
    -0.587 u_front.u_scheduler.g_command[1].lower[2] -> u_front.g_lane[1].u_lane.dx[9]

The first runs through the head slot compare (an ``xnor2_1`` with five loads at 0.94 ns of slew) and
two select stages into the staging buffer's pending flags, the second through an ``a221oi_1`` at 1.07
ns of slew into the lane's carry chain. The early sign-off run (sdc, constrained, exceptions) and our
floorplan and scan check pass on it; our check reads 47.2% utilization there. The front end's changes
that followed were placed as p19 and p20 (*Front-end timing and cycles per crossing*). The CI part of the
flow on the RTL of this landing (``make place``, ``make early`` and ``make check-floorplan`` on 4 threads,
checkout of commit 0fe9c13) placed exactly as p20 on 2 threads (-1.012 ns, TNS -77.572 ns), and its
early sign-off run and our floorplan and scan check pass (48.4% utilization at placement).

Not run
-------

The ECO stage, whose detailed routing still does not end (*ECO stage on run r3*), so the 51 setup and
2 hold endpoints stay. No gate-level simulation with the routed delays beyond sign-off's gatesim. The
main RTL of this landing (the close queue of eight entries and the front end's last changes) is not
routed.
