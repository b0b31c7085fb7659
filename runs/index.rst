Runs
====

One row for each run that reached a stage, newest last. Slack is at the slow corner (setup) and the fast
corner (hold) for ``clk_core`` with ideal clocks before the clock tree, so hold figures are indications
only. Area is the standard-cell area without fill. The last column names the run record by its title
(Closure classes stands for *Closure classes at their cause*, Rebuild for *Rebuild of the signed-off
layout*, Second placement for *Placement after the throughput and timing changes*, Third placement for
*Placement of the session's final RTL*, Fourth placement for *Placement of the RTL with vote groups
and the eight-slot window*, Back-end throughput for *Back-end throughput and crossbar timing*, Front-end timing for *Front-end
timing and cycles per crossing*). The WNS column is over all path groups; in p5 the worst
``clk_core`` path is -1.467 ns and the worst path a scan output. Runs r1 and r3 are routed: their slack is sign-off's,
from extracted parasitics after the clock tree and repair, and its DRC column counts the router's own
violations (the kit's deck is read by the sign-off drc check, and passed on r3). Run e1 is the ECO
stage on r3's routed database, and its figures are the resizer's estimates before the ECO's routing.
Runs p14b and p14c are p14's RTL placed again with the placement setting of *CI time*, and p14c also
with its synthesis setting. Their overflow is from a global route of the placed design. Runs p15 to
p17 are the placements of commits 97c9846, 5defde2 and 74ad9f1 on which the front-end and back-end
changes were judged, on one or two threads, and p18 is commit 0660648 with the settings of *CI time*.
Runs p19 and p20 are commits 7789eae and e6eeb9e, the front end's last changes with the close queue
of eight entries, on two threads. Runs e3 and e4 are the ECO stage on r6's routed
database, stopped before they wrote a database, and their slack figures are the resizer's estimates.
Run r7 is main's RTL from a clean checkout, and its figures are sign-off's on the base variant. Run e5
is its first ECO, whose figures come from the extraction after it, e6 the second, stopped for lack
of memory, with the resizer's estimates, and e7 the third, again from the extraction after it.
Runs p21 and p22 are the merged RTL of commit 649a289 placed with two synthesis variants and the
larger outline, on four threads. Run r8 is the next recipe from a clean checkout, stopped in its tree
stage. Run e8 is the ECO stage with clock buffers for slew and useful skew on r7's routed database,
with figures from the extraction after it. Run r9 is main's RTL of commit 74a2fcb from a clean checkout
through its ECO, with sign-off's figures on the ECO variant. Run p23 is r9's netlist placed again with a
setup repair after detailed placement, on three threads. Runs e9 to e11 are the ECO stage with its
weak-driver step on r9's routed base variant: e9 with figures from the extraction after it, e10
stopped in its routing, and e11 with sign-off's figures. Run e12 is the same stage with the
small-driver bound of commit a7f6a2b, with sign-off's figures (SIGNOFF PASS). Run r10 is p23's placed
database taken through the clock tree, routing and the ECO of commit ba92cb6 on 14 threads, with
figures from the ECO's extraction after it; it was stopped before sign-off. Run p24 is r9's global
placement with the placement-stage repair at a transition limit of 0.75 ns (*Placement slew limit*),
on three threads, and p25 the same repair after a global placement without the timing-driven mode,
stopped in its repair after 27 minutes. Run r11 is main's RTL with the flow of commit 3f6c7e3 from an
empty build folder through sign-off on 14 threads, with sign-off's figures, and e13 the ECO stage of
commit 412261e on r11's routed base variant, from the same command, with sign-off's figures (SIGNOFF
PASS).
The post-route stage was called the ECO until commit 99ff237; the runs named e1 to e13 are runs of
that stage, and the word ECO in the records before *Rebuild of the signed-off layout* means it. Run b1
is main's flow from r11's global placement through the tree stage and the global route on two
threads, and it repeats r11's logs line for line. Runs p26 to p28 are the trials of *Closure classes
at their cause* on two threads, from r11's global placement (p26, p28) or tree database (p27), with
the global route's own figures. Run r12 is main's flow of commit 99ff237 from a clean checkout by
``make signoff`` with no variables, finished after commit eddb95d (*Rebuild of the signed-off
layout*); its database is e13's, and its figures are e13's sign-off figures, since its own sign-off was
killed for memory before drc, lvs, routing and ir reported. Runs r13 and r14 are the flows of commits ad5a7e3 and 0a68072 from
clean checkouts by ``make signoff`` with no variables, with sign-off's figures; r14 is signed off. Runs f1
to f4 are the four-plane ECO on r14's final database (Four-plane ECO stands for *Four-plane ECO on the
signed-off layout*); f1 to f3 stopped after the first pass, with the figures of its extraction, f4's
are sign-off's, and f5's are from the extraction after its first pass. Run r15 is the RTL of commit
118af6f (the bus reset mend) with r14's flow from a clean clone, with sign-off's figures, and is signed
off (Bus reset for *Bus reset mend laid out*). Runs f6 to f12 are the four-plane ECO on r15's final
database, with sign-off's figures, except f11, which was stopped after its second pass and has the
figures of that pass's extraction. Run r16 is main's flow of commit 14b7be9 from an empty build folder on 14
threads, r15's layout with a diode at each SRAM input, with sign-off's figures (SRAM diodes for *SRAM
input diodes*), f13 its ECO, killed for memory in its first pass's detailed route, and f14 its ECO
made again with no sign-off or route beside it, with sign-off's figures.

