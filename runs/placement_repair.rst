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

The repair is not in main's flow. It changes every later stage, and the routed layout of this landing
(run e11) was made without it, so it goes in with the next full run. Whether it helps the routed
slack as well was not tried.
