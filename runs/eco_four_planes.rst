Four-plane ECO on the signed-off layout
=======================================

The ECO revision adds ``CONTROL.FOUR_PLANES`` by a script on r14's final database (``make eco``, flow
variant ``eco``). These are its first runs, f1 to f4, made on r14's build with the flow of this
landing's commits. They settle the method and the cell count. None of them meets setup yet.

Method
------

The patched RTL (``eco/rtl.patch``) was synthesized with the base's recipe: 95,505 logic cells and
24,608 registers, against 95,598 and 24,607 for the base RTL (our count of the two ``1_2_yosys.v``
netlists, buffers, ties and macros left out). The routed netlist keeps no names between registers, so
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

@RUNS@

What failed and why
-------------------

@FAILED@

What was not run
----------------

@NOTRUN@
