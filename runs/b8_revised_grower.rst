B8: the revised grower, built
=============================

The top now grows clusters by the revised rule (interface specification, section Growth rule of the revised grower).
We built a fourth grower after the three attempts of run B5, aiming at the rule first, then the size bar and 900 MHz, and took what throughput was left.
It meets the rule, the size bar and timing before placement, and misses the throughput goal by half.

========================================  ====================  =========================================
figure                                    frozen grower         revised grower (9f62306)
                                          (T14, 59e6bff)
========================================  ====================  =========================================
bench runs of ``design.json``             12 of 12, frozen      12 of 12, revised rule
                                          rule
``top_revised`` cases                     fail                  14 of 14
review runs (``make review-cases``)       2 of 5 windows        5 of 5 windows
``clusters_per_kcycle``                   17.2                  12.1 (``top_revised/workload`` 12.4)
``skewed_clusters_per_kcycle``            5.1                   4.5
top cells, synthesized                    72,756                50,207
without buffers and ties                  67,553 (sign-off)     46,995 (count of the netlist)
worst setup slack, unplaced, SS           \-                    +186.3 ps
========================================  ====================  =========================================

How it grows
------------

The first search claims flipped detectors as it finds them and expands rows before their claim bits come back.
While both lists hold the cluster, no generation can pass ``ROWS``, so these claims are the rule's whole generations.
A cluster whose lists overflow, or that expanded a detector of an earlier cluster, takes its claim bits back and starts again from its seed by generations, with an enumeration that checks every detector within ``R`` of each source once the lists are full.
A probe saves the list counts and layer flags and takes a refused generation back with them.
The row list tells the cluster's own claims from earlier ones, so no label is compared, and a window of 1,024 clusters is exact whatever the labels.

The directed cases that the frozen grower fails all pass:

* ``bulk_lattice``: an 8 x 8 x 16 lattice, one bulk error at ``R`` = 2 (12 x 11, cut short, corrected) and two errors in line at ``R`` = 1 (13 x 12 after a probe, both corrected). The frozen grower leaves the first oversized (38 x 57).
* ``chain_ends``: chains of eight detectors from 0, 512 and 1016, errors on the three faults from b+2 to b+5, one 8 x 7 cluster each with exactly those corrections.
* ``label_wrap``: windows of 701 and 1,024 clusters in which a cluster reaches a detector of the cluster 256 or 512 before it. The frozen grower's equal 8-bit label takes it for its own and counts no touching cluster (``touching 0/1``).

``random_systems`` gives 40 small random systems, half with tables that disagree, three windows each at a random reach (266 clusters, 6 cut short, 5 touching).
It found one fault: a restart takes claim bits back, and the seed search had already passed words that those claims had emptied, so two later seeds were lost (``valid 5/6`` in a window).
A restart now sends the seed search back to its seed's word and drops the words read before (commit 9f62306).
The same generator with 28 other seeds (7 to 34, 120 windows each, not kept) passes on that commit.

The top cases were generated against the frozen rule. Their inputs are kept, their expect files now hold the revised rule's results, and clusters that only the revised rule solves had tied reliabilities in four cases, which a second generator now breaks without touching the cases' own draws.
``hold_fill`` first stopped on its 3,000-cycle limit, because a grown cluster waited for the dispatch buffer before its window could end; a grown cluster now counts at once and waits in the lists.

What limits it
--------------

The size bar set the lookup ports.
With two fault-to-detector reads a cycle (six row lookup lanes), two claim-bit ports and reliability pickers of their own, the top was 57,333 cells without buffers and ties for 11.1 clusters per 1,000 cycles (commit b9ce284).
One read a cycle cost 4% of the rate (10.7), and with the other ports shared and the claim bits written during the first search the top came to 46,995 cells and 12.1.

