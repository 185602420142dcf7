G1: read count of the revised growth rule
=========================================

Before any RTL of the grower revision, we counted the table reads of the revised rule for the commonest cases with ``model/read_count.py``, on the model's own clusters.
Three schedules are estimated: a lockstep search that waits for each step, a wavefront that waits for each generation, and the planned schedule (claims as found, one probe step, one lookup lane).

What the count decided
----------------------

* A lockstep search of the full 32 x 45 patch takes 49 to 62 cycles, and the frozen rule in lockstep 44 to 51, against 41. The grower must search as a wavefront.
* A wavefront that waits for each generation takes 34 to 45 (median 39) with four detector-to-fault reads a cycle, and 44 to 52 with one, so the claims must not wait for generations.
* The planned schedule takes 32 to 37 cycles (median 34) on the full patch with one lookup lane, within 41.
* In the bulk of a lattice at ``R`` = 2 the claims read every fault within two layers, so two adjacent errors take 54 cycles (cubic lattice) and a chain of five flipped detectors 56 (square lattice).

Table
-----

Produced by ``python3 model/read_count.py`` at the commit of this record (columns: rows x columns with c for cut short, generations, probes, then per schedule the reads of each table and the cycles).

::

                                                                              lockstep                                                        wavefront                                                  planned
  case                          R  rule      cluster            gen   probes      steps           d2f  f2d           rel  pass        cycles         d2f  f2d           rel         close        cycles        cycles
  cubic, one error              1  revised   12x11                2        1          3            12   57            11     0            45          12   57            11            45            45            43
  cubic, one error              2  revised   12x11c               2        0          4            13   57            11     0            50          12   57            54            42            42            38
  cubic, two adjacent errors    1  revised   20x20                3        1          4            20   88            20     0            65          20   88            20            65            65            59
  cubic, two adjacent errors    2  revised   20x20c               2        0          4            22   88            20     0            65          20   88            73            58            58            54
  cubic, two errors through U   1  revised   13x12                2        2          4            19   66            12     0            53          13   66            12            53            53            44
  cubic, two errors through U   2  revised   13x12c               2        0          4            13   66            12     0            53          13   66            62            45            45            41
  square, one error             1  revised   8x7                  2        1          3             8   23             7     0            30           8   23             7            30            30            28
  square, one error             2  revised   18x23                2        1          5            19   47            23     0            52          18   47            23            43            43            39
  square, two adjacent errors   1  revised   12x12                3        1          4            12   32            12     0            39          12   32            12            39            39            33
  square, two adjacent errors   2  revised   24x32                2        1          5            26   60            31     0            59          24   60            31            53            53            47
  square, two errors through U  1  revised   9x8                  2        2          4            13   28             8     0            37           9   28             8            37            37            31
  square, two errors through U  2  revised   21x28                2        1          5            21   56            25     0            55          21   56            25            49            49            46
  square, chain of five flips   1  revised   21x20                5        5         10            55   64            20     0            81          21   64            20            81            81            58
  square, chain of five flips   2  revised   21x20c               5        0         11            26   84            20     1           108          26   84            55            86            86            56
  full patch, balanced banks    1  revised   27-32x23-42    4-7 (5)  1-2 (1)    5-8 (6)  27-50 (30.5)   45  21-37 (29.5)     0    45-63 (52)  27-32 (30)   45  21-37 (29.5)  46-60 (51.5)    46-60 (52)    37-55 (42)
  full patch, balanced banks    2  revised   32x45          2-3 (3)        1    5-7 (7)    34-41 (37)   45            40     0  49-62 (56.5)          32   45            40    33-45 (39)    34-45 (39)    32-37 (34)
  full patch, balanced banks    2  frozen    32x45                -        -    4-5 (5)    27-32 (30)   45            40     0    44-51 (47)  27-32 (30)   45            40    29-33 (31)    29-33 (31)             -
  full patch, balanced banks    2  frozen-1  32x45                -        -    4-5 (5)    27-32 (30)   45            40     0    51-58 (55)  27-32 (30)   45            40  34-37 (35.5)  34-37 (35.5)             -
  full patch, one bank          1  revised   28-32x25-40  4-8 (4.5)  1-2 (1)  5-9 (5.5)    28-47 (31)   45    22-36 (31)     0    65-85 (67)  28-32 (31)   45    22-36 (31)  65-81 (67.5)  65-83 (67.5)  53-63 (56.5)
  full patch, one bank          2  revised   32x45          2-3 (3)        1    5-7 (6)    34-41 (36)   45            40     0    66-78 (72)          32   45            40    54-65 (57)    54-65 (57)    49-57 (53)
  full patch, one bank          2  frozen    32x45                -        -    4-5 (4)    28-32 (31)   45            40     0  63-69 (65.5)  28-32 (31)   45            40    49-53 (50)    49-53 (50)             -
  full patch, one bank          2  frozen-1  32x45                -        -    4-5 (4)    28-32 (31)   45            40     0  67-75 (71.5)  28-32 (31)   45            40    49-54 (50)    49-54 (50)             -
  10-11 and 40-41 through x, y  1  revised   3x3                  2        1          3             3    4             3     0            15           3    4             3            15            15            14
  10-11 and 40-41 through x, y  2  revised   6x7                  4        2          9             9    7             7     0            44           6    7             7            28            28            26
  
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
  Planned: the wavefront with claims as soon as found, one probe step when the cluster fits whole,
  and one lookup lane for detector-to-fault words with an unknown fault (one such word a cycle).

What was not checked
--------------------

* The figures are a schedule's, not RTL's: the lookup lane's word-known test is taken as free of latency, and a claim that shortens a distance spreads through words already read at no cost.
* Only the first cluster of a window is counted, so the gap between windows and the hand-off are not in the figures.
