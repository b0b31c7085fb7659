Weak drivers in the ECO
=======================

.. image:: route_eighth.png

The routed layout of run e12, the signed-off design, from the flow's final report of the ECO variant
(``final_all.webp.png``, made smaller by ``scripts/scale_image.py``). The picture of run e11 is
``route_seventh.png``.

Run r9 missed setup by 0.546 ns after its ECO (*Sixth routed layout*). The logic of its worst path
ends at 7.02 ns, and the last gate, a ``nor3_2``, drove 213 fF of routed wire to a clock gate of bank
4's stub FIFO (1.58 ns, slew 2.08 ns). The ECO's resizer had tried to rebuffer the net and given up
(RSZ-0075). Reading r9's other failing paths with sign-off's parasitics showed the same pattern: small
gates and ``buf_1`` or ``buf_2`` cells driving 30 to 320 fF, with slews of 0.55 to 2.1 ns. The
register file's ``read_taken`` fan-out into plane 1's staging rows, for instance, went through a
``buf_2`` on 321 fF and a ``mux2_1`` on 255 fF. Routing had made these wires much longer than the
placement's estimate (79 fF for the ``nor3_2``).

The ECO stage now has a step for them, ahead of useful skew and the resizer. A driver whose slew at
the slow corner is over 0.5 ns and whose load is over 20 fF is upsized to a ``buf_8`` (a ``buf_16``
over 150 fF) when it is a buffer, and otherwise gets such a buffer beside it that takes over all its
loads. With r9's sign-off database and the placement's wire estimate for every net, this moved the
``nor3_2`` path from +0.512 to +0.966 ns and the ``read_taken`` path from +0.507 to +3.356 ns.

Runs e9 to e11 each started from r9's routed base variant, which none of them changed, and ran the
whole ECO stage on 10 threads. They differ in how the drivers were chosen:

- e9: the worst path to each endpoint with slack under 0.1 ns. The bound was passed in seconds where
  the command takes nanoseconds, so only failing paths were read.
- e10: ten paths to each endpoint, and up to 40 useful-skew leaves in place of 20. It chose only two
  more drivers, none of the three that had failed in e9, and was stopped in its routing.
- e11: every output pin, by its own worst slack, within 0.25 ns. The hold repair's search for
  leftover endpoints now reads its 0.03 ns bound in nanoseconds too.

============================== ============ ============ ============ ============
item                           r9           e9           e10          e11
============================== ============ ============ ============ ============
drivers upsized / buffered     --           7 / 31       7 / 33       29 / 203
useful-skew leaves (limit)     20 (20)      20 (20)      34 (40)      28 (40)
hold buffers                   34           33           31           31
cells changed / nets rerouted  147 / 331    206 / 442    stopped      439 / 758
router passes to no violation  1            2            --           2
worst setup, slow (ns)         -0.546       -0.070       --           -0.005
total negative slack (ns)      -1.75        -0.355       --           -0.005
worst hold, fast (ns)          +0.030       +0.030       --           +0.029
worst clock-pin slew, slow     0.144 ns     0.144 ns     --           0.144 ns
============================== ============ ============ ============ ============

Slack is from the ECO's own extraction after it, which read r9 within 1 ps of sign-off. Each second
router pass followed an antenna repair (4 diodes on 3 nets in e9, 6 on 5 nets in e11), after which
the router's check found no violation.

Run e9 took bank 4's miss away (the ``nor3_2`` now drives a ``buf_16`` beside it) and left 10
endpoints: a scheduler path into lane command 2's ``lower_y`` through an ``xor2_1`` on 67 fF, which
was not the worst path to that endpoint before the ECO, crossbar read pointers whose capture leaves
lay past the limit of 20 useful-skew leaves, and a bank 7 clock gate behind a ``nor4_2`` on 72 fF,
whose path had +0.014 ns before the ECO. A search over every output pin on r9's base database found
the three drivers at -0.048, +0.014 and -0.149 ns of slack (the last with 0.496 ns of slew, under the
bound), and so did e11. In e11 the worst slack is -0.005 ns at one endpoint:

