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
