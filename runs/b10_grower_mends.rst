B10: the revised grower's first search and throughput
=====================================================

Two defects of the revised grower were shown at the top's ports, and the RTL of this run mends the first and raises the throughput without reaching its limit.

First search grown from an earlier cluster's detector
-----------------------------------------------------

In the first search a row is expanded before its claim bits return, and a row that then turns out to belong to an earlier cluster sets ``poisoned`` in ``osd_row_list``, which restarts the cluster by generations.
The poison test compared ``foreign`` with the registered expansion flags, so a row taken for expansion in the same cycle in which its lookup returned the earlier claim was expanded without poisoning the search, and its faults entered the column list.
The row taken in that cycle now counts (commit a855471), and the test later became fully registered against a one-cycle copy of the taken row (commit d593bbe).
The other choices that read flags set by a lookup (generation search, probe, build, claim choice, enumeration, check engine and column list) expand a row only once it is classified, and ``classified`` and ``foreign`` are set at the same edge, so none has the same timing.

The new directed run ``test=earlier_claim`` (after ``test=chain_reach``) loads the line of detectors 226 to 265 with the rows near its end in a fixed slot order, and reliabilities under which a wrong column changes the correction.
At commit e8de49c it fails::

   window 0 correction {518 598 1104 1147 2491 3208}, expected {598 1104 1147 1472 3208}
   BENCH FAIL cycle 37315: window 0: fault 518 in the correction set but not expected

With the mend it passes.
Random heavy windows at ``R`` = 2 (about 500 windows of 40 to 160 errors on square, cubic, banded and chain codes, and 60 cases of six windows on other generators) showed no failure at e8de49c, so no seeded heavy-window run was added.
Most such windows also run for 60,000 to 190,000 cycles, which trips the bench's watchdog before any defect shows.

Throughput
----------

The new run ``test=lattice_workload`` (after ``test=skewed``) sends single errors in a 32 x 32 square lattice at ``R`` = 2, 236 clusters in ten windows, and both it and ``test=workload`` now fail under 17.2 clusters per 1,000 cycles, the frozen grower's figure.
Cycle traces of the grower's phase register showed where the time went.
The first round of changes (commits a855471 to 3303382) is the RTL of this run, and a second round (to commit 0d65edc) was left out:

=========================================  =================  =================  ==================
cycles a cluster                           e8de49c            3303382 (RTL)      0d65edc (left out)
=========================================  =================  =================  ==================
single errors: search / probe / other      51.8 / 214.3 / -   77.3 / 3.3 / 12.3  64.8 / 2.8 / 10.2
full clusters: search / probe / other      66.3 / 7.9 / -     70.3 / 0.4 / 5.8   64.5 / 0.3 / 3.6
=========================================  =================  =================  ==================

* The probe read the faults beyond the reach one at a time and waited for every check of each, about nine cycles a fault. The probe and the enumerator now share an engine that reads a fault on either bank in cycles without a column read, queues the detectors to check (six words) and checks one a cycle, and the first search already reads the rows at the reach for the probe, so the probe phase runs only when that finds a flipped unclaimed detector.
* The second round closed and copied a cluster in one cycle, read the next seed word in the cycle in which a cluster starts, ended a phase after one quiet cycle, put a new row at distance one a cycle earlier, held four chunks of probe faults instead of two and stored a bank parity with each column entry. It took the top to 14,561 flops, and the scan stitch of its placed database stopped::

     Error: scan_stitch.tcl, 42 14560 flops need chains of 304, over 300

  The top's 48 scan chains of at most 300 hold 14,400 flops, so the second round is not in the RTL. Its commits stay in the history for a change that finds the flops elsewhere.

==============================================  ===========  ===========  ==============
figure                                          e8de49c      3303382      0d65edc
                                                             (RTL)        (left out)
==============================================  ===========  ===========  ==============
``test=workload``, clusters per 1,000 cycles    12.1         12.52        13.95
``test=lattice_workload``                       3.2          10.63        12.61
``test=skewed``                                 4.5          4.6          5.1
``top_revised`` workload case                   12.4         12.95        14.29
synthesized cells (without buffers and ties)    50,158       54,506       56,188
                                                (47,007)     (51,012)     (52,588)
flops                                           13,747       14,382       14,561
setup slack at SS before placement              +202.4 ps    +141.7 ps    +221.4 ps
==============================================  ===========  ===========  ==============

Unplaced slack moves by tens of picoseconds between synthesis runs of similar RTL on paths that a change does not touch.
The placed top of commit d593bbe, whose RTL is that of 3303382 (trial run T17, ``make place-top`` and ``repair-top`` at 8 and 6 threads), had +21.40 ps at placement and +3.37 ps with hold +10.0 ps after the repair on the global routes, against T16's +17.83 ps and +0.62 ps.

Both workloads stay under 17.2:

* A full 32 x 45 cluster takes about 76 cycles. Its 45 fault-to-detector reads run at one a cycle, and the column lookup, four faults a cycle, is nearly as busy. A second column read a cycle with six row lookup lanes gave 12.2 and 10.6 at 55,654 cells and +69 ps, because the lookup then limits. Reaching 17.2 (about 58 cycles) needs two column reads, six row lanes and a lighter column lookup, an estimated 3,000 to 4,000 cells, with the detector-to-fault read then near the limit.
* A lattice cluster takes about 93 cycles. Hops of about 10 cycles (detector-to-fault read, column lookup, column read, row lookup, allocation) find its last row, and nine of the 236 clusters overflow and take about 355 cycles each. Beyond the second round, feeding the SRAM words straight into the lookups, a second check engine and wider enumeration are estimated to reach 16.5 to 17.
* A second check port, a deeper check queue and a longer repeat filter gave nothing measurable.
* Any of these must also find its flops, since the first round leaves 18 below the scan chains' capacity.

Tests on the merged RTL
-----------------------

Every run of the sign-off bench passes except ``test=workload`` (12.52) and ``test=lattice_workload`` (10.63), which fail their limits and stand in ``signoff/pending``.
``make revised-cases`` passes every case but the workload case (12.95), ``make review-cases`` passes its four cases, ``make eco-bench-top`` passes, and ``make merge-proof`` passes.
Coverage and the mutant draw were not measured, because both start by running every bench run, and the two workload runs fail.
