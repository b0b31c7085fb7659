Bus reset mend laid out
=======================

AHB-Lite asks every slave to drive HREADYOUT high during reset. Our slave held ``hreadyout`` low at the
first edges of an ``hresetn`` assertion that came in the cycle after an address phase, because the two
address-phase flops (``phase_valid``, ``phase_held``) had no reset. Commit 118af6f clears them from the
``hresetn`` port itself, and the bus reset run checks ``hreadyout`` and ``hresp`` just after such an
assertion and at all 16 ``hclk`` edges of the reset (a read and a write, each 1.7 ns and 22.3 ns after
the address phase). On the slave of commit de0a191 that run fails twelve times, three per case:

.. code-block:: text

    ERROR 22017.800 ns, core cycle 3088, reset_bus: read of 110 with hresetn asserted 1.7 ns after its
      address phase, hreadyout 0 and hresp 0 just after the assertion, expected 1 and 0
    ERROR 22040.600 ns, ... hreadyout 0 and hresp 0 at hclk edge 1 of the reset, expected 1 and 0
    ERROR 22065.600 ns, ... hreadyout 0 and hresp 0 at hclk edge 2 of the reset, expected 1 and 0
    BENCH FAIL 12 errors

and on 118af6f it passes (``16 hclk edges of the reset checked`` for each case, ``BENCH PASS``). The
port's path to the two flops is bound by the reset ports' ``set_max_delay`` like the synchronizers'
reset pins, and the crossing check lists it as a scheme of its own with its reason.

Run r15
-------

Run r15 lays the mended RTL out with r14's flow, from a clean clone of commit 118af6f, by ``make
postroute`` on 14 threads. Commit 263e002 then brought the ECO script's changes to the same checkout
(no file of the base stages changed) for the ECO stage, whose run is f6 (*Four-plane ECO on the
signed-off layout*).

``make postroute`` wrote no stage keys, since the goal was missing from the list of goals that form
them, so the following ``make eco`` found every key newer than its stage and began the base again from
synthesis. It was stopped during placement. Its databases up to the resized placement were byte for byte
those of the first pass (the flow's log gives ``c79243373b511cbc1b2a`` for ``3_4_place_resized`` both
times), its keys held the same content as the files, and the stage stamps were touched in order so that
the stages stood as built. Commit 58753b1 forms the keys for ``make postroute`` and the check and
hand-off goals too. The base's sign-off below had started four minutes before that restart and ran
beside it, so the restarted synthesis wrote the netlist that sign-off reads as ``files.synth`` again
during the sign-off run. The restart's placement database matched the first pass's, so the netlist is
taken to be the same, but it was not compared byte for byte with the one it replaced.

=================================== ================ ================
item                                r14              r15
=================================== ================ ================
placed, ideal clocks                +0.030           -0.118 (-2.26)
tree stage, after its repair        -0.101           -0.022
global route, after its repair      -0.277 (-30.0)   -0.473 (-38.7)
routed base, extracted              -0.120 (-0.418)  -0.447 (-3.59)
post-route clock pads               0                0
post-route weak drivers             7                29
post-route hold buffers             19               10
post-route cells new, resized or    37               65
moved
post-route nets rerouted            53               133
sign-off setup                      +0.027           +0.024
sign-off hold                       +0.028           +0.029
sign-off power (mW)                 229.6            227.6
sign-off IR drop                    0.14%            0.18% (2.18 mV)
logic cells (size check)            95,545           95,376
utilization, our check              51.50%           51.36%
clock insertion and skew, our       2.605, 0.467     2.590, 0.445
check, slow (ns)
=================================== ================ ================

Slack is at the slow corner for ``clk_core`` and hold at the fast corner, in ns, TNS in parentheses.
The two flops' reset moved the placement, which started 0.15 ns worse than r14's and ended at the
global route 0.2 ns worse. The post-route repair took the routed base from -0.447 ns to +0.024 ns
with 65 cells, under the hundred that the post-route stage aims at.

Sign-off (``signoff run signoff/oviedo_tsb.toml -j 6 --record``, beside the ECO stage):

.. code-block:: text

    PASS  bench        16 of 16 items passed, 96 s
    PASS  crossings    9 of 9 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  electrical   19 of 19 items passed, 692 s
    PASS  slack        36 of 36 items passed, 697 s
    PASS  lvs          11 of 11 items passed, 1568 s
    PASS  drc          3 of 3 items passed, 1636 s
    PASS  gatesim      24 of 24 items passed, 1691 s
    PASS  mutants      2 of 2 items passed, 2253 s
    PASS  rtl          7 of 7 items passed, 2456 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oviedo_tsb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage read 99.84% of lines and 99.26% of branches, mutants 29 of 30 and 19 of 20 (the survivors
24 and 97 of *Surviving mutants*). The recovery slack was 2.69 ns at the slow corner and the removal
slack 0.319 ns at the fast corner. Our own STA on the post-route extraction gave the port's path to
``phase_held`` 6.431 ns of slack against the 7.13 ns bound at the slow corner.

.. image:: route_r15.png

The routed layout of r15 after the post-route repair, from the flow's final report.

Not run: CI on a fresh clone of these commits before landing, and the whole ``make signoff`` as one
command. The sign-offs and our checks were run one by one in the same checkout, as ``make signoff``
runs them.
