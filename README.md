# Oviedo-TSB

Oviedo-TSB is the track stub builder of a Roman-pot 3D-pixel trigger chip. It takes the hits of four pixel
planes (two stations of two planes), groups them into clusters, pairs clusters across every pair of planes,
and lets each pair vote for a (slope, intercept) bin in twelve SRAM banks. A bin that collects votes from
three planes sends a stub, and stubs leave in crossing order. It is written in SystemVerilog for IHP SG13G2 at
140.28 MHz, with 16 SRAM macros, and is closed flat as one level, `oviedo_tsb`.

![Routed layout of run r1: lists at the west edge, banks in two columns in the east](runs/route_first.png)

## Targets and results

Figures come from the run records in `runs/` (named in the last column). Nothing here is signed off. The
routed run r1 is of the RTL of commit 32f9764; the RTL has changed since (vote groups in the bank queues,
the eight-slot staging window, a new cluster builder), and that RTL has been placed (run p7) but not routed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.13 ns, slack at least 0 | -1.62 ns routed, sign-off's figure (current RTL: -2.22 ns at placement, ideal clocks) | r1 (p7) |
| hold at every corner | slack at least 0 | -0.27 ns at SRAM inputs, slow corner; -0.19 ns at the fast one | r1 |
| scan shift setup | slack at least 0 | -8.70 ns, a reset path that the shift constraints now hold by case analysis (not rerun) | r1 |
| throughput | at least 6 votes per cycle | 5.38 votes per cycle | bench `workload`, seed 1, current RTL |
| latency, last hit to last stub | at most 24 cycles | 22 cycles (22 at most over latency seeds 2, 15, 23, 31, 40) | bench `latency`, current RTL |
| port budgets (hits 2.5 ns, stubs 3.6 ns, AHB and scan 10 ns) | as specified | sign-off sdc, constrained and exceptions pass; port skew 0.23 ns | r1 |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | sign-off: 3.25 ns and 0.70 ns; our check over every register and SRAM pin: 3.85 ns and 0.78 ns at the slow corner | r1 |
| clock-pin slew | 150 ps (sign-off) | 198 ps on 5 pins at the typical corner | r1 |
| outline and utilization | 3:2, 52% | core 3,458.88 x 2,305.80 um, 49.1% at placement (p7); r1 routed on the smaller core at 52.77% | p7, r1 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no wire above Metal5; our check finds no TopMetal2 shape in the GDS | r1 |
| static IR drop | at most 2% per rail | 0.18% (2.1 mV), 206 mW on the workload | r1 |
| DRC and LVS | clean | LVS passes; router violations 0; seven of the eight DRC decks found no marker, and the eighth had not ended after 2 h 17 min | r1 |
| size | about 32,000 cells planned, 64,000 ceiling | 140,287 logic cells in synthesis (buffers and ties left out) | p7 |
| RTL coverage | 90% of lines and branches | 99.9% of lines, 99.4% of branches | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30 and 18 of 20 caught | sign-off mutants check |

## Status

The block is not signed off, and RTL freeze has not been declared. The whole RTL is written at full size
(eight doublet lanes, the floor of the plan) and passes every run of the self-checking testbench. Run r1
took the design of commit 32f9764 through clock tree, routing and GDS, and every sign-off check ran on it,
in runs of a few groups each (a whole run was stopped by the kernel for lack of memory, so no single run
holds every figure). Gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir,
lvs, corners, parasitics, sdc, constrained and exceptions passed there; the DRC check did not finish. Since then the RTL has changed for throughput, so
the routed database is older than the RTL.

What is open, with the figures above (each stands in `signoff/pending`):

- Throughput is 5.38 votes per cycle against 6. Votes for one bin now join a group in the bank queue, and the
  front end alone needs 3.36 cycles per crossing. Lanes still wait for the N + 2 rule and for the two grants a
  bank gives per cycle (design review case V2).
- Size is 140,287 logic cells, over the 96,000 that the size check allows and far over the plan's 32,000.
  The staging window, the deeper queues and the eight lanes take most of it.
- Timing: -1.62 ns routed (r1). At placement of the RTL of p7 the crossbar's room check into the lane FIFO
  heads was the worst path (-2.22 ns). The room is now kept in registered flags, and on the synthesized
  netlist that path meets with 1.35 ns to spare, but the current RTL has not been placed.
- Clock tree: insertion and skew over the limits in r1. Buffers 300 um apart met 3.0 ns at every register
  in a trial on the p6 placement; that setting is in the flow but has not been routed.
- Hold misses at SRAM inputs, slew and capacitance misses at SRAM pins, and seven `scan_in` ports that reach
  logic without a buffer (r1). Repair after global routing is back in the flow.
- 16 nets over the antenna ratio after detailed routing in r1; the repair after routing is in the flow but not
  yet run with a second detailed route.
- Our own checks on r1: utilization 52.77% (over 52%) and the clock tree fail; the scan shift simulation, the
  four-state simulation and the TopMetal2 check pass.
- Five mutants survive on the current RTL (run of the CI check on commit 62e8df7). Four change nothing that
  the specification fixes: a queue's newest entry never open to joins (only throughput moves), the scrubber
  reading during the bank clear (the data is never used), and two registers without reset that are always
  written before they are read (the builder's column flags and the scheduler's lane beats). The fifth is a
  gap: a stuck bit of the scrubber's read address in one bank is not caught, so the scrub run needs a stale
  word at such an address in that bank.
- The block has one level, so flat timing across a hierarchy does not apply.

CI runs `bash .ci/run`, which took 46 minutes on this machine for commit 62e8df7 (the source sign-off groups
beside the flow), most of it in global placement of 194,000 cells, against an aim of 20 minutes.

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
| `make signoff` | every stage to GDS, the whole sign-off, our own checks and the hand-off views |
| `make handoff` | the views for chip assembly from the routed database: GDS, LEF abstract, pin order, Liberty at each corner, netlist, SPEF and each mode's SDC, in `build/handoff` |
| `make own-checks-test` | each of our own checks on its bad input, where it must fail |

Build results go to `build/`, which can be a link to a cache folder.
