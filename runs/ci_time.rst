CI time
=======

CI runs ``bash .ci/run``, which is ``make -j2 ci``. One branch runs the sign-off groups that need
only the sources (lock, design, bench, coverage and mutants). The other runs synthesis, the
floorplan and placement, and then the early sign-off run and our floorplan check on the placed
database, side by side. At the last landings CI took 29 to 35 minutes, and the aim is 20.

Where the time went
-------------------

The flow is the longer branch by far. Stage times of placement p14 (RTL of commit 208abe2, 3
threads) and of the sign-off groups, from their logs:

================================== ============ ============
stage                              wall time    CPU time
================================== ============ ============
Yosys (one core)                   9:16         582 s
floorplan, with the scan swap      3:15         187 s
global placement                   22:15        1,839 s
resize                             1:59         172 s
detailed placement and its report  3:55         261 s
early sign-off run                 3 to 6 min   --
sign-off groups (other branch)     8 to 15 min  --
================================== ============ ============

Global placement was half of the branch, and within it the routability rounds. The placer is
timing-driven and routability-driven. Once the overflow has come down to about 0.33 it estimates
congestion, and if the weighted figure (the mean of the top 0.5% and 1% of tiles) is over its
target it inflates the cells in congested tiles, goes back to a snapshot taken at iteration 307 and
spreads them again. The default target is never reached on this block. In p14 there were 11
rounds, 1,172 of the 1,570 iterations, and the figure only went from 1.120 to 1.090::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1201
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0898
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

A global route of the placed p14 found no overflow at all (Metal2 46%, Metal3 40%), as the routed
runs r3 and r5 had found after the later stages. The two timing-driven passes cost about four
minutes each, mostly in the resizer, and they stay, since they set the slack.

Yosys spent 325 of its 553 s in ABC, in two calls. The first is the quick ``abc -fast`` that Yosys's
generic ``synth`` script runs at the end of its fine stage (209 s). The second is our own script
(116 s), which starts with ``&st`` and restructures the whole netlist again, so the first pass only
shapes what our script starts from.

Changes
-------

Global placement gets a congestion target of 1.10 (``-routability_target_rc_metric``, through
``GLOBAL_PLACEMENT_ARGS``). The rounds stop at the first one that reaches it, at the fourth on p14's
netlist, and a netlist that stays above it still gets every round as before. Synthesis passes
``-noabc`` to Yosys's ``synth`` (``SYNTH_ARGS``), so ABC runs once, with our script.

The placement settings were tried on p14's own floorplan. For the synthesis setting the RTL of
commit 208abe2 was synthesized again and went through the same floorplan stage, so every column
can be compared with p14. A target of 1.15 stops after the first round. The global route is a plain
``global_route`` on the placed database with the flow's layer adjustments and the clock net
unbuffered.

============================= ============== ============== ============== ============== ==============
item                          p14            target 1.15    target 1.10    -noabc, 1.15   -noabc, 1.10
============================= ============== ============== ============== ============== ==============
threads                       3              2              1              1              2
global placement (s)          1,277          699            844            698            705
iterations (in rounds)        1,570 (1,172)  469 (82)       769 (379)      470 (84)       572 (185)
final weighted congestion     1.084          1.093          1.081          1.094          1.089
worst setup slack (ns)        -1.953         -1.852         -1.761         -0.770         -0.579
total setup slack (ns)        -22.7          -37.8          -21.3          -20.7          -4.8
failing endpoints             52             122            44             133            47
worst hold (ns)               -0.494         -0.487         -0.477         -0.497         -0.491
global route overflow         0              0              0              not run        0
global route wirelength (m)   10.47          10.42          10.44          not run        10.26
============================= ============== ============== ============== ============== ==============

Slack is the flow's placed report (``3_place_timing.rpt``): slow corner, ideal clocks, before any
repair. The target of 1.15 was faster still, but its total slack was worse than p14's, with new
failing paths from bank 0 into the stub collector, so we took 1.10, which is better than p14 in every
row. In the last column the worst path is a test path (``scan_en`` to ``scan_out[6]``, two such
ports fail) and the worst ``clk_core`` path is -0.255 ns, in a lane FIFO of the crossbar. The
builder's paths, which set p14's worst slack, are down to -0.25 ns in all. Timing-driven settings
were left as they are. A run with a third reweighting point at 40% overflow followed the run
with a target of 1.15 iteration for iteration, since that overflow is passed inside the routability
round, and we stopped it.

The synthesis change alters the netlist, as the size check reads it:

================================== ============ ============
item                               p14          -noabc
================================== ============ ============
Yosys wall time                    9:16         4:49
Yosys CPU time                     582 s        333 s
ABC calls (s)                      2 (325)      1 (96)
cells of the netlist               193,841      194,770
logic cells (size check)           91,770       91,653
registers                          22,971       22,977
================================== ============ ============

The six extra registers were not traced. In p14's netlist 166 registers carry no name, so the two
lists cannot be matched name by name.

CI after the change
-------------------

We ran ``bash .ci/run`` once on the branch with both changes and the RTL of commit b8cd8fb, with
``FLOW_THREADS=2``. It passed in 36:50 (2,210 s). The machine carried a load of 15 to 24 on its 15
cores, and Yosys got half a core (48%), so the wall times below are longer than the work in them. The
CPU time is the fairer comparison, and the flow branch needed a third less of it than p14's stages.

