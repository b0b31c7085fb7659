Placement slew limit
====================

Run r9's placed slack was -0.575 ns at the slow corner (ideal clocks, TNS -61.2 ns, 277 ``clk_core``
endpoints), against the aim of -0.36 ns. The 60 endpoints under -0.36 ns lie on three groups of paths,
each of one instance only: bank 6's ``update_addr`` into its stub FIFO (down to -0.575 ns), crossbar
lane 4's ``head[17]`` into lane 7's read pointer and the crossbar's ``room_one`` (down to -0.562 ns),
and the scheduler's ``pair_near[4]`` into lane command 1 (down to -0.425 ns). The same logic in the
other banks, lanes and commands is not among them. What the three have in common is small gates on
long wires, which the placement stage leaves as they are, since its design repair works to the
library's transition limit (2.51 ns, less the flow's slew margin of 20%):

================================== ======== ========= ============
gate on the path                   load     slew      delay
================================== ======== ========= ============
bank 6: ``nor4_1``                 53 fF    1.41 ns   1.29 ns
crossbar: ``nor4_1``               47 fF    1.27 ns   1.07 ns
crossbar: ``nand2_1``              45 fF    0.60 ns   0.90 ns
crossbar: ``nand4_1``              51 fF    0.94 ns   0.83 ns
crossbar: ``nor2_1``               55 fF    0.72 ns   0.58 ns
================================== ======== ========= ============

From the placed report of r9 and a report of the named endpoints on r9's placed database
(``estimate_parasitics -placement``, slow corner).

A lower limit on r9's placed database
-------------------------------------

The same repair (``repair_design``) with a lower transition limit for the whole design, no slew
margin, followed by ``detailed_placement``, on r9's placed database (3_place.odb), two threads:

================= ============ ============ ========== ============== ===============
limit (ns)        worst (ns)   TNS (ns)     failing    cells added    standard-cell
                                            endpoints                 and SRAM area
================= ============ ============ ========== ============== ===============
none (r9)         -0.575       -61.17       277        --             3,814,917 um2
1.0               -0.441       -18.63       136        406            +0.21%
0.75              -0.313       -7.10        56         1,488          +0.69%
0.5               -0.171       -2.01        29         4,944          +2.13%
================= ============ ============ ========== ============== ===============

The limit of 1.0 ns left the scheduler's path at -0.441 ns; the other two groups were above it.

In the flow: placement p24
--------------------------

Placement p24 is r9's global placement (the same database: the global placement of r9 and a
repeat of it on four threads both wrote a database whose hash begins ``0f2837bc``) with the stage's
repair at a limit of 0.75 ns, less the slew margin of 20%, so 0.6 ns, set for that stage alone by a
hook (``PRE_RESIZE_TCL``), and the flow's detailed placement and report, on three threads:

============================ ============== ==============
item                         r9             p24
============================ ============== ==============
worst setup, slow (ns)       -0.575         -0.042
total negative (ns)          -61.17         -0.136
failing endpoints            277            7
worst hold, fast (ns)        -0.489         -0.495
slew violations repaired     --             3,247
instances resized / added    --             2,100 / 2,967
instances after the repair   --             140,829
repair stage                 1 min 30 s     6 min 42 s
detailed placement stage     2 min 46 s     2 min 58 s
============================ ============== ==============

The worst path is then the scheduler's ``pair_near[2]`` into lane command 1's ``lower_y[1]``, with
no gate over 0.37 ns of slew. The repair takes five minutes longer, most of it on about 20,000 of
the last nets it visits (nets 120,000 to 140,000 of its list took 4 min 55 s), which were not
identified.

The limit is set by a hook and not in the SDC, so the later stages and sign-off keep the library's
limit. The flow change is a hook file that sets the limit (``flow/place_resize.tcl``) and the limit
of 0.75 ns in the placement settings (``flow/place.mk``). A placement that meets the aim counts only
if the design still closes after routing and the ECO, and run r10 showed that a placed gain can be
lost there (*Placement repair*). The change was first kept on a branch; run r11 took it from an empty
build folder to sign-off, and with the ECO's second pass (run e13) the design signed off, so it is
in main's flow from commit 3f6c7e3 (*Seventh routed layout*).

Global placement time
---------------------

The repeat of r9's global placement on four threads, with the time of each line of its log, took
12 min 24 s (r9 on 11 threads: 12 min 50 s). The two timing-driven passes took about 4 minutes each,
in the resizer, and the four routability rounds about 2 minutes in all. A global placement without
the timing-driven mode (p25, on r9's floorplan, with the repair of p24) took 2 min 45 s, but its
repair was still running after 27 minutes, at 107,000 of its nets with 18,960 buffers added, and
was stopped. Global placement without the timing-driven mode does not shorten the stage.
