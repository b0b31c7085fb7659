# Oviedo-TSB

Oviedo-TSB is the track stub builder of a Roman-pot 3D-pixel trigger chip. It takes the hits of four pixel
planes (two stations of two planes), groups them into clusters, pairs clusters across every pair of planes,
and lets each pair vote for a (slope, intercept) bin in twelve SRAM banks. A bin that collects votes from
three planes sends a stub, and stubs leave in crossing order. It is written in SystemVerilog for IHP SG13G2 at
140.28 MHz, with 16 SRAM macros, and is closed flat as one level, `oviedo_tsb`.

The block is delivered in two revisions with the same ports and outline. The base revision is the
signed-off layout of run r16, which is run r15's layout with a diode beside each SRAM input that no tie
cell drives alone (*SRAM input diodes*). The ECO revision adds `CONTROL.FOUR_PLANES`, a stricter stub rule that fires
a bin only when its mask first holds all four planes (*Oviedo-TSB interface*, section "Four-plane rule").
It is made by a script on the base's routed database (`make eco`), with the RTL and bench changes as
patches in `eco/` that make applies to a copy, so that make still rebuilds the base unchanged.

Release 1.0 is not cut. The ECO revision does not meet setup yet (below), and no single `make signoff`
has built and signed off both revisions in one command.

![Routed layout of run r16, the signed-off design: lists at the west edge, banks in two columns in the east](runs/route_r16.png)

## Targets and results

