Four-plane ECO on the signed-off layout
=======================================

The ECO revision adds ``CONTROL.FOUR_PLANES`` by a script on the signed-off base's final database
(``make eco``, flow variant ``eco``). Runs f1 to f5 were made on r14's build and settle the method and the
cell count. Runs f6 to f12 are made on r15, the base with the bus reset mend: f6 with the script of commit
263e002, f7 and f8 with the scripts of commits b93b106 and 035cb45, f9 and f10 with those of commits
7f8f963 and 91ebd72, f11 and f12 with those of commits cb1bef3 and 3652c32. Run f14 is the ECO on r16,
the base with the SRAM input diodes, with the scripts of commit 14b7be9 (f13, its first attempt, was
killed for memory). None of them meets setup yet.

Method
------

The patched RTL (``eco/rtl.patch``) was synthesized with the base's recipe: 95,505 logic cells and
24,608 registers, against 95,598 and 24,607 for the base RTL (our count of the two ``1_2_yosys.v``
netlists, buffers, ties and macros left out). Sign-off's size check counts 95,485 logic cells for
the patched RTL and 95,545 for the base. The routed netlist keeps no names between registers, so
``flow/eco_nets.py`` finds each bank's nets by simulation: every register takes random words, the
bank's update stage is evaluated from the cells' Liberty functions, and a net matches a signal when it
equals, on 2,048 patterns, what the RTL computes from the bank's registers. All twelve banks gave the
first mask, the written mask, the three-plane and opposite flags, the stub FIFO's push and the stub
count. The old mask is split between nets of the mask itself and of the stored word with the tag
match, which is enough for the four-plane test.

The script then bends the base logic rather than building a second fire decision. Where the bit is
set and the first mask lacks a plane, the three-plane flag is cleared and the opposite flag set, so the
base mask select takes the second mask, which is then 1111, and the base count adds two votes. A
group whose first mask holds two planes without the opposite pair gets one vote more from an
increment after the base count, and the push takes the written mask with four planes where the old
mask lacked one. ``eco_nets.py`` simulates that rewiring before any cell is made, and
``flow/eco_verify.py`` simulates the finished netlist against the patched RTL: 576 stub FIFO inputs,
72 clock-gate enables, the ``CONTROL`` write and its read. It failed on the base netlist and on two
planted faults (``make eco-verify-test``).

Runs
----

Every run starts from the base's final database (r14 for f1 to f5, r15 for f6 to f12, r16 for f14) and ends with the
first pass's routing (f1 to f3), the second pass's routing (f11) or the whole stage. Slack is from the
stage's own extraction at the slow corner after the first pass (f1 to f3) or the second. Cells are those
the script added.

====== ===== ============ ============ ========== ================================================
Run    Cells WNS (ns)     TNS (ns)     Hold (ns)  What changed
====== ===== ============ ============ ========== ================================================
f1     193   -1.506       -138.8       +0.029     first version: flags bent through a gate after the
                                                  first mask's four planes, new count on the FIFO
                                                  entries, 24 base buffers left unloaded and removed
f2     184   -1.829       -163.1       +0.030     the bit inverted into the banks (a21o, o21ai,
                                                  nor4), the base's buffers from the count to the
                                                  entries kept
f3     196   -1.067       -89.1        +0.028     cells moved to the middle of their drivers and
                                                  loads, drive-2 flag cells, a three-gate increment
f4     196   -0.886       -64.7        +0.028     a bank's flag cells together at the first-mask
                                                  gate, a buf_16 trunk and inv_8 pair inverters for
                                                  the bit; the repair pass resized 6 cells
f6     195   -1.684       -80.3        +0.030     on r15: signals ahead of hold delay cells, the
                                                  opposite gate beside its register, the old count
                                                  plus three behind a mux, gates in the polarity the
                                                  bank has; the repair pass resized 3 cells
f7     189   -0.714       -14.4        +0.030     taps with a free fanout slot and the earliest
                                                  arrival, the opposite gate beside the flag's logic
                                                  with the flag's buffer carrying its complement,
                                                  count bit 2 from the base's bit 2; the repair
                                                  pass resized 3 cells
f8     194   -0.468       -3.67        +0.030     f7, and in six banks the push's four-plane test
                                                  on the final mask, with the vote in the push
                                                  mux's select; the repair pass resized 2 cells
f9     179   -0.131       -1.18        +0.030     the test one mux from the push, on the final
                                                  mask in eight banks, count bit 1 by an xnor; the
                                                  repair pass resized 6 base cells, 3 of them moved
f10    179   -0.096       -0.37        +0.030     f9's first pass; the repair pass sized 15 base
                                                  cells in place, none moved
f11    179   -0.110       -0.333       not read   f9's first pass; the repair pass moved 10 of its 15
                                                  sized base cells and swapped pins; stopped
f12    190   -0.059       -0.136       +0.030     the push of NAND gates in five banks, a buf_8
                                                  after bank 6's test; the repair pass sized 15
                                                  base cells and moved 8 of them
f14    188   -0.065       -0.128       +0.029     f12's scripts with the SRAM input diode guard, on
                                                  r16: the push of NAND gates in four banks (bank 7
                                                  has the mux); the repair pass sized 16 base cells
                                                  and moved 10 of them; sign-off's figures
====== ===== ============ ============ ========== ================================================

On f1 the routed count outputs were xor2_1 gates that drove the six FIFO entries over 136 fF (1.41 ns),
where the base had driven them through buffers. The write mux of the new flop also took the write data
and its own output on the wrong inputs, which reading HOLD_HITS's mux showed (its A0 is the data, its
select the inverse of the write enable); the script now copies that mux pin for pin. On f2 the
first-mask gate (nor4) sat between cells far apart and drove 56 to 102 fF. A run between f3 and f4 that
put the flag cells beside the drivers of the nets they take over was stopped before its routing ended:
the estimate after legalizing gave the first-mask gate 102 fF again.

