Seventh routed layout
=====================

.. image:: route_r11.png

The routed layout of run e13, the signed-off design, from the flow's final report of the ECO variant
(``final_all.webp.png``, made smaller by ``scripts/scale_image.py``).

Run r11 is main's RTL (commit 74a2fcb, unchanged since) with the placement-stage transition limit of
*Placement slew limit* (the flow files of commit 3f6c7e3), taken from an empty build folder through
the ECO and sign-off by one command, ``make signoff FLOW_THREADS=14 SIGNOFF_FLAGS="--record -j 14"``, on
14 threads for every stage. Sign-off failed on one endpoint only. Run e13 is the same command after
the ECO's second pass (the files of commit 412261e): the flow's stamps found every stage up to the routed base
unchanged, so it reran the ECO stage from r11's routed base and then the whole sign-off.

Stages
------

Slack at the slow corner and hold at the fast corner, ``clk_core``:

================================= ==================== ==================== ====================
item                              r9, e12 (signed off)  r11                  e13
================================= ==================== ==================== ====================
placed, ideal clocks              -0.575 (TNS -61.2)   -0.042 (TNS -0.136)  (r11's)
clock tree, after its repair      not read             -0.177 (TNS -0.95)   (r11's)
global route, after its repair    -0.381 (TNS -44.6)   -0.600 (TNS -52.8)   (r11's)
routed base, extracted            -0.598 (TNS -13.1)   -0.523 (TNS -14.4)   (r11's)
after the ECO, extracted          +0.015 (TNS 0)       0.000                +0.013 (TNS 0)
sign-off setup                    +0.011               -0.000122            +0.013
sign-off hold                     +0.029               +0.022               +0.022
================================= ==================== ==================== ====================

The r9 column's placed, global-route and routed-base figures are r9's, its ECO and sign-off figures
run e12's. The global route figures are the flow's own report (``5_1_grt.log``, placement-stage
parasitics on global routes), the extracted figures the ECO's own extraction, and the sign-off figures
sign-off's slack check (every corner and both modes).

The placed gain did not carry through the clock tree and the global route: r11's global route ended
0.22 ns further from closure than r9's, and its routed base was 0.075 ns closer. Each stage starts
from what the one before left, so one run of each flow cannot say how much of the difference the
placement limit made.

Stage times on 14 threads, from the stage logs: synthesis 2 min 48 s, floorplan 57 s, global
placement 6 min 47 s, its repair 3 min 20 s (the limit's), detailed placement 1 min 30 s, clock tree
6 min 46 s, global route with repair and antennas 23 min 49 s, detailed route 34 min (no violation),
final report 9 min 29 s, ECO 39 min, sign-off about 42 min. This machine ran these stages in about
half the time of the machine of runs r9 and r10 (r9's global placement: 12 min 50 s on 11 threads).

The ECO's first pass
--------------------

The ECO's first pass (``flow/eco.tcl``) on r11's routed base: 51 early clock leaves padded, two clock
buffers for pin slew, three SRAM output buffers, 24 weak drivers upsized and 104 buffered, three
useful-skew leaves, 132 cells resized by the setup repair, 11 hold buffers; 312 cells new, resized
or moved and 632 nets rerouted, and the router ended with no violation. Its extraction read 0.000 ns
at the slow corner, and sign-off read one endpoint of 50,627 at -0.000122 ns::

    FAIL  slack        35 of 36 items passed, 799 s
            fail setup/func/slow_1p08V_125C: -0.000122 ns (at least 0), u_voter.g_bank[4].u_vote_bank.update_addr[0]$_DFF_P_/Q to u_voter.g_bank[4].u_vote_bank.u_stub_fifo.g_entry[4].entry_data[6]$_DFF_P_/D; 1 of 50627 endpoints miss, by 0.000122 ns in all

Every other sign-off group passed (28). The path, from sign-off's report, runs from the last gate of
the bin compare through a ``buf_8`` and then seventeen ``buf_1`` cells in a row, each driving one
load of 3 to 8 fF, 1.85 ns in all at the slow corner::

     8   73.3427    0.0795    0.2075    5.4564 ^ place66022/X (sg13g2_buf_8)
     1    7.5589    0.0626    0.1540    5.6104 ^ rebuffer87412/X (sg13g2_buf_1)
     1    5.8158    0.0519    0.1258    5.7362 ^ rebuffer87411/X (sg13g2_buf_1)
    ...
     1    6.7793    0.0569    0.1144    7.3088 ^ rebuffer87394/X (sg13g2_buf_1)
     3   17.9595    0.1268    0.1377    7.4465 v _246157_/Y (sg13g2_a21oi_2)

The seventeen cells lie within 40 um of each other (their span in x plus y), so they are no repeater
chain for a long wire. They first appear in the global route's database (``5_1_grt.odb``; the clock
tree's has none of them), so they come from that stage's setup repair, whose new buffers are named
``rebuffer``. A probe on the first pass's database with its extraction found the worst hold path
through them at +1.32 ns at the fast corner, so the chain held no hold path either.

The ECO's second pass
---------------------

The first pass has no step that removes buffers: its setup repair runs with buffer removal off, so
that it keeps the hold buffers of the earlier stages. A second pass (``flow/eco_chains.tcl``) now
runs on the first pass's database with a fresh extraction. It finds runs of at least four
single-fanout buffers (the clock tree's left out) and takes a run only when it lies within 50 um
(span in x plus y, so that a repeater chain on a long wire stays), when the path through it is
within 0.1 ns of failing at the slow corner, and then only as many of its buffers as leave 0.2 ns of
hold slack through it, counting each buffer's delay at the fast corner. The loads move to the run's
input net through the netlist commands, which the incremental global route follows; the resizer's
``remove_buffers`` stopped with GRT-0703 inside the incremental route, and it takes every buffer of
the design when it is handed none, so it is not used. The touched nets are rerouted as in the first
pass, with the same antenna rounds and fill.

On r11's first-pass database it found 11 runs of four or more, and took one::

    ECO buffer chains of 4 or more: 11
    ECO chain rebuffer87412 to rebuffer87394, 17 buffers over 40.0 um, setup -0.0001 ns, hold 1.322 ns: 17 removed, 0.675 ns less at the fast corner
    ECO chain nets rerouted: 1

The router ended with no violation, and the ECO's extraction after it read +0.013 ns at the slow
corner with no hold endpoint below 0 at any corner. A trial of the pass on a copy of the first
pass's database, before the flow ran it, gave the same figures.

In e13 the ECO stage ran again from r11's routed base, since its inputs had changed. Its first pass
printed the same ``ECO`` and resizer lines as r11's, and its extraction the same slacks, so the
first pass repeats on 14 threads.

Sign-off of e13
---------------

Sign-off passed every group on e13 (``runs/signoff.csv`` holds its figures)::

    PASS  slack        36 of 36 items passed, 716 s
    PASS  drc          3 of 3 items passed, 1753 s
    SIGNOFF PASS oviedo_tsb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is bank 7's ``update_addr[0]`` into the enable of a stub FIFO clock gate,
+0.012955 ns at the slow corner in mode ``func``; the worst hold is +0.022242 ns at the fast corner,
bank 0's ``update_vote`` into its SRAM's ``B_MEN``. Our own checks after it: utilization 51.08%
(3,402,049 um2 of standard cells, 156,497 cells), clock insertion 2.618 ns and skew 0.575 ns at the
slow corner, clean at every corner, no TopMetal2 shape, the scan shift and four-state simulations
pass. The ECO stage of e13 took 65 minutes with its final report and GDS, and sign-off 29 minutes.

The placed report of r11 read the same as p24's (-0.042 ns, TNS -0.136 ns, 7 endpoints, hold
-0.495 ns), and so did CI's placement of the same flow on 8 threads (*CI time*).

Not run: a second run of either flow with another thread count or seed, to tell the effect of the
placement limit on routed timing from the spread between runs; sign-off of r11's layout on any
other thread count.
