# Oviedo-TSB

Oviedo-TSB is the track stub builder of a Roman-pot 3D-pixel trigger chip. It takes the hits of four pixel
planes (two stations of two planes), groups them into clusters, pairs clusters across every pair of planes,
and lets each pair vote for a (slope, intercept) bin in twelve SRAM banks. A bin that collects votes from
three planes sends a stub, and stubs leave in crossing order. It is written in SystemVerilog for IHP SG13G2 at
140.28 MHz, with 16 SRAM macros, and is closed flat as one level, `oviedo_tsb`.

The block is delivered in two revisions with the same ports and outline. The base revision is the
signed-off layout of run r14. The ECO revision adds `CONTROL.FOUR_PLANES`, a stricter stub rule that fires
a bin only when its mask first holds all four planes (*Oviedo-TSB interface*, section "Four-plane rule").
It is made by a script on the base's routed database (`make eco`), with the RTL and bench changes as
patches in `eco/` that make applies to a copy, so that make still rebuilds the base unchanged.

Release 1.0 is not cut. Its release run, one `make signoff` from a clean checkout that builds both
revisions and signs both off, has not been made, and the ECO revision does not meet setup yet (below).

![Routed layout of run r14, the signed-off design: lists at the west edge, banks in two columns in the east](runs/route_r14.png)

## Targets and results