.. code-block:: text

   u_front.u_scheduler.pair_near[2] -> u_front.u_scheduler.g_command[3].lower_y[2]
   capture clock 2.058 ns, launch clock 2.299 ns
   8.191 v _364254_/Y (sg13g2_nand4_1)
   8.559 v place63748/X (sg13g2_buf_2)     113 fF, slew 0.302 ns, 0.368 ns
   -0.005 slack (VIOLATED)

The last buffer on that path carries 113 fF, but its slew (0.30 ns) is under the step's bound, so
the step passed it over. A ``buf_8`` there would gain about 0.15 ns. A bound on load for each drive
strength, rather than on slew, would have taken it.

Sign-off of e11
---------------

``make signoff FLOW_THREADS=10 SIGNOFF_FLAGS="--record -j 10"`` in the clone of run r9, pulled to
commit 0fee0e9, ran e11's ECO stage (1 h 33 min with its final report and GDS), then the whole
sign-off on the ECO variant (71 minutes, ``runs/signoff.csv`` holds its figures)::

    SIGNOFF OPEN oviedo_tsb (not signed off): 28 passed; open: slack

    OPEN  slack  35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.005369 ns (at least 0),
          u_front.u_scheduler.pair_near[2]$_DFFE_PP_/Q to
          u_front.u_scheduler.g_command[3].lower_y[2]$_DFF_P_/D; 1 of 50627 endpoints miss

Every other check passed, among them drc, lvs, routing, antenna, rtl, equiv, gatesim, electrical,
clocks (clock-pin slew 112.87 ps at the typical corner), ir (0.16% on VSS, 1.91 mV), power
(224.32 mW on the workload), size (95,545 logic cells against 96,000), crossings, bench (vote rate
6.026, latency 22), coverage (99.84% of lines, 99.26% of branches) and mutants (29 of 30, and 18 of 20
in control logic, with the same three survivors as before, see *Surviving mutants*). Hold is
+0.029 ns at the fast corner. The standard-cell area grew from 3,362,292 to 3,368,200 um2 (0.2%).
The slack row of ``signoff/pending`` carries the one miss with its cause.

Our own checks on the ECO variant read utilization 50.68% (limit 52%), and the clock tree clean at every
corner with 2.629 ns of insertion and 0.573 ns of skew at the slow corner (1.766 and 0.390 ns typical,
1.273 and 0.282 ns fast); no TopMetal2 shape in the GDS.The scan shift simulation of the routed
netlist pushed its pattern through all eight chains (``SCAN PASS``), and the four-state simulation found
no unknown control output after reset (``FOURSTATE PASS``).

Run e12: small drivers
----------------------

Commit a7f6a2b adds a second bound to the step: a cell of drive 1 or 2 (its name ends in ``_1`` or
``_2``) is also a weak driver when its load is over 80 fF and its slew over 0.25 ns at the slow corner,
within the same 0.25 ns of slack. Run e12 ran the ECO stage of that commit on r9's routed base
variant again, on 14 threads (1 h 31 min with its final report and GDS), in a copy of r9's build
folder:

============================== ============ ============
item                           e11          e12
============================== ============ ============
drivers upsized / buffered     29 / 203     51 / 207
useful-skew leaves (limit)     28 (40)      28 (40)
hold buffers                   31           31
cells changed / nets rerouted  439 / 758    462 / 786
router passes to no violation  2            2
worst setup, slow (ns)         -0.005       +0.015
total negative slack (ns)      -0.005       0
worst hold, fast (ns)          +0.029       +0.029
worst clock-pin slew, slow     0.144 ns     0.144 ns
============================== ============ ============

