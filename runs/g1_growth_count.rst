G1: read count of the revised growth rule
=========================================

Before any RTL of the grower revision, we counted the table reads of the revised rule for the commonest cases with ``model/read_count.py``, on the model's own clusters.
Three schedules are estimated: a lockstep search that waits for each step, a wavefront that waits for each generation, and the planned schedule (claims as found, probes, one lookup lane, the replay and the second pass).

What the count decided
----------------------

* A lockstep search of the full 32 x 45 patch takes 49 to 62 cycles, and the frozen rule in lockstep 44 to 51, against 41. The grower must search as a wavefront.
* A wavefront that waits for each generation takes 34 to 45 (median 39) with four detector-to-fault reads a cycle, and 44 to 52 with one, so the claims must not wait for generations.
* The planned schedule takes 38 to 47 cycles (median 42) on the full patch, past 41, because the lookup lane inserts two new faults a cycle and the 45 columns alone hold it for at least 23 cycles. The one-bank patch stays at 49 to 57 (median 53).
* In the bulk of a lattice at ``R`` = 2 the claims read every fault within two layers, so two adjacent errors take 57 cycles (cubic lattice). A chain of five flipped detectors (square lattice) is claimed after the lists overflowed and takes 102 with its second pass.
* In random windows of a 10 x 10 x 10 cubic lattice at ``R`` = 2 every first cluster is cut short. It takes 38 to 248 cycles (median 40) at 4 errors per 1,000 detectors and 37 to 356 (median 41) at 12, and 27 and 94 of the 300 take a second pass. At ``R`` = 1 the figures are 42 to 101 (median 46) and 33 to 144 (median 47), with 0 and 5 second passes, and no random cluster needed a replay.
* The line of 17 errors, each three layers from the next, takes 283 cycles with a replay at its 33rd claim and a second pass, against 149 for the wavefront, which claims by generations and needs no replay.
* A refused probe whose search passed the lists needs no second pass, because the probe restores the saved lists. The first cluster closes at 32 cycles at 31 x 17 and at 43 at 9 x 43.

Table
-----

Produced by ``python3 model/read_count.py`` at the commit of this record (columns: rows x columns with c for cut short, generations, probes, then per schedule the reads of each table and the cycles, and for the planned schedule the clusters that took a replay or a second pass).

