# Oviedo-TSB

Oviedo-TSB is the track stub builder of a Roman-pot 3D-pixel trigger chip. It takes the hits of four pixel
planes (two stations of two planes), groups them into clusters, pairs clusters across every pair of planes,
and lets each pair vote for a (slope, intercept) bin in twelve SRAM banks. A bin that collects votes from
three planes sends a stub, and stubs leave in crossing order. It is written in SystemVerilog for IHP SG13G2 at
140.28 MHz, with 16 SRAM macros, and is closed flat as one level, `oviedo_tsb`.

![Routed layout of run r3: lists at the west edge, banks in two columns in the east](runs/route_second.png)

## Targets and results

Figures come from the run records in `runs/` (named in the last column). Nothing here is signed off.
The routed run r3 is of the RTL of commit fda402d; the RTL has changed since (the back end's groups in
the crossbar, the builder's clock gates), and the current RTL has been taken through the clock tree and
global routing with the area script of ABC (run r4) and placed with the flow's current synthesis recipe
(the CI check of commit 844e0a1).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.13 ns, slack at least 0 | -0.960 ns routed (sign-off, 823 endpoints, -108 ns in all); -0.163 ns at the `hit2_ready` output | r3 |
| core clock, current RTL | as above | -1.063 ns placed (ideal clocks, TNS -277 ns); with the area script -1.090 ns placed and -0.398 ns after the tree and its repair | CI 844e0a1, r4 |
| hold at every corner | slack at least 0 | -0.099 ns at the fast corner and -0.058 ns at the slow one, at bank SRAM address and scan inputs (59 endpoints) | r3 |
| throughput | at least 6 votes per cycle | 5.359 votes per cycle | bench `workload`, seed 1, current RTL |
| latency, last hit to last stub | at most 24 cycles | 20 cycles | bench `latency`, current RTL |
| port budgets (hits 2.5 ns, stubs 3.6 ns, AHB and scan 10 ns) | as specified | budgets held by the constraints; the one port miss is `hit2_ready` above | r3 |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | sign-off's clocks check passes (latency, skew and clock-pin slew over the registers); our check over every register and SRAM clock pin reads 3.304 ns and 0.833 ns at the slow corner with the old tree (typical and fast pass); the current tree stage reached 3.27 ns and 0.45 ns on the same placement with placement parasitics | r3 |
| outline and utilization | 3:2, 52% | core 3,458.88 x 2,305.80 um; 52.01% routed by our check (r3); 49% after global routing of the current RTL (r4) | r3 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | our check finds no TopMetal2 shape in the GDS | r3 |
| static IR drop | at most 2% per rail | 0.22% on VDD and 0.14% on VSS (2.6 mV), 235 mW on the workload, sign-off | r3 |
| DRC and LVS | clean | DRC (the kit's main decks; the extra decks are left out, as a release over 10,000 cells leaves them) and LVS pass; the router ended with no violation | r3 |
| size | about 32,000 cells planned, 64,000 ceiling, 96,000 allowed by the size check | 88,199 logic cells in synthesis (buffers and ties left out) | CI 844e0a1 |
| RTL coverage | 90% of lines and branches | 99.55% of lines, 99.04% of branches | sign-off coverage check, commit 20e86ca |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30 and 18 of 20 caught | sign-off mutants check, commit 20e86ca |

## Status

The block is not signed off, and RTL freeze has not been declared. Run r3 took the RTL of commit
fda402d to a GDS, and one whole sign-off run read it, recorded in `runs/signoff.csv`. Lock, design,
bench, coverage, mutants, gatesim, equiv, structure, crossings, placement, macros, grid, power,
corners, parasitics, clocks, sdc, constrained, exceptions, lvs and drc passed there. Since then the
RTL has shrunk (88,199 logic cells with the flow's current synthesis recipe, against 130,932 in r3)
and the clock tree stage has been rebuilt; that RTL has been taken through global routing with the
area script (run r4) but not yet routed in detail. Runs r3 and r4 are recorded in *Second routed
layout*; the recipe, the tree and the run table are in `runs/`.

What is open, with the figures above (each stands in `signoff/pending`):

- Throughput is 5.359 votes per cycle against 6. The crossbar now sends the lane heads that vote for one
  bin of one crossing as one group, and the front end alone needs 3.39 cycles per crossing. A back end that
  takes every lane head at once reached 6.03 on the same front end, so the front end leaves little room
  too (design review cases V2 and A3).
- Timing of the current RTL: -1.063 ns at placement with the flow's recipe, the worst paths being the
  scheduler's held positions into the lanes' differences, the builder's read-out into the scheduler's
  candidate sizes and the crossbar's room flags into the lane FIFO heads. The aim at placement is -0.36 ns.
- Clock tree: the tree stage of the record *Clock tree of clk_core* reaches 3.27 ns of insertion and
  0.45 ns of skew at the slow corner with placement parasitics, still over the 3.0 ns limit. A shallower
  tree needs a trunk and upper tree of our own.
- Hold at bank SRAM inputs (-0.099 ns at the fast corner in r3), capacitance on SRAM data outputs (up to
  102.3 fF against 64 fF), one antenna net (ratio 227 against 200) and utilization 52.01% against 52% (r3:
  the tree and 2,559 hold buffers added 23% to the placed cells; r4 reads 49% after global routing).
- Surviving mutants on commit 20e86ca: the builder's cluster size register, which is written into the list
  memory but read by nothing that reaches a port, the builder's store request with its end flag stuck (a
  timing change only), a builder column flag without reset that every use masks, and the bank's clear flag in
  the scrubber's issue condition (scrub reads during the clear, whose data the clear's writes replace).
- The block has one level, so flat timing across a hierarchy does not apply.

CI runs `bash .ci/run`; its equivalent on commit 844e0a1 took 35 minutes on this machine, against an
aim of 20 minutes.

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
