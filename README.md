# Oviedo-TSB

Oviedo-TSB is the track stub builder of a Roman-pot 3D-pixel trigger chip. It takes the hits of four pixel
planes (two stations of two planes), groups them into clusters, pairs clusters across every pair of planes,
and lets each pair vote for a (slope, intercept) bin in twelve SRAM banks. A bin that collects votes from
three planes sends a stub, and stubs leave in crossing order. It is written in SystemVerilog for IHP SG13G2 at
140.28 MHz, with 16 SRAM macros, and is closed flat as one level, `oviedo_tsb`.

![Placed layout of run p6: lists at the west edge, banks in two columns in the east](runs/place_p6.png)

## Targets and results

Figures come from the run records in `runs/` (named in the last column) and from the commit that adds them.
Nothing here is signed off yet: the block has been taken through placement only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.13 ns, slack at least 0 | worst slack -1.29 ns at placement (ideal clocks, before timing repair) | p6, RTL of commit 1ce82c5 |
| hold at the fast corner | slack at least 0 | -0.22 ns with ideal clocks, before hold repair | p6 |
| throughput | at least 6 votes per cycle | 3.47 votes per cycle (5.85 cycles per crossing) | bench `workload`, seed 1 |
| latency, last hit to last stub | at most 24 cycles | 24 cycles | bench `latency`, seed 2 |
| port budgets (hits 2.5 ns, stubs 3.6 ns, AHB and scan 10 ns) | as specified | in the SDC; early sign-off passes sdc, constrained and exceptions in both modes | p4 |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | no clock tree yet | -- |
| outline and utilization | 3:2, 52% | core 3,196.32 x 2,131.92 um; 49.0% at placement, before the tree and repair | p6 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | set in the flow; our floorplan check is clean | p4 |
| static IR drop | at most 2% per rail | not run | -- |
| size | about 32,000 cells planned, 64,000 ceiling | 119,820 logic cells in synthesis (buffers and ties left out) | p5 |
| RTL coverage | 90% of lines and branches | 99.9% of lines, 99.0% of branches | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30 and 16 of 20 caught | sign-off mutants check |

## Status

The block is not signed off. The whole RTL is written at full size (eight doublet lanes, the floor of the
plan) and passes every run of the self-checking testbench. The flow reaches detailed placement on a
floorplan drawn from the data flow, with scan flops swapped in and eight chains stitched by location.
Clock tree, routing, GDS and the layout checks have not run, and RTL freeze has not been declared.

What is open, with the figures above:

- Throughput is 3.47 votes per cycle against 6. A track puts its six votes into one bank, the bank's
  parity queue fills and the lanes run out of credits. The run record *Throughput and latency of the first full RTL*
  has the measurements and the options tried; the design review lists it as case A2.
- Placed setup slack is -1.29 ns on `clk_core`. The cluster builders' closing and adjacency decision is the last single-cycle path to break (run record *Placement of the
  session's final RTL*).
- The design is 3.7 times the planned cell count and over the 64,000-cell ceiling, so the core is 6.81 mm2
  against the plan's 3.34 mm2.
- Every sign-off check that needs the routed layout stands in `signoff/pending` with its reason.
- Six mutants survive and still need better tests: a clock gate's test enable stuck at 0, a round-robin
  priority bit in the crossbar (fairness only), the scrubber issuing during the clear after reset, an
  update of a non-joining group's previous span, a stuck close flag in the builder's store request, and the
  scheduler's lane beat copies without reset.
- The block has one level, so flat timing across a hierarchy does not apply.

CI runs `bash .ci/run`, which takes about an hour on this machine, most of it in global placement and the
mutant runs, against an aim of 20 minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `design.json` lists it in compile order |
| `tb/`, `model/` | the self-checking testbench and the reference model it checks against |
| `model/murphi/` | protocol models of the crossing order and the bank pipeline |
| `constraints/` | SDC by clock and interface, one file per mode for sign-off |
| `flow/`, `mk/` | synthesis, scan, floorplan, power grid and placement on OpenROAD-flow-scripts |
| `scripts/` | checks of our own (floorplan and scan targets, layout picture) |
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
| `bash .ci/run` | the test command: what CI runs (sign-off groups lock, design, bench and mutants; the flow through placement; the early constraint check on the placed database; the floorplan and scan check) |
| `make sim` | every testbench run on the RTL |
| `make model` | the Murphi protocol models (outside CI, about four minutes) |
| `make synth`, `make floorplan`, `make place` | the flow stages; each reruns when the content of its inputs changes |

Build results go to `build/`, which can be a link to a cache folder.