f4's sign-off (``signoff run signoff/oviedo_tsb_eco.toml -j 12`` on r14's build with the ECO of commit
3b4df7f):

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  placement    3 of 3 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  bench        16 of 16 items passed, 320 s
    PASS  frozen       7 of 7 items passed, 330 s
    PASS  antenna      1 of 1 items passed, 362 s
    PASS  coverage     3 of 3 items passed, 420 s
    PASS  grid         7 of 7 items passed, 742 s
    PASS  crossings    8 of 8 items passed, 916 s
    PASS  macros       11 of 11 items passed, 1206 s
    PASS  gatesim      24 of 24 items passed, 1230 s
    PASS  power        4 of 4 items passed, 1254 s
    PASS  parasitics   3 of 3 items passed, 1283 s
    FAIL  electrical   16 of 19 items passed, 1284 s
    FAIL  slack        35 of 36 items passed, 1288 s
    PASS  corners      12 of 12 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 1316 s
    PASS  lvs          11 of 11 items passed, 1340 s
    PASS  mutants      2 of 2 items passed, 1355 s
    PASS  ir           2 of 2 items passed, 1530 s
    PASS  constrained  19 of 19 items passed, 1560 s
    PASS  clocks       16 of 16 items passed, 1561 s
    PASS  exceptions   3 of 3 items passed, 1561 s
    PASS  sdc          21 of 21 items passed, 1561 s
    PASS  rtl          7 of 7 items passed, 1622 s
    PASS  routing      6 of 6 items passed, 1792 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL oviedo_tsb-eco (not signed off): 28 passed; failed: slack, electrical, record; not applicable: rebuilt, levels, faults

Our own checks on f4: ``check_eco_changes`` counted 196 cells added and none moved, removed or resized
(fill and decap apart: 585 added, 767 removed, 69 resized), under the limit of 200, with the macros and
all 164,449 special shapes of the supply grid as in the start. ``check_eco_flop`` found the flop on
``clknet_leaf_1284_clk_core_regs`` (8 sinks with it) and in chain 1 (3,505 registers) after
``pair_config[281]``, and failed: chain 6 ended after 1,547 registers at bank 11's ``update_opposite``.
``flow/eco_verify.py`` passed on the final netlist. Our clock-tree check read 2.605 ns insertion and
0.467 ns skew at the slow corner, as on r14, and was clean at every corner; utilization was 51.53%, no
TopMetal2 shape was found, and the four-state simulation read ``CONTROL`` as 0 after reset. The scan
shift simulation failed on chain 6 (``SCAN FAIL chain 6: 175 of 516 bits differ``), the fault that the
flop check found. ``make handoff-eco`` wrote the views and their check passed.

.. image:: route_f4.png

.. image:: eco_cells_f4.png

The second picture draws every instance of f4 whose name starts with ``four_planes_`` in red, over the
cells (grey) and SRAMs (blue): a group in each bank channel, and the register file's read and write
beside the register file.


What failed and why
-------------------

Setup misses by 0.886 ns on 151 endpoints, all in three classes. Bank 8's stub masks (22
endpoints down to -0.886 ns) run through the opposite flag's new gate, an o21ai_1 (the kit has no
larger one), which now sits with the bank's first-mask gate and drives the old flag net's 93 fF to the
base's buffer beside the flag register: 1.16 ns, where the register's own output drove it before. The
clock-gate enables of the stub FIFOs in banks 4 and 6 (-0.848 and -0.845 ns) take the push through the
four-plane test and a mux2 after the written mask, which arrives late through a hold delay cell; the
base's enables had 0.35 ns in bank 6. Bank 4's count (-0.813 ns) adds the three-plane gate ahead of the
base's count logic and the increment after it. On r14 the same count and mask endpoints had 0.82 to
1.61 ns of slack and the enables 0.35 to 0.92 ns (banks 0, 3, 6 and 9).

The fixes that this points to are in the order of their gain. The push can take the four-plane test
in place of the base's fire term inside the gate that makes the push, rather than a mux after it,
which saves the mux and reads the unwritten final mask (found in eleven banks) instead of the written
one. The opposite flag's gate can go back beside the flag register, which the first-mask gate (now
with three close loads) can reach. Each costs no cell. With 196 cells and the limit at 200, a fix that
adds a cell a bank does not fit, and the repair pass may only size the ECO's own cells.

Two faults of f4 are fixed in commits after it and were not run through routing:

- The flag's old net in banks 10 and 11 fed a hold delay cell on the scan chain, which moved with the
  other loads, so chain 6 ran through the new gate in bank 11 (our flop check failed, and sign-off's
  scan-free checks did not see it). A buffer or delay cell that drives only scan inputs now stays.
- The new flop shared HOLD_HITS's reset net, whose buf_1 then drove 9 pins against the limit of 8
  (sign-off electrical, fanout at every corner). The flop now takes the nearest net of the same reset
  tree with a free slot.

With both, the first pass's netlist before routing kept every chain (``check_eco_flop`` clean) and
passed ``eco_verify.py``.

Run f5 is ``make eco`` of main's commit c81e0d6, with both fixes, on the same build. Its first pass
read -0.886 ns (TNS -66.7 ns) and +0.027 ns of hold on its extraction, as f4. On the database after its
second pass, ``check_eco_flop`` was clean (chain 1 of 3,505 registers, every other chain as in the
start, the flop on ``clknet_leaf_1284_clk_core_regs`` with 8 sinks), ``check_eco_changes`` counted 196
cells added and none moved, and the new flop's reset net (``net72136``) had 8 pins, as had HOLD_HITS's
again. Its final netlist passed ``eco_verify.py`` and the scan shift simulation through all eight chains
(``SCAN PASS``). Sign-off and our other checks were not run on f5.


Run f6 on the mended base
-------------------------

Run f6 is ``make eco`` of commit 263e002 on r15's build (*Bus reset mend laid out*), in the checkout
that built r15. Its script differs from f5's in four points, each from f4's classes:

