ECO stage on run r3
===================

The last misses of a routed layout are now repaired by a stage of its own, ``make eco``, which runs
after ``make finish`` on the base variant's ``6_final.odb`` and writes the flow variant ``eco``. The
sign-off (``[files]`` odb and gds), our own checks and the hand-off read that variant's final files,
and ``make signoff`` runs the ECO first. We judged it on a copy of run r3's routed database, which the
last whole sign-off run had read.

What the stage does
-------------------

The script ``flow/eco.tcl`` reads the database with the slow, typical and fast libraries, extracts
the layout as sign-off does, reads the flow's SDC with the clocks propagated, and then repairs in this
order:

#. every SRAM data output whose net carries over 51 fF at the slow corner gets a ``sg13g2_buf_4``
   beside its pin, which drives the whole net, and ``repair_design`` takes what is left of slew,
   capacitance and fanout;
#. setup is repaired by upsizing only (no buffers, pin swaps or clones), so that hold and the routing
   change as little as possible;
#. hold is repaired last at all three corners, with 0.03 ns of margin, and an endpoint that the
   resizer leaves gets a delay cell of its own in front of it where its setup slack allows;
#. the changed cells are legalized with every other cell locked, each net whose pins changed or moved
   loses its wires, and global and detailed routing run incrementally;
#. up to three rounds of antenna repair follow, as after the flow's own routing, then the filler.

The stage then extracts again and reports the same figures, and the flow's final report and GDS steps
turn ``6_1_fill.odb`` into the ``6_final`` files.

Parasitics
----------

Sign-off extracts once with the platform's rules, with ten times the technology LEF's via resistance
(20 ohm a cut on Via1 to Via4, 22 on contacts), and scales the capacitance by 1.12 at the slow corner
and 0.88 at the fast one. The ECO does the same. On r3's database its SPEF files equal sign-off's
byte for byte apart from the date line, and the timing read from them agrees closely:

========================= ================ ================
figure (func)             sign-off, r3     ECO session, r3
========================= ================ ================
setup, slow (ns)          -0.960           -0.960
hold, slow (ns)           -0.058           -0.056
hold, typical (ns)        -0.051           -0.050
hold, fast (ns)           -0.099           -0.099
hold endpoints, fast      59               57
SRAM output load (fF)     102.3            102.3
SRAM address slew (ns)    0.6015           0.601
========================= ================ ================

The small differences come from the SDC. The ECO reads the flow's constraints, in which ``scan_en``
and ``test_mode`` are free, while sign-off reads each mode with them held. The hold margin of 0.03 ns
therefore only has to cover the nets that the ECO routes again.

The first pass on r3
--------------------

Before routing, the ECO on r3 placed 10 buffers on SRAM data outputs (nets of 51.0 to 102.3 fF, the
six over 64 fF among them), and ``repair_design`` added 26 buffers on 25 nets for 18 fanout, 6
capacitance and 1 slew misses in its own count. We take the six capacitance misses to be the SRAM
nets just buffered, since the resizer leaves the SPEF of a changed net as it was. Upsizing 326 cells took
the worst setup slack from -0.960 to -0.313 ns and the failing endpoints from 825 to 136 in the
resizer's own count, after 7.5 minutes. Hold repair with 0.03 ns of margin added 127 buffers and
left no endpoint for single delay cells::

    [INFO RSZ-0046] Found 100 endpoints with hold violations.
        final |       0 |     127 |            0 |    +0.0% |   0.031 |   0.000 | ...
    [INFO RSZ-0032] Inserted 127 hold buffers.

The placer moved the 472 new and resized cells by at most 60.5 um, with every other cell locked.
All these figures are the resizer's estimates until the layout is extracted again.

The first detailed routing stopped in its first pass, on wires that it read back from the saved
database::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(21.76, 129.99) end=(21.6, 130.62), layer Metal2 on net net4015

All 57 such nets end at an SRAM pin or a port, each off the routing grid (the router lists 166 SRAM
pins with no pin on the grid). The stage now routes every net at an SRAM pin or a port again, 4,148
nets in all against 913 whose pins changed. With that, the router passed the point where it had
stopped, but its first pass then counted 359,200 violations at 30%, 701,856 at 60% and 1,034,533
at 80%. We had first also marked the kept wires as unaltered, and that pass gave the same counts, so
they do not come from the marking. Their cause is not yet known.

Runtime and what is open
------------------------

On 4 threads, beside an 8-thread run, the stage took 12 minutes to read, extract and time the
database before the ECO, 10 minutes for the repairs (setup sizing 7.5 of them), and 25 minutes for
the router's pin access before its first pass. That pass had not ended when this record was
written, so no figure after the ECO's routing exists yet.