Figures come from the run records in `runs/` (named after each figure). Run r16 is signed off:
`signoff run --record` read `SIGNOFF PASS oviedo_tsb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` on it. Run r16 is main's flow of commit 14b7be9 from an empty
build folder on 14 threads: its stages up to the routed base repeat r15's, and its post-route repair
adds 627 diodes at SRAM inputs and reroutes their nets (*SRAM input diodes*). Figures marked r15 below
were not measured again on r16. Run r15 is main's RTL of
commit 118af6f (the bus reset mend) with r14's flow, from a clean clone through the post-route repair
by `make postroute` on 14 threads for every stage, then sign-off (*Bus reset mend laid out*). Run f14
is the ECO on r16's build, with sign-off's figures, not signed off (*Four-plane ECO on the signed-off
layout*); f12 is the same on r15. Runs r14 and f4 are the same on the RTL before the mend.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| core clock, setup at the slow corner | 7.13 ns, slack at least 0 | +0.024 ns after the post-route repair (sign-off's slack check), the scheduler's `pair_rest[29]` into `g_command[3].upper_y[1]` (r16, and r15); -0.447 ns (TNS -3.59 ns) on the routed base (the post-route repair's extraction) (r15, whose routed base r16 repeats) | -0.065 ns on 2 endpoints (TNS -0.128 ns, sign-off), stub FIFO clock-gate enables of bank 7, whose push is the rule's mux on r16 and reaches the enables over long base wires; not met (f14); -0.059 ns on 3 endpoints on r15 (f12) |
| core clock, placed | -0.36 ns or better before repair | -0.118 ns (ideal clocks, TNS -2.26 ns), with the placement stage's transition limit (*Placement slew limit*) and weak-driver rule (*Closure classes at their cause*) (r15) | not applicable: the ECO starts from the routed base |
| hold at every corner | slack at least 0 | +0.029 ns after the post-route repair (sign-off's slack check, every corner and both modes), plane 0's `write_index[0]` into its list memory's `A_ADDR[0]` at the fast corner (r16); +0.029 ns on r15 | +0.029 ns (sign-off, fast corner) (f14) |
| throughput | at least 6 votes per cycle | 6.026 votes per cycle (bench `workload`, seed 1, sign-off bench on the RTL of commit 118af6f) (r16) | 6.026 votes per cycle with the bit clear, 6.162 with it set (bench `workload`, patched RTL, sign-off bench) (f14) |
| latency, last hit to last stub | at most 24 cycles | 22 cycles on the reference workload's constants (bench `latency`, sign-off bench on the RTL of commit 118af6f) (r16) | 22 cycles with the bit clear, 21 with it set (bench `latency`, patched RTL, sign-off bench) (f14) |
| port budgets (hits 2.5 ns, stubs 3.6 ns, AHB and scan 10 ns) | as specified | budgets held by the constraints (sign-off's sdc and constrained checks) (r16) | held (sign-off sdc and constrained) (f14) |
| clock insertion, skew and pin slew | at most 3.0 ns and 0.6 ns; 150 ps at the typical corner | our check over every register and SRAM clock pin: 2.592 ns insertion and 0.448 ns skew at the slow corner, clean at every corner; sign-off's clock-pin slew 116.9 ps at the typical corner (r16) | our check: 2.592 ns insertion and 0.448 ns skew at the slow corner, clean at every corner; the tree frozen but for the new sink (sign-off frozen); sign-off's clock-pin slew 116.9 ps at the typical corner (f14) |
| outline and utilization | 3:2, 52% | core 3,549.60 x 2,366.28 um (8.399 mm2), die 3,569.76 x 2,388.96 um; 51.41% routed by our check (sign-off's cell area 3,429,540 um2 and 888,201 um2 of SRAM) (r16) | outline as the base (sign-off frozen); 51.44% by our check (f14) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | our check finds no TopMetal2 shape in the GDS (r16) | no TopMetal2 shape by our check (f14) |
| static IR drop | at most 2% per rail | 0.13% on VSS (1.58 mV) and 0.18% on VDD (2.19 mV), static, 227.7 mW on the workload, sign-off (r16) | 0.18% (2.22 mV) on the worse rail, static, 234.9 mW on the workload run, whose second part sets the bit, sign-off (f14) |
| DRC, LVS and antennas | clean | DRC (the kit's main decks, 590 rules; the extra decks are left out, as a release over 10,000 cells leaves them), LVS and the antenna rule pass (sign-off, r16); our check on the GDS (the kit's antenna deck with a driver or diode counted only from the metal that joins it, which sign-off does not run) finds no shape over the limits: none of its rules reports one, in 4,506 s on three threads (r16). On the layouts of commit 8e69bd6 (r15's), three SRAM address nets stood at 221 to 239 against 200 on the GDS, which sign-off did not see; those figures were not measured here | DRC, LVS and the antenna rule pass (sign-off, f14); our check on the GDS finds no shape over the limits, in 3,422 s on six threads (f14). On the layouts of commit 8e69bd6 the ECO's GDS had the same three SRAM address nets over the limit, by the same figures |
| electrical limits | Liberty's slew, capacitance and fanout | pass at every corner (sign-off) (r16) | pass at every corner (sign-off electrical, 19 of 19) (f14) |
| size | 96,000 logic cells planned (buffers and ties left out): the requirements' estimate of about 32,000 was corrected to trial synthesis at eight lanes, the fewest lanes that reach six votes per cycle | 95,376 logic cells by the size check on r16 and on r15, 95,545 on r14; run s1, the first synthesis of the whole RTL at eight lanes, gave 109,213 (record *First synthesis*) before the synthesis recipe (r15) | 95,257 logic cells by the size check on the patched RTL's synthesis (f14) |
| RTL coverage | 90% of lines and branches | 99.84% of lines, 99.26% of branches (sign-off coverage check, RTL of commit 118af6f) (r16) | 99.84% of lines, 99.27% of branches on the patched RTL and bench (f14) |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 19 of 20 caught (sign-off mutants check, RTL of commit 118af6f); the two survivors, 24 and 97, are read in *Surviving mutants* (r16, as on r15) | 29 of 30 and 19 of 20 caught on the patched RTL (f14) |
| ECO: instances added or moved | at most 200 | not applicable | 190 added (188 of the script, two antenna diodes), 10 moved, none removed, 16 base cells resized, 200 against the limit (our change check; sign-off frozen passed) (f14) |
| ECO: macros, pins, pin order, outline, grid, clock tree | unchanged, the new flop a sink of an existing leaf | not applicable | unchanged (sign-off frozen, 7 of 7; our change check over 164,449 grid shapes); the flop on `clknet_leaf_1431_clk_core_regs`, 8 sinks with it (f14) |
| ECO: the new flop in an existing scan chain | one chain one register longer, the others unchanged | not applicable | chain 0, 3,505 registers, every other chain as in the start (our flop check); the scan shift simulation passes (f14) |
| ECO: equivalence | the routed netlist equal to the patched RTL's synthesis | not applicable | sign-off equiv 6 of 6 and rtl 7 of 7 passed; our simulation of the rewiring passed (f14) |

## Status

The base revision is signed off: `SIGNOFF PASS oviedo_tsb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` on run r16 (`signoff run --record`, figures in
`runs/signoff.csv`). Run r16 gives each SRAM input a diode beside its pin's halo, or keeps the tie cell
that drives it alone within 100 um as its diode, since on r15 three SRAM address nets broke the
antenna rule on the GDS while sign-off's antenna and DRC checks passed (*SRAM input diodes*). Our
antenna check on the GDS finds no shape over the limits on r16. Our utilization, clock-tree, TopMetal2,
scan shift and four-state checks and the hand-off views (`make handoff-base`) pass on r16; they were run
one by one in main's checkout on r16's build. Run r15 is the
layout of the mended bus slave, whose address-phase flops are now cleared by the `hresetn` port so that
`hreadyout` is high through a bus reset (*Bus reset mend laid out*). It was built by `make postroute` from
a clean clone of commit 118af6f, and its sign-off, our checks and hand-off views were run one by one in
that checkout, as `make signoff` runs them. Every stage, the post-route repair and sign-off included, runs on 14
threads by default, the count of the signed-off runs. The run table is `runs/index.rst`.

The ECO revision is not signed off. Its latest run, f14, is `make eco` of commit 583647e on r16's
build (both ECO passes, 14 threads, with no sign-off or route beside it; f13, the first attempt, was
killed for memory beside the base's sign-off). Its sign-off (`signoff run`, no `--record`) reads
`SIGNOFF OPEN oviedo_tsb-eco (not signed off): 29 passed; open: slack, record`. Equivalence with the
patched RTL's synthesis, the RTL comparison, the bench, gate simulation, coverage, mutants, frozen,
electrical, DRC, LVS, antennas, IR drop and every other check passed, and so did our checks of it (190
cells added and 10 moved, 200 of the 200 allowed, the flop's leaf and chain, the scan shift simulation,
clock tree, utilization, TopMetal2, four-state, and the antenna check on the GDS, which finds no shape
over the limits), the rewiring simulation and its fault test, and the hand-off views' check (`make
handoff-eco`). Setup misses by 0.065 ns on 2 endpoints
(TNS -0.128 ns), at stub FIFO clock-gate enables of bank 7. On r16 the script gives bank 7's push the
mux, where on r15 (f12: -0.059 ns on 3 endpoints, TNS -0.136 ns) it had NAND gates, since its rule reads
the base push's slack before the ECO's cells are in the path; the rest of the path is long base wires
that sizing does not shorten. No base net that the new gates tap is over the fanout limit of 8.
*Four-plane ECO on the signed-off layout* traces the misses to their cells and names the next fixes,
which were not run. Record is open because no figures are recorded for a revision that is not signed
off. These items stand in `signoff/pending`.

The flow of r14 takes the post-route repair's classes out at their stages (*Closure classes at their
cause*). Weak drivers on long wires get the post-route bounds after the placement repair and after the
tree, on the estimate. The tree's skew trim uses a clock-wire RC fitted to extracted arrivals. From
r11 to r14 the global route went from -0.600 to -0.277 ns, the routed base from -0.523 to -0.120 ns,
and the post-route repair from 312 cells new, resized or moved (51 clock pads, 128 weak drivers) to 37
(no clock pad, 7 weak drivers). The previous signed-off layout, e13, is what main's flow of commit
eddb95d makes from a clean checkout (run r12, *Rebuild of the signed-off layout*).

RTL freeze: the RTL is frozen at commit 118af6f, the RTL of the signed-off run. Its one change since the
freeze at commit 74a2fcb, the bus reset mend, came with a failing test of the bus reset run. A later change
to `rtl/` needs a reason from a report, a review or a failing test, written in its commit.

The outline is fixed: a 3:2 core of 3,549.60 x 2,366.28 um, die 8,528,014 um2, at 51.41% utilization
by our own measure on r16 (the floorplan's limit is 52%).

What is open, or was left out, with the figures above:

- Sign-off does not measure the antenna rule on the GDS with the SRAMs' own metal and gates: its
  antenna check is the router's `check_antennas`, which adds no macro wire and counts a driver for
  every layer, and its DRC runs the kit's antenna deck, which counts for a gate any driver that a higher
  metal joins. Our check `make check-gds-antennas` (`make eco-check-gds-antennas` for the ECO) stands
  in; it took 4,506 s on three threads (r16) and 3,422 s on six (f14). No 'tool:' row stands in `signoff/pending` for it,
  since sign-off's antenna check passes and sign-off asks that a row with nothing failing under it be
  removed.
- The GDS check was run on r16's and f14's GDS and on its planted case. It was not run on the layouts
  of commit 8e69bd6, so the three nets' figures there (221 to 239 against 200) are not ours.
- No diode stands beside the gates that SRAM outputs drive. An SRAM output pin is on Metal2 with its
  driver's diffusion given on Metal2 in the SRAM's LEF (`ANTENNADIFFAREA 0.988` on `A_DOUT`), so a
  gate's wire joins that diffusion from Metal2 up and has no macro metal in it below: the router's
  `check_antennas` in sign-off sees such a net as it is. The GDS check finds none of those nets over
  the limits on r16 or f14; a later route can move a fault onto one, and both checks then fail.
- An SRAM input that a tie cell drives alone within 100 um has no diode of its own: 2,148 of the 2,776
  SRAM inputs on r16. The tie cell's output diffusion (0.30 or 0.39 um2, over the deck's 0.16 um2)
  serves instead, and the GDS check judges those nets too.
- The diodes go in after the post-route repair's timing repairs, so the repairs do not see their
  wires; sign-off's slack check measures them.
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
  this machine: run r12's sign-off was killed for memory twice, and on r16 the ECO's first pass (f13)
  was killed in its detailed route beside the base's sign-off on six threads. f14 ran with no sign-off
  beside it, and its sign-off on eight threads ran beside our GDS check on six.
- Two mutants survive on commit 118af6f as on 74a2fcb, both read in *Surviving mutants*: the builder's
  `group_current` is read only for open groups, and a bank's scrub reads during its clear never
  write. The third survivor of earlier runs, the builder's store request with its end flag stuck at 1,
  is caught by the stall run's phase of dropped clusters, which checks the rule on dropped clusters
  now in *Oviedo-TSB interface* (section "Hit stream").
- The ECO revision's setup (above). The ECO finds the bank nets it joins by their simulated function,
  since synthesis keeps no names between registers. Its 190 added cells (188 of the script, two antenna
  diodes of the router) and 10 moved base cells reach the 200 allowed on f14. Its repair pass moves a
  sized base cell only while that limit lasts, and took one size back for lack of room on f14 (11 on
  f12). The rule that gives a bank's push NAND gates reads the base push's slack before the ECO's cells
  are in the path, and gave bank 7 the mux on r16. It swaps no
  gate inputs, since the resizer then times the swapped pins with the extraction's old wires (run f11).
- The base `ahb` run never writes 1 to bit 0 of `CONTROL`, so that the base revision reads it as 0 and
  ignores writes is not tested on the base RTL.
- The release run was not one `make signoff`: `make postroute` built r15 in a clean clone, and the
  base's sign-off, our checks and hand-off views were run one by one in it (*Bus reset mend laid out*).
  Runs f9 to f12 ran `make eco` in a later clone over r15's build folder, whose stage keys make read
  as current, so the base was not built again. f9's second pass was run by hand after a script fault
  (the commands of `make -n eco`), f10 and f11 ran the second pass alone on f9's first-pass database,
  and f12 ran both passes; the ECO revision's sign-off, our checks and hand-off views were then run one
  by one there. r16 was built by `make finish` and `make postroute` from an empty build folder in
  main's checkout, and f14 by `make eco` over it; their sign-offs, our checks and hand-off views were run
  one by one there.
- The figures of the hand-off views that *Oviedo-TSB integration notes* marks as r14's (the models
  against the block's own timing, the SPEF files against sign-off's parasitics) were not read again
  on r15.
- A branch that shortens the scheduler's issue stage (its command path from 26 to 17 cells) makes
  the synthesis recipe map the rest of the block tighter and adds about 3,300 logic cells, so it was
  not taken.
- The block has one level, so flat timing across a hierarchy does not apply.
- The latency bound of *Oviedo-TSB interface* (section "Performance") is not checked by the testbench.
  Its latency run holds crossings of one track and one noise cluster per plane to 24 cycles, but these
  have 24 doublets, more than the bound's 21. The bound rests on a search of lone crossings in a scratch
  copy of the bench, which is not committed and does not prove it (*Latency of lone crossings*).
- Crossings outside the bound's case can take longer than 24 cycles without sharing a bank or sending a
  second stub: one with a bin in each of three banks, one stub and eleven groups on one plane took
  30 cycles, since a plane closes one group a cycle (*Latency of lone crossings*).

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
idle machine. A run on a fresh clone of commit 4598eb2 (the bus reset mend and its test), with an empty
HOME, on an otherwise idle machine, passed in 1,248 s (20 min 48 s), 48 s over the aim.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `design.json` lists it in compile order |
| `tb/`, `model/` | the self-checking testbench and the reference model it checks against |
| `model/murphi/` | protocol models of the crossing order and the bank pipeline |
| `constraints/` | SDC by clock and interface, one file per mode for sign-off |
| `flow/`, `mk/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and GDS on OpenROAD-flow-scripts, the post-route repair and the ECO script |
| `eco/` | the ECO revision's patches of the RTL and of the testbench and model, which make applies to a copy |
| `scripts/` | checks of our own (floorplan and scan targets, utilization, clock tree, TopMetal2, antennas on the GDS, scan shift and four-state simulations, the ECO's changes and new flop, the hand-off views, layout picture) and the hand-off views' scripts |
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
| `make postroute` | the post-route repair on the routed database, in flow variant `postroute`: early clock leaves, clock-pin slew, SRAM output loads, weak drivers on long wires, useful skew, setup and hold, a diode at each SRAM input, antennas, and a second pass that takes out runs of packed single-fanout buffers on near-critical paths; sign-off reads its result |
| `make eco-src`, `make eco-synth` | the patched copy of the sources in `build/eco/src`, and its synthesis with the base's recipe |
| `make eco` | the ECO revision, flow variant `eco`: the four-plane rule by script on the base's signed-off database (`flow/eco*.tcl`, `flow/eco_nets.py`), a repair pass on its extraction, the final report, GDS and a simulation of the rewiring (`flow/eco_verify.py`) |
| `make eco-bench` | the ECO revision's sign-off groups lock, design and bench |
| `make signoff` | both revisions to GDS, both sign-offs one after the other, our own checks of both and the hand-off views (`SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`) |
| `make handoff` | the views for chip assembly of both revisions: GDS, LEF abstract, pin order, Liberty and SPEF at each corner, netlist and each mode's SDC, in `build/handoff/base` and `build/handoff/eco` (`make handoff-base`, `make handoff-eco`) |
| `make own-checks`, `make eco-checks` | our own checks of the base and of the ECO revision |
| `make own-checks-test`, `make eco-checks-test` | each of our own checks on its bad input, where it must fail |

Build results go to `build/`, which can be a link to a cache folder.
