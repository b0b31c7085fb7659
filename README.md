# Oviedo-TSB

Oviedo-TSB is the track stub builder of a Roman-pot 3D-pixel trigger chip. It takes the hits of four pixel
planes (two stations of two planes), groups them into clusters, pairs clusters across every pair of planes,
and lets each pair vote for a (slope, intercept) bin in twelve SRAM banks. A bin that collects votes from
three planes sends a stub, and stubs leave in crossing order. It is written in SystemVerilog for IHP SG13G2 at
140.28 MHz, with 16 SRAM macros, and is closed flat as one level, `oviedo_tsb`.

![Routed layout of run r5: lists at the west edge, banks in two columns in the east](runs/route_third.png)

## Targets and results

Figures come from the run records in `runs/` (named in the last column). Nothing here is signed off.
The routed run r5 is of the RTL of commit c283886. The RTL has changed since (the front end's timing
work, the back end's stub FIFOs and lane credits, the register file's registered pulses), and the
current RTL has been placed (run p14) but not routed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.13 ns, slack at least 0 | -1.179 ns routed (sign-off, 290 endpoints, -49.4 ns in all), in the stub FIFO read into the collector; shift mode +0.433 ns | r5 |
| core clock, current RTL | as above | -1.953 ns placed before repair (ideal clocks, 52 endpoints, TNS -22.7 ns), against -1.063 ns and -277 ns for the RTL of r5 | p14 |
| hold at every corner | slack at least 0 | -0.221 ns at the slow corner (stub FIFO scan inputs behind the latest gated clocks) and -0.092 ns at the fast one (bank SRAM data inputs) | r5 |
| throughput | at least 6 votes per cycle | 5.876 votes per cycle (5.359 on the RTL of r5) | bench `workload`, seed 1, commit 208abe2 |
| latency, last hit to last stub | at most 24 cycles | 22 cycles (20 on the RTL of r5) | bench `latency`, commit 208abe2 |
| port budgets (hits 2.5 ns, stubs 3.6 ns, AHB and scan 10 ns) | as specified | budgets held by the constraints (sign-off's sdc and constrained checks pass); the port paths' own slack was not read separately | r5 |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | sign-off's clocks check passes; our check over every register and SRAM clock pin reads 3.293 ns and 1.013 ns at the slow corner and 0.676 ns of skew at the typical one (fast passes); the tree stage since then reads 3.151 ns and 0.507 ns with placement parasitics on the same placement | r5 |
| outline and utilization | 3:2, 52% | core 3,458.88 x 2,305.80 um; 48.65% routed by our check | r5 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | our check finds no TopMetal2 shape in the GDS | r5 |
| static IR drop | at most 2% per rail | 0.15% (1.75 mV), 188 mW on the workload, sign-off | r5 |
| DRC, LVS and antennas | clean | DRC (the kit's main decks; the extra decks are left out, as a release over 10,000 cells leaves them), LVS and the antenna rule pass; the router ended with no violation | r5 |
| electrical limits | Liberty's slew, capacitance and fanout | plane 1's list SRAM: four data inputs at up to 0.904 ns against 0.5952 ns and one data output at 86.6 fF against 64 fF | r5 |
| size | about 32,000 cells planned, 64,000 ceiling, 96,000 allowed by the size check | 88,374 logic cells by the size check (buffers and ties left out) | r5 |
| RTL coverage | 90% of lines and branches | 99.57% of lines, 99.05% of branches | sign-off coverage check, commit 208abe2 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30 and 18 of 20 caught | sign-off mutants check, commit 208abe2 |

## Status

The block is not signed off, and RTL freeze has not been declared. Run r5 took the RTL of commit
c283886 to a GDS, and one whole sign-off run read it, recorded in `runs/signoff.csv`. 24 checks pass
there, among them lock, design, size, structure, bench, coverage, mutants, gatesim, equiv,
crossings, placement, macros, grid, parasitics, corners, power, ir, clocks, sdc, constrained,
exceptions, routing, drc and lvs, and the antenna rule holds. Runs r5 and p14 are recorded in
*Third routed layout*, and the run table is `runs/index.rst`.

What is open, with the figures above (each stands in `signoff/pending`):

- Throughput is 5.876 votes per cycle against 6. A back end that pops every lane head reaches 6.041
  on the same front end, and the front end alone needs 3.36 cycles per crossing, against the 3.5 that
  six votes per cycle leave (design review cases V2 and A3, *Back-end throughput and crossbar timing*,
  *Front-end timing and cycles per crossing*).
- Setup: -1.179 ns routed on the RTL of r5, in a path that the current RTL has changed; the current
  RTL places at -1.953 ns before repair, in the builder's charge compare and two undersized gates.
  The aim at placement is -0.36 ns.
- Hold at the slow corner (-0.221 ns) follows from the clock skew of the routed tree, 1.013 ns by our
  check, and hold at bank SRAM inputs (-0.092 ns at the fast corner) from extraction after the flow's
  last hold repair. The rebuilt tree stage (*Clock tree of clk_core*) is not yet routed.
- Clock insertion is over 3.0 ns at the slow corner by our check, with the old and the new tree stage.
- Electrical limits at one list SRAM (slew at data inputs, capacitance at one data output).
- The ECO stage (`make eco`, *ECO stage on run r3*) repairs SRAM loads, setup by sizing and hold on
  the routed database, but its detailed routing has not yet ended: on r3 and on r5 its first pass
  counted hundreds of thousands of violations. The sign-off therefore still reads the base variant.
- Surviving mutants in r5's sign-off run (the same four on commit 208abe2): the builder's group register without reset and a bit of its
  sums register that nothing reads, the builder's store request with its end flag stuck (a timing
  change only), and the bank's clear flag in the scrubber's issue condition (scrub reads during the
  clear, whose data the clear's writes replace).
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
| `make eco` | the ECO on the routed database, in flow variant `eco` (its detailed routing does not yet end, see Status) |
| `make signoff` | every stage to GDS, the whole sign-off, our own checks and the hand-off views |
| `make handoff` | the views for chip assembly from the routed database: GDS, LEF abstract, pin order, Liberty at each corner, netlist, SPEF and each mode's SDC, in `build/handoff` |
| `make own-checks-test` | each of our own checks on its bad input, where it must fail |

Build results go to `build/`, which can be a link to a cache folder.
