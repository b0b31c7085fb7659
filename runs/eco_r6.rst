ECO stage on run r6
===================

The ECO stage (``make eco``) now routes a routed database clean. Its earlier runs on r3 and r5 had
counted hundreds of thousands of violations in the router's first pass, and the cause was the
stage's own extraction, not its edits.

Cause
-----

The stage used to extract the layout in the same session in which it later routed. OpenROAD's
extractor puts every net's wire into its own order before it extracts, and in doing so it rewrites
the wire and drops the small patches that the detailed router had added for minimum area. We wrote
r6's final database as DEF before and after one ``extract_parasitics`` in a single session::

    NETS section of 6_final.def, before extraction      2,388,465 lines
    NETS section of 6_final.def, after extraction         653,516 lines

    - _000082_ ... + ROUTED Metal2 ( 396960 239820 ) ( * 242760 )
          NEW Metal3 ( 382080 239820 ) ( 396960 * ) ...
          NEW Metal2 ( 382080 239820 ) RECT ( -100 -570 100 0 )  ;        (before)
    - _000082_ ... + ROUTED Metal1 ( 396960 242760 ) Via1_YY ( * 239820 ) Via2_YX ( 382080 * ) Via2_YX Via1_YY ;
                                                                            (after)

The router then read these rewritten wires back, found the missing patches and the changed vias as
violations everywhere, and on r3 also met wire segments that it could not read (DRT-1010), which is
why every net at an SRAM pin or a port had been routed again since. The flow's own final report
writes ``6_final.odb`` before it extracts, so the final database itself is clean, as the probe on r5
without edits had shown.

Fix
---

The stage now runs in three sessions. The first reads the final database, extracts it as sign-off
does, writes the SPEF of each corner and reports the timing, and writes no database. The second
reads the same database and those SPEF files, makes the edits, routes and writes ``6_1_fill.odb``.
The third extracts that result and reports the timing after the ECO. Only the nets whose pins
changed, or that reach a new, resized or moved cell, lose their wires, and the nets at SRAM pins
and ports keep theirs. An antenna round runs only while the router's check finds a violation, as in
the flow's routing stage.

The stage also has two new steps. Every leaf net of ``clk_core`` whose loads all arrive more than
0.57 ns before the latest register (at the slow corner, with the extracted parasitics) gets a
``buf_4`` in front of its loads, before the timing repairs, which then see the later clock. On r6
that was two leaf nets of the collector, which had set the skew to 0.604 ns against 0.6 ns. And
setup is repaired in two passes: sizing alone first, then with buffers and pin swaps and 0.05 ns of
margin for what sizing leaves.

On run r6
---------

We ran the stage by hand on r6's final database, on 4 threads beside the 8-thread run r7. The first
session's figures equal sign-off's on r6 (setup -0.289 ns, TNS -5.23 ns, hold -0.019, -0.009 and
-0.010 ns at the slow, typical and fast corners, 2 endpoints each). Two runs were made: e3 with the
earlier setup step (sizing only) and no clock step, e4 with both.

================================== ================== ==================
figure                             e3                 e4
================================== ================== ==================
clock pads                         --                 2 leaf nets (14 loads)
setup after repair (estimate)      -0.089 ns          +0.034 ns
hold after repair (estimate)       +0.030 ns          +0.030 ns
cells new, resized or moved        95                 121
nets routed again                  200                321
router's first pass                786 violations     1,121 violations
router's last pass                 0 (3rd)            0
detailed routing, 4 threads        41 min             49 min
================================== ================== ==================

Both routed clean. The setup and hold figures are the resizer's, from the extracted parasitics of
the unchanged nets and estimates for the changed ones. In e3 the antenna loop still trusted the
repair's return value, which asked for a new round each time although the router's check had found
no violation, so a third and a fourth detailed route ran for nothing, and we stopped it. In e4 the
router's check found 5 nets over the antenna rule after the first routing, and we stopped e4 in its
antenna round to free the threads for run r7. Neither run therefore wrote a database, and neither
was extracted again or read by sign-off. The stage's result on a whole run is in *Fifth routed
layout*.

The stage's last two commands, the flow's final report and GDS steps in a variant of their own, had
never run. We ran them on a copy of r6's final database as that variant's ``6_1_fill.odb``: both
ended without error, and the GDS has the size of r6's own (184,039,392 bytes).