::

                                                                                lockstep                                                                   wavefront                                                          planned
  case                          R  rule      cluster              gen   probes      steps           d2f          f2d           rel     pass        cycles         d2f          f2d           rel         close        cycles       cycles  replay  second
  cubic, one error              1  revised   12x11                  2        1          3            12           57            11        0            45          12           57            11            45            45           45     0/1     0/1
  cubic, one error              2  revised   12x11c                 2        0          4            13           57            11        0            50          12           57            54            42            42           41     0/1     0/1
  cubic, two adjacent errors    1  revised   20x20                  3        1          4            20           88            20        0            65          20           88            20            65            65           63     0/1     0/1
  cubic, two adjacent errors    2  revised   20x20c                 2        0          4            22           88            20        0            65          20           88            73            58            58           57     0/1     0/1
  cubic, two errors through U   1  revised   13x12                  2        2          4            19           66            12        0            53          13           66            12            53            53           54     0/1     0/1
  cubic, two errors through U   2  revised   13x12c                 2        0          4            13           66            12        0            53          13           66            62            45            45           46     0/1     0/1
  square, one error             1  revised   8x7                    2        1          3             8           23             7        0            30           8           23             7            30            30           29     0/1     0/1
  square, one error             2  revised   18x23                  2        1          5            19           47            23        0            52          18           47            23            43            43           40     0/1     0/1
  square, two adjacent errors   1  revised   12x12                  3        1          4            12           32            12        0            39          12           32            12            39            39           34     0/1     0/1
  square, two adjacent errors   2  revised   24x32                  2        1          5            26           60            31        0            59          24           60            31            53            53           48     0/1     0/1
  square, two errors through U  1  revised   9x8                    2        2          4            13           28             8        0            37           9           28             8            37            37           34     0/1     0/1
  square, two errors through U  2  revised   21x28                  2        1          5            21           56            25        0            55          21           56            25            49            49           50     0/1     0/1
  square, chain of five flips   1  revised   21x20                  5        5         10            55           64            20        0            81          21           64            20            81            81           70     0/1     0/1
  square, chain of five flips   2  revised   21x20c                 5        0         11            26           84            20        1           108          26           84            55            86            86          102     0/1     1/1
  full patch, balanced banks    1  revised   27-32x23-42      4-7 (5)  1-2 (1)    5-8 (6)  27-50 (30.5)           45  21-37 (29.5)        0    45-63 (52)  27-32 (30)           45  21-37 (29.5)  46-60 (51.5)    46-60 (52)   40-57 (44)    0/20    0/20
  full patch, balanced banks    2  revised   32x45            2-3 (3)        1    5-7 (7)    34-41 (37)           45            40        0  49-62 (56.5)          32           45            40    33-45 (39)    34-45 (39)   38-47 (42)    0/20    0/20
  full patch, balanced banks    2  frozen    32x45                  -        -    4-5 (5)    27-32 (30)           45            40        0    44-51 (47)  27-32 (30)           45            40    29-33 (31)    29-33 (31)            -       -       -
  full patch, balanced banks    2  frozen-1  32x45                  -        -    4-5 (5)    27-32 (30)           45            40        0    51-58 (55)  27-32 (30)           45            40  34-37 (35.5)  34-37 (35.5)            -       -       -
  full patch, one bank          1  revised   28-32x25-40    4-8 (4.5)  1-2 (1)  5-9 (5.5)    28-47 (31)           45    22-36 (31)        0    65-85 (67)  28-32 (31)           45    22-36 (31)  65-81 (67.5)  65-83 (67.5)   53-64 (58)    0/20    0/20
  full patch, one bank          2  revised   32x45            2-3 (3)        1    5-7 (6)    34-41 (36)           45            40        0    66-78 (72)          32           45            40    54-65 (57)    54-65 (57)   49-57 (53)    0/20    0/20
  full patch, one bank          2  frozen    32x45                  -        -    4-5 (4)    28-32 (31)           45            40        0  63-69 (65.5)  28-32 (31)           45            40    49-53 (50)    49-53 (50)            -       -       -
  full patch, one bank          2  frozen-1  32x45                  -        -    4-5 (4)    28-32 (31)           45            40        0  67-75 (71.5)  28-32 (31)           45            40    49-54 (50)    49-54 (50)            -       -       -
  10-11 and 40-41 through x, y  1  revised   3x3                    2        1          3             3            4             3        0            15           3            4             3            15            15           14     0/1     0/1
  10-11 and 40-41 through x, y  2  revised   6x7                    4        2          9             9            7             7        0            44           6            7             7            28            28           26     0/1     0/1
  random, 4 errors              1  revised   6-30x0-33c2      2-6 (2)  1-2 (1)    3-8 (3)    12-40 (12)  57-137 (57)     0-31 (11)        0   41-110 (45)  12-30 (12)  57-137 (57)     9-32 (11)   41-110 (45)   41-110 (45)  42-101 (46)   0/300   0/300
  random, 4 errors              2  revised   6-30x0-33c300    2-6 (2)        0   4-12 (4)    12-49 (13)  57-202 (57)     0-31 (11)  0-1 (0)   46-173 (51)  12-45 (12)  57-202 (57)   44-141 (51)   38-147 (42)   38-147 (42)  38-248 (40)   0/300  27/300
  random, 12 errors             1  revised   6-32x0-33c22    2-10 (2)  0-3 (1)   3-12 (3)     8-62 (12)  40-152 (57)     0-32 (11)  0-1 (0)   41-130 (47)   8-34 (12)  40-152 (57)     9-47 (11)   41-130 (47)   41-131 (47)  33-144 (47)   0/300   5/300
  random, 12 errors             2  revised   6-32x0-33c300    2-8 (2)        0   4-16 (4)    12-78 (13)  57-307 (57)     0-32 (11)  0-1 (0)   46-221 (53)  12-71 (12)  57-307 (57)   46-185 (53)   38-190 (44)   38-190 (44)  37-356 (41)   0/300  94/300
  line of 17 errors             2  revised   31x0c                 16        0         32            63           49             0        1           170          48           49            47           149           149          283     1/1     1/1
  refused probe, 31x17          2  revised   31x17                  2        1          7            35           20            15        0            48          33           20            17            36            36           32     0/1     0/1
  refused probe, 9x43           2  revised   9x43                   2        1          7            13           46            37        0            57          11           46            39            47            47           43     0/1     0/1
  
  Cubic: 6x6x6 torus, degree 6. Square: 12x12 torus, degree 4. U: an unflipped detector. Full patch:
  32x45, 20 error sets, figures min-max (median). Cluster: rows x columns, c cut short.
  Lockstep: steps include claims and probes, each its busiest bank plus 4 cycles. Cycles add the
  reliability reads of the last step's new columns. frozen-1: one detector-to-fault read a cycle, as the
  frozen grower.
  Wavefront: a read issues 2 cycles after the word that found it was read, one read a bank a cycle,
  oldest first (detector-to-fault on detector[1:0], or one bank for frozen-1, fault-to-detector on the
  parity of the fault index). A generation or probe is decided, and the search closes, 2 cycles after
  its last read returns. A refused probe generation is searched and then dropped. A distance that a
  claim shortens spreads through words already read at no cost. Reliability reads (fault[0], one a
  word) start once a fault is known within R layers, so rel counts words read for faults later left out
  too. Cycles: the close, or 2 cycles after the last reliability read returns.
  Random: 10x10x10 cubic torus, 300 windows of 4 or 12 faults drawn uniformly, first cluster.
  Line: 17 errors, each three layers from the next (the first cluster stops at 31 claims). Refused
  probe: the limits case's probe pair, first cluster shown, then a 4x4 cluster not counted.
  Planned: the wavefront with claims as soon as found, and a probe that reads the rows at R while the
  cluster fits whole. A word with an unknown fault goes through one lookup lane of 6 fault ports
  that inserts 2 new faults a cycle and holds until the word's new faults are in. A known word
  passes beside the lane. A row whose distance drops below R after its word was read is read again.
  The claim that passes 32 stops the search, which is replayed by generations from the next
  cycle. A claim made while more than 32 rows or 45 columns lie within R adds a second pass
  from the final claims. A refused probe is searched and then dropped. Replay and second: clusters
  that took one, of the row's clusters.

What was not checked
--------------------

* The figures are a schedule's, not RTL's: the lookup lane's word-known test is taken as free of latency, and a word's first two inserts share the cycle of its lookup. A shorter distance reaches other rows through the bitmaps at no cost, and only the row whose distance drops below ``R`` is read again.
* A fault that finds the lists full is read once, not once for every row that names it. The replay and the second pass read no reliabilities again.
* Only the first cluster of a window is counted, so the gap between windows and the hand-off are not in the figures.
