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