Slack is again the ECO's own extraction after it. The new bound took e11's last buffer,
``place63748`` (``buf_2``, 113 fF, 0.367 ns of slew in the ECO's own reading), to a ``buf_8``,
with 25 other drivers under 0.5 ns of slew that only the new bound takes: 26 in all, 22 ``buf_2``
cells upsized to ``buf_8`` and four gates of drive 2 (an ``and3_2`` and three ``mux2_2``) given a
``buf_8`` beside them, on 80 to 143 fF. The second router pass followed an antenna repair of 7
diodes on 6 nets.

Sign-off of e12
---------------

``make signoff FLOW_THREADS=14 SIGNOFF_FLAGS="--record -j 10"`` in the clone of run e12 at commit
ba92cb6, whose pending list is empty, found the ECO stage current and ran the whole sign-off on the
ECO variant (61 minutes; ``runs/signoff.csv`` holds its figures), then our own checks and the
hand-off views::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS oviedo_tsb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    setup/func/slow_1p08V_125C   0.011143 ns, hit0_data[8] to
                                 u_front.g_plane[0].u_builder.touch_last[2]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C    0.029375 ns, u_front.g_lane[7].u_lane.item_address[1]$_DFF_P_/Q to
                                 u_voter.u_crossbar.g_lane[7].u_lane_fifo.g_entry[0].entry_item[7]$_DFF_P_/D

The worst path of each kind at the slow and fast corners in ``func``, from the slack check's items
(``shift`` gives the same hold paths, and setup paths of the AHB read register with 0.890 ns and
more):

============ ========== ============================================================================
check        slack (ns) path
============ ========== ============================================================================
setup, slow  +0.011     ``hit0_data[8]`` to ``u_front.g_plane[0].u_builder.touch_last[2]``
setup, fast  +2.204     ``stub_ready`` to ``u_register_file.stub_counted``
hold, slow   +0.100     ``u_voter.g_bank[2].u_vote_bank.crossing[0]`` to the scan input of its queue 0
                        entry 0 ``entry_group[17]``
hold, fast   +0.029     ``u_front.g_lane[7].u_lane.item_address[1]`` to
                        ``u_voter.u_crossbar.g_lane[7].u_lane_fifo.g_entry[0].entry_item[7]``
============ ========== ============================================================================

The congestion picture of the flow's final report on the ECO variant:

.. image:: route_eighth_congestion.png

Every check passed: lock, design, size (95,545 logic cells, at most 96,000), structure, bench (vote
rate 6.026, latency 22), placement, antenna, coverage (99.837% of lines, 99.261% of branches),
crossings, equiv, gatesim, parasitics, electrical, slack, corners, mutants (29 of 30, and 18 of 20 in
control logic), grid, power (224.3 mW on the workload), macros, exceptions, constrained, clocks
(clock-pin slew 112.86 ps at the typical corner), sdc, ir (0.159% on VSS, 1.91 mV; 0.136% on VDD),
rtl, routing, lvs, drc and goals. The notes that the run printed stand as they were for e11: DRC ran
the kit's main decks and not its extra rules, nor density; equivalence compares with ``scan_en``,
``test_mode`` and the clock gates' scan enable at 0, leaves ``scan_out`` out, and rests 165 of 76,602
compare points on 20,000 random cycles; the SRAMs are black boxes in LVS; IR drop is static.

Our own checks on the ECO variant, from the same command:

.. code-block:: text

   utilization 50.68%, limit 52%   (3,368,631 um2 of 154,395 cells, 888,201 um2 of 16 macros,
                                    core 8,399,347 um2)
   slow clk_core: 24553 clock pins, insertion 2.628 ns, skew 0.575 ns; hclk 0.639 / 0.044 ns
   typ  clk_core: insertion 1.765 ns, skew 0.389 ns; hclk 0.419 / 0.031 ns
   fast clk_core: insertion 1.272 ns, skew 0.282 ns; hclk 0.287 / 0.022 ns
   worst tree fanout 8, limit 8; check_clock_tree: clean at slow, typ and fast in func
   oviedo_tsb: 0 TopMetal2 shapes (layer 134)
   chains 0 to 7: 3504 x 6, 3501 and 82 registers, each shifted through; SCAN PASS
   4 stub cycles; 0 unknown samples of the control outputs; FOURSTATE PASS

The clock-tree check ran in ``func`` only, since no SDC limits the slew of clock paths.

What was not run
----------------

The base variant was not routed again. No ECO round was run on e12's own routed result. The
placement repair of *Placement repair* was not combined with this ECO.
