Placement repair
================

Run r9's placed slack was -0.575 ns at the slow corner (ideal clocks, TNS -61.2 ns, 278 endpoints)
against the aim of -0.36 ns. Its worst paths run from bank 6's ``update_addr`` into the entries of
its stub FIFO. They are not deep (24 cells), but one ``nor4_1`` on them drives 53 fF and takes
1.29 ns. The placement stage of the flow repairs slew, load and fanout only, and the first setup
repair comes after the clock tree, so the placed report shows gates like this one unsized.

Run p23 is main's RTL and flow of commit 3a18bae with one setup repair added at the end of
detailed placement, ahead of the placed report, as the stage's hook::

    log_cmd repair_timing -setup -max_iterations 300 -verbose
    detailed_placement
    check_placement -verbose
    source $::env(PROJECT_DIR)/flow/report_place.tcl

It ran ``make place FLOW_THREADS=3`` from an empty build folder, and then the early sign-off run and
our floorplan check on the placed database.

======================== ============== ==============
item                     r9             p23
======================== ============== ==============
worst setup, slow (ns)   -0.575         -0.026
total negative (ns)      -61.2          -0.040
failing endpoints        278            2
worst hold, fast (ns)    -0.489         -0.470
cells resized / added    --             16 / 18
detailed placement stage 3 min          4 min 8 s (repair 66 s)
======================== ============== ==============

The synthesized netlist is the same as r9's, so the two columns differ only by the repair. The worst
path is then bank 0's vote-queue credit into crossbar lane 2's ``head_request`` (-0.026 ns), and
hold is left to the repair after the clock tree, as before.
The early sign-off run on p23's placed database passed its lock, exceptions, constrained and sdc
checks, and our floorplan and scan check found it clean.

The repair is not in main's flow. It changes every later stage, and the routed layout of the
landing that recorded p23 (run e11) was made without it.

Routed: run r10
---------------

.. image:: placement_repair_r10.png

The routed layout of run r10 after its ECO, from the flow's final report of the ECO variant
(``final_all.webp.png``, made smaller by ``scripts/scale_image.py``).

Run r10 took the repair through the later stages. Branch ``place10`` (commit 45d0f2b) is main's commit ba92cb6 (the
flow and ECO of the signed-off run e12) with the repair, and ``make signoff FLOW_THREADS=14`` ran in a
copy of p23's build folder, so it started at the clock tree from p23's placed database. It was
stopped after its ECO stage, since the ECO's own extraction already read a setup miss. Slack at the
slow corner, hold at the fast corner, both ``clk_core``:

================================= ==================== ====================
item                              r9, e12 (signed off)  r10
================================= ==================== ====================
placed, ideal clocks              -0.575 (TNS -61.2)   -0.026 (TNS -0.04)
global route, after its repair    -0.381 (TNS -44.6)   -0.670 (TNS -53.0)
routed base, extracted            -0.598 (TNS -13.1)   -1.052 (TNS -39.7)
routed base, hold                 --                   -0.092, 11 endpoints
early clock leaves padded         33                   149
drivers upsized / buffered        51 / 207             34 / 234
useful-skew leaves                28                   14
hold buffers                      31                   51
cells changed / nets rerouted     462 / 786            642 / 1,007
after the ECO, extracted          +0.015 (TNS 0)       -0.057 (TNS -0.117)
after the ECO, hold               +0.029               +0.007
================================= ==================== ====================

Global route figures are the flow's own report (``5_1_grt.log``, placement-stage parasitics on
global routes); the routed and ECO figures are the ECO's extraction before and after it, which read
r9 within 1 ps of sign-off. The r9 column's ECO figures are run e12's. Stage times on 14 threads: clock
tree 13 min, global route with repair and antennas 61 min, detailed route 58 min (no violation),
final report 13 min, ECO 43 min with one router pass (and 9 min of extraction before it).

The repair changed 34 cells of p23's placement, yet r10's later stages came out worse than r9's at
every step after placement: its clock tree left 149 leaf clusters early against 33, and the global
route's repair ended 0.29 ns further from closure. Each stage from the tree on starts from what the
one before left, so a difference of 34 cells is enough to send a run down another path, and one run
of each cannot tell whether the repair helped or harmed. What r10 does show is that the placed
figure does not carry through: -0.026 ns placed became -1.052 ns routed. The repair was not taken into
main's flow, and main keeps the flow of the signed-off run.

Not run: a second placement of either netlist with another seed or thread count, to measure how far
the routed slack moves between runs of one flow; sign-off on r10.
