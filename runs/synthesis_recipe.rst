Synthesis recipe for the size check
===================================

The size check counts the cells of the synthesized netlist with buffers and ties left out, and allows
96,000 of them (1.5 times the 64,000 of the limits). With the flow's area script (``ABC_AREA = 1``)
the design maps to 118,000 logic cells and is placed with a worst setup slack of -0.88 ns. With the
speed script it maps to 89,000 cells but is placed at -3.05 ns. We wanted both: about 90,000 cells or
fewer, and the area script's placed timing.

Logic cells in the placement table are the size check's own figure. The other counts were made the
same way by a script of ours, which agreed with the check within 50 cells on every netlist that
both read. Chip area is Yosys's and still holds ABC's buffers, which the floorplan stage removes
(``REMOVE_ABC_BUFFERS``). The logic area without them is about 2.0 mm2 in every variant.

Why the two scripts differ
--------------------------

The area script maps with ABC's ``map``, a delay-first mapper, after ``strash; dch``. It builds the
multiplexers out of small inverting gates and never uses the four-input multiplexer. The speed script
maps with ``&nf``, which takes the multiplexers whole. Both end at the same logic area, so the extra
36,000 cells of the area script are small gates and not more logic. Counted on the RTL of commit b5b2d03
(``sg13g2_`` prefix and drive strength left out):

================ ============ ============ ============
cell             area script  speed script syn1p
================ ============ ============ ============
o21ai            17,191       7,148        7,057
nand2            16,530       6,609        6,183
a21oi            13,381       5,203        5,144
inv              10,278       3,098        2,546
nor2             9,678        7,069        6,375
nand3            5,267        1,575        1,698
mux2             950          5,760        5,713
mux4             0            5,951        5,903
all logic cells  118,255      88,838       88,374
================ ============ ============ ============

The growth is spread over the design, in proportion to its multiplexers. Each cell was charged to the
module of the register that it feeds first:

=============================== ============ ============
module                          area script  syn1p
=============================== ============ ============
``u_front.u_loader``            14,364       10,536
``u_voter.u_crossbar``          11,748       9,439
``u_front.u_scheduler``         5,894        5,578
each of 8 doublet lanes         4,460        3,159
``u_register_file``             4,275        3,475
each of 4 planes                3,654        3,231
each of 12 vote banks           2,521        1,617
``u_voter.u_collector``         1,698        689
=============================== ============ ============

The speed script is slow for another reason. It runs five rounds of ``&syn2; &if -g; &synch2; &nf``,
and these rounds fold the carry trees of counters back into chains. Its worst path runs from
``stub_ready`` (input delay 3.6 ns) into the 32-bit ``u_register_file.stub_count``, whose carry
comes out as a chain of 20 gates, most of them ``nand3`` and ``nor2`` in turn. That is 4.3 ns of
logic in the proxy below, and -3.05 ns once placed. The lane slope bins (``slope_bin``) come next.
With the area script or ``syn1p``, neither is among the 300 worst endpoints.

Candidate recipes
-----------------

Neither candidate that we placed reached the area script's total slack. The better of the two,
``syn1p``, is now the flow's recipe (see the decision below). It is one round of the speed script's
restructuring and the mapper with pin permutation:

::

   &get -n; &st; &syn2; &if -g -K 6; &synch2; &nf -p; &put
   buffer -c; topo; stime -c; upsize -c; dnsize -c

The other, ``ifp``, leaves out ``&syn2``. Each was run through the flow by a ``SYNTH_SCRIPT`` of
its own, which runs the flow's ``synth.tcl`` and swaps the script path in the ABC arguments as the
flow's preamble writes them. It stops with an error if those arguments hold no script or are never
written, and both errors were seen once with a stand-in ``synth.tcl``. Note that ``-D 7130`` reaches
Yosys's ``abc`` in every variant, but only replaces ``{D}`` in a script, and none of these scripts
holds one.

Results
-------

Ideas were judged first on synthesis alone, all mapped from one checkpoint of the flow's synthesis
taken just before its ABC call, on the RTL of commit b5b2d03 (unchanged on main since). The timing proxy is OpenSTA in OpenROAD
on the synthesized netlist at the slow corner: ABC's buffers removed as the floorplan does, every net
with more than nine loads given a total load of 20 fF as if a buffer tree drove it, no wires. The
proxy is optimistic, so it is also given with 2.0 ns of setup uncertainty on ``clk_core`` (tight),
which brings its worst slack near the placed one for both stock scripts. Its worst endpoints are SRAM
read paths that placement repairs, so it judges the worst slack better than the total.

