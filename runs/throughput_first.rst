Throughput and latency of the first full RTL
============================================

The workload run of the testbench (``+test=workload +seed=1``) drives tracks of one single-pixel
cluster per plane plus noise clusters of one to four pixels, with Poisson cluster counts of mean 1.87
per plane and about 20.5 votes per crossing, as fast as the hit ports take them. The specification
asks for six votes per cycle, which is 3.5 cycles per crossing. The latency run (``+test=latency
+seed=2``) sends one crossing at a time and must stay within 24 cycles.

================================================================ =============== ==============
RTL (commit subject, shortened)                                  vote_rate       latency_cycles
================================================================ =============== ==============
first complete RTL with the issue copy (A1)                      3.40            28
two votes for one bin share a read; shorter collector            3.45            26
no size stage in the scheduler, four-stage lane, close queue     3.47            24
builder, staging and lane timing changes                         3.47            24
================================================================ =============== ==============

Where the cycles go
-------------------

With every doublet pushed outside the y window, so that nothing votes, the front end alone took 4.13
cycles per crossing on this workload. The cluster builders waited for a staging slot about one cycle
per crossing and the scheduler idled 0.84 cycles per crossing, 0.31 of them in a size-stage bubble.
Taking out the size stage and adding a four-entry close queue in each builder brought the front end
alone to 3.70. Its floor on this workload is 3.14 beats per crossing, and what remains is the
three-slot staging window.

With voting on, the back end sets the pace. Counted per bank and cycle over 3,000 steady cycles:

============================================== ======
bank cycle                                     share
============================================== ======
vote issued                                    0.28
marker issued                                  0.16
current queue empty                            0.55
empty while the other parity waits             0.14
stub FIFO full                                 0.004
============================================== ======

The banks are idle most of the time, yet the lanes wait: a lane head was held for queue room in 19%
of lane cycles and at the N + 2 rule in 12%, and the scheduler was held for lane credits in 40% of
its cycles. A track puts its six votes into one bank within a crossing, the bank's parity queue of
four entries fills, an entry freed by the bank reaches the crossbar's room count four cycles later,
and the lanes behind the full queue use up their eight credits and stall whole beats.

Queue depths tried on the back end (not committed, same workload):

=================================================== ========== ======== ===============
variant                                             vote_rate  latency  back-end cells
=================================================== ========== ======== ===============
four entries (committed)                            3.47       24       23,367
four entries, credit added straight to room check   3.82       24       about the same
six entries with that shortcut                      4.27       25       28,538
eight entries                                       4.37       25       31,070
sixteen entries                                     4.49       --       not synthesized
=================================================== ========== ======== ===============

At sixteen entries the scheduler had no complete crossing in 34% of its cycles and waited for credits
in 10%, so deeper queues alone do not reach six votes per cycle. The next steps are one shared queue
of eight entries per bank (only one parity drains at a time), more lane credits, and a shorter path
from a complete crossing to its first beat. The miss stands in the open items and as case A2 of the
design review.