- a signal is taken ahead of a hold delay cell, which moved the push's written mask ahead of the delay
  cell that slowed the stub FIFO enables;
- the opposite flag's gate sits beside the flag register, whose old net it drives;
- where the bank has a net of the old count (all twelve on r15), a step takes the old count plus three,
  which depends on the old count alone, through a mux after the base's count, in place of an
  incrementer after it;
- ``eco_nets.py`` names a net of the other polarity where one exists, and the old-count gates take the
  polarity that the bank has, which saved 13 inverters (208 cells before, 195 after, on the netlist
  before routing).

HOLD_HITS's write mux on r15 takes the write data through a repair buffer, which the script now
matches at the buffer's input. ``eco_verify.py`` passed on that netlist before routing and on f6's
final netlist. The new flop joined ``clknet_leaf_1431_clk_core_regs`` (7 sinks before), the reset net
``net72823`` and chain 0 after ``clusters_dropped[50]``.

Setup missed by more than on f4, and in one bank. On the first pass's extraction at the slow corner,
the worst 42 endpoints are bank 3's stub FIFO entries (-1.684 to -0.85 ns), then the clock-gate enables
of banks 4, 5, 6, 9 and 10 (-0.70 to -0.44 ns) and one mask bit of bank 6 (-0.43 ns). Bank 3's path:

.. code-block:: text

     5   21.424    0.355    6.453 v _241846_/Y (sg13g2_a21oi_1)
     3  151.249    1.704    8.156 ^ four_planes_b3_first_four/Y (sg13g2_nor4_2)
     1    7.874    0.451    8.607 v four_planes_b3_opposite/Y (sg13g2_o21ai_1)
     8  203.436    0.574    9.181 v place76148/X (sg13g2_buf_2)
     ...
                          -1.684   slack (VIOLATED)

With the opposite gate beside its register, bank 3's first-mask gate drives 151 fF to it, where on f4
the same gate beside the first-mask gate drove 93 fF in bank 8. Neither place suits every bank: the
gate should go where the two nets together are shortest, bank by bank. The enables gained about
0.15 ns on f4's (-0.70 against -0.848 ns) but still take the push through the four-plane test and a
mux after the written mask. The repair pass resized three cells and left -1.684 ns.

f6's sign-off (``signoff run signoff/oviedo_tsb_eco.toml -j 10``, in r15's checkout):

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    OPEN  electrical   13 of 19 items passed, 874 s
            fail fanout/func/slow_1p08V_125C: 8 pins over; worst _239897_/Y 10 (at most 8),
              _258180_/X 10 (at most 8)
    OPEN  slack        35 of 36 items passed, 880 s
            fail setup/func/slow_1p08V_125C: -1.6839 ns (at least 0), ... 149 of 50629 endpoints
              miss, by 80.27 ns in all
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN oviedo_tsb-eco (not signed off): 28 passed; open: slack, electrical, record;
      not applicable: rebuilt, levels, faults

Hold read +0.030 ns, IR drop 0.18% on ``VDD`` (2.20 mV) and 0.13% on ``VSS``, power 234.8 mW on the
workload run whose second part sets the bit, coverage 99.84% of lines and 99.27% of branches, mutants 29
of 30 and 19 of 20. The frozen check found no change to ports, pins, pin order, outline, clock tree or
TopMetal1.

The fanout failure is new on f6 and comes from the count change: the old-count nets that the three
new count gates read had eight loads in banks 1, 2, 5, 8, 10 and 11 and now have nine or ten, and the
new flop's write mux took ``request_wdata[0]`` to nine. The script taps base nets without counting their
loads. A tap must take a net with a free slot, another net of the same value, or the other polarity.

Our checks on f6: ``check_eco_changes`` counted 196 cells added (the 195 of the script and one antenna
diode of the router) and none moved, removed or resized, and the grid unchanged; ``check_eco_flop`` was
clean, with the flop on ``clknet_leaf_1431_clk_core_regs`` and in chain 0 (3,505 registers); the scan
shift simulation passed through all eight chains; the clock tree was clean at every corner (2.590 ns
insertion, 0.445 ns skew at the slow corner); utilization 51.40%; no TopMetal2 shape; ``FOURSTATE
PASS``; ``make handoff-eco`` wrote views that pass their check.

.. image:: route_f6.png

.. image:: eco_cells_f6.png

The second picture draws f6's instances named ``four_planes_*`` in red over the cells and SRAMs: a group in
each bank channel, and the register file's read and write beside the register file.

Runs f7 and f8: free slots, the opposite gate at the logic, the final mask
--------------------------------------------------------------------------

Runs f7 and f8 are ``make eco`` of commits b93b106 and 035cb45 on r15's build, in the checkout that
built r15, on 10 and 8 threads. Their script differs from f6's in these points, each from f6's causes:

- ``eco_nets.py`` lists every net of each signal in both polarities, and a tap takes a net that has a free
  slot under the fanout limit of 8 and, of those, the earliest on the base's timing. Where no net of a
  signal has a slot, the tap takes the other polarity through a new inverter, and where neither has one, a
  copy of the net's driver on the same inputs (bank 2's old count bit 1 and bank 11's bit 2). The new
  flop's write data, its mux select, its scan enable and the read's index bit take the base net or a
  buffered copy of it with a free slot. At the end the script counts the loads of every net that a new
  cell touches: none was over 8 on f7 or f8.
- The opposite flag's register reaches the bank's logic through one buffer beside the logic in all
  twelve banks. The rule's gate now drives the buffer's loads (and the flag net's other logic loads, 8
  at most) itself, and the buffer, whose input moves to the register's ``Q_N``, carries the complement to
  the gate. The gate goes where the spans of its two nets, from the first-mask gate and to its loads,
  sum least, so that the first mask's fourth plane crosses no long net. It cost no cell.
