# Oviedo-TSB

Oviedo-TSB is the track stub builder of a Roman-pot 3D-pixel trigger chip. It takes the hits of four pixel
planes (two stations of two planes), groups them into clusters, pairs clusters across every pair of planes,
and lets each pair vote for a (slope, intercept) bin in twelve SRAM banks. A bin that collects votes from
three planes sends a stub, and stubs leave in crossing order. It is written in SystemVerilog for IHP SG13G2 at
140.28 MHz, with 16 SRAM macros, and is closed flat as one level, `oviedo_tsb`.

![Routed layout of run e13, the signed-off design, which run r12 made again byte for byte: lists at the west edge, banks in two columns in the east](runs/route_r11.png)

## Targets and results

Figures come from the run records in `runs/` (named in the last column). Run e13 is signed off:
`signoff run` read `SIGNOFF PASS oviedo_tsb: 29 passed` on it. Run r11 is main's RTL of commit 74a2fcb
with the flow of commit 3f6c7e3, from an empty build folder through the post-route repair (then
called the ECO) and sign-off by one `make signoff` on 14 threads. Run e13 is the same command with the
post-route repair's second pass (commit 412261e), rerun from r11's routed base. Run r12 is `make
signoff` with no variables from a clean checkout of main's flow, and it made e13's database and netlist
byte for byte (*Rebuild of the signed-off layout*).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at the slow corner | 7.13 ns, slack at least 0 | +0.013 ns after the post-route repair (sign-off's slack check), bank 7's `update_addr[0]` into the enable of a stub FIFO clock gate; -0.523 ns on the routed base (the post-route repair's extraction); its first pass alone left -0.000122 ns (r11) | e13 |
| core clock, placed | -0.36 ns or better before repair | -0.042 ns (ideal clocks, TNS -0.136 ns, 7 endpoints), the scheduler's `pair_near[2]` into lane command 1's `lower_y[1]`, with the placement stage's transition limit (*Placement slew limit*); r9's flow without it read -0.575 ns | r11 |
| hold at every corner | slack at least 0 | +0.022 ns after the post-route repair (sign-off's slack check, every corner and both modes) | e13 |
| throughput | at least 6 votes per cycle | 6.026 votes per cycle | bench `workload`, seed 1, commit 74a2fcb |
| latency, last hit to last stub | at most 24 cycles | 22 cycles | bench `latency`, commit 74a2fcb |
| port budgets (hits 2.5 ns, stubs 3.6 ns, AHB and scan 10 ns) | as specified | budgets held by the constraints (sign-off's sdc and constrained checks) | e13 |
| clock insertion, skew and pin slew | at most 3.0 ns and 0.6 ns; 150 ps at the typical corner | our check over every register and SRAM clock pin: 2.618 ns insertion and 0.575 ns skew at the slow corner, clean at every corner; sign-off's clock-pin slew 122.78 ps at the typical corner | e13 |
| outline and utilization | 3:2, 52% | core 3,549.60 x 2,366.28 um (8.399 mm2), die 3,569.76 x 2,388.96 um; 51.08% routed by our check (3,402,049 um2 of standard cells and 888,201 um2 of SRAM) | e13 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | our check finds no TopMetal2 shape in the GDS | e13 |
| static IR drop | at most 2% per rail | 0.23% on VSS (2.73 mV) and 0.17% on VDD (2.00 mV), static, 224.1 mW on the workload, sign-off | e13 |
| DRC, LVS and antennas | clean | DRC (the kit's main decks, 590 rules; the extra decks are left out, as a release over 10,000 cells leaves them), LVS and the antenna rule pass; the router ended with no violation | e13 |
| electrical limits | Liberty's slew, capacitance and fanout | pass at every corner (sign-off) | e13 |
| size | 96,000 logic cells planned (buffers and ties left out): the requirements' estimate of about 32,000 was corrected to trial synthesis at eight lanes, the fewest lanes that reach six votes per cycle | 95,545 logic cells by the size check on e13 and 96,811 on r7; run s1, the first synthesis of the whole RTL at eight lanes, gave 109,213 (record *First synthesis*) before the synthesis recipe | e13 |
| RTL coverage | 90% of lines and branches | 99.84% of lines, 99.26% of branches (sign-off coverage check, RTL of commit 74a2fcb) | e13 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 18 of 20 caught (sign-off mutants check, RTL of commit 74a2fcb); the three survivors are read in *Surviving mutants* | e13 |

## Status

The block is signed off: `SIGNOFF PASS oviedo_tsb: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record` (run e13, `runs/signoff.csv`). Every stage, the post-route repair and sign-off
included, now runs on 14 threads by default, the count of the signed-off run, and the post-route stage
has a name of its own (`make postroute`, flow variant `postroute`, `flow/postroute*.tcl`), so that
"ECO" names the stricter stub rule alone. Run r12, `make signoff` with no variables from a clean
checkout of that flow, made e13's final database and netlist byte for byte; its GDS differs only in
the header dates. Its own sign-off was killed twice for memory while two other full runs routed beside
it, after 23 groups had passed and before drc, lvs, routing and ir reported (*Rebuild of the
signed-off layout*). Our utilization, clock-tree, TopMetal2, scan shift and four-state checks pass on
that database. The run table is `runs/index.rst`, and the pending list (`signoff/pending`) is empty.

RTL freeze: the RTL is frozen at commit 74a2fcb, the RTL of the signed-off run. A later change to
`rtl/` needs a reason from a report, a review or a failing test, written in its commit.

The outline is fixed: a 3:2 core of 3,549.60 x 2,366.28 um, die 8,528,014 um2, at 51.08% utilization
by our own measure on e13 (the floorplan's limit is 52%).

What is open, or was left out, with the figures above:

- Placed timing: the aim is met at -0.042 ns (r11), with the placement stage's transition limit.
  The gain did not carry through the later stages: r11's global route read -0.600 ns after its
  repair against r9's -0.381 ns, and its routed base -0.523 ns against r9's -0.598 ns (*Seventh
  routed layout*). One run of each flow cannot say whether the limit helps routed timing. A setup
  repair at the end of placement (p23, *Placement repair*) is not in the flow.
- Every stage, the post-route repair and sign-off included, runs on 14 threads by default
  (`FLOW_THREADS`), the count of the signed-off layout, so that `make signoff` with no variables makes
  that run again. Results repeat exactly only at a fixed count.
- The post-route repair's classes were traced to their stages (*Closure classes at their cause*).
  Weak drivers: 125 of the 128 that r11's post-route repair took already stood in the placed design,
  and a rule in placement and after the tree (p26) took r11's global route from -0.600 ns to -0.174
  ns. Packed buffer runs: the global route's repair builds them while it is stuck on one endpoint, and
  with the weak-driver rule it no longer got stuck (p26: none). Early clock leaves: the tree's skew
  trim used the platform's clock-wire RC, which misjudged one subtree by 0.17 ns (p28 trims on a
  fitted RC). From a clean checkout, the weak-driver rule gave a routed base of -0.067 ns (r13) and
  the rule with the fitted trim -0.120 ns with no leaf left to pad (r14), against -0.523 ns on r11.
  Until one of them is signed off at no less slack than e13, main's flow is e13's.
- The post-route repair's second pass repeats the first pass's rerouting, antenna and fill steps
  (about 30 lines) rather than sharing them.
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

CI runs `bash .ci/run`, against an aim of 20 minutes. A run on a fresh clone of commit 5bd1236,
with an empty HOME, on an otherwise idle machine, passed in 991 s (16 min 31 s), which meets the
aim on this machine. The machine of the earlier landings ran the flow about half as fast, and CI took
1,757 s there at the landing of e12, without the slew limit; this flow was not timed on it. A run
beside run e13's sign-off took 1,258 s (*CI time*).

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
| `make postroute` | the post-route repair on the routed database, in flow variant `postroute`: early clock leaves, clock-pin slew, SRAM output loads, weak drivers on long wires, useful skew, setup and hold, antennas, and a second pass that takes out runs of packed single-fanout buffers on near-critical paths; sign-off reads its result |
| `make signoff` | every stage to GDS, the whole sign-off, our own checks and the hand-off views (`SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`) |
| `make handoff` | the views for chip assembly from the routed database: GDS, LEF abstract, pin order, Liberty at each corner, netlist, SPEF and each mode's SDC, in `build/handoff` |
| `make own-checks-test` | each of our own checks on its bad input, where it must fail |

Build results go to `build/`, which can be a link to a cache folder.
