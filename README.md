# Oviedo-TSB

Oviedo-TSB is the track stub builder of a Roman-pot 3D-pixel trigger chip. It takes the hits of four pixel
planes (two stations of two planes), groups them into clusters, pairs clusters across every pair of planes,
and lets each pair vote for a (slope, intercept) bin in twelve SRAM banks. A bin that collects votes from
three planes sends a stub, and stubs leave in crossing order. It is written in SystemVerilog for IHP SG13G2 at
140.28 MHz, with 16 SRAM macros, and is closed flat as one level, `oviedo_tsb`.

![Routed layout of run e12, the signed-off design (run r9's routed design after its ECO): lists at the west edge, banks in two columns in the east](runs/route_eighth.png)

## Targets and results

Figures come from the run records in `runs/` (named in the last column). Run e12 is signed off:
`signoff run` read `SIGNOFF PASS oviedo_tsb: 29 passed` on it. Run r9 is main's RTL of commit 74a2fcb
from a clean checkout to a GDS, on 11 threads. Run e12 is r9's routed design with the ECO stage of
commit a7f6a2b, on 14 threads, and its sign-off and our own checks read that ECO variant, with
`make signoff`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.13 ns, slack at least 0 | +0.011 ns after the ECO (sign-off's slack check), hit port 0's data into plane 0's builder; -0.598 ns before the ECO; run e11's ECO left -0.005 ns | e12 |
| core clock, placed | -0.36 ns or better before repair | -0.575 ns (ideal clocks, TNS -61.2 ns, 277 endpoints), bank 6's update address into its stub FIFO; -0.026 ns with a setup repair after placement, which did not carry through routing (-1.052 ns on the routed base, against r9's -0.598) and is not in the flow; the aim is not met | r9, p23, r10 |
| hold at every corner | slack at least 0 | +0.029 ns after the ECO (sign-off's slack check, every corner and both modes) | e12 |
| throughput | at least 6 votes per cycle | 6.026 votes per cycle | bench `workload`, seed 1, commit 74a2fcb |
| latency, last hit to last stub | at most 24 cycles | 22 cycles | bench `latency`, commit 74a2fcb |
| port budgets (hits 2.5 ns, stubs 3.6 ns, AHB and scan 10 ns) | as specified | budgets held by the constraints (sign-off's sdc and constrained checks) | r9 |
| clock insertion, skew and pin slew | at most 3.0 ns and 0.6 ns; 150 ps at the typical corner | our check over every register and SRAM clock pin: 2.628 ns insertion and 0.575 ns skew at the slow corner, clean at every corner; sign-off's clock-pin slew 112.86 ps at the typical corner (run r7: 168.93 ps) | e12 |
| outline and utilization | 3:2, 52% | core 3,549.60 x 2,366.28 um (8.399 mm2), die 3,569.76 x 2,388.96 um; 50.68% routed by our check (3,368,631 um2 of standard cells and 888,201 um2 of SRAM) | e12 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | our check finds no TopMetal2 shape in the GDS | e12 |
| static IR drop | at most 2% per rail | 0.16% on VSS (1.91 mV) and 0.14% on VDD (1.63 mV), static, 224.3 mW on the workload, sign-off | e12 |
| DRC, LVS and antennas | clean | DRC (the kit's main decks, 590 rules; the extra decks are left out, as a release over 10,000 cells leaves them), LVS and the antenna rule pass; the router ended with no violation | e12 |
| electrical limits | Liberty's slew, capacitance and fanout | pass at every corner (sign-off) | e12 |
| size | about 32,000 cells planned, 64,000 ceiling, 96,000 allowed by the size check | 95,545 logic cells by the size check (buffers and ties left out), under its 96,000; run r7's RTL and recipe gave 96,811 | e12 |
| RTL coverage | 90% of lines and branches | 99.84% of lines, 99.26% of branches (sign-off coverage check, commit 74a2fcb) | e12 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 18 of 20 caught (sign-off mutants check, commit 74a2fcb); the three survivors are read in *Surviving mutants* | e12 |

## Status

The block is signed off: `SIGNOFF PASS oviedo_tsb: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record` (run e12, `runs/signoff.csv`). Run r9 took a fresh clone of main's RTL
(commit 74a2fcb) from synthesis to a GDS on 11 threads. Run e12 ran the ECO stage of commit a7f6a2b on
r9's routed design on 14 threads, and `make signoff FLOW_THREADS=14 SIGNOFF_FLAGS="--record -j 10"`
at commit ba92cb6 ran the whole sign-off on the ECO variant, our own checks and the hand-off views.
The ECO's weak-driver step, which gives small drivers on long wires a strong buffer, took setup from
-0.546 ns (r9's ECO) to +0.011 ns. Our utilization, clock-tree, TopMetal2, scan shift and four-state
checks pass on e12. The runs are recorded in *Sixth routed layout* and *Weak drivers in the ECO*, the
synthesis recipe in *Synthesis recipe*, and the run table is `runs/index.rst`. The pending list
(`signoff/pending`) is empty.

RTL freeze: the RTL is frozen at commit 74a2fcb, the RTL of the signed-off run. A later change to
`rtl/` needs a reason from a report, a review or a failing test, written in its commit.

The outline is fixed: a 3:2 core of 3,549.60 x 2,366.28 um, die 8,528,014 um2, at 50.68% utilization
by our own measure on e12 (the floorplan's limit is 52%).

What is open, or was left out, with the figures above:

- Placed timing: -0.575 ns before repair (r9), against the aim of -0.36 ns. A setup repair at the
  end of placement reaches -0.026 ns on the same netlist (p23, *Placement repair*), but taken on
  through the clock tree, routing and the ECO (run r10) it read -1.052 ns on the routed base and
  -0.057 ns after the ECO, against r9's -0.598 and e12's +0.015 ns. It is not in main's flow, which
  stays the flow of the signed-off run, so the placed aim is not met. A lower transition limit for
  the placement stage's own repair (0.75 ns, less the slew margin) took r9's global placement to
  -0.042 ns placed (p24, *Placement slew limit*), at five more minutes of repair; run r11 takes it
  from a clean checkout to sign-off, and until it passes the change stays out of main's flow.
- The signed-off layout was made on 11 threads up to the base variant's GDS and on 14 threads for
  the ECO. `make signoff` takes one count (`FLOW_THREADS`, 8 by default) for both, so a run from a
  clean checkout is not the same run. Up to placement the count did not change the slack: CI's
  placement on 8 threads read the same as r9's on 11 (-0.575 ns, TNS -61.17 ns; the databases were
  not compared). Whether the later stages give the same layout was not tried, and such a layout would
  need a sign-off run of its own.
- The ECO padded 33 early clock leaves on r9 (6 on r7); why the tree left more leaves early on r9 was
  not studied.
- Three mutants survive on commit 74a2fcb, the same three as on commit e6eeb9e. Two of them cannot
  change the ports, by the argument in *Surviving mutants*: the builder's `group_current` is read
  only for open groups, and a bank's scrub reads during its clear never write. The third, the
  builder's store request with its end flag stuck at 1, only makes dropped clusters wait for the list
  port, which shortens a plane's lead under back pressure by about one crossing. No rule of the
  specification bounds that lead, so it still has no better test.
- A branch that shortens the scheduler's issue stage (its command path from 26 to 17 cells) makes
  the synthesis recipe map the rest of the block tighter and adds about 3,300 logic cells, so it was
  not taken.
- The block has one level, so flat timing across a hierarchy does not apply.

CI runs `bash .ci/run`, against an aim of 20 minutes, which is not met. The last landing's CI took
1,794 s, and a run of `bash .ci/run` on a fresh clone of this landing, with an empty HOME, passed in
1,757 s on an otherwise idle machine (*CI time*).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `design.json` lists it in compile order |
| `tb/`, `model/` | the self-checking testbench and the reference model it checks against |
| `model/murphi/` | protocol models of the crossing order and the bank pipeline |
| `constraints/` | SDC by clock and interface, one file per mode for sign-off |
| `flow/`, `mk/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and GDS on OpenROAD-flow-scripts |
| `scripts/` | checks of our own (floorplan and scan targets, utilization, clock tree, TopMetal2, scan shift and four-state simulations, layout picture) |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | unit benches of the RTL groups, and inputs for our own checks |

## Tools

The build needs the tools of the machine it was made on, used where they are installed: Verilator, Yosys
(with its slang front end), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, rumur (Debian
package, for `make model` only), and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. The sign-off is the
machine's `signoff` command; only its SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: what CI runs (sign-off groups lock, design, bench, coverage and mutants; the flow through placement; the early constraint check on the placed database; the floorplan and scan check) |
| `make sim` | every testbench run on the RTL |
| `make model` | the Murphi protocol models (outside CI, about four minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages; each reruns when the content of its inputs changes |
| `make eco` | the ECO on the routed database, in flow variant `eco`: early clock leaves, clock-pin slew, SRAM output loads, weak drivers on long wires, useful skew, setup and hold, antennas; sign-off reads its result |
| `make signoff` | every stage to GDS, the whole sign-off, our own checks and the hand-off views (`SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`) |
| `make handoff` | the views for chip assembly from the routed database: GDS, LEF abstract, pin order, Liberty at each corner, netlist, SPEF and each mode's SDC, in `build/handoff` |
| `make own-checks-test` | each of our own checks on its bad input, where it must fail |

Build results go to `build/`, which can be a link to a cache folder.