================ ========== ========== ============ ============ ============
variant          logic      chip area  proxy WNS    tight WNS    tight TNS
                 cells      (mm2)      (ns)         (ns)         (ns)
================ ========== ========== ============ ============ ============
area script      118,255    3.82       +0.74        -1.05        -165
speed script     88,838     3.62       -1.23        -3.02        -221
nf1              85,815     3.77       +0.08        -1.71        -183
nf1p             85,538     3.76       -0.19        -1.98        -195
syn1             88,118     3.64       +0.55        -1.24        -170
syn2r            88,534     3.68       +0.10        -1.69        -189
syn1p            88,374     3.61       +0.75        -1.04        -163
syn1pd           86,930     3.76       -1.76        -3.55        -200
ifp              86,354     3.74       +0.62        -1.17        -145
================ ========== ========== ============ ============ ============

``nf1`` is ``&dch; &nf`` alone and ``nf1p`` the same with ``&nf -p``. ``syn1`` is one round of the
speed script's steps, ``syn2r`` two rounds, ``syn1p`` one round with ``&nf -p`` and ``syn1pd`` that
with ``&dch`` ahead of the mapper. ``ifp`` leaves out ``&syn2``: ``&if -g -K 6; &synch2; &nf -p``.
The logic area is 1.95 to 2.01 mm2 in every variant. On the stock netlists of commit a123d7f
the proxy gave +0.98 ns (tight -0.81) for the area script and -1.08 ns (tight -2.87) for the speed
script.

Placement, slow corner, ideal clocks, with the flow's scan swap, floorplan and placement unchanged.
The logic cells are the size check's figure. Design area is the placer's, with SRAMs, after ABC's
buffers are removed and before timing repair.

======================= ========= ========= =========== ========= ========= ==========
variant                 RTL       logic     design area placed    placed    failing
                                  cells     (mm2)       WNS (ns)  TNS (ns)  endpoints
======================= ========= ========= =========== ========= ========= ==========
``abc1`` area script    a123d7f   118,376   3.390       -0.877    -78       408
``abc0`` speed script   a123d7f   89,034    3.394       -3.053    -695      2,198
``abc1_main`` area      b5b2d03   118,255   3.388       -1.090    -140      550
``synth_1`` syn1p       b5b2d03   88,374    3.391       -1.063    -277      1,000
``synth_2`` ifp         b5b2d03   86,306    3.363       -1.172    -389      770
======================= ========= ========= =========== ========= ========= ==========