Figures come from the run records in `runs/` (named after each figure). Run r14 is signed off:
`signoff run --record` read `SIGNOFF PASS oviedo_tsb: 29 passed` on it. Run r14 is main's RTL of
commit 74a2fcb with the flow of commit 0a68072, from a clean checkout through the post-route repair
and sign-off by one `make signoff` with no variables, on 14 threads for every stage (*Closure classes
at their cause*). Run f4 is the ECO on r14's build, with sign-off's figures, not signed off (*Four-plane
ECO on the signed-off layout*).

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| core clock, setup at the slow corner | 7.13 ns, slack at least 0 | +0.027 ns after the post-route repair (sign-off's slack check), the crossbar's `room_one[0]` into lane 2's `head_request[18]`; -0.120 ns (TNS -0.418 ns) on the routed base (the post-route repair's extraction), against -0.523 ns on r11 (r14) | -0.886 ns on 151 endpoints (TNS -64.7 ns, sign-off), bank 8's stub masks behind the opposite flag's new gate; not met (f4) |
| core clock, placed | -0.36 ns or better before repair | +0.030 ns (ideal clocks, no failing endpoint), with the placement stage's transition limit (*Placement slew limit*) and weak-driver rule (*Closure classes at their cause*); r11 read -0.042 ns (r14) | not applicable: the ECO starts from the routed base |
| hold at every corner | slack at least 0 | +0.028 ns after the post-route repair (sign-off's slack check, every corner and both modes), bank 5's `prior_write_valid` into its `prior_write_addr[3]` at the fast corner (r14) | +0.028 ns (sign-off, fast corner) (f4) |
| throughput | at least 6 votes per cycle | 6.026 votes per cycle (bench `workload`, seed 1, commit 74a2fcb) | 6.026 votes per cycle with the bit clear, 6.162 with it set (bench `workload`, patched RTL) |
| latency, last hit to last stub | at most 24 cycles | 22 cycles (bench `latency`, commit 74a2fcb) | 22 cycles with the bit clear, 21 with it set (bench `latency`, patched RTL) |
| port budgets (hits 2.5 ns, stubs 3.6 ns, AHB and scan 10 ns) | as specified | budgets held by the constraints (sign-off's sdc and constrained checks) (r14) | held (sign-off sdc and constrained) (f4) |
| clock insertion, skew and pin slew | at most 3.0 ns and 0.6 ns; 150 ps at the typical corner | our check over every register and SRAM clock pin: 2.605 ns insertion and 0.467 ns skew at the slow corner, clean at every corner; sign-off's clock-pin slew 133.9 ps at the typical corner (r14) | our check: 2.605 ns insertion and 0.467 ns skew at the slow corner, clean at every corner; the tree frozen but for the new sink (sign-off frozen); sign-off's clock-pin slew 133.9 ps at the typical corner (f4) |
| outline and utilization | 3:2, 52% | core 3,549.60 x 2,366.28 um (8.399 mm2), die 3,569.76 x 2,388.96 um; 51.50% routed by our check (sign-off's cell area 3,437,306 um2 and 888,201 um2 of SRAM) (r14) | outline as the base (sign-off frozen); 51.53% by our check (f4) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | our check finds no TopMetal2 shape in the GDS (r14) | no TopMetal2 shape by our check (f4) |
| static IR drop | at most 2% per rail | 0.14% on VSS (1.65 mV) and 0.11% on VDD (1.35 mV), static, 229.6 mW on the workload, sign-off (r14) | 0.14% on VSS (1.65 mV), static, 236.8 mW on the workload run, whose second part sets the bit, sign-off (f4) |
| DRC, LVS and antennas | clean | DRC (the kit's main decks, 590 rules; the extra decks are left out, as a release over 10,000 cells leaves them), LVS and the antenna rule pass; the router ended with no violation (r14) | pass, and the router ended with no violation (f4) |
| electrical limits | Liberty's slew, capacitance and fanout | pass at every corner (sign-off) (r14) | fanout 9 of 8 on one reset buffer at every corner (f4); the script now picks a reset net with a free slot, 8 pins on f5, not read by sign-off |
| size | 96,000 logic cells planned (buffers and ties left out): the requirements' estimate of about 32,000 was corrected to trial synthesis at eight lanes, the fewest lanes that reach six votes per cycle | 95,545 logic cells by the size check on r14 and e13, 96,811 on r7; run s1, the first synthesis of the whole RTL at eight lanes, gave 109,213 (record *First synthesis*) before the synthesis recipe (r14) | 95,485 logic cells by the size check on the patched RTL's synthesis (f4) |
| RTL coverage | 90% of lines and branches | 99.84% of lines, 99.26% of branches (sign-off coverage check, RTL of commit 74a2fcb) (r14) | 99.84% of lines, 99.27% of branches on the patched RTL and bench (f4) |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 19 of 20 caught (sign-off mutants check on the bench with the stall run's dropped-cluster phase, RTL of commit 74a2fcb); the two survivors, 24 and 97, are read in *Surviving mutants* | 29 of 30 and 19 of 20 caught on the patched RTL; survivors 24 and 97 (f4) |
| ECO: instances added or moved | at most 200 | not applicable | 196 added, none moved, removed or resized (sign-off frozen figures and our change check) (f4) |
| ECO: macros, pins, pin order, outline, grid, clock tree | unchanged, the new flop a sink of an existing leaf | not applicable | unchanged (sign-off frozen, 7 of 7; our change check over 164,449 grid shapes); the flop on `clknet_leaf_1284_clk_core_regs`, 8 sinks with it (f4) |
| ECO: the new flop in an existing scan chain | one chain one register longer, the others unchanged | not applicable | chain 1, 3,505 registers; chain 6 broken at bank 11 (our flop check and scan shift simulation) (f4); every chain whole by our flop check and the scan shift simulation passes on f5 (f5) |
| ECO: equivalence | the routed netlist equal to the patched RTL's synthesis | not applicable | sign-off equiv 6 of 6 and rtl 7 of 7 passed; our simulation of the rewiring passed (f4) |

## Status

The block is signed off: `SIGNOFF PASS oviedo_tsb: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record` on run r14 (`runs/signoff.csv`), made by `make signoff` with no variables from a
clean checkout. That command's own sign-off passed every check but record, which found the power
(229.6 mW) 2.4% above the figure recorded for e13; sign-off with `--record` on the same database then
wrote r14's figures and passed. Every stage, the post-route repair and
sign-off included, runs on 14 threads by default, the count of the signed-off run, and the post-route
stage has a name of its own (`make postroute`, flow variant `postroute`, `flow/postroute*.tcl`), so
that "ECO" names the stricter stub rule alone. Our utilization, clock-tree, TopMetal2, scan shift and
four-state checks pass on r14. The run table is `runs/index.rst`.

The ECO revision is not signed off. Its first complete run, f4, made by `make eco` on r14's build,
read `SIGNOFF FAIL oviedo_tsb-eco: 28 passed; failed: slack, electrical, record`. Equivalence with the
patched RTL's synthesis, the RTL comparison, the bench, gate simulation, coverage, mutants, frozen,
DRC, LVS, antennas, IR drop and every other check passed. Setup misses by 0.886 ns on 151 endpoints
in three classes, which *Four-plane ECO on the signed-off layout* traces to their cells, with the fixes
it points to. One reset buffer drives 9 pins against 8, and bank 11's scan chain ran through a new
gate (our flop check and scan shift simulation); both are fixed in the ECO script after f4 and checked on its netlist before
routing. Run f5 routed them: our flop check and scan shift simulation pass on it and the reset net holds 8 pins, but no
sign-off has read f5 yet. Record fails because no figures are recorded for a revision that is not
signed off. These items stand in `signoff/pending`. The ECO adds 196 cells against the limit of 200.

The flow of r14 takes the post-route repair's classes out at their stages (*Closure classes at their
cause*). Weak drivers on long wires get the post-route bounds after the placement repair and after the
tree, on the estimate. The tree's skew trim uses a clock-wire RC fitted to extracted arrivals. From
r11 to r14 the global route went from -0.600 to -0.277 ns, the routed base from -0.523 to -0.120 ns,
and the post-route repair from 312 cells new, resized or moved (51 clock pads, 128 weak drivers) to 37
(no clock pad, 7 weak drivers). The previous signed-off layout, e13, is what main's flow of commit
eddb95d makes from a clean checkout (run r12, *Rebuild of the signed-off layout*).

RTL freeze: the RTL is frozen at commit 74a2fcb, the RTL of the signed-off run. A later change to
`rtl/` needs a reason from a report, a review or a failing test, written in its commit.

The outline is fixed: a 3:2 core of 3,549.60 x 2,366.28 um, die 8,528,014 um2, at 51.50% utilization
by our own measure on r14 (the floorplan's limit is 52%).

What is open, or was left out, with the figures above:

- The clock-gate enables are the one class of the routed base's worst paths that no stage was
  changed for: a stub FIFO clock gate's clock arrives 0.5 to 0.76 ns before its launching register's,
  and on r11 13 of the 150 failing routed endpoints were such enables. The fitted clock-wire RC was
  fitted on r11's tree and has been seen to hold on r14's only.
- Run r13, the weak-driver rule without the clock trim, read a better routed base (-0.067 ns) and
  setup (+0.081 ns) than r14, but its hold (+0.020709 ns) fell 0.0015 ns short of e13's, so that flow
  was not taken.
- The global route's repair builds packed buffer runs when it is stuck on one endpoint. With the
  weak-driver rule it no longer got stuck, and r14's layout has none. A guard that takes such runs out
  at the global route (p27) was judged there only and is not in the flow; the post-route repair's
  second pass stays as the guard and found nothing to remove on r14.
- The post-route repair's second pass repeats the first pass's rerouting, antenna and fill steps
  (about 30 lines) rather than sharing them.
- Sign-off on 14 cores needs over 25 GB, so it cannot run beside a detailed route of this block on
  this machine: run r12's sign-off was killed for memory twice.
- Two mutants survive on commit 74a2fcb, both read in *Surviving mutants*: the builder's
  `group_current` is read only for open groups, and a bank's scrub reads during its clear never
  write. The third survivor of earlier runs, the builder's store request with its end flag stuck at 1,
  is caught by the stall run's phase of dropped clusters, which checks the rule on dropped clusters
  now in *Oviedo-TSB interface* (section "Hit stream").
- The ECO revision's setup (above). The ECO finds the bank nets it joins by their simulated function,
  since synthesis keeps no names between registers. Its 196 cells leave 4 of the 200 allowed, so a fix
  that costs a cell in each bank does not fit, and its repair pass may only size the ECO's own cells.
- The base `ahb` run never writes 1 to bit 0 of `CONTROL`, so that the base revision reads it as 0 and
  ignores writes is not tested on the base RTL.
- On f4 our clock-tree check is clean at every corner, the four-state simulation reads `CONTROL` as 0
  after reset, and `make handoff-eco` wrote views that pass their check, while the scan shift
  simulation fails on chain 6 (the fault above).
- A branch that shortens the scheduler's issue stage (its command path from 26 to 17 cells) makes
  the synthesis recipe map the rest of the block tighter and adds about 3,300 logic cells, so it was
  not taken.
- The block has one level, so flat timing across a hierarchy does not apply.

CI runs `bash .ci/run`, against an aim of 20 minutes. A run on a fresh clone of commit 5bd1236,
with an empty HOME, on an otherwise idle machine, passed in 991 s (16 min 31 s), which meets the
aim on this machine. The machine of the earlier landings ran the flow about half as fast, and CI took
1,757 s there at the landing of e12, without the slew limit; this flow was not timed on it. A run
beside run e13's sign-off took 1,258 s (*CI time*).
Since then the flow stages in CI run on 14 threads by default, and the placement stage has the
weak-driver step. A run on a fresh clone of commit 47066c6, with an empty HOME, on an otherwise idle
machine, passed in 888 s (14 min 48 s). A run of commit eddb95d at low priority beside three full
runs took 2,821 s. CI now also runs the ECO revision's sign-off groups lock, design and bench on its
patched RTL and bench. A run on a fresh clone of commit 7dd358c, with an empty HOME, at low priority
beside the ECO's full sign-off on 12 threads, passed in 1,117 s (18 min 37 s); it was not timed on an
idle machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `design.json` lists it in compile order |
| `tb/`, `model/` | the self-checking testbench and the reference model it checks against |
| `model/murphi/` | protocol models of the crossing order and the bank pipeline |
| `constraints/` | SDC by clock and interface, one file per mode for sign-off |
| `flow/`, `mk/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and GDS on OpenROAD-flow-scripts, the post-route repair and the ECO script |
| `eco/` | the ECO revision's patches of the RTL and of the testbench and model, which make applies to a copy |
| `scripts/` | checks of our own (floorplan and scan targets, utilization, clock tree, TopMetal2, scan shift and four-state simulations, the ECO's changes and new flop, the hand-off views, layout picture) and the hand-off views' scripts |
| `signoff/` | the sign-off configurations of both revisions, their shared settings, the specification's limits and the open items |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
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
| `bash .ci/run` | the test command: what CI runs (sign-off groups lock, design, bench, coverage and mutants; the ECO revision's groups lock, design and bench on its patched RTL and bench; the flow through placement; the early constraint check on the placed database; the floorplan and scan check) |
| `make sim` | every testbench run on the RTL |
| `make model` | the Murphi protocol models (outside CI, about four minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages; each reruns when the content of its inputs changes |
| `make postroute` | the post-route repair on the routed database, in flow variant `postroute`: early clock leaves, clock-pin slew, SRAM output loads, weak drivers on long wires, useful skew, setup and hold, antennas, and a second pass that takes out runs of packed single-fanout buffers on near-critical paths; sign-off reads its result |
| `make eco-src`, `make eco-synth` | the patched copy of the sources in `build/eco/src`, and its synthesis with the base's recipe |
| `make eco` | the ECO revision, flow variant `eco`: the four-plane rule by script on the base's signed-off database (`flow/eco*.tcl`, `flow/eco_nets.py`), a repair pass on its extraction, the final report, GDS and a simulation of the rewiring (`flow/eco_verify.py`) |
| `make eco-bench` | the ECO revision's sign-off groups lock, design and bench |
| `make signoff` | both revisions to GDS, both sign-offs one after the other, our own checks of both and the hand-off views (`SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`) |
| `make handoff` | the views for chip assembly of both revisions: GDS, LEF abstract, pin order, Liberty and SPEF at each corner, netlist and each mode's SDC, in `build/handoff/base` and `build/handoff/eco` (`make handoff-base`, `make handoff-eco`) |
| `make own-checks`, `make eco-checks` | our own checks of the base and of the ECO revision |
| `make own-checks-test`, `make eco-checks-test` | each of our own checks on its bad input, where it must fail |

Build results go to `build/`, which can be a link to a cache folder.
