Second routed layout
====================

.. image:: route_second.png

The routed layout of r3, from the flow's final report (``final_all.webp.png``, made smaller by
``scripts/scale_image.py``).

Runs r2 to r4 took the RTL of this session towards a second routed layout, with the flow changes
that run r1 called for: tree buffers 300 um apart, the chained ``rebuffer`` cells removed after the
tree's repair, repair after global routing, antenna repair after detailed routing, a buffer at every
``scan_in`` and ``scan_out`` port, and the kit's extra DRC decks left out as at a release. All ran in
flow variant ``base``, each from a worktree of its own pinned at one commit, on 8 threads (r4 on 4).

r2: the tree's setup repair does not converge
----------------------------------------------

Run r2 (commit a3b21bd, 140,287 logic cells) placed at -1.484 ns for ``clk_core`` with ideal clocks
(TNS -1,393 ns, hold -0.211 ns, 46% of the core). The worst path overall was ``scan_en`` to
``scan_out[4]`` at -2.324 ns: the stitching had left each scan output buffer at the chain's last
register, 2 mm from its port. The repair after the tree then ran for 40 minutes without moving the
worst slack::

        0* | ...  -2.326 |  -563.4 | -3449.6 |  8189 | scan_out[4]
      300* | ...  -0.746 |  -340.7 | -1321.3 |  8189 | u_voter.g_bank\[5\]...
     1970* | ...  -0.743 |  -322.0 | -1205.2 |  8189 | u_front.g_plane\[3\].u_builder.touch_previous\[9\]

We stopped it. The scan output buffers now stand beside their ports (commit bb02b3f), and setup repair
after the tree stops after 600 of its iterations (fda402d). Since the RTL had moved on by then, r2 was
not restarted.

r3: the RTL of commit fda402d to GDS
------------------------------------

Run r3 took the RTL of commit fda402d (the first size reductions of the front end: lanes with radix-4
products, the scheduler's counters, the loader's issue copy, the rebuilt cluster builder) with the
flow of commit b5b2d03: 130,932 logic cells, 21,707 registers. Its first global routing stopped with
EST-0104 in ``repair_design``, after the flow's antenna repair had changed 101 nets' routes. Our
repair hook after global routing now runs before the antenna repair, in the flow's own order, and
the run was restarted from the tree's database.

============================= =============== =============== =============== ===============
item                          placement       clock tree      global route    final
============================= =============== =============== =============== ===============
runtime                       27 min          27 min          72 min          see below
worst setup, slow (ns)        -1.035 (ideal)  -0.633          -0.850          see below
total negative slack (ns)     -431            -218            -775            see below
worst hold, fast (ns)         -0.222 (ideal)  +0.050          +0.039          see below
overflow                      --              --              0               --
cell area (um2)               2,630,262       3,244,999       3,259,784       see below
cells and SRAMs over the core 44%             52%             52%             see below
============================= =============== =============== =============== ===============

Slack after the tree and after global routing is the flow's own, with placement or global-route
parasitics. The tree stage inserted 2,352 hold buffers and the repair after global routing 207 more,
most of them on SRAM inputs, which need up to 1 ns of hold at the slow corner. Together with the tree
they add 615,000 um2, 23% of the placed cells, and take the design from 44% to 52% of the core.

Detailed routing took 57 minutes and ended with no violation (39,365 after the first pass, then
8,054, 6,364, 62, 7, 7 and 0). The antenna check then found 15 nets; the
repair with the filler taken out and the second detailed route (14 minutes) left one,
``net91876`` on Metal3 at a ratio of 227 against 200. The final report read a static drop of 1.16% on
VDD and 0.89% on VSS with the flow's own activity (0.64 W). The flow's steps from the restart took 72
minutes of global routing, 99 of detailed routing with the antenna round and 14 of final report.

Our own checks on r3 (``make own-checks``):

========================= ============================================================ ========
check                     result                                                       verdict
========================= ============================================================ ========
utilization               52.01% of the core (cells without fill, and SRAMs)           fails
clock tree, slow          insertion 3.304 ns, skew 0.833 ns over 21,653 clock pins     fails
clock tree, typical       insertion 2.165 ns, skew 0.511 ns                            passes
clock tree, fast          insertion 1.524 ns, skew 0.348 ns                            passes
clock tree fanout         16 loads on four nets (two loader gates, a scheduler gate,   fails
                          the root of ``hclk``)