- The count's bit 2 is the base's bit 2 or the step on an odd old count, one a21o in place of a mux and
  an or3 (the base's count is the old count plus two under the step, and the old count plus three
  differs from it in bit 2 only at an old count of 1). The old count's bit 2 is then tapped twice and
  bit 1 once, where f6 tapped them three and two times.
- f8 only: the push's four-plane test may read the final mask, which arrives ahead of the written mask
  (banks 9 and 10 take the written mask through a hold delay cell). Without the vote in the test, a
  gate on the vote joins the rule bit in the push mux's select, so that the base's push, which is the
  marker alone without a vote, is taken then. The gate costs a cell, so the script gives it to the six
  banks where the test's latest input comes earliest by it on the base's timing (``ECO_PUSH_SELECTS``):
  banks 9, 10, 3, 5, 4 and 7, by 0.66 to 0.23 ns.

The four-plane test stays in a new gate with the marker ahead of a mux after the base's push gate. The
base's push gate is a different cell in each bank (nand2b, or2, nor2, a21o, a21oi, o21ai), with the
vote and the fire term on one net in three banks and on two in the others, so the test inside it would
need a selected input of its own in every bank, which is as deep as the mux after it.

On f7, sign-off (``signoff run signoff/oviedo_tsb_eco.toml -j 6``, in a copy of the checkout at
commit b93b106 with f7's results) read ``SIGNOFF FAIL oviedo_tsb-eco (not signed off): 28 passed; failed:
electrical; open: slack, record``. Electrical failed only because nothing failed under its pending row
("remove the row"): every slew, capacitance and fanout item passed. Setup read -0.714 ns on 52 endpoints
(TNS -14.41 ns), most of them stub FIFO clock-gate enables (42 of the 50 below zero on f7's own
extraction): bank 5 (-0.71 ns), 9, 4, 6, 10 and 3 (-0.55 to -0.40 ns). Hold read +0.030 ns and power 234.8 mW. Bank 3's entries, -1.684 ns on f6,
met setup. Bank 5's enable path on f7's extraction:

.. code-block:: text

     3   31.442    0.266    6.560 v _218318_/Y (sg13g2_nor2_1)
     3   34.087    0.463    7.023 ^ _246184_/Y (sg13g2_nor2_1)
     1   13.902    0.477    7.500 ^ four_planes_b5_final_four/X (sg13g2_and4_2)
     1   10.799    0.229    7.729 ^ four_planes_b5_push_four/X (sg13g2_a21o_1)
     1    8.990    0.209    7.938 ^ four_planes_b5_push/X (sg13g2_mux2_2)
     ...
                          -0.714   slack (VIOLATED)

The written mask (``_246184_``) comes 0.46 ns after the final mask (``_218318_``), which f8 reads in
bank 5. On f8's extraction after the second pass the worst are bank 6's enables (-0.470 ns, 5
endpoints), then banks 4, 2, 8, 5, 9, 1 and 7 (-0.22 to -0.07 ns) and three entries of bank 8
(-0.02 ns): 25 endpoints, TNS -3.67 ns. Bank 6 is not among the six: its test reads the written mask
(6.54 ns) through an and4_2 (0.46 ns) to a push gate whose a21o_2 drives 55 fF to the mux beside the
base's push gate (0.35 ns), on f8's extraction as on f7's:

.. code-block:: text

     3   23.404    0.280    6.540 ^ _247917_/Y (sg13g2_nor2_1)
     1   26.384    0.462    7.002 ^ four_planes_b6_final_four/X (sg13g2_and4_2)
     1   55.103    0.350    7.352 ^ four_planes_b6_push_four/X (sg13g2_a21o_2)
     2   14.105    0.277    7.629 ^ four_planes_b6_push/X (sg13g2_mux2_2)
     ...
                          -0.466   slack (VIOLATED)

f8's sign-off (``signoff run signoff/oviedo_tsb_eco.toml -j 8``, in the checkout of f8 at commit b90e6c6,
whose ECO script is that of 035cb45):

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 356 s
    PASS  frozen       7 of 7 items passed, 454 s
    PASS  bench        16 of 16 items passed, 469 s
    PASS  lvs          11 of 11 items passed, 1717 s
    PASS  drc          3 of 3 items passed, 1875 s
    PASS  electrical   19 of 19 items passed, 2073 s
    OPEN  slack        35 of 36 items passed, 2081 s
            fail setup/func/slow_1p08V_125C: -0.46635 ns (at least 0),
              u_voter.g_bank[6].u_vote_bank.update_addr[0]$_DFF_P_/Q to
              u_voter.g_bank[6].u_vote_bank.u_stub_fifo.g_entry[0].u_clock_gate.u_gate/GATE; 25 of
              50629 endpoints miss, by 3.67 ns in all
    PASS  gatesim      24 of 24 items passed, 2882 s
    PASS  mutants      2 of 2 items passed, 3026 s
    PASS  rtl          7 of 7 items passed, 3110 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN oviedo_tsb-eco (not signed off): 29 passed; open: slack, record;
      not applicable: rebuilt, levels, faults

Hold read +0.030 ns, IR drop 0.18% (2.20 mV) on the worse rail, power 234.8 mW on the workload run whose
second part sets the bit, coverage 99.84% of lines and 99.27% of branches, mutants 29 of 30 and 19 of
20. Setup, -0.466 ns on 25 endpoints (TNS -3.67 ns), is within the -0.886 ns that f4 read, and no net is
over the fanout limit.

Our checks on f8 (``make eco-checks``, ``make handoff-eco``): ``check_eco_changes`` counted 196 cells
added (the 194 of the script and two antenna diodes of the router) and none moved, removed or resized,
with the 164,449 special shapes of the supply grid as in the start; ``check_eco_flop`` was clean, with the
flop on ``clknet_leaf_1431_clk_core_regs`` (8 sinks with it) and in chain 0 (3,505 registers) after
``clusters_dropped[50]``; the scan shift simulation passed (``SCAN PASS``); the clock tree was clean at every
corner (2.590 ns insertion, 0.445 ns skew at the slow corner); utilization 51.40%; no TopMetal2 shape;
``FOURSTATE PASS``; the hand-off views passed their check (``HANDOFF PASS``). ``flow/eco_verify.py``
passed on f7's and f8's final netlists.

