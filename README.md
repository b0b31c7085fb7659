# Oviedo-TSB

Oviedo-TSB is the track stub builder of a Roman-pot 3D-pixel trigger chip. It takes the hits of four pixel
planes (two stations of two planes), groups them into clusters, pairs clusters across every pair of planes,
and lets each pair vote for a (slope, intercept) bin in twelve SRAM banks. A bin that collects votes from
three planes sends a stub, and stubs leave in crossing order. It is written in SystemVerilog for IHP SG13G2 at
140.28 MHz, with 16 SRAM macros, and is closed flat as one level, `oviedo_tsb`.

![Routed layout of run r6: lists at the west edge, banks in two columns in the east](runs/route_fourth.png)

## Targets and results

Figures come from the run records in `runs/` (named in the last column). Nothing here is signed off.
The routed run r6 is of the RTL of commit 208abe2. The RTL has changed since (the front end's timing
work, the back end's release at the marker, the builder's close queue of eight entries), and that RTL
has been placed (runs p18 to p20) but not routed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.13 ns, slack at least 0 | -0.289 ns routed (sign-off, 51 endpoints, -5.24 ns in all), in lane 0's product select into its intercept bin; shift mode +1.139 ns | r6 |
| core clock, current RTL | as above | -1.012 ns placed before repair (ideal clocks, TNS -77.6 ns) on commit e6eeb9e, in the collector's skid register and the crossbar's room flags; the front end's worst is -0.441 ns (a lane's difference). The aim at placement is -0.36 ns. Commit 0660648 placed at -0.777 ns | p20, p18 |
| hold at every corner | slack at least 0 | -0.019 ns at the slow corner and -0.010 ns at the fast and typical ones, at 2 endpoints (bank 3's scrub address into its SRAM) | r6 |
| throughput | at least 6 votes per cycle | 6.026 votes per cycle (6.207 on average over seeds 1 to 8); r6's RTL gives 5.876 | bench `workload`, seed 1, commit e6eeb9e |
| latency, last hit to last stub | at most 24 cycles | 22 cycles | bench `latency`, commit e6eeb9e |
| port budgets (hits 2.5 ns, stubs 3.6 ns, AHB and scan 10 ns) | as specified | budgets held by the constraints (sign-off's sdc and constrained checks pass); the port paths' own slack was not read separately | r6 |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | sign-off's clocks check passes (latency 2.191 ns, skew 0.572 ns); our check over every register and SRAM clock pin reads 2.631 ns insertion and 0.604 ns skew at the slow corner, 4 ps over (typical and fast pass) | r6 |
| outline and utilization | 3:2, 52% | core 3,458.88 x 2,305.80 um; 51.07% routed by our check | r6 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | our check finds no TopMetal2 shape in the GDS | r6 |
| static IR drop | at most 2% per rail | 0.19% (2.32 mV on VDD), 209 mW on the workload, sign-off | r6 |
| DRC, LVS and antennas | clean | DRC (the kit's main decks; the extra decks are left out, as a release over 10,000 cells leaves them), LVS and the antenna rule pass; the router ended with no violation | r6 |
| electrical limits | Liberty's slew, capacitance and fanout | pass at every corner | r6 |
| size | about 32,000 cells planned, 64,000 ceiling, 96,000 allowed by the size check | 91,770 logic cells by the size check (buffers and ties left out) | r6 |
| RTL coverage | 90% of lines and branches | 99.84% of lines, 99.26% of branches | sign-off coverage check, commit e6eeb9e |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 18 of 20 caught | sign-off mutants check, commit e6eeb9e |

## Status

The block is not signed off, and RTL freeze has not been declared. Run r6 took the RTL of commit
208abe2 to a GDS, and `make signoff SIGNOFF_FLAGS=--record` ran the whole sign-off, our own checks and
the hand-off views on it as one command, from placement p14 on; `runs/signoff.csv` holds its figures.
25 checks pass there, among them lock, design, size, structure, bench, coverage, mutants, gatesim,
equiv, crossings, placement, macros, grid, parasitics, corners, power, ir, clocks, sdc, constrained,
exceptions, antenna, routing, drc and lvs. Its verdict lists rtl and electrical as failed only because
nothing fails under their open items any more, and slack and goals as open. Run r6 and placement p18
are recorded in *Fourth routed layout*, and the run table is `runs/index.rst`.

What is open, with the figures above (each stands in `signoff/pending`, except r6's setup and hold, which the ECO of run r7 is to repair):

- Setup (-0.289 ns, 51 endpoints) and hold (-0.019 ns, 2 endpoints) on r6. The ECO stage (`make eco`)
  now routes a routed database clean (*ECO stage on run r6*): its earlier runs had extracted the layout
  in the session that then routed it, and the extractor rewrites every wire. On r6 it routed with no
  violation left, but its result has not been read by sign-off there. The sign-off and our own checks
  now read the ECO variant, and run r7 of main's RTL goes through it.
- The routed database is of an older RTL than main's, which places at -1.012 ns before repair against
  the aim of -0.36 ns (p20), now in the back end's collector and crossbar; one front-end endpoint is at
  -0.441 ns. Placement varies from run to run by a few tenths of a nanosecond on the same paths.
- Clock skew at the slow corner is 0.604 ns by our check against 0.6 ns (it was 1.013 ns on r5); the
  latest pins are the loader's fetch positions and the earliest the collector's skid register.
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
