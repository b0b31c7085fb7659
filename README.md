# Oviedo-TSB

Oviedo-TSB is the track stub builder of a Roman-pot 3D-pixel trigger chip. It takes the hits of four pixel
planes (two stations of two planes), groups them into clusters, pairs clusters across every pair of planes,
and lets each pair vote for a (slope, intercept) bin in twelve SRAM banks. A bin that collects votes from
three planes sends a stub, and stubs leave in crossing order. It is written in SystemVerilog for IHP SG13G2 at
140.28 MHz, with 16 SRAM macros, and is closed flat as one level, `oviedo_tsb`.

![Routed layout of run r7 after its ECO: lists at the west edge, banks in two columns in the east](runs/route_fifth.png)

## Targets and results

Figures come from the run records in `runs/` (named in the last column). Nothing here is signed off.
Run r7 is of main's RTL (commit e6eeb9e), from a clean checkout to a GDS. Its whole sign-off is of the
base variant, before the ECO; the ECO variant was read by sign-off's slack, electrical and clocks
checks alone, and by our clock check.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.13 ns, slack at least 0 | -0.217 ns after the ECO (sign-off's slack check, 16 endpoints, -1.38 ns in all), in the scheduler; -0.399 ns before it (153 endpoints, -17.41 ns), in the vote crossbar's grant logic; shift mode passes | r7 |
| core clock, placed | -0.36 ns or better before repair | -1.012 ns (ideal clocks, TNS -77.6 ns) on commit e6eeb9e, in the collector's skid register and the crossbar's room flags; the front end's worst is -0.441 ns (a lane's difference) | p20, r7 |
| hold at every corner | slack at least 0 | +0.032 ns after the ECO (sign-off's slack check, every corner and mode); -0.021 ns before it, at 2 endpoints | r7 |
| throughput | at least 6 votes per cycle | 6.026 votes per cycle (6.207 on average over seeds 1 to 8); r6's RTL gives 5.876 | bench `workload`, seed 1, commit e6eeb9e |
| latency, last hit to last stub | at most 24 cycles | 22 cycles | bench `latency`, commit e6eeb9e |
| port budgets (hits 2.5 ns, stubs 3.6 ns, AHB and scan 10 ns) | as specified | budgets held by the constraints (sign-off's sdc and constrained checks pass); the port paths' own slack was not read separately | r7 |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | our check over every register and SRAM clock pin reads 2.716 ns insertion and 0.546 ns skew at the slow corner after the ECO (0.636 ns before it), and passes at every corner; sign-off's clocks check fails on clock-pin slew, 169 ps against 150 ps at 6 pins of plane 1's builder at the typical corner | r7 |
| outline and utilization | 3:2, 52% | core 3,458.88 x 2,305.80 um; 54.51% routed by our check, over the limit (r6: 51.07%) | r7 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | our check finds no TopMetal2 shape in the GDS | r7 |
| static IR drop | at most 2% per rail | 0.13% on VDD (1.61 mV) and 0.14% on VSS (1.71 mV), static, 230 mW on the workload, sign-off | r7 |
| DRC, LVS and antennas | clean | DRC (the kit's main decks; the extra decks are left out, as a release over 10,000 cells leaves them), LVS and the antenna rule pass; the router ended with no violation | r7 |
| electrical limits | Liberty's slew, capacitance and fanout | pass at every corner | r7 |
| size | about 32,000 cells planned, 64,000 ceiling, 96,000 allowed by the size check | 96,811 logic cells by the size check (buffers and ties left out), 811 over; r6's RTL held 91,770 | r7 |
| RTL coverage | 90% of lines and branches | 99.84% of lines, 99.26% of branches | sign-off coverage check, commit e6eeb9e |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 18 of 20 caught | sign-off mutants check, commit e6eeb9e |

## Status

The block is not signed off, and RTL freeze has not been declared. Run r7 is the first whole run from a
clean checkout: `make signoff SIGNOFF_FLAGS=--record` took a fresh clone of main's RTL (commit e6eeb9e)
from synthesis to a GDS on 8 threads. The sign-off of its base variant (`runs/signoff.csv`) reads
`SIGNOFF FAIL oviedo_tsb (not signed off): 26 passed; failed: size, slack, clocks`. Among the passes
are rtl, lvs, drc, routing, antenna, electrical, ir, power (230 mW on the workload), equiv, gatesim,
crossings, bench, coverage, mutants and goals. Run r7 is recorded in *Fifth routed layout*, the ECO
stage in *ECO stage on run r6*, and the run table is `runs/index.rst`.

What is open, with the figures above (sign-off's misses and our utilization check stand in
`signoff/pending`):

- Setup (-0.399 ns, 153 endpoints) and hold (-0.021 ns, 2 endpoints) on r7's base variant. The ECO
  stage (`make eco`) now routes a routed database clean: its earlier runs had extracted the layout in
  the session that then routed it, and the extractor rewrites every wire. Its first run on r7 routed
  clean but lost setup (-0.954 ns) to fanout buffers from `repair_design`, which the stage now leaves
  out. Its third run on r7 (e7) took setup to -0.217 ns (TNS -17.4 to -1.4 ns) and
  repaired hold at every corner (+0.034 ns at the fast corner), by its own extraction after routing.
  The worst path left is the scheduler's, 26 cells from its pair counter into a command's position,
  with 0.47 ns of clock skew against it. Sign-off's slack, electrical and clocks
  checks on the ECO variant, run alone, read the same: setup -0.217 ns at 16 endpoints, hold +0.032 ns,
  electrical limits pass, and the clock-pin slew is unchanged. Our clock check on it passes at every
  corner (skew 0.546 ns at the slow corner, from 0.636 ns, with six clock leaves padded). The ECO
  variant has not had a whole sign-off run.
- Size: the synthesized netlist of main's RTL holds 96,811 logic cells, 811 over the size check's
  96,000; r6's RTL held 91,770.
- Utilization 54.51% by our check against 52%, with 12,000 more standard cells than r6 (of which 1,716
  hold buffers from the tree stage, against 285 on r6).
- Six clock pins of plane 1's builder see 169 ps of slew at the typical corner against sign-off's
  150 ps. Clock skew at the slow corner was 0.636 ns on the base variant by our check, over its 0.6 ns;
  on the ECO variant it is 0.546 ns and passes.
- Placed timing of main's RTL is -1.012 ns before repair against the aim of -0.36 ns (p20), in the
  back end's collector and crossbar; one front-end endpoint is at -0.441 ns.
- Surviving mutants on commit e6eeb9e: the builder's group register without reset, the builder's store
  request with its end flag stuck (a timing change only), and the bank's clear flag in the scrubber's
  issue condition (scrub reads during the clear, whose data the clear's writes replace).
- The block has one level, so flat timing across a hierarchy does not apply.

CI runs `bash .ci/run`, against an aim of 20 minutes. With a congestion target for global placement
and a single ABC pass in synthesis it took 37 minutes (2,210 s) on 2 flow threads, on a machine loaded
well beyond its cores, where the same stages of p14 had taken about 45 minutes. The flow now needs a
third less CPU time, and it has not been timed on CI's 8 threads (*CI time*).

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
| `make eco` | the ECO on the routed database, in flow variant `eco`: early clock leaves, SRAM output loads, setup and hold, antennas; sign-off reads its result |
| `make signoff` | every stage to GDS, the whole sign-off, our own checks and the hand-off views (`SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`) |
| `make handoff` | the views for chip assembly from the routed database: GDS, LEF abstract, pin order, Liberty at each corner, netlist, SPEF and each mode's SDC, in `build/handoff` |
| `make own-checks-test` | each of our own checks on its bad input, where it must fail |

Build results go to `build/`, which can be a link to a cache folder.
