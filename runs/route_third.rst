Third routed layout
===================

.. image:: route_third.png

The routed layout of run r5, from the flow's final report (``final_all.webp.png``, made smaller by
``scripts/scale_image.py``).

Run r5 took the RTL of commit c283886 (the back end's groups formed in the crossbar, plain queues,
the builder's clock gates) to a GDS with the flow of the same commit: our ABC script, the tree stage
of *Clock tree of clk_core* as it stood then (SRAM clock pins on register leaves, port buffer, fanout
split to 8), bounded repair after the tree and after global routing, and antenna repair with a tenth
of ratio margin. Synthesis and placement were taken over from the CI check of commit 844e0a1, whose
inputs have the same content. The run used 8 threads in its own worktree, with other work beside it.

============================= =============== =============== =============== ===============
item                          placement       clock tree      global route    final
============================= =============== =============== =============== ===============
runtime                       22 min (CI)     13 min          38 min          see below
worst setup, slow (ns)        -1.063 (ideal)  -0.326          -0.594          -1.179 (sign-off)
total negative slack (ns)     -277            -73             -322            -49 (sign-off)
worst hold (ns)               -0.217 (ideal)  +0.050          +0.071 (slow)   -0.221 (sign-off)
overflow                      --              --              0               --
design area (um2)             --              3,871,807       3,879,457       see below
share of the core             --              49%             49%             see below
============================= =============== =============== =============== ===============

Slack up to global routing is the flow's own, with placement or global-route parasitics; the final
column is sign-off's, from its own extraction. The design area includes the 16 SRAMs (888,201 um2).
Before its repair the tree stage read -2.237 ns (TNS -812 ns), mostly at clock-gate enables in the
staging buffers and lane FIFOs, since a gate is clocked earlier than its registers by the depth of
its branch. The repair after the tree took it to -0.326 ns in 13 minutes and added 1,170 hold
buffers. Global routing needed no extra effort for overflow (Metal2 46%, Metal3 42%); its own
repair hook took 27 minutes, 12.5 of them in ``repair_design``, and left -0.594 ns. The congestion
map after global routing (the flow's picture, made smaller):

.. image:: route_third_congestion.png

Detailed routing took 60 minutes and ended with no violation (32,167 after the first pass, then
4,886, 3,673, 58 and 0). The router's antenna check then found 19 nets; the first round inserted 64
diodes and routed again (9 minutes of pin access, 15 of routing), the second found one net and
inserted 4 diodes, and the third found none but still routed once more, which cost 15 minutes for
nothing. The loop now runs a round only while the router's check finds a violation (commit
0567372). The routing stage took 2 hours 17 minutes in all, and the final report 14 minutes.

Final cells, from the flow's final report:

================================== ========== ============
kind                               count      area (um2)
================================== ========== ============
registers                          21,405     1,476,022
logic                              84,040     993,785
clock buffers and inverters        7,944      285,712
timing repair buffers              21,807     199,259
clock gates                        694        21,406
inverters and other buffers        2,562      14,060
antenna diodes                     254        1,383
standard cells in all              138,706    2,991,626
================================== ========== ============

Sign-off
--------

One whole sign-off run read r5 (``signoff run signoff/oviedo_tsb.toml -j 7 --record``, 79 minutes on
a loaded machine), and ``runs/signoff.csv`` holds its figures. 24 checks pass, among them drc (main
decks, no marker), lvs, routing, antenna, ir (0.15%, 1.75 mV), power (188 mW on the workload, 73 mW of
it in the clock), clocks (latency 2.44 ns, clock-pin slew 136 ps), size (88,374 logic cells),
placement, crossings, equiv, gatesim, bench, coverage and mutants. The verdict lists::

    SIGNOFF FAIL oviedo_tsb (not signed off): 24 passed; failed: rtl, antenna;
      open: slack, electrical, goals

The rtl and antenna failures are open items that r5 has closed (``nothing fails under the pending
row``): the routed netlist matches its own RTL, and no net breaks the antenna rule after the
router's rounds. The antenna row is gone; the rtl row stays on the current RTL, which has moved on.

=================================== ================== ==================
figure                              r3                 r5
=================================== ================== ==================
setup, func slow (ns)               -0.960             -1.179
failing setup endpoints             823                290
total negative slack (ns)           -108               -49.4
setup, shift slow (ns)              passes             +0.433
hold, slow (ns)                     -0.058             -0.221
hold, fast (ns)                     -0.099             -0.092
antenna nets                        1                  0
SRAM pins over slew or capacitance  7                  5 (one list SRAM)
standard-cell area (um2)            3,259,900          2,991,626
utilization, our check              52.01%             48.65%
power on the workload (mW)          235                188
=================================== ================== ==================

The worst setup path runs from a bank's stub FIFO entry through the read multiplexer into the
collector's stub word (``u_voter.g_bank[3].u_vote_bank.u_stub_fifo.g_entry[0].entry_data[19]`` to
``u_voter.u_collector.stub_data[15]``, -1.179 ns). The current RTL reads the stub FIFO's head
register there instead (*Back-end throughput and crossbar timing*). The hold misses at the slow corner end at
scan data inputs of the stub FIFO entries of bank 3, whose gated clocks are the latest of the block,
and those at the fast corner at bank SRAM data inputs. Our clock check on the routed database finds
why (slow corner, every register and SRAM clock pin, our own extraction)::

    slow clk_core: 21351 clock pins, insertion 3.293 ns at ...g_bank[3]...u_stub_fifo.g_entry[0]...,
      earliest 2.280 ns at ...g_bank[8]...u_stub_fifo.g_entry[2]..., skew 1.013 ns