================================== ============ ============ ============ ============
stage                              p14 wall     p14 CPU      CI wall      CI CPU
================================== ============ ============ ============ ============
Yosys                              9:16         582 s        11:47        341 s
floorplan, with the scan swap      3:28         200 s        2:22         157 s
global placement                   22:15        1,839 s      12:42        1,137 s
resize                             1:59         172 s        1:54         163 s
detailed placement and its report  3:55         261 s        2:54         214 s
early run and floorplan check      3 to 6 min   --           3:10         --
flow branch                        about 45 min 3,054 s      36:50        2,012 s
sign-off groups (other branch)     8 to 15 min  --           13:34        --
================================== ============ ============ ============ ============

Both floorplan rows here include the conversion of the netlist to a database (13 s). On this RTL the routability rounds stopped at the second (1.118, then 1.097), and the placed
report reads::

    clk_core setup:    323 endpoints fail, TNS -43.233 ns
    worst slack max -0.534

No placement of this RTL with the old settings exists, so these figures judge the RTL and not the
settings. The aim of 20 minutes was not reached in this run. Synthesis is now the longest stage
that runs on one core, and with a free core it takes about six minutes, which would bring this run
to about 31 minutes on 2 threads. CI itself gives the flow 8 threads, and we did not time that.

Not run
-------

Each setting was placed once. Placement is chaotic, and a single placement says little about a
difference of a few nanoseconds of total slack. No setting was taken through the clock tree or
routing, and sign-off's equivalence, gate-level and structure checks have not read a netlist
without the quick pass (only the size check has). The stage times were measured beside other runs on
a full machine, with different thread counts, so a minute either way is load. CI itself runs the
flow on 8 threads, and our CI run used 2.

CI at the landing of run e12
----------------------------

``bash .ci/run`` on a fresh clone of main's commit 34b4f13, with an empty HOME, on a machine with
no other run, passed in 1,757 s. The stage times come from the file times of the flow's logs, and
the other branch's from its sign-off output:

================================== ============
stage                              wall time
================================== ============
Yosys                              6:03
floorplan, with the scan swap      2:16
global placement (two steps)       13:34
resize                             1:31
detailed placement and its report  2:56
early run and floorplan check      about 3 min
flow branch                        29:17
sign-off groups (other branch)     6:47
================================== ============

The placed report read -0.575 ns (TNS -61.17 ns over 277 ``clk_core`` endpoints), the same as run
r9's placement on 11 threads. The flow branch is the whole of the time. A CI that stopped after
global placement, as the flow up to that step, was tried on p23's globally placed database: our
floorplan check then finds 2,204 cells in the macros' keep-outs, which only detailed placement
clears, so CI keeps the whole placement stage. Global placement, the longest step, sets the
placement that the signed-off layout was built on, and its settings were left as they are. The aim
of 20 minutes is not met.

CI with the placement slew limit
--------------------------------

``bash .ci/run`` on a fresh clone of commit 412261e (the flow of run r11 and the ECO of e13; CI runs
no ECO), with an empty HOME, passed in 1,258 s. It ran on the machine of r11, which runs these
stages in about half the time of the machine above, while run e13's final report and sign-off ran
beside it (a load of 7 to 11 on 15 cores), so the figure is no idle measure. Stage times from the
stage logs, on CI's 8 threads:

================================== ==============================
stage                              wall time
================================== ==============================
Yosys                              3:14
floorplan, with the scan swap      0:54 (and 0:08 of conversion)
global placement (two steps)       7:56
resize, at the slew limit          4:06
detailed placement and its report  1:33
================================== ==============================

The placed report read -0.042 ns (TNS -0.136 ns, 7 endpoints), the same as r11's placement on 14
threads. On the same machine r11's own repair step took 3:20 on 14 threads, and r9's repair, without
the limit, took 1:30 on the slower machine. The aim of 20 minutes (1,200 s) is not met by this run.

On an idle machine
------------------

``bash .ci/run`` on a fresh clone of commit 5bd1236, with an empty HOME, on the same machine with no
other run, passed in 991 s (16 min 31 s), under the aim of 20 minutes. Stage times from the stage
logs: Yosys 3:06, global placement 5:49, its repair at the slew limit 2:46, detailed placement and
its report 1:18; the sign-off groups of the other branch took 294 s. The placed report read -0.042 ns
(TNS -0.136 ns, 7 endpoints) again. The aim is met on this machine; the machine of the earlier
landings, which took 1,757 s for the flow before the slew limit, was not available to time this
flow.

With the weak-driver rule, on 14 threads
----------------------------------------

From commit 99ff237 the flow's stages run on 14 threads by default, in CI too, and from commit
0a68072 the placement stage also holds weak drivers to the post-route bounds. ``bash .ci/run`` on a
fresh clone of commit 47066c6, with an empty HOME, on the same machine with no other run, passed in
888 s (14 min 48 s). Stage times from the stage logs: Yosys 2:13, global placement 5:27, its repair
with the weak-driver step 2:56 (205 drivers upsized and 409 buffered), detailed placement and its
report 1:14. The placed report read +0.030 ns with no failing endpoint, the same as run r14's
placement. A run of commit eddb95d at low priority beside three full runs had taken 2,821 s.