.. image:: route_f8.png

.. image:: eco_cells_f8.png

The second picture draws f8's instances named ``four_planes_*`` in red over the cells and SRAMs.

Runs f9 and f10: the test one mux from the push, sizing in place
----------------------------------------------------------------

Run f9 is ``make eco`` of commit 7f8f963 on r15's build, in a new clone, on 8 threads. Its first pass,
whose scripts are those of commit 823e131, differs from f8's in these points, each from f8's paths:

- The push is a mux2_2 whose first input is the four-plane test and whose second is the base's push,
  selected by an or3 of the rule-off bit, the marker and the old mask's four planes (an and4 of the old
  mask), or by an or4 that adds the vote's complement where the test reads the final mask. The test and
  the base's push each reach the push through one mux, and f8's gate of the test with the marker
  (``four_planes_b*_push_four``) is gone. The test's gate is placed where the spans of its nets sum least, as the
  opposite gate is, and banks 8 and 9, whose push net is inverted, take the test's complement.
- The test reads the final mask in the eight banks where that gains at least 0.1 ns on the base's
  timing: banks 9, 10, 3, 5, 4, 7, 11 and 0. The vote's complement takes one new inverter (bank 0).
- Count bit 1 is the base's bit 1 flipped by an xnor2 when the old count is odd under the step (a
  nand3), in the nine banks where the base's bit 1 drives at most two pins (``ECO_COUNT_XOR_LOADS``),
  and f8's mux elsewhere (banks 1, 5 and 9).
- The rule bit's 48 pins hang on six inv_8 of at most eight loads each.

The first pass added 179 cells, against 194 on f8, and rerouted 480 nets. The base's push gate still
stands as it was. It is a different cell in each bank, and its vote and fire term share one net in three
banks only, so the test would need its own selected input in every bank; the mux takes that input at the
same depth. The second pass of 7f8f963 opened base cells on the worst path of each missing endpoint,
after the first ECO cell on it, to sizing, as many as the change budget left (21). Its first attempt
stopped at ``invalid command name "NULL"``: a pin's instance was looked up by a name with brackets.
Commit 8d0c1ab takes the instance from the timing graph instead. The second pass and the steps after it
were then run by hand in f9's clone, as ``make -n eco`` lists them, with make's exported settings and
on the first pass's database, and the stage's stamp was set after the key of commit 621d352, whose
scripts were the ones run, had been written. On the first pass's extraction the second pass went
from TNS -1.252 ns to -0.938 ns and reached -0.097 ns: it sized 6 of the 21 cells, and legalizing
moved 3 base cells by up to 9.5 um.

f9's sign-off (``signoff run signoff/oviedo_tsb_eco.toml -j 8`` in f9's clone):

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 390 s
    PASS  bench        16 of 16 items passed, 425 s
    PASS  frozen       7 of 7 items passed, 692 s
    PASS  electrical   19 of 19 items passed, 1927 s
    OPEN  slack        35 of 36 items passed, 1932 s
            fail setup/func/slow_1p08V_125C: -0.13115 ns (at least 0),
              u_voter.g_bank[8].u_vote_bank.update_addr[1]$_DFF_P_/Q to
              u_voter.g_bank[8].u_vote_bank.u_stub_fifo.g_entry[0].u_clock_gate.u_gate/GATE; 21 of
              50629 endpoints miss, by 1.181 ns in all
    PASS  lvs          11 of 11 items passed, 2096 s
    PASS  drc          3 of 3 items passed, 2325 s
    PASS  mutants      2 of 2 items passed, 2573 s
    PASS  rtl          7 of 7 items passed, 2723 s
    PASS  routing      6 of 6 items passed, 2814 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN oviedo_tsb-eco (not signed off): 29 passed; open: slack, record;
      not applicable: rebuilt, levels, faults

Hold read +0.030 ns, IR drop 0.18% (2.20 mV) on ``VDD``, power 234.8 mW, coverage 99.84% of lines and
99.27% of branches, mutants 29 of 30 and 19 of 20. The 21 endpoints are clock-gate enables of banks 8
(4), 6 (3), 7 and 9 (2 each), 0, 1, 4 and 5 (1 each), and six entries of bank 8's mask bit 6. Bank 8's
enable path runs through the base's push logic to the mux, whose output then passes four base cells to
the gate:

.. code-block:: text

     1   10.164    0.078    7.454 v four_planes_b8_push/X (sg13g2_mux2_2)
     7   63.070    0.062    7.619 v place64735/X (sg13g2_buf_8)
     3   12.123    0.076    7.778 v place64734/X (sg13g2_buf_1)
     5   19.873    0.127    8.034 v _355137_/X (sg13g2_or2_1)
     1   16.199    0.364    8.390 ^ _368644_/Y (sg13g2_nor3_1)
                                  8.392 ^ ...g_bank[8]...g_entry[0].u_clock_gate.u_gate/GATE
                         -0.131   slack (VIOLATED)

None of those four base cells was among the 21 that the second pass opened. Our checks on f9
(``make eco-checks``, ``make handoff-eco``): ``check_eco_changes`` counted 180 cells added (179 of the
script and one antenna diode), 3 moved and 6 resized, 183 against the limit of 200, with the 164,449
special shapes of the supply grid as in the start; the flop check was clean (chain 0, 3,505 registers,
``clknet_leaf_1431_clk_core_regs`` with 8 sinks); ``SCAN PASS``; the clock tree clean at every corner
(2.590 ns insertion, 0.445 ns skew at the slow corner); utilization 51.40%; no TopMetal2 shape;
``FOURSTATE PASS``; ``HANDOFF PASS``; ``flow/eco_verify.py`` passed. The fault file of ``make
eco-verify-test`` had been written for an earlier script's cell names and matched nothing in the
netlists of the f7 and f8 scripts, so it planted no fault there (found while changing the script for
f9). With the file mended in commit 823e131 the simulation failed on f9's netlist as it should, at the
``CONTROL`` write and at bank 3's entry 0 bit 1.

