Reference workload constants
============================

The vote rate of the reference workload depends on the pair constants as well as on the hits, so we ran
the bench's workload run (``+test=workload +seed=1``, 600 crossings, the rate taken over crossings 101 to
599) on the RTL of commit 118af6f with the intercept referred to each plane in turn. Only ``ICPT_K`` changed,
to (2048 z - 2048 p) / (2 dz) for pair (p, q) with dz = q - p, in a scratch copy of the bench's constants
that was not committed. The hits are the same in every run: 21.92 doublets per crossing.

================================= ============== =================== ==================
Intercept referred to             Votes/crossing Cycles per crossing Votes per cycle
================================= ============== =================== ==================
z = 1.5 (the bench's constants)   20.46          3.36                6.026
z = 0 (plane 0)                   19.30          3.63                5.270
z = 1 (plane 1)                   20.26          3.75                5.356
z = 2 (plane 2)                   19.45          3.86                4.987
z = 3 (plane 3)                   19.37          3.61                5.320
================================= ============== =================== ==================

The four runs with the intercept on a plane end in ``BENCH FAIL 1 errors``, which is the rate check of the
run (six votes per cycle) and nothing else. Each bank applies one bin a cycle, and a track's six votes
land in bins whose banks depend on how far apart the constants put them. With the intercept on a plane, the
pairs that hold that plane give a track's votes intercept bins close together, and the banks share the work
less evenly. The interface's Performance section gives the bench's constants as the reference.
