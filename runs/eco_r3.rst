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