====== ======================= ============ ========== ============ ========== ========== ============ ====================
Run    Stage reached           WNS (ns)     TNS (ns)   Hold (ns)    Overflow   DRC        Cells (um2)  Record
====== ======================= ============ ========== ============ ========== ========== ============ ====================
s1     synthesis               --           --         --           --         --         1,638,000    First synthesis
p1     detailed placement      -2.223       -3,483     -0.433       not run    not run    2,261,693    First placement
p2     detailed placement      -2.171       -3,755     -0.301       not run    not run    2,267,272    First placement
p3     detailed placement      -2.716       -7,195     -0.426       not run    not run    not recorded Second placement
p4     detailed placement      -2.631       -2,373     -0.447       not run    not run    2,171,000    Second placement
p5     detailed placement      -2.366       -3,583     -0.406       not run    not run    2,227,000    Third placement
p6     detailed placement      -1.288       -3,172     -0.222       not run    not run    2,230,000    Third placement
r1     GDS (from p6)           -1.621       -1,779     -0.268       0          0 (router)  2,707,489    First routed layout
p7     detailed placement      -2.222       -700       -0.234       not run    not run    3,026,305    Fourth placement
r2     tree repair (stopped)   -1.484       -1,393     -0.211       not run    not run    2,785,810    Second routed layout
p8     detailed placement      -0.877       -78        -0.203       not run    not run    2,501,800    Synthesis recipe
p9     detailed placement      -3.053       -695       -0.218       not run    not run    2,505,800    Synthesis recipe
p10    detailed placement      -1.063       -277       not read     not run    not run    2,502,800    Synthesis recipe
r3     GDS, sign-off           -0.960       -108       -0.099       0          0          3,259,900    Second routed layout
r4     global route            -0.777       -342       +0.033       0          not run    3,029,557    Second routed layout
e1     ECO on r3, routing      -0.313       not read   +0.031       not read   not run    not read     ECO stage on run r3
p11    detailed placement      -0.795       -203       not read     not run    not run    not read     Front-end timing
p12    detailed placement      -0.870       -145       not read     not run    not run    not read     Back-end throughput
p13    detailed placement      -0.833       -39        not read     not run    not run    not read     Front-end timing
r5     GDS, sign-off           -1.179       -49        -0.092       0          0          2,991,626    Third routed layout
e2     ECO on r5, stopped      -1.043       not read   not read     not read   not run    not read     Third routed layout
p14    detailed placement      -1.953       -23        -0.494       not run    not run    2,637,800    Third routed layout
p14b   detailed placement      -1.761       -21        -0.477       0          not run    not read     CI time
p14c   detailed placement      -0.579       -5         -0.491       0          not run    not read     CI time
p15    detailed placement      -1.281       -270       not read     not run    not run    not read     Front-end timing
p16    detailed placement      -0.839       -80        -0.473       not run    not run    not read     Back-end throughput
p17    detailed placement      -0.653       -14        not read     not run    not run    not read     Front-end timing
r6     GDS, sign-off           -0.289       -5.2       -0.010       0          0          3,184,502    Fourth routed layout
p18    detailed placement      -0.777       -34        -0.484       not run    not run    2,725,530    Fourth routed layout
p19    detailed placement      -0.893       -154       not read     not run    not run    not read     Front-end timing
p20    detailed placement      -1.012       -78        not read     not run    not run    not read     Front-end timing
e3     ECO on r6, stopped      -0.089       not read   +0.030       not read   0 (router)  not read     ECO stage on run r6
e4     ECO on r6, stopped      +0.034       not read   +0.030       not read   0 (router)  not read     ECO stage on run r6
r7     GDS, sign-off           -0.399       -17.4      -0.021       0          0          3,458,849    Fifth routed layout
e5     ECO on r7, extracted    -0.954       -213       +0.033       not read   0 (router)  not read     Fifth routed layout
e6     ECO on r7, stopped      +0.021       not read   +0.034       not read   not run    not read     Fifth routed layout
e7     ECO on r7, extracted    -0.217       -1.38      +0.034       not read   0 (router)  not read     Fifth routed layout
p21    detailed placement      -1.034       -147       -0.491       not run    not run    not read     Synthesis recipe
p22    detailed placement      -1.869       -63        -0.475       not run    not run    not read     Synthesis recipe
r8     tree repair (stopped)   -1.908       -356       -0.493       not run    not run    not read     Synthesis recipe
e8     ECO on r7, extracted    -0.209       -1.23      +0.034       not read   0 (router)  not read     Sixth routed layout
r9     ECO, sign-off           -0.546       -1.75      +0.030       0          0          3,362,292    Sixth routed layout
p23    detailed placement      -0.026       -0.04      -0.470       not run    not run    not read     Placement repair
e9     ECO on r9, extracted    -0.070       -0.355     +0.030       not read   0 (router)  not read     Weak drivers in the ECO
e10    ECO on r9, stopped      not read     not read   not read     not read   not run    not read     Weak drivers in the ECO
e11    ECO on r9, sign-off     -0.005       -0.005     +0.029       0          0          3,368,227    Weak drivers in the ECO
e12    ECO on r9, sign-off     +0.011       0          +0.029       0          0          3,368,631    Weak drivers in the ECO
r10    ECO, stopped            -0.057       -0.117     +0.007       0          0 (router)  not read     Placement repair
p24    detailed placement      -0.042       -0.136     -0.495       not run    not run    not read     Placement slew limit
p25    repair (stopped)        not read     not read   not read     not run    not run    not read     Placement slew limit
r11    ECO, sign-off           -0.000122    -0.000122  +0.022       0          0          3,402,172    Seventh routed layout
e13    ECO on r11, sign-off    +0.013       0          +0.022       0          0          3,402,049    Seventh routed layout
b1     global route            -0.600       -52.8      +0.091       0          not run    3,397,264    Closure classes
p26    global route            -0.174       -8.6       +0.070       0          not run    3,419,995    Closure classes
p27    global route            -0.461       -18.1      +0.091       0          not run    3,397,524    Closure classes
p28    global route            -0.660       -59.8      +0.093       0          not run    3,415,858    Closure classes
r12    post-route, sign-off    +0.013       0          +0.022       0          0          3,402,049    Rebuild
r13    post-route, sign-off    +0.081       0          +0.021       0          0          3,421,536    Closure classes
r14    post-route, sign-off    +0.027       0          +0.028       0          0          3,437,306    Closure classes
f1     ECO pass 1 (stopped)    -1.506       -138.8     +0.029       not read   0 (router)  not read     Four-plane ECO
f2     ECO pass 1 (stopped)    -1.829       -163.1     +0.030       not read   0 (router)  not read     Four-plane ECO
f3     ECO pass 1 (stopped)    -1.067       -89.1      +0.028       not read   0 (router)  not read     Four-plane ECO
f4     ECO on r14, sign-off    -0.886       -64.74     +0.028       0          0          3,440,113    Four-plane ECO
f5     ECO pass 2, no sign-off -0.886       -66.7      +0.027       not read   0 (router)  not read     Four-plane ECO
r15    post-route, sign-off    +0.024       0          +0.029       0          0          3,426,119    Bus reset
f6     ECO on r15, sign-off    -1.684       -80.27     +0.030       0          0          3,429,203    Four-plane ECO
f7     ECO on r15, sign-off    -0.714       -14.41     +0.030       0          0          3,429,029    Four-plane ECO
f8     ECO on r15, sign-off    -0.466       -3.67      +0.030       0          0          3,429,105    Four-plane ECO
f9     ECO on r15, sign-off    -0.131       -1.18      +0.030       0          0          3,428,978    Four-plane ECO
f10    ECO on r15, sign-off    -0.096       -0.37      +0.030       0          0          3,429,045    Four-plane ECO
f11    ECO pass 2 (stopped)    -0.110       -0.333     not read     not read   0 (router)  not read     Four-plane ECO
f12    ECO on r15, sign-off    -0.059       -0.136     +0.030       0          0          3,429,120    Four-plane ECO
r16    post-route, sign-off    +0.024       0          +0.029       0          0          3,429,540    SRAM diodes
f13    ECO pass 1 (killed)     not read     not read   not read     not read   not read   not read     SRAM diodes
f14    ECO on r16, sign-off    -0.065       -0.128     +0.029       0          0          3,432,551    Four-plane ECO
====== ======================= ============ ========== ============ ========== ========== ============ ====================
