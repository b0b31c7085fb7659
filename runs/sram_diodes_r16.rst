SRAM input diodes
=================

The layouts of commit 8e69bd6 (base r15 and ECO f12, made again from a clean checkout) broke the kit's
antenna rule on three nets, measured on the GDS with the metal and gates inside the SRAM macros and with
a driver or diode counted only from the metal that joins it:

.. code-block:: text

    u_front.g_plane[2].u_list.u_list_memory/A_ADDR[6]   239 on Metal3, against 200
    u_front.g_plane[3].u_list.u_list_memory/A_ADDR[0]   226 on Metal4, against 200
    u_front.g_plane[3].u_list.u_list_memory/A_ADDR[1]   221 on Metal4, against 200

Sign-off's antenna check (the router's ``check_antennas`` on the routed wires) and its DRC (the kit's
antenna deck among its decks) passed both layouts. The router's check sees an SRAM input as its gate
area alone and does not add the macro's own wire from the pin to its gates: 8.9 um2 of Metal2 on an
address input of the list SRAM (its LEF's ``ANTENNAPARTIALMETALAREA``, a ratio of 44 on its gate of
0.20 um2), and up to 16.4 um2 (a ratio of 82, 41% of the limit) on the bank SRAM's inputs. The kit's deck
counts for a gate any diffusion that a higher metal joins to it. These three figures were not measured
here: the GDS check below was not run on the layouts of commit 8e69bd6.

The change
----------

The post-route repair's first pass now gives every SRAM input on a signal or clock net a diode
(``sg13g2_antennanp``) of its own, in line with the pin, in the first row outside the pin halo of 40 um,
after the timing repairs and before the legalization and rerouting of the pass. An input that a tie
cell drives alone, within 100 um of the pin, keeps the tie cell as its diode: a tie cell's output is a
diffusion of 0.30 um2 (``tielo``) or 0.39 um2 (``tiehi``), over the 0.16 um2 that the deck takes as a
diode. Both post-route passes and both ECO passes stop when an SRAM input has neither within 100 um
(``flow/sram_diodes.tcl``). ``make check-gds-antennas`` and ``make eco-check-gds-antennas`` run the
kit's antenna deck with the count above on each revision's GDS; the copy of the deck is made at run time
in the build folder, and the check fails on any shape that any rule of the deck reports.

Run r16
-------

Run r16 is main's flow of commit 14b7be9 from an empty build folder by ``make finish`` and ``make
postroute`` on 14 threads. Its stages up to the routed base repeat r15: the flow's log gives
``c79243373b511cbc1b2a`` for ``3_4_place_resized``, as on r15. The first pass placed 627 diodes;
one more input already had a diode of the router's antenna repair within 100 um, so 628 inputs
have a diode, the farthest 81.2 um from its pin after legalization, and 2,148 inputs have a tie cell.
The pass changed 692 cells (65 on r15) and rerouted 730 nets (133 on r15).

=================================== ================ ================
item                                r15              r16
=================================== ================ ================
post-route SRAM input diodes        none             627 placed, 628 inputs
SRAM inputs with a tie cell alone   not counted      2,148
post-route cells new, resized or    65               692
moved
post-route nets rerouted            133              730
sign-off setup                      +0.024           +0.024
sign-off hold                       +0.029           +0.029
GDS antenna check (our own)         not run          0 shapes
=================================== ================ ================

Sign-off's setup path is r15's (the scheduler's ``pair_rest[29]`` into ``g_command[3].upper_y[1]``,
+0.024322 ns). Its hold figure (+0.028524 ns at the fast corner) is plane 0's ``write_index[0]`` into
its list memory's ``A_ADDR[0]``; on r15 it was bank 5's ``update_union_mask[1]`` into ``B_DIN[4]``.

Sign-off of r16: SIGNOFF PASS oviedo_tsb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (``signoff run --record`` on six threads, figures in ``runs/signoff.csv``).

Our GDS antenna check on r16's base GDS, on three threads:

.. code-block:: text

    FIGURE gds_antenna_violations 0
    check_gds_antennas: 0 shapes over the deck's limits in .../postroute/6_final.gds (31 rules, 4506 s)

The check fails on its planted case (``make check-gds-antennas-test``): 12 shapes, Ant.b from Metal2 to
TopMetal2 on the two gates of A_ADDR[0]. The diode guard fails on its case of three pins
(``make sram-diodes-test``) on the one pin without a diode, and passes once the insertion gives it one.

Our other checks and the hand-off views on r16
----------------------------------------------

Run in main's checkout on r16's build (``make check-utilization``, ``check-topmetal2``,
``check-fourstate``, ``check-scan-shift``, ``check-clock-tree`` and ``make handoff-base``):
utilization 51.41% against 52% (158,402 cells of 3,429,537 um2 and 16 macros of 888,201 um2); no
TopMetal2 shape; ``FOURSTATE PASS``; ``SCAN PASS`` over the eight chains; the clock tree clean at every
corner (2.592 ns insertion and 0.448 ns skew at the slow corner, 1.236 ns and 0.233 ns at the fast
one); ``HANDOFF PASS base`` (246 port bits, 142 clock-to-output tables at three corners).

The ECO on r16: run f14
-----------------------

Run f14 is ``make eco`` of commit 583647e on r16's build on 14 threads, with no sign-off or other
route beside it (record *Four-plane ECO on the signed-off layout*). The guard in each ECO pass found 628
SRAM inputs with a diode, 2,148 with a tie cell and none without. Its sign-off reads ``SIGNOFF OPEN oviedo_tsb-eco (not signed
off): 29 passed; open: slack, record``, with its antenna, DRC and LVS checks passed and setup -0.065 ns
on two endpoints of bank 7. Our GDS antenna check on f14's GDS, on six threads:

.. code-block:: text

    FIGURE gds_antenna_violations 0
    check_gds_antennas: 0 shapes over the deck's limits in .../eco/6_final.gds (31 rules, 3422 s)

What was not run
----------------

- The GDS check on the layouts of commit 8e69bd6: the three figures above are not ours.
- f13, the first ``make eco`` on r16, was killed for lack of memory (exit 137) in its first pass's
  detailed route, beside the base's sign-off and the GDS check; a second attempt was stopped to leave
  the machine to the base's sign-off. f14 ran with no sign-off or route beside it and replaces them.
- No diode was put beside the gates that SRAM outputs drive. An SRAM output pin is on Metal2, and the
  SRAM's LEF gives its driver's diffusion on Metal2 (``ANTENNADIFFAREA 0.988`` on ``A_DOUT``), so a
  gate's wire joins that diffusion from Metal2 up and has no macro metal in it below; the router's
  ``check_antennas`` in sign-off sees such a net as it is. The GDS check judges those nets on both
  revisions and finds none over the limits; a later route can move a fault to such a net, and both
  checks would then fail.

The layout pictures are ``route_r16.png`` and ``route_f14.png`` (the flow's routing pictures of r16's
and f14's final databases).