.. image:: route_f9.png

.. image:: eco_cells_f9.png

The second picture draws f9's instances named ``four_planes_*`` in red over the cells and SRAMs.

Run f10 is ``make eco`` of commit 91ebd72 in f9's clone, on 8 threads. The ECO stage now has a stamp for
each pass, and the first pass's scripts and settings were those of f9, so its stamp was set by hand on
f9's first-pass database and make ran the second pass and the steps after it. The second pass now opens
every combinational base cell on the worst path of each endpoint whose path runs through an ECO cell and
misses setup or comes within 0.05 ns of it (187 cells), and sizes them in place: a new size that does
not fit between the neighbours is taken back and the cell held, and the repair runs again, up to four
rounds. On the first pass's extraction the first round reached -0.047 ns with 20 cells sized, but 15 of
them had no room; after four rounds 15 base cells kept a new size, 24 were held at their old one, and
the pass read -0.095 ns (TNS -0.346 ns). Legalizing moved nothing, and 52 nets were routed again.

f10's sign-off (``signoff run signoff/oviedo_tsb_eco.toml -j 8`` in f9's clone at commit 91ebd72):

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 556 s
    PASS  equiv        6 of 6 items passed, 570 s
    PASS  bench        16 of 16 items passed, 579 s
    PASS  electrical   19 of 19 items passed, 1274 s
    OPEN  slack        35 of 36 items passed, 1280 s
            fail setup/func/slow_1p08V_125C: -0.096262 ns (at least 0),
              u_voter.g_bank[6].u_vote_bank.update_addr[0]$_DFF_P_/Q to
              u_voter.g_bank[6].u_vote_bank.u_stub_fifo.g_entry[0].u_clock_gate.u_gate/GATE; 6 of
              50629 endpoints miss, by 0.3713 ns in all
    PASS  lvs          11 of 11 items passed, 1647 s
    PASS  drc          3 of 3 items passed, 1794 s
    PASS  routing      6 of 6 items passed, 2758 s
    PASS  mutants      2 of 2 items passed, 2810 s
    PASS  rtl          7 of 7 items passed, 2950 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN oviedo_tsb-eco (not signed off): 29 passed; open: slack, record;
      not applicable: rebuilt, levels, faults

Hold read +0.030 ns, IR drop 0.18% (2.20 mV) on ``VDD``, power 234.8 mW, coverage 99.84% of lines and
99.27% of branches, mutants 29 of 30 and 19 of 20. The six endpoints are clock-gate enables of banks 6
(3), 7 (2) and 4 (1). Bank 6's test reads the written mask for plane 0, so it is not among the eight
banks on the final mask, and its and4_2 drives 83 fF to the push mux:

.. code-block:: text

     1    3.180    0.035    6.164 v place66122/X (sg13g2_buf_1)
     ...
     1   82.975    0.298    6.947 ^ four_planes_b6_final_four/X (sg13g2_and4_2)
     2   14.105    0.078    7.279 ^ four_planes_b6_push/X (sg13g2_mux2_2)
     7   36.326    0.049    7.425 ^ place64703/X (sg13g2_buf_8)
     4   26.107    0.143    7.802 v place64312/X (sg13g2_buf_1)
     ...
                         -0.096   slack (VIOLATED)

Our checks on f10 (``make eco-checks``, ``make handoff-eco``, ``make eco-verify-test``):
``check_eco_changes`` counted 180 cells added (179 of the script and one antenna diode), none moved
and 15 resized, 180 against the limit of 200, with the 164,449 special shapes of the supply grid as in
the start; the flop check was clean (chain 0, 3,505 registers, ``clknet_leaf_1431_clk_core_regs`` with 8
sinks); ``SCAN PASS``; the clock tree clean at every corner (2.590 ns insertion, 0.445 ns skew at the
slow corner); utilization 51.40%; no TopMetal2 shape; ``FOURSTATE PASS``; ``HANDOFF PASS``;
``flow/eco_verify.py`` passed, and failed on the planted faults as it should.

.. image:: route_f10.png

.. image:: eco_cells_f10.png

The second picture draws f10's instances named ``four_planes_*`` in red over the cells and SRAMs.

Runs f11 and f12: moves for room, the push of NAND gates
--------------------------------------------------------

f10's repair had read -0.047 ns in its first round, before the 15 sizes without room were taken back.
Commit cb1bef3 lets a sized base cell without room move, while the limit of 200 cells added or moved
lasts after the first pass's cells and a reserve for the router's antenna diodes, the cells of the worst
paths first, and it let the resizer swap the inputs of the opened gates as well. On f9's first-pass
database, with the slow corner's extraction alone and no rerouting, that repair read +0.009 ns (15 cells
sized, 10 of them to move, 17 pin swaps), and -0.047 ns without the swaps.

Run f11 is ``make eco`` of commit cb1bef3 in the same clone, which ran the second pass alone on f9's
first pass. The repair read +0.024 ns with all three corners, but the extraction after its routing read
-0.110 ns (TNS -0.333 ns), bank 7's enables worst, and the run was stopped during its final report.
The swaps are the one change that the f10 estimate, which matched sign-off within 1 ps, did not have,
and we take them for the cause: the resizer swaps pins on nets whose extracted wires it keeps, so a
swapped pin is timed with a wire that no longer reaches it. This was not traced further, and f11's logs
were overwritten by f12. Commit 3652c32 swaps no pins.

Without the swaps, bank 7's enables stayed 0.04 ns short after sizing, through the push mux (0.24 ns
at 25 fF) on a base push with 0.148 ns of slack. Commit 3652c32 also changes the first pass:

