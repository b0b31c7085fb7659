Latency of lone crossings
=========================

The interface bounds the latency from a crossing's last hit word to its last stub. Its earlier wording
counted the bins in a crossing's busiest bank and its stubs: 24 cycles for one stub and at most three bins a
bank, one more for each further bin or stub. Two crossings broke it. Crossing E, alone after a core reset, has
three bins in bank 6 and one stub and took 25 cycles. Crossing F after crossing G has five bins in bank 4
and two stubs and took 28 cycles against a bound of 27. A bank applies one group of votes a cycle, and votes
of one bin that reach it in different cycles form separate groups, so a count of bins can fall short of the
bank's work. We ran both again, searched for the crossings that do meet 24 cycles, and rewrote the sentence
(*Oviedo-TSB interface*, section "Performance").

How it was run
--------------

The searches ran in a scratch copy of the bench with two runs added, which is not committed. The RTL is that
of commit 7d2d610, unchanged since 118af6f, with the reference workload's constants, every ``THRESHOLD`` 2
and ``stub_ready`` high. Each trial sends a crossing of one of seven kinds first (a reference workload
crossing, a latency-run crossing, tracks into one bank, a heavy workload crossing, dense pixel patches, edge
tracks or a few noise clusters), or makes a core reset instead. Once that crossing has left the stub collector,
the trial waits 0 to 150 idle cycles and sends the candidate. A first version waited only for the crossing
before to send its stubs, while a dense one still had doublets voting, and read up to 74 cycles. The
interface's condition that only one crossing is in flight leaves those out. Candidates come from six
generators, among them one that piles groups on one plane late in its stream with the track's pixel last.
Each one is then hill-climbed towards a longer latency for up to 80 steps by moving, adding and removing
pixels, with charges below ``THRESHOLD`` among them, or by changing the crossing before and the gap. A
candidate is kept only if the model gives it at most 21 doublets, one stub, at most one bin in any bank, and
no plane with more than the set number of groups. The bench's model counts doublets, votes, bins and stubs.
A copy of its clustering rule counts the groups that each plane opens, kept or dropped.

The crossings that broke this wording and the one before it read the same in the scratch bench:

=================== ========= ===== ====== ========================= =======
Crossing            Doublets  Bins  Stubs  Bins in the busiest bank  Cycles
=================== ========= ===== ====== ========================= =======
E alone             21        12    1      3                         25
F after G           21        9     2      5                         28
B after A           17        15    1      10                        28
C after D           21        17    2      4                         25
=================== ========= ===== ====== ========================= =======

Results
-------

Nor do 24 cycles hold for every crossing whose bins each have a bank of their own and that sends one stub.
Groups that close together at the end of a plane's crossing leave one a cycle, and each adds a cycle. Crossing
H has 17 doublets, three bins in three banks and one stub, and plane 3 opens eleven groups. Sent alone after a
core reset, it took 30 cycles. Its pixels (column, row, charge) are plane 0 (150, 151, 6), plane 1 empty,
plane 2 (143, 37, 13) and (144, 38, 15), plane 3 (136, 58, 6), (136, 144, 14), (136, 146, 12), (137, 41, 11),
(137, 90, 6), (137, 110, 13), (137, 138, 11), (137, 140, 14), (137, 142, 4), (137, 150, 13), (138, 141, 4) and
(187, 152, 12). The longest latency rose by one cycle for each group beyond three on the busiest plane:

=================================== ====================== ================
Most groups on one plane            Crossings run          Longest, cycles
=================================== ====================== ================
1                                   686                    19
2                                   14,261                 22
3                                   23,586                 23
4                                   27,955                 24
5                                   23,037                 25
6                                   25,249                 26
7                                   18,435                 27
8                                   17,651                 28
9                                   10,307                 29
10                                  6,227                  30
=================================== ====================== ================

These are 167,394 crossings of the search with up to ten groups a plane, stopped after about ten minutes.
A second search kept at most three groups a plane and ran to its end. It sent 1,071,816 such crossings
(592,126 of them different, 60,740 right after a core reset), which took 19 to 23 cycles. The interface now
gives the 24 cycles for exactly that case: up to 21 doublets under the reference workload's constants, one
stub, at most one bin of each bank and at most three groups on each plane. It gives no bound for other
crossings, and names the three rates that lengthen them. The four crossings of the first table lie outside
that case.
The search shows no crossing of the case over 24 cycles, but it does not prove the bound.

A third search allowed four groups a plane. Of its 516,190 crossings, those with four groups on a plane
took up to 24 cycles, exactly the bound, so the case stops at three.

The ECO revision's RTL and bench, patched as ``make eco`` patches them, were searched in the same way with at
most three groups a plane. With ``CONTROL.FOUR_PLANES`` clear, 385,608 crossings (212,644 different) took 19
to 23 cycles. With it set, where the one stub needs all four planes, 482,206 crossings (268,009 different)
took 19 to 23 cycles. Every search that ran to its end finished with ``BENCH PASS``, so every stub matched
the model.

Not run
-------

The searches ran on the RTL only, not on the netlists. The bench's latency run sends 24-doublet crossings
of one track and one noise cluster per plane and holds each to 24 cycles. It has no crossing of the
interface's case, since that case allows at most 21 doublets. The README lists this gap.
