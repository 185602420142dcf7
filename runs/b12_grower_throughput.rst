B12: grower throughput restored to both workload limits
========================================================

The RTL frozen at commit 690e511 grows 12.52 clusters per 1,000 cycles on full clusters (``test=workload``) and 10.63 on single errors in a lattice (``test=lattice_workload``), and both runs are held to 17.2.
Three attempts had missed that limit (the two rounds of run B10 and run B11).
This run is the fourth, and its RTL passes both runs: 18.44 and 17.43.
Every figure below is from the top bench at the sign-off period, from the flow's synthesis and unplaced timing scripts (as ``make synth-top`` and ``make timing-unplaced-top`` run them), and from three trial placements (``make place-top`` at eight and ten threads) in a build folder of their own.

Where the cycles went
---------------------

Cycle traces of the grower's phase register and of its table reads at 690e511 showed three limits:

* A full 32 x 45 cluster took about 70 cycles of search and 76 in all. Its 45 fault-to-detector reads ran one a cycle, and the column lookup, four faults a cycle, was nearly as busy. In the last third, probe words of rows at the reach waited at the head of the word queue for the probe's fault buffer, and the search's own words queued behind them.
* A lattice cluster took about 70 cycles when it fitted, of which about 20 were the probe's tail: chunks entered the fault buffer every other cycle, a chunk waited a cycle in the buffer before its first read, and the checks ran one a cycle.
* Every hop from a row to the rows behind it cost about ten cycles through registered table reads, registered words, the classification lookup and the registered distance flags, and every phase end cost two quiet cycles and three more to close, copy and start.

Changes
-------

In the order of landing, with the figures of each step (full clusters / lattice):

.. list-table::
   :header-rows: 1

   * - change
     - figures
   * - RTL of commit 690e511
     - 12.52 / 10.63
   * - fault-to-detector read issued in the cycle of its grant, word straight into the row list
     - 13.3 / 11.5
   * - seed freshness taken in any phase, close and copy in one cycle
     - 14.6 / 12.6
   * - six column lookup lanes; a probe expansion waits while columns are read and probe work is queued
     - 15.1 / 13.0
   * - two fault-to-detector reads a cycle, one a bank, with six row lookup lanes; reliability reads on their own banks from a pending flag a column
     - 17.1 / 14.0
   * - word queue of two words, pair lane for the first search's probe checks, compaction past unclaimed rows, distance one set as a row is written
     - 17.4 / 14.6
   * - second classification a cycle on a second lookup port of the syndrome register; probe expansion before classification
     - 18.6 / 14.9
   * - one quiet cycle per phase end; the seed's word read as the cluster starts
     - 19.2 / 15.4
   * - probe reads from the oldest chunk, the lookup's output when both chunks are empty
     - 19.2 / 18.0
   * - detector-to-fault read registered again and its words looked up from the queue (trial placement T19, below), check queue of 5 words, 6 recent checks
     - 17.2 / 16.2
   * - close at the settle of a first search with a complete probe; an empty check queue checks an arriving word's first detector at once
     - 17.6 / 16.9
   * - a row that a layer-1 column adds is expanded and classified from the allocation stage
     - 18.5 / 17.3
   * - detector-to-fault read in the cycle of its choice from registered or allocation-stage detectors, the claimed and distance-one rows chosen a cycle ahead; reliability read registered (trial placement T20, below)
     - 18.5 / 17.5
   * - the written row's layer taken from the lookup stage, the read's detector chosen by the registered offers, the direct check left out
     - 18.5 / 17.2
   * - a probe expansion waits only while columns are read and a probe word is queued or in flight
     - 18.44 / 17.43

The last row is the RTL of this run.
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

Run T20 placed the RTL of commit 832d6e0, whose read took the row that the allocation stage writes, and its layer from a 45-to-1 choice of the column's flag, straight to the SRAM address.
``3_2_place`` ended at -165.3 ps on 330 endpoints, with -156.5 ps on that address path, of which about 250 ps is wire between the grower and the SRAMs, and -84.7 ps from the fault-to-detector SRAM output through the direct check into the check queue.
The row's layer now comes from the lookup stage, a register chooses the read's detector among the registered offers, and the direct check is left out, at 0.2 clusters per 1,000 cycles on the lattice.

Run T21 placed the RTL of this run.
Its repair at placement ends with every endpoint met::

   final |       6 |     355 |       20 |      3 |    32 |    +0.0% |    0.006 |   -24500.0 |        0.0 |      0 | u_grower.u_columns.allocate_total\[1\]$_DFF_P_/D

and the legalized database reports, with ideal clocks::

   slack    depth  startpoint                                         endpoint
   -8.2     20     u_f2d_0.u_macro/rd_out[12]                         u_grower.check_slots[131]$_DFFE_PP_/D
   -2.1     26     u_grower.chunk[1]$_SDFFE_PP0P_/QN                  u_grower.u_columns.allocate_total[1]$_DFF_P_/D
   -0.6     19     u_grower.fast$_SDFFE_PN0P_/QN                      u_d2f_0.u_macro/addr_in[6]
   0.9      25     u_grower.u_columns.f2d_pending[2]$_SDFF_PP0_/QN    u_f2d_1.u_macro/addr_in[0]

