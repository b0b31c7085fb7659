Weak drivers in the ECO
=======================

.. image:: route_seventh.png

The routed layout of run e11, from the flow's final report of the ECO variant (``final_all.webp.png``,
made smaller by ``scripts/scale_image.py``).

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

Sign-off
--------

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

What was not run
----------------

The base variant was not routed again. No ECO round was run on e11's own routed result, and the
weak-driver step was not tried with a bound on load for each drive strength. The placement repair
of *Placement repair* was not combined with this ECO.