A full 32 x 45 patch needs 45 fault-to-detector reads, so at one a cycle its search alone is longer than the 41-cycle period.
In a simulation with phase printouts (not kept), a patch of ``test=workload`` searched for 65 cycles with 34 detector-to-fault and 45 fault-to-detector reads, probed for 8 and handed off in 3.
Two reads a cycle need the six-lane row list back, about 6,000 cells, which the size bar does not leave.

Timing before placement (``make timing-unplaced-top``, repair_design inserted 2,535 buffers):

    worst slack max 186.29
    Startpoint: u_grower.layer_limit$_SDFF_PN0_
    Endpoint: d2f_read_enable[2]$_SDFF_PN0_
    873.415   data arrival time

The path is the choice of the row to expand, under the build phase's flag, and the detector-to-fault read enable of its bank.
Unplaced timing has no wires, and a distance-one flag without its register would give 2.4% more rate for 112 ps of this margin, which we left registered.

Synthesis by unit (each unit kept as a module, 53,406 cells, against 50,207 flat):

=====================  ======  =====  =======
unit                   cells   flops  buffers
=====================  ======  =====  =======
row list               14,872  2,239  1,161
column list            10,109  1,111  443
syndrome register      4,701   2,143  333
grower control         4,527   1,030  235
dispatch buffer        4,445   2,496  244
label unit             424     134    19
spine stages (16)      9,744   4,240  \-
collector              2,016   500    110
ingress                1,624   441    338
dispatcher             700     155    155
=====================  ======  =====  =======

Other checks run on commit 9f62306: ``make reset-sim`` passes 4 of 4 runs (both levels, RTL and synthesized netlists, the partition synthesized with ``make synth-part``), ``make eco-bench-top`` passes the tie-heavy case with the patched partition, ``make test-eco-bench-top`` still sees the unpatched partition fail it, and the model's self-test passes on every case file.

Merged with the port mends
--------------------------

The grower was merged with the port and reset mends of run B7, and the label unit went with it.
The built grower wrote a label beside each claim and never read it, and synthesis had already removed the label SRAM with no output depending on it, so the label unit, its wrapper and its macro model are gone, and the top has nine SRAMs.
The top cases were generated again, with the expectations of the revised rule for the mends' cases too.

==========================================  ==========================================
check on the merged RTL                     result
==========================================  ==========================================
bench runs of ``design.json``               12 of 12, 12.1 and 4.5 clusters per 1,000
                                            cycles
``make revised-cases``                      16 of 16
``make review-cases``                       the four review cases pass,
                                            ``reset_edge_first`` fails (listed)
ECO top bench (tie-heavy case)              12 of 12
synthesized cells                           50,158 (47,007 without buffers and ties),
                                            13,747 flip-flops, 9 SRAMs
coverage                                    99.6% of lines, 98.9% of branches
mutants                                     25 of 30 (fails 85%), 15 of 20 control
==========================================  ==========================================

Four of the five mutants that survive sit in the partitions' slot loading, in the slot SRAMs' path that loads a cluster which arrived while the array was busy.
With every submatrix SRAM of every partition disabled, all twelve top runs and a window of 512 small clusters still pass, so no top run takes that path at this growth rate, while the frozen grower's faster bursts did.
The partition's own bench covers the path, and the top's score stands in ``signoff/pending``.

A reviewer with no part in the grower read the requirements, the plan and the interface specification and reported eight findings (the design review, rows 38 to 45).
Two of them, a probe whose layer-3 faults would fill the column list and a known word with tables that disagree, describe what the plan's text allowed, and the new directed cases ``square_probe`` and ``known_word`` show that the RTL follows the model there.
The plan now states the probe's reads, the restart after an earlier cluster's detector and the 47-cycle floor of a full patch.

What was not run
----------------

A bench run on the synthesized top: Verilator had compiled 7 of 267 files of the netlist bench after 22 minutes at two threads, and we stopped it.

Sign-off's size check, which needs the layout, so 47,007 is our own count of buffers and ties in the netlist.
Sign-off's gate-level simulation, equivalence and every layout stage of the revised top.
The plan's review of the built schedule, which differs from the reviewed one.