- Where the base's push has under 0.15 ns of setup slack on the base's timing, the push mux is three
  NAND gates beside the base's push (nand2 of the push and the select, nand2b of the test and the
  select, and a nand2 of the two), which pass the base's push in 0.19 ns on bank 7. That is banks 8, 6,
  9, 4 and 7, at 0.094 to 0.148 ns.
- A test gate more than 300 um from its bank's push drives its load through a buf_8 beside it. That is
  bank 6, whose test lies 459 um from the push, where f10's and4_2 took 0.61 ns into 83 fF.

Run f12 is ``make eco`` of commit 3652c32 in the same clone on 8 threads, both passes. The first pass
added 190 cells and rerouted 491 nets, and the router added one antenna diode. Its extraction read
-0.121 ns (TNS -0.685 ns), against f9's -0.196 ns (TNS -1.252 ns). The repair opened 185 base cells. It
sized 17 in its first round, 12 of them without room, and the budget let 8 move. After four rounds 15
kept a new size, 8 of them moved, and 11 were held at their old size. The repair read -0.039 ns (TNS
-0.068 ns) and rerouted 54 nets. Legalizing moved the 8 cells by 96 um in all, and bank 7's
``place75873`` by 58 um. The extraction after the pass read -0.059 ns (TNS -0.136 ns).

f12's sign-off (``signoff run signoff/oviedo_tsb_eco.toml -j 8 --record`` in the same clone at commit
3652c32):

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 395 s
    PASS  bench        16 of 16 items passed, 477 s
    PASS  frozen       7 of 7 items passed, 583 s
    PASS  electrical   19 of 19 items passed, 1253 s
    OPEN  slack        35 of 36 items passed, 1260 s
            fail setup/func/slow_1p08V_125C: -0.059147 ns (at least 0),
              u_voter.g_bank[7].u_vote_bank.update_addr[4]$_DFF_P_/Q to
              u_voter.g_bank[7].u_vote_bank.u_stub_fifo.g_entry[1].u_clock_gate.u_gate/GATE; 3 of
              50629 endpoints miss, by 0.1364 ns in all
    PASS  lvs          11 of 11 items passed, 1768 s
    PASS  drc          3 of 3 items passed, 1997 s
    PASS  gatesim      24 of 24 items passed, 2675 s
    PASS  routing      6 of 6 items passed, 2861 s
    PASS  mutants      2 of 2 items passed, 3006 s
    PASS  rtl          7 of 7 items passed, 3195 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row oviedo_tsb-eco:record: remove the row
    SIGNOFF FAIL oviedo_tsb-eco (not signed off): 29 passed; failed: record; open: slack;
      not applicable: rebuilt, levels, faults

The run was made with ``--record`` in case it passed. With slack open, the 17 figures it wrote to
``runs/signoff.csv`` were not kept, and record alone, run again on the file as committed (``--only
record``), reads open as before. Hold read +0.030 ns, IR drop 0.18% (2.20 mV) on ``VDD``, power 234.8
mW, coverage 99.84% of lines and 99.27% of branches, mutants 29 of 30 and 19 of 20. The three endpoints
are clock-gate enables of bank 7 (-0.059 and -0.050 ns) and bank 4 (-0.027 ns). Bank 7's path leaves the
push in 0.19 ns, and the rest of its time goes to base wires that sizing does not shorten:

.. code-block:: text

     3  137.601    0.116    3.042 v weak_place_buffer_45286260/X (sg13g2_buf_8)
     ...
     1    7.039    0.076    7.082 ^ _222445_/X (sg13g2_a21o_1)
     1    8.824    0.075    7.178 v four_planes_b7_push_base/Y (sg13g2_nand2_2)
     1   18.410    0.082    7.273 ^ four_planes_b7_push/Y (sg13g2_nand2_2)
     3   93.601    0.093    7.448 ^ place64708/X (sg13g2_buf_8)
     ...
     1  114.632    0.112    8.347 ^ weak_tree_buffer_13686806/X (sg13g2_buf_8)
                                  8.372 ^ ...g_bank[7]...g_entry[1].u_clock_gate.u_gate/GATE
                         -0.059   slack (VIOLATED)

Bank 4's path passes ``place64547``, a buf_8 into 109 fF that f10 had sized to buf_16 and that keeps its
old size in f12. The repair's log does not name the cells that the budget held back. The 8 that moved
lie in banks 0, 4, 5, 6, 7 and 8.

Our checks on f12 (``make eco-checks``, ``make handoff-eco``, ``make eco-verify-test``):
``check_eco_changes`` counted 191 cells added (190 of the script and one antenna diode), 8 moved and 15
resized, 199 against the limit of 200, with the 164,449 special shapes of the supply grid as in the
start; the flop check was clean (chain 0, 3,505 registers, ``clknet_leaf_1431_clk_core_regs`` with 8
sinks); ``SCAN PASS``; the clock tree clean at every corner (2.590 ns insertion, 0.445 ns skew at the
slow corner); utilization 51.40%; no TopMetal2 shape; ``FOURSTATE PASS``; ``HANDOFF PASS``;
``flow/eco_verify.py`` passed, and failed on the planted faults as it should.

.. image:: route_f12.png

.. image:: eco_cells_f12.png

The second picture draws f12's instances named ``four_planes_*`` in red over the cells and SRAMs.

Run f14: the ECO on r16
-----------------------

Run r16 gives each SRAM input a diode beside its pin's halo (record *SRAM input diodes*), and both ECO
passes now stop when an SRAM input has neither a diode nor a tie cell that drives it alone within 100
um. f13, the first ``make eco`` on r16, was killed for memory in its first pass's detailed route. Run
f14 is ``make eco`` of commit 583647e on r16's build (main's checkout, 14 threads, with no sign-off
or other route beside it; our base checks and hand-off views ran at low priority), both passes, 97
minutes.