With placement parasitics this tree read 3.464 ns and 0.746 ns. The skew grew by a quarter after
routing, while the flow's hold repair saw +0.071 ns at global routing. Typical reads 2.208 ns and
0.676 ns (skew over the limit), fast 1.579 ns and 0.476 ns. The tree stage has since been rebuilt
(*Clock tree of clk_core*: 3.151 ns and 0.507 ns at the slow corner on this placement) but not routed.
The electrical misses are all at plane 1's list SRAM: four data inputs with a slew of up to 0.904 ns
against 0.5952 ns, and one data output with 86.6 fF against 64 fF.

Our own checks on r5: utilization 48.65% (passes), TopMetal2, scan shift through all eight chains and
the four-state run pass, and the clock tree check fails as above.

ECO on r5
---------

The ECO stage (*ECO stage on run r3*) was started on a copy of r5's database, on 4 threads. Before
routing it buffered the SRAM outputs, upsized 171 cells (setup -1.179 to -1.043 ns in the resizer's
estimate) and added 132 hold buffers. Its detailed routing then counted 281,601 violations at 40%
of the first pass, as on r3, and we stopped it after 50 minutes. No figure after the ECO exists, and
the sign-off reads the base variant again (commit 61b7581).

Placement of the current RTL (p14)
-----------------------------------

Run p14 placed the RTL of commit 208abe2 (the front end's timing work, the back end's stub FIFOs and
credits, the register file's registered pulses) with the committed flow on 3 threads, to judge it
against the aim of -0.36 ns at placement (slow corner, ideal clocks, before timing repair). The total
fell from -277 ns on 1,000 endpoints (c283886) to -22.7 ns on 52, but the worst path got longer::

    clk_core setup:     52 endpoints fail, TNS -22.744 ns
    worst slack max -1.953
    u_front.g_plane[1].u_builder.read_entry[1] -> u_front.g_plane[1].u_builder.cluster_drop  -1.953

About 1.9 ns of that path sits in two gates that placement left at their smallest size on long nets
(an ``a22oi_1`` at 0.142 pF and 1.84 ns of slew, a ``nor2_1`` at 0.110 pF), which the repair after
the tree resizes; the rest is the builder's charge compare added in commit 4944d56, which no
placement had measured. The sign-off's early run (sdc, constrained, exceptions) and our floorplan and
scan check pass on p14. The tree stage of commit 29216c4 has not been run on this placement.

Not run
-------

The ECO's routing, and with it every repair on the routed database. No gate-level simulation with
the routed delays beyond sign-off's gatesim. The hand-off views of r5 were not written.