========================================= ================ ==============================
figure (sign-off's extraction, func)      r3 before        r3 after the ECO
========================================= ================ ==============================
setup, slow (ns)                          -0.960           -0.313 (resizer's estimate)
failing setup endpoints                   825              136 (resizer's estimate)
hold, worst of three corners (ns)         -0.099           +0.031 (resizer's estimate)
SRAM outputs over 64 fF                   6                not read
SRAM address slew over the limit          1                not read
antenna nets (sign-off)                   1                not run
========================================= ================ ==============================

Not run on the ECO's result: the flow's final report and GDS, the sign-off groups slack,
electrical, antenna and routing, DRC and LVS, and our own checks. The stage has therefore not yet
been seen to end on r3, and the first figures after its routing will decide whether the nets at SRAM
pins and ports can stay in the reroute.

The router on a routed database
-------------------------------

On r3 and on r5 the stage's first routing pass counts hundreds of thousands of violations, so it
has not routed a database yet, and the sign-off still reads the base variant. We looked for a way
to make OpenROAD's detailed router keep the saved wires and route only the changed nets, first on
the kit's small ``gcd`` design (430 routed nets, 3 threads) and then with a few probes on r5.
None of the recipes below is clean on both designs yet, so ``flow/eco.tcl`` is unchanged.

On ``gcd`` the stage's own sequence works. We put 4 buffers on routed nets and upsized 6 cells, and
the 24 nets at those cells lost their wires. With ``global_route -start_incremental`` and
``-end_incremental`` around the edits, the guides of every unchanged net stay exactly as saved
(417 of 436 nets, the 19 others are the rerouted ones), and on r5 without edits all 158,318 nets
kept their 1,235,342 guides. A fresh ``detailed_route`` then reads the saved wires and keeps most
of them, as the run with every wire destroyed shows:

================================== ====================== ========== ==================
case on gcd                        violations by pass     time (s)   unchanged nets kept
================================== ====================== ========== ==================
stage as it is (all guides)        56, 38, 40, 0          94         404 of 430
every wire destroyed, guides kept  120, 64, 58, 0         154        294 of 430
guides only on rerouted nets       58, then 33 to 57      893        141 of 430
unchanged nets special, own wires  5, 0                   9          0 (wires dropped)
unchanged nets as special wiring   116 ... 9 (no end)     stopped    309 of 430
================================== ====================== ========== ==================

Each time includes the router's pin access (about 55 s). Every case that ended left no antenna
violation.
The other cases showed why they fail:

- Without guides, an unchanged net is routed again from its pins, and the router never ends: after
  64 passes 34 violations are left (33 spacing, 1 short) and 269 unchanged nets have new wires.
- ``-no_pin_access`` reuses the saved access points, but new and resized cells have none, and the
  router stops at once (``[ERROR DRT-0218] Guide is not connected to design for net _001_``).
- A special net is read only through its special wiring. The router ignores its regular wire,
  writes none back, and routes the changed nets across it: with the wires put back, the router's
  own check counted 235 shorts, 54 spacing and 1 cut short violations. It also stops with
  ``[ERROR DRT-0300] Preferred access point is not found`` unless the access points were written by
  ``pin_access`` in an earlier session, while the nets were still regular.
- With the unchanged nets' shapes copied into special wiring (and their own wires detached and put
  back after), the router routes only the changed nets (608 guides instead of 2,676), but a fixed
  wire next to a new or moved cell blocks its pins. Routing the nets within 1 um of a changed cell
  again left 9 violations that did not clear, and within 3 um, 7.

On r5 the saved wires read back cleanly: the router's check (``drt::check_drc``) over the whole
``6_final.odb`` found no violation in 10 minutes and did not stop with DRT-1010, so on r5 the nets
at SRAM pins and ports may not need their reroute. We then ran the stage's routing alone on r5 in a
fresh session, with the fillers taken out but without any edit: after 20 minutes of pin access its
first pass ended with 0 violations over the whole die after 14.7 minutes (0 at 30%, where the
stage's run on r5 had 281,601 after the same 5 minutes). So the router keeps a saved routing of r5 as it keeps that of ``gcd``, and the
fillers are not the cause. The violations come from what the stage changes before routing, that is
from the 333 new, resized or moved cells, the nets whose wires it destroys (3,854 on r5, most of
them only because they reach an SRAM pin or a port), or from the repair commands themselves.

What is open
------------

The stage still stops in its routing, and nothing after it has been run: the flow's final report
and GDS, the sign-off groups, DRC, LVS and our own checks. The next attempt should add the stage's
edits to that clean run on r5 one group at a time, first without destroying the nets at SRAM pins
and ports (r5 read back without DRT-1010), then the SRAM buffers, then setup sizing
and hold buffers, and read the first pass at 30% each time. Each such run costs about 20 minutes of
pin access on 3 threads before its first pass. The special-wiring recipe stays a fallback, and needs
a second round that also frees the unchanged nets found in the remaining violations.