The first pass added 188 cells and rerouted 489 nets, and the router added two antenna diodes. The push
is made of NAND gates in banks 4, 6, 8 and 9, whose base push has 0.089 to 0.125 ns of slack on r16's
extraction; bank 7's base push has 0.15 ns or more there, so bank 7 takes the mux, where f12 on r15 had
the NAND form. The first pass's extraction read -0.109 ns (TNS -0.816 ns), against f12's -0.121 ns
(TNS -0.685 ns). The repair opened 161 base cells and sized 16, 10 of which moved (58.1 um the most,
103.8 um in all), and held one at its old size, since the cells and moves reached the limit of 200. It
read -0.027 ns (TNS -0.053 ns) on its estimate and rerouted 57 nets; the extraction after the pass read
-0.065 ns (TNS -0.128 ns). Each pass's guard found 628 SRAM inputs with a diode (the farthest 81.2 um
from its pin), 2,148 with a tie cell and none without.

f14's sign-off (``signoff run signoff/oviedo_tsb_eco.toml -j 8``, no ``--record``, at commit 583647e):

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 586 s
    PASS  bench        16 of 16 items passed, 632 s
    PASS  frozen       7 of 7 items passed, 1098 s
    PASS  antenna      1 of 1 items passed, 1443 s
    PASS  electrical   19 of 19 items passed, 2110 s
    OPEN  slack        35 of 36 items passed, 2118 s
            fail setup/func/slow_1p08V_125C: -0.064712 ns (at least 0),
              u_voter.g_bank[7].u_vote_bank.update_addr[4]$_DFF_P_/Q to
              u_voter.g_bank[7].u_vote_bank.u_stub_fifo.g_entry[2].u_clock_gate.u_gate/GATE; 2 of
              50629 endpoints miss, by 0.1281 ns in all
    PASS  lvs          11 of 11 items passed, 2718 s
    PASS  gatesim      24 of 24 items passed, 3180 s
    PASS  drc          3 of 3 items passed, 3456 s
    PASS  mutants      2 of 2 items passed, 3632 s
    PASS  ir           2 of 2 items passed, 3735 s
    PASS  rtl          7 of 7 items passed, 4071 s
    PASS  routing      6 of 6 items passed, 4607 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN oviedo_tsb-eco (not signed off): 29 passed; open: slack, record; not applicable:
      rebuilt, levels, faults

Hold read +0.029 ns (the fast corner), IR drop 0.18% (2.22 mV) on ``VDD``, power 234.86 mW. The two
endpoints are clock-gate enables of bank 7, entries 2 (-0.065 ns) and 1 (-0.063 ns), on the path that
f12's worst endpoint had. The push leaves the mux at 7.328 ns, 0.055 ns after f12's NAND push (7.273
ns), and the rest of its time goes to base wires as on f12:

.. code-block:: text

     3  145.180    0.122    3.045 v weak_place_buffer_45286260/X (sg13g2_buf_8)
     ...
     1    5.721    0.069    7.084 ^ _222445_/X (sg13g2_a21o_1)
     1   26.078    0.108    7.328 ^ four_planes_b7_push/X (sg13g2_mux2_2)
     3   89.029    0.056    7.493 ^ place64708/X (sg13g2_buf_16)
     ...
     1  117.871    0.114    8.362 ^ weak_tree_buffer_13786807/X (sg13g2_buf_8)
                                  8.387 ^ ...g_bank[7]...g_entry[2].u_clock_gate.u_gate/GATE
                         -0.065   slack (VIOLATED)

The rule that picks the push's form reads the base push's slack on the base's extraction, before the
ECO's cells are in the path. Bank 7's had 0.15 ns or more there, since the script took the mux, and the
mux alone now takes 0.244 ns of it. No run with the threshold or the form changed for this was made.

Our checks on f14 (``make eco-check-changes``, ``eco-check-flop``, ``eco-check-utilization``,
``eco-check-topmetal2``, ``eco-check-fourstate``, ``eco-check-scan-shift``, ``eco-check-clock-tree``,
``eco-check-gds-antennas``, ``make eco-verify-test``, ``make handoff-eco``): ``check_eco_changes`` counted 190 cells added
(188 of the script and two antenna diodes), 10 moved, none removed and 16 resized, 200 against the
limit of 200, with the 164,449 special shapes of the supply grid as in the start; the flop check was
clean (chain 0, 3,505 registers, ``clknet_leaf_1431_clk_core_regs``); ``SCAN PASS``; the clock tree
clean at every corner (2.592 ns insertion, 0.448 ns skew at the slow corner); utilization 51.44%; no
TopMetal2 shape; ``FOURSTATE PASS``; ``ECO VERIFY PASS`` (12 banks, 576 stub FIFO inputs and 72 clock
enables, the ``CONTROL`` write and read), and it failed on the planted faults as it should;
``HANDOFF PASS eco``. Our GDS
antenna check on f14's GDS, on six threads:

.. code-block:: text

    FIGURE gds_antenna_violations 0
    check_gds_antennas: 0 shapes over the deck's limits in .../eco/6_final.gds (31 rules, 3422 s)

.. image:: route_f14.png

What was not run
----------------

f4, f6 to f12 and f14 are not signed off, and neither is the ECO revision's release. f14 reaches the
limit of 200 and f12 left one cell under it, so a further fix must take cells out where it adds them.
The fixes that f12's and f14's paths point to, none run: the NAND form for bank 7 on r16, whose base push
the threshold reads before the ECO's cells are in its path; the push's NAND form in fewer banks, or the mux back where sizing alone closes a
bank, which returns two cells a bank to the budget of moves; the push's final gate driving the loads of
bank 7's first base buffer, which takes a buffer out of that path; moves given to the cells that gain
most rather than to the worst path's cells first; and the test inside the base's push gate, which would
need a selected input of its own in each bank's cell. The resizer's pin swaps and buffering would each
need the changed nets extracted again before their timing can be trusted.
