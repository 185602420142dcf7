B11: grower throughput on branch ``throughput``
===============================================

The RTL frozen at commit 690e511 grows 12.52 clusters per 1,000 cycles on full clusters (``test=workload``) and 10.63 on single errors in a lattice (``test=lattice_workload``), and both runs are held to 17.2.
This run took the grower further on branch ``throughput``, which is not merged, because the top of run T18 is laid out from the frozen RTL and a grower change needs a new layout from synthesis.
The branch was never merged, and its commits were lost with the checkout that held them at the end of that session, so this record keeps its changes and figures only.

Changes
-------

The branch's commits, oldest first:

* 514c94f takes the second round of run B10 again (commit 0d65edc) with two waiting probe chunks instead of three.
  Its flops are paid for by feeding the fault-to-detector words straight from the SRAM outputs into the row lookup and the check queue, and a column's reliability byte straight into its entry, so both word registers and a pipeline stage go, and by taking the rows whose claim bits are in flight from the lookup's two row registers instead of a requested flag a row.
* 6bfb041 looks a detector-to-fault word that arrives at an empty word queue up straight from the SRAM output.
* 87b9b3c moves compaction from one claimed row straight to the next, lets the seed search pass words without a flipped detector by a flag a word that the syndrome register loads, and counts new columns after the allocation register.
* 7524c50 lets the first search check a second detector a cycle when it is in the same syndrome word, and starts the enumerator's next source once the last one's own work is done.
* 289c98e reads the seed's detector-to-fault word in the cycle before the cluster starts.
* 204c416 drives the fault-to-detector SRAM's address and enable in the cycle of the grant.

Figures
-------

Every figure is from the bench runs of the sign-off configuration and from ``make synth-top`` and ``make timing-unplaced-top`` at two threads.

==============================================  =============  =============
figure                                          690e511        204c416
==============================================  =============  =============
``test=workload``, clusters per 1,000 cycles    12.52          15.61
``test=lattice_workload``                       10.63          15.93
``test=skewed``                                 4.6            6.7
``top_revised`` workload case                   12.95          16.02
synthesized cells                               54,506         57,380
flops                                           14,382         14,311
setup slack at SS before placement              +141.7 ps      +135.4 ps
==============================================  =============  =============

At 204c416 every bench run of the sign-off configuration passes except the two workload runs, which fail their limit::

   BENCH FAIL cycle 19178: 15.61 clusters per 1,000 cycles, under the limit of 17.2
   BENCH FAIL cycle 44946: 15.93 clusters per 1,000 cycles, under the limit of 17.2

``make revised-cases`` passes every case but the workload case, and ``make review-cases``, ``make merge-proof`` and ``make eco-bench-top`` pass.
Placement, scan stitch, coverage and the mutant draw were not run on the branch, and the fault-to-detector SRAM's input pins, now driven from the grower's logic, have +285.4 ps before placement but no placed timing.
The section Revised grower of ``doc/microarchitecture.rst`` describes the RTL of main, not that of the branch.

Where the cycles go
-------------------

Traces of the grower's phase register at 204c416:

* A full cluster takes about 64 cycles (80 at 690e511), of which the search is 57.6.
  Each search makes 45 fault-to-detector column reads, 45 row lookups and about 50 four-fault lookup chunks, each at one a cycle, and about 12 cycles of hop latency at its start and end.
  17.2 needs about 58 cycles a cluster, with the 10 cycles between windows.
  Getting there needs two column reads a cycle, six row lanes and a wider column lookup together, which B10 estimated at 3,000 to 4,000 cells, beyond the size bar.
* A lattice cluster takes about 63 cycles (94 at 690e511).
  222 of the 236 clusters take 51.6 cycles on average, and the other 14 take 3,014 of the 14,813 cycles, 215 each (four claim a probe generation and ten overflow into enumeration).
  The probe, enumeration and build phases still check one detector a cycle, and a paired check there would need two row-list inserts a cycle.

Tried and left out:

* The detector-to-fault read in the cycle of its grant gave 15.82 and 16.55, with -26.9 ps before placement on the path from the expansion choice to the SRAM address.
* Closing a cluster in the cycle in which the search settles gave +0.02, a third waiting probe chunk +0.03 for 63 flops, and a seventh check-queue word and preferring classified rows for expansion nothing measurable.

Both workloads stay under 17.2 on the branch, so the limit is missed by the frozen RTL and by three attempts on the grower (B10's two rounds and this run).
