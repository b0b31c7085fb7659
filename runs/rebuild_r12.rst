Rebuild of the signed-off layout
================================

Run r12 is main's flow after the post-route stage got a name of its own (it was called the ECO,
which now names the stricter stub rule alone) and every stage's thread count defaulted to 14, the
count of the signed-off run e13. It was started as ``make signoff`` with no variables from a clean
checkout of commit 99ff237, on an empty build folder.

That first command built every stage to the final report and then went straight to sign-off without
the post-route stage: the Makefile still read the stage's make file under its old name, through an
``-include`` that skips a missing file without a word. Sign-off failed for want of the post-route
database. Commit eddb95d reads the file under its new name and reads every make file with a plain
``include``, so that a missing one stops make. The same ``make signoff`` in the same checkout, after
that commit, found every earlier stage unchanged in content, ran the post-route stage and the whole
sign-off, our own checks and the hand-off views.

The stages repeated run r11 exactly. The flow's own log table gives the same database hash for
detailed placement (``25c45b062f024ab2e9a7``), the tree stage (``ccaf686c68db1a83545a``) and detailed
routing (``f7884e3624b6004077d2``); only the global-route database's hash differs, and the routed
database after it is the same. The post-route first pass printed e13's lines (51 clock pads, 24 weak
drivers upsized and 104 buffered, 312 cells new, resized or moved, 632 nets rerouted, the same
violation counts in each router pass).

The post-route repair's final database and netlist are byte for byte those of run e13, whose sign-off
read SIGNOFF PASS (29 passed), and the GDS differs from e13's only in the date fields of its library
and structure headers (one library and 344 structure records, read record by record). So the layout
that ``make signoff`` with no variables makes from a clean checkout is the signed-off layout.

Sign-off on r12 itself did not finish. Both times it was killed by the kernel for memory
(``Out of memory: Killed process ... (python3) anon-rss:12270684kB``), because two other full runs
(r13 and r14, *Closure classes at their cause*) were in detailed routing on the machine, about 11 GB
each, while sign-off on 14 cores needs over 25 GB. Before it was killed, the second run had passed
lock, design, size, placement, structure, bench, antenna, equiv, grid, coverage, mutants, crossings,
macros, gatesim, parasitics, electrical, slack, corners, power, exceptions, clocks, constrained and sdc;
drc, lvs, routing, ir, goals and record had not reported. Our own checks and the hand-off views of the
first ``make signoff`` after eddb95d passed on this database (utilization 51.08%, clock insertion
2.618 ns and skew 0.575 ns at the slow corner, no TopMetal2 shape, every scan chain shifted, no
unknown control output).
