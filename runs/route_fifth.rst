Fifth routed layout
===================

.. image:: route_fifth.png

The routed layout of run r7 after its ECO (run e7), from the flow's final report of the ECO variant
(``final_all.webp.png``, made smaller by ``scripts/scale_image.py``).

Run r7 is the first whole run from a clean checkout. A fresh clone of main at commit 1552fe6 (RTL of
commit e6eeb9e, the RTL that main still holds), with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` on 8 flow threads from synthesis to the final GDS of the base variant. At
that point the ECO stage of *ECO stage on run r6* was ready. We stopped the command before its
sign-off run, took the ECO commits into the clone (they change only the ECO stage, the sign-off's
file names and the open items, so every stage before it kept its content key), and ran the same
command again on 11 threads. It ran only the ECO and then the whole sign-off, our own checks and the
hand-off views. Other work ran beside it throughout.

Flow
----

============================= =============== =============== =============== ===============
item                          placement       clock tree      global route    routed (base)
============================= =============== =============== =============== ===============
runtime, 8 threads            25 min          12 min          51 min          1 h 32 min
worst setup, slow (ns)        -1.012 (ideal)  -0.256          -0.590          -0.399
total negative slack (ns)     -77.6           -5.0            -101.9          -17.4
worst hold (ns)               -0.481 (ideal)  +0.058 (slow)   +0.085 (fast)   -0.021 (fast)
overflow                      --              --              0               --
design area (um2)             --              4,314,125       4,346,908       see below
============================= =============== =============== =============== ===============

The placement report is byte for byte that of p20 repeated on 4 threads, although this run used 8
threads. Slack up to global routing is the flow's own. The last column is from the ECO's first session,
which extracts as sign-off does and whose figures equalled sign-off's on r6. The tree stage read
-1.346 ns (TNS -252 ns) before its repair, and its hold repair added 1,716 buffers, against 285 on r6.
Global routing had no overflow (Metal2 51%, Metal3 46%, 12.27 m of wire). Detailed routing took 57
minutes and ended with no violation (35,157 after the first pass, then 5,497, 3,653, 26 and 0). The
router's check then found 17 nets over the antenna rule, and one round of 26 diodes and a second
routing (185, 8, 7, 0) took 34 minutes. The final report took 13 minutes. The congestion map after
global routing:

.. image:: route_fifth_congestion.png

The ECO stage, first try
------------------------

The ECO's first session read the base variant as sign-off does: setup -0.399 ns at the slow corner
(TNS -17.4 ns), hold -0.005, -0.017 and -0.021 ns at the slow, typical and fast corners at two scan
inputs of bank 5's stub FIFO, and no slew or capacitance miss. The stage then padded six leaf nets of 44 loads
that arrived more than 0.57 ns before the latest register (2.734 ns with the ECO's extraction), buffered one SRAM output, and ran ``repair_design``, which found 29 nets over
Liberty's fanout limit of 8 and put 43 buffers on them. Setup sizing took the estimate to -0.200 ns,
the pass with buffers and pin swaps to +0.021 ns, and hold repair added 5 delay cells (+0.034 ns). The
168 changed cells and 460 nets were routed clean in 23 minutes (1,237 violations in the first pass),
and one antenna round of 22 minutes followed. But the extraction after the ECO read::

    ECO timing after
    tns max -213.358
    clk_core      -0.954      (slow, setup)
    path delay    -0.614
    hclk          -0.453
    max capacitance: fanout87474/X  limit 300.000  cap 349.769  slack -49.769

Every failing path we read runs through one of the ``buf_1`` cells that ``repair_design`` had added
(``fanout87436`` to ``fanout87474``), each driving 0.2 to 0.35 pF of routed wire with a slew of 1.2
to 1.5 ns::

     5    0.224    1.410    1.064    7.399 ^ fanout87438/X (sg13g2_buf_1)
     4    0.200    1.259    0.965   13.546 ^ fanout87471/X (sg13g2_buf_1)

The resizer had judged them on estimated wires, and the router then took the nets to every load of
the original tree. Sign-off reads no fanout limit, and the base variant had no slew or capacitance
miss, so the stage now leaves ``repair_design`` out, and we ran the ECO again from the same base
database.

Sign-off of the base variant
----------------------------

While the ECO ran again, ``signoff run signoff/oviedo_tsb.toml --record`` read the base variant (the
file names of the configuration pointed at it for that run), with 7 cores. Its verdict::

    SIGNOFF FAIL oviedo_tsb (not signed off): 26 passed; failed: size, slack, clocks; not applicable:
      frozen, rebuilt, levels, faults, record

    FAIL  size         1 of 2 items passed
            fail cells: 96811 cells (at most 96000), buffers and ties aside; 64000 planned
    FAIL  slack        29 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.39936 ns (at least 0), ...; 153 of 50513 endpoints miss, by 17.41 ns in all
            fail hold/func/fast_1p32V_m40C: -0.020567 ns (at least 0), ...; 2 of 50499 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 168.93 ps (at most 150), u_front.g_plane[1].u_builder.write_cluster[10]$_DFF_P_/CLK; 6 of 24550 pins over

The passes include rtl (the routed netlist against main's RTL), lvs, drc (main decks),
routing, antenna, electrical (every corner), ir (0.13% on VDD, 0.14% on VSS), power (230 mW on the
workload, 209 mW on r6), equiv, gatesim, crossings, placement, grid, bench, coverage, mutants (the
same three survivors as before) and goals (6.026 votes per cycle, latency 22).

============================ ================== ==================
figure (sign-off)            r6                 r7, base
============================ ================== ==================
setup, func slow (ns)        -0.289             -0.399
failing setup endpoints      51                 153
total negative slack (ns)    -5.24              -17.41
hold, slow (ns)              -0.019             -0.005
hold, fast (ns)              -0.010             -0.021
failing hold endpoints       2                  1 to 2
clock-pin slew (ps)          149                169 at 6 pins (typical)
logic cells, size check      91,770             96,811
standard cells, final        146,956            159,009
============================ ================== ==================

The worst setup path runs from lane 1's ``head_request[10]`` in the vote crossbar through the bank
grant selects into lane 4's ``read_ptr[1]`` (-0.399 ns), the crossbar's room and grant logic that
*Back-end throughput and crossbar timing* names. The hold misses are bank 5's last write address into
the scan input of a stub FIFO entry (``entry_data[9]/SCD``), by 5 to 21 ps. Three checks fail:

- slack, by the figures above, which the ECO is for;
- size: the synthesized netlist of commit e6eeb9e holds 96,811 logic cells against the check's
  96,000 (1.5 times the ceiling of 64,000), where r6's RTL held 91,770, so main's RTL must give back
  at least 811 cells;
- clocks: six clock pins of plane 1's builder see 169 ps of slew at the typical corner against 150 ps.

Our own checks on the base variant: utilization 54.51% (limit 52%, r6 51.07%), no TopMetal2 shape in
the GDS, and the clock tree::

    slow clk_core: 24496 clock pins, insertion 2.716 ns at u_front.u_loader.g_plane[1].u_staging.g_row[1].g_entry[0].position[5],
      earliest 2.080 ns at u_voter.g_bank[5].u_vote_bank.prior_write_word[8], skew 0.636 ns
    FAIL clk_core skew 0.636 ns at slow is over 0.6 ns

Typical (1.799 ns, 0.405 ns) and fast (1.279 ns, 0.268 ns) pass. The scan shift simulation pushed
a pattern through all eight chains of the base variant's netlist (3,492 to 3,496 registers in seven,
82 in the hclk chain) and passes, and the four-state simulation passes (no unknown sample of the
control outputs after reset).

The ECO stage, second try
-------------------------

The second run started from the same base database without ``repair_design``. Its edits were the
same otherwise (six clock pads, one SRAM buffer, 93 cells sized, then 20 sized and 48 pin swaps,
5 delay cells for hold; 125 cells new, resized or moved, 435 nets to route again), with the same
estimates (+0.021 ns setup, +0.034 ns hold). Its detailed routing ran beside the base variant's
sign-off, which was then in its DRC and LVS, and the kernel stopped it for lack of memory at 90% of
the first pass (the router held 14 GB, the DRC 6.8 GB and the LVS extraction 3.8 GB of the machine's
48 GB). We started the stage alone again (``make eco``, 8 threads).

The third run (e7) made the same edits and routed them clean in 27 minutes (863 violations after the
first pass, then 120, 111 and 0), and the router's check then found no antenna violation, so no
antenna round ran. The extraction after it reads:

============================ ================== ==================
figure (ECO's extraction)    r7, base           r7, after e7
============================ ================== ==================
setup, slow (ns)             -0.399             -0.217
total negative slack (ns)    -17.37             -1.38
hold, slow (ns)              -0.005             +0.136
hold, typical (ns)           -0.017             +0.070
hold, fast (ns)              -0.021             +0.034
slew or capacitance misses   0                  0
============================ ================== ==================

Hold is repaired at every corner, and setup improved by 0.18 ns, but the resizer's estimate of
+0.021 ns did not hold once the changed nets were routed and extracted. The worst path after the
ECO, read with the slow corner alone on the same parasitics, runs from the scheduler's
``pair_rest[11]`` through 26 cells into command 3's ``lower_y[2]`` (-0.217 ns), and its capture clock
arrives 0.47 ns before its launch clock (2.075 against 2.542 ns of clock network delay). Next come
bank 6's update address into the enables of its stub FIFO's clock gates (-0.196 to -0.181 ns). Sizing
and pin swaps can't take such a path. The scheduler's logic has to be cut in the RTL, or the clock
tree has to bring the two ends closer.

Sign-off read the ECO variant's final database in a run of its own with only the slack, electrical
and clocks checks (``--only``, so no sign-off)::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.21746 ns (at least 0), u_front.u_scheduler.pair_rest[11]$_DFFE_PP_/Q
              to u_front.u_scheduler.g_command[3].lower_y[2]$_DFF_P_/D; 16 of 50513 endpoints miss, by 1.383 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 168.94 ps (at most 150), u_front.g_plane[1].u_builder.write_cluster[10]$_DFF_P_/CLK; 6 of 24550 pins over
    figures: period_ns=7.13 setup_slack_ns=-0.21746 hold_slack_ns=0.031794

So sign-off agrees with the ECO's own extraction to the picosecond: hold passes at every corner in
both modes, and setup misses by 0.217 ns at 16 endpoints. Our clock tree check on the ECO variant
(the same script and extraction as for the base variant) passes at every corner, the six padded
leaves having taken the skew at the slow corner from 0.636 to 0.546 ns::

    FIGURE clock_insertion_clk_core_slow_ns 2.716
    FIGURE clock_skew_clk_core_slow_ns 0.546
    check_clock_tree: clean at slow in func

Typical reads 1.799 ns and 0.346 ns, fast 1.279 ns and 0.235 ns.

What stands
-----------

The ECO variant of r7 has not had a whole sign-off run: its final report and GDS ran, and sign-off's
slack, electrical and clocks checks and our clock tree check read it, but drc, lvs, routing, antenna,
the other checks, the hand-off views and our other checks were not run on it.
Besides setup and hold, r7 misses three targets that the ECO does not address: the size check (the
RTL), utilization (the RTL and the tree stage's 1,716 hold buffers), and the clock-pin slew at six
builder registers (the tree stage).