TopMetal2                 no shape on the layer in the GDS                             passes
scan shift                every chain of the routed netlist shifts the pattern         passes
four-state simulation     no control output unknown after reset                        passes
========================= ============================================================ ========

``make handoff`` wrote every view from r3's database. The tree figures are those of the old tree;
the new tree stage fixes the fanout and, on r3's placement, took the slow corner to 3.27 ns and
0.45 ns with placement parasitics.

One whole sign-off run read r3 (``signoff run --record``, 8 cores, about an hour; the figures are
in ``runs/signoff.csv``):

=============== ========= ====================================================================
group           verdict   figures and misses
=============== ========= ====================================================================
lock, design    PASS
bench           PASS      vote rate 5.376, latency 22 cycles (the RTL of commit fda402d)
coverage        PASS
mutants         PASS
size            open      131,220 logic cells with the area script (the current recipe gives
                          88,199 on the current RTL)
gatesim         PASS
equiv           PASS
structure       PASS      11 unread inputs, all listed
crossings       PASS
placement       PASS
macros          PASS
grid            PASS
antenna         open      one net, ratio 227 against 200 on Metal3
power           PASS      235 mW on the workload (clock 105 mW)
corners         PASS
parasitics      PASS
slack           open      setup -0.960 ns func slow (823 endpoints, -108 ns), -0.163 ns at
                          ``hit2_ready``; hold -0.058 ns slow, -0.099 ns fast at bank SRAM
                          address and scan inputs; shift setup passes
clocks          PASS      tree, port-register skew (0.067 ns) and clock-pin slew (116 ps)
electrical      open      SRAM data outputs up to 102.3 fF against 64 fF, one SRAM address
                          slew 0.6015 ns against 0.5952 ns, fanout 16 on four tree nets
sdc             PASS
constrained     PASS
exceptions      PASS
lvs             PASS
drc             PASS      the kit's main decks, no marker
routing         PASS      no open, short or rule violation; nothing above Metal5
ir              PASS      0.22% on VDD (2.6 mV), 0.14% on VSS
rtl             PASS      against the RTL of commit fda402d
goals           open      vote rate 5.376 against 6
record          written   the run's figures, now in ``runs/signoff.csv``
=============== ========= ====================================================================

Its verdict was FAIL only for three open items whose rows had gone stale (rtl, clocks and
record, which all passed); 22 checks passed, and size, antenna, slack, electrical and goals stayed
open.

The worst setup path runs from a bank's stub FIFO pointer into the collector's stub word; the
current RTL reads -0.777 ns after global routing (r4). The hold misses sit at bank
SRAM inputs. The repair after global routing met hold there with its 0.05 ns of margin on its own
wire estimate, and the extracted parasitics moved these paths by more than that. The capacitance
misses are on SRAM data outputs, which the repair with 20% margin did not take below 64 fF; we have
not yet read why.


The tree was built with the settings of commit b5b2d03. The flow's report after the tree gives
``clk_core`` latencies of 2.67 to 3.68 ns at the slow corner, with placement parasitics: the
builder put the 794 clock gates and 28 SRAM clock pins on a macro tree and padded the two trees
against each other with delay buffers. The record *Clock tree of clk_core* has the cause and the
fix, which r3 does not have.

r4: the current RTL with the new tree
-------------------------------------

Run r4 took the RTL of commit 51489c6 (the back end's groups formed in the crossbar, plain queues,
the builder's clock gates) with the new tree stage, still with the area script of ABC, since the
recipe of the record *Synthesis recipe for the size check* came later: 116,769 logic cells, 21,405
registers. It was placed at -1.090 ns (TNS -140 ns, hold -0.210 ns, 42% of the core) and reached
-0.398 ns after the tree and its repair (TNS -57 ns, hold met at both corners with 1,562 hold
buffers), with ``clk_core`` latencies of 2.53 to 3.13 ns in the flow's report. Global routing
found no overflow, and after the repair hook it read -0.777 ns (TNS -342 ns, hold +0.033 ns at the
fast corner, 49% of the core) in 54 minutes, against -0.850 ns and 52% in r3. The run stopped there:
its detailed routing would have ended too late in the session to be read.

.. image:: route_second_congestion_r4.png

The congestion map of r4 after global routing (the flow's picture ``5_1_grt_congestion.png``, made
smaller by ``scripts/scale_image.py``) shows the former in the middle and the bank channels in the
east near their limit, and no overflow anywhere.