The RTL moved after commit a123d7f (the vote crossbar's repeat flag), and the area script's placed
slack on it is -1.090 ns and -140 ns, so the candidates are judged against ``abc1_main``. ``synth_1``
matches its worst slack but doubles its total. Most of the extra misses are in the loader's staging
buffers (436 endpoints and -141 ns, against 92 and -6 ns), then the scheduler's ``candidate_size``
(-41 ns against -25) and the lane slope bins (-8 ns against none). The crossbar's lane FIFOs came out
better (-57 ns against -77). In all, ``synth_1`` fails on 1,000 endpoints against 550.

``synth_2`` is worse again, at -1.172 ns and -389 ns. It repairs what ``synth_1`` lost (staging
buffers -1 ns, ``candidate_size`` -3 ns), but its crossbar lane FIFOs lose 308 ns on 455 endpoints.
The size aim is met by both candidates and the timing aim by neither. The worst slack of ``synth_1``
is as good as the area script's, but a total twice as large leaves the clock tree and routing more to
repair. Since the two candidates fail in different modules, a per-module choice (the crossbar with
``syn1p``, the loader and scheduler with ``ifp``) is the next thing to try. It needs the crossbar kept
as a module of its own through ABC.

Decision
--------

The flow now maps with ``syn1p`` (``flow/synth_abc.tcl`` and ``flow/synth_abc.script``). The size
check is a limit of the specification, which the area script misses by 22,000 cells on this RTL, while
``syn1p`` passes it with 7,600 to spare at the same placed worst slack. The extra misses sit mostly in
the staging buffers' paths, which the timing repair after the clock tree and the RTL still have to
take. No routed run uses the recipe yet: runs r3 and r4 were synthesized with the area script.

What was not run
----------------

Nothing went past placement. The clock tree, routing and sign-off timing were not run for any
variant, and the placed slack is the flow's own with ideal clocks. The size check ran alone on each
netlist, and the gate-level simulation and equivalence checks were not run on the candidates'
netlists. Each placement ran once, so the spread between runs of one netlist is not known, and the
speed script was not placed on the RTL of commit b5b2d03. We did not try a per-module choice of
script, the area script with more area recovery, or a delay target for ``&nf``. ABC sees every input
and register output at time zero, so a target of 7.13 ns would relax the ``stub_ready`` paths, which
have about 3 ns.

Choices and area flow
---------------------

Run r7's netlist (RTL of commit e6eeb9e) held 96,811 logic cells by the size check, over its 96,000,
and the collector, crossbar and lane changes merged in commit 649a289 add 388 more. Eight variants of
the ABC script were synthesized on the RTL of commit 649a289 with ``make synth`` in worktrees of their
own. Logic cells are counted from ``1_2_yosys.v`` without buffers and ties, with the 16 SRAMs in; the
size check's count of run r7 was 46 below ours.

=== ======================================== ============ ==========
    structure and mapping                    logic cells  placed WNS
=== ======================================== ============ ==========
a   ``&synch2; &nf -p`` (recipe until now)   97,226
b   as a without ``&if -g -K 6``             98,682
c   ``&synch2; &nf -p -R 10 -F 6``           96,787
e1  ``&synch2; &nf -p -R 30 -F 8``           96,440
h1  ``&synch2; &nf -p -R 100 -F 8``          96,132
f1  ``&dch -f; &nf -p``                      96,434
g   ``&dch -f; &nf -p -R 10 -F 6``           95,935       -1.034 ns
b2  ``&dch -f; &nf -p -R 30 -F 8``           95,491
d   ``&dch; &nf -p -R 10 -F 6``              95,313       -1.869 ns
h2  ``&dch; &nf -p``                         96,038
e2  ``&dch; &nf -p -F 6``                    95,528
=== ======================================== ============ ==========

``&if -g`` (SOP balancing) saves cells rather than costing them. The structural choices of ``&dch``
save about 700 cells against ``&synch2``, and its lighter ``-f`` form about 300. More area-flow rounds
(``-F``) save a few hundred, and the delay relaxation (``-R``) a few hundred more. ``-a`` changed nothing.

Variants g and d were placed (``make place FLOW_THREADS=4``, slow corner, ideal clocks, before repair)
with the outline of this landing. Variant g's worst paths were the crossbar's room flags into the lane
FIFOs' ``head_request`` (-1.034 ns, 378 endpoints failing, -147 ns). Variant d's worst was
``stub_ready`` into the register file's 32-bit stub counter (-1.869 ns), whose carry the relaxed mapping
left as a ripple, with 334 endpoints failing and -63 ns. The relaxation lets ABC deepen every path up
to a tenth beyond the longest one it sees, and ABC sees no wire, so we dropped it.

The flow now maps with e2, ``&dch; &nf -p -F 6``: 95,528 logic cells in our count, 1,698 below the
recipe until now and about 470 below the size check. It was not placed on its own before run r8, whose
placement (11 threads, the same settings) was its first:

.. code-block:: text

   clk_core setup:    961 endpoints fail, TNS -355.824 ns
   wns max -1.908      stub_ready -> u_register_file.stub_count[31]

Grouped by start and end register in a session of our own on the placed database, 912 of the 961
endpoints start at the ``scan_en`` port, whose buffer tree the placement stage builds afresh in every
run (down to -1.225 ns). The other groups below zero were ``stub_ready`` into the stub counter (22
endpoints, -1.908 ns), the crossbar's ``room_one`` into ``queue_free``, ``room_one`` and ``room_two``
(20 endpoints, -0.374 ns), bank 6's ``update_addr`` into its stub FIFO pointer and count (4 endpoints,
-0.187 ns), a staging buffer's ``release_seen`` into the scheduler's ``candidate_size`` (-0.172 ns), and
two single endpoints above -0.04 ns. The flow's report adds the list memories' inputs from the builders'
``write_cluster`` (-0.213 ns). The stub
counter's enable comes from the ``stub_ready`` port, 3.6 ns into the cycle, and the mapping had folded it
into the counter's carry as a ripple of sixteen gates. The tree stage's repair of r8 stopped at
-2.028 ns on that path, so r8 was stopped there. The register file now registers the sent stub before
it counts it (commit 74a2fcb), as it already did for the loader's cluster pulses, and run r9 starts from
that RTL.
