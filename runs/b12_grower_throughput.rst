B12: grower throughput restored to both workload limits
========================================================

The RTL frozen at commit 690e511 grows 12.52 clusters per 1,000 cycles on full clusters (``test=workload``) and 10.63 on single errors in a lattice (``test=lattice_workload``), and both runs are held to 17.2.
Three attempts had missed that limit (the two rounds of run B10 and run B11).
This run is the fourth, and its RTL passes both runs: 18.49 and 17.55.
Every figure below is from the top bench at the sign-off period, from ``make synth-top`` and ``make timing-unplaced-top`` at four threads, and from two trial placements (``make place-top`` at eight threads) in a build folder of their own.

Where the cycles went
---------------------

Cycle traces of the grower's phase register and of its table reads at 690e511 showed three limits:

* A full 32 x 45 cluster took about 70 cycles of search. Its 45 fault-to-detector reads ran one a cycle, and the column lookup, four faults a cycle, was nearly as busy. In the last third, probe words of rows at the reach waited at the head of the word queue for the probe's fault buffer, and the search's own words queued behind them.
* A lattice cluster took about 58 cycles when it fitted, of which about 20 were the probe's tail: chunks entered the fault buffer every other cycle, a chunk waited a cycle in the buffer before its first read, and the checks ran one a cycle.
* Every hop from a row to the rows behind it cost about ten cycles through registered table reads, registered words, the classification lookup and the registered distance flags, and every phase end cost two quiet cycles and three more to close, copy and start.

Changes
-------

In the order of landing, with the figures of each step (full clusters / lattice):

==========================================================================  ===============
change                                                                      figures
==========================================================================  ===============
RTL of commit 690e511                                                       12.52 / 10.63
fault-to-detector read issued in the cycle of its grant, word straight      13.3 / 11.5
into the row list
seed freshness taken in any phase, close and copy in one cycle              14.6 / 12.6
six column lookup lanes; a probe expansion waits while columns are read     15.1 / 13.0
and probe work is queued
two fault-to-detector reads a cycle, one a bank, with six row lookup        17.1 / 14.0
lanes; reliability reads on their own banks from a pending flag a column
word queue of two words, pair lane for the first search's probe checks,     17.4 / 14.6
compaction past unclaimed rows, distance one set as a row is written
second classification a cycle on a second lookup port of the syndrome       18.6 / 14.9
register; probe expansion before classification
one quiet cycle per phase end; the seed's word read as the cluster starts   19.2 / 15.4
probe reads from the oldest chunk, the lookup's output when both chunks     19.2 / 18.0
are empty
detector-to-fault read registered again and its words looked up from the    17.2 / 16.2
queue (trial placement T19, below), check queue of 5 words, 6 recent checks
close at the settle of a first search with a complete probe; an empty       17.6 / 16.9
check queue checks an arriving word's first detector at once
a row that a layer-1 column adds is expanded and classified from the        18.5 / 17.3
allocation stage
detector-to-fault read in the cycle of its choice from registered or        18.5 / 17.5
allocation-stage detectors, the claimed and distance-one rows chosen a
cycle ahead; reliability read registered
==========================================================================  ===============

The last two rows are the RTL of this run (18.49 and 17.55 to two places).
The probe's oldest-chunk read was the largest single step on the lattice, because the tail of every lattice cluster is its probe.
Two fault-to-detector reads a cycle was the largest on full clusters, together with the lanes that it needs in both lists, as runs B10 and B11 had estimated.

Trial placements
----------------

Run T19 placed the RTL of commit 50720b3, which read the detector-to-fault table in the cycle of the full expansion choice and looked its word up straight from the SRAM output.
``3_2_place`` ended its repair at -124.6 ps with 2,822 ps of violation on 80 endpoints::

   final |      56 |    4573 |      213 |     12 |   225 |    +0.1% | -124.581 |   -25366.3 |    -2822.4 |     80 | u_grower.u_columns.allocate_total\[1\]$_DFF_P_/D

The worst paths all started at a detector-to-fault SRAM output and ran through the six-lane column lookup (-134.1 ps to the allocation count, -48.2 ps to the layer-1 flags) or ended at its address (-58.5 ps).
The SRAM's 240 ps from clock to output, its 14 fF of wire and the 45-entry compare do not fit one cycle, so the word is registered in the queue before its lookup, and the read takes its detector from a register or from the allocation stage, never from the full choice.
An unplaced run of the intermediate RTL also showed the ingress's reliability write waiting on a reliability read enable that came from the column choice (-120.2 ps), so that enable is a register again.

Run T20 placed the RTL of this run.

Tests
-----

Every run of the sign-off bench passes, and ``signoff run signoff/osd_top.toml --only lock,design,bench,coverage`` passes with the pending list of this run: coverage 99.9% of lines and 99.7% of branches.
``make revised-cases``, ``make review-cases``, ``make eco-bench-top``, ``make merge-proof`` and ``test-merge-proof`` and ``make reset-sim`` pass.
Three further seeds of ten case builders (the workload, lattice, random, touching and skewed cases and eleven revised-rule cases), drawn outside the project, pass on the bench with the model's results; on them the lattice workload gives 17.2, 17.7 and 18.0, and the full clusters 19.0, 19.1 and 18.6.

The mutant draw caught 23 of 30 (76.7% against 85%) and 19 of 20 control mutants::

   OPEN  mutants      1 of 2 items passed, 979 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)

Two survivors move the allocation stage's classification by a cycle, three need a directed enumeration case at ``R`` = 2 (a bit of the expand queue held at 1, a bit of the recent-check compare, the claim flag of a check result inverted), and the partitions' slot loading and the collector's port reset survived the earlier draws too.
They stand in ``signoff/pending`` under ``osd_top:mutants``.

Figures
-------

==============================================  =============  =============
figure                                          690e511        this run
==============================================  =============  =============
``test=workload``, clusters per 1,000 cycles    12.52          18.49
``test=lattice_workload``                       10.63          17.55
``test=skewed``                                 4.6            6.2
synthesized cells                               54,506         70,821
without buffers and ties                        51,012         66,118
flops                                           14,382         14,336
setup slack at SS before placement              +141.7 ps      +0.45 ps
==============================================  =============  =============

The top of this RTL is not laid out yet, so the hand-off tops stay those of runs T18 and E10, from the RTL of commit 690e511.
The throughput goal of 24 stays missed at 18.5.