Hold is +12.2 ps.
Run T18 went from +21.4 ps at placement to +15.9 ps after its timing rounds, and this top starts 30 ps lower, so its timing closure is the risk of its layout.
A layout of the top from the RTL of commit 3975c42 (run T22, ``make gds-top`` at eight threads in the project's build folder) reproduced T21's placement and ended its clock tree stage with propagated clocks at::

   slack    depth  startpoint                                         endpoint
   -106.3   37     u_grower.retract$_SDFFE_PN0P_/QN                   u_grower.u_buffer.u_store_gate.u_icg_copy219/ENA
   -76.4    39     u_grower.u_rows.allocate_new[0]$_DFF_P_/QN         u_grower.u_rows.g_row[17].u_row_gate.u_icg_copy9/ENA
   -50.7    11     out_ready                                          u_collector.free$_SDFF_PN1_/D
   -43.8    41     u_grower.queue_head[0]$_SDFFE_PP0P_/QN             u_grower.u_columns.allocate_prefix[16]$_DFF_P_/D
   -36.1    33     u_f2d_0.u_macro/rd_out[12]                         u_grower.check_used[1]$_SDFF_PP0_/D

The first two end at clock-gate enables, which the timing rounds cannot move later: the close in the settling cycle had put the settle logic in front of the dispatch buffer's store gate, and the six-lane row compare stood in front of each row's gate.
Commit 27d7654 stores the buffer a cycle after the copy, while the lists still hold the cluster, and opens every row gate in any cycle that can write a row, whose registers hold their value unless written; the rates stay 18.44 and 17.43.
The other paths are data paths of the kind that the flow's timing rounds closed on run T18 from -53.5 ps.
The layout was begun again from commit 0ef840c (run T23, ten threads), whose placement ended at -157.7 ps from the probe's fault buffer through the word queue's credit to the SRAM address, and -133.1 ps through the lookup's valid to the layer-1 flags, with 107 endpoints failing.
Both paths pass the probe's hold, which only a probe word needs: commit 952cea8 chooses the read's detector by registers alone and takes a claimed row's layer-1 flags without that hold, with the function and the rates unchanged.
No placement of commit 952cea8 was run, and no routed figure of this RTL exists.

Tests
-----

Every run of the sign-off bench passes, and ``signoff run signoff/osd_top.toml --only lock,design,bench,coverage,mutants`` (1,142 s at five cores) gives SIGNOFF PARTIAL with the pending list of this run: coverage 99.9% of lines and 99.7% of branches, and the mutants open.
``signoff run signoff/osd_top_eco.toml --only lock,design,bench`` passes.
``make revised-cases``, ``make review-cases``, ``make eco-bench-top``, ``make merge-proof`` and ``test-merge-proof`` and ``make reset-sim`` pass.
Three further seeds of ten case builders (the workload, lattice, random, touching and skewed cases and eleven revised-rule cases), drawn outside the project and not kept, pass on the bench with the model's results.
On them the lattice workload gives 17.10, 17.6 and 17.9, so one of the three is under 17.2, and the full clusters 18.7, 18.8 and 18.3.

The mutant draw caught 24 of 30 (80.0% against 85%) and 19 of 20 control mutants::

   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)

Two survivors move the allocation stage's classification choice by a cycle, two need a directed probe or enumeration case at ``R`` = 2 (a bit of the recent-check compare, the claim flag of a check result inverted), and the partitions' slot loading and the collector's port reset survived the earlier draws too.
They stand in ``signoff/pending`` under ``osd_top:mutants``.

For the recent-check survivor the top bench gains ``test=probe_sides`` (after ``test=window_order``): 16 windows of a 32 x 32 square lattice at ``R`` = 2, each with four vertical errors and a second error whose end lies on the right side of the first one's probe ring, where two detectors at distance 3 lie one above the other and differ only in bit 5.
The first search's probe must find that end, so each pair grows as one cluster (64 clusters, 32 of them cut short).
The RTL passes it, and the same RTL with the survivor's change made by hand (bit 5 of the second bank's second slot inverted in the recent-check compare) fails it::

   BENCH FAIL cycle 13223: window 1 end beat 010000200000805, expected 010000000001004 (valid 5/4 oversized 1/2 inconsistent 0/0 touching 1/0 status 0/0)

The draw run again with it (``signoff run signoff/osd_top.toml --only lock,design,bench,mutants``, 1,155 s at five cores) catches that survivor in ``test=window_order,then=probe_sides`` and gives 25 of 30 (83.3%) and 19 of 20::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

The claim-flag survivor, made by hand, changes nothing on this case or on ``test=random`` and ``test=review_oversized``. It leaves a candidate unexpanded when a later source of its generation reaches it, and such a candidate is expanded already if it was first found from a source, so a case that separates it needs a candidate first found through the expand queue with a flipped detector behind it that no source reaches. No such case was built.

Figures
-------

==============================================  =============  =============
figure                                          690e511        this run
==============================================  =============  =============
``test=workload``, clusters per 1,000 cycles    12.52          18.44
``test=lattice_workload``                       10.63          17.43
``test=skewed``                                 4.6            6.2
synthesized cells                               54,506         70,602
without buffers and ties                        51,012         65,961
flops                                           14,382         14,339
setup slack at SS before placement              +141.7 ps      -14.36 ps
setup slack at placement, ideal clocks          +21.40 ps      -8.2 ps
==============================================  =============  =============

The count of 690e511 without buffers and ties is sign-off's, and the placement slacks are those of runs T18 and T21. Before placement the RTL of commit 5897445 had +1.69 ps, and that of 27d7654 has -14.36 ps on the reliability read's byte register behind the column choice, a path inside the grower that the placement of run T21 met at +8.9 ps.

The top of this RTL is not laid out yet, so the hand-off tops stay those of runs T18 and E10, from the RTL of commit 690e511.
The throughput goal of 24 stays missed at 18.4.
