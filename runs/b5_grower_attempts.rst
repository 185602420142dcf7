B5: three attempts at the grower revision
=========================================

The grower revision (plan, section Grower revision) was built twice after the plan's two reviews, and each build was measured against the frozen grower.
Both builds are kept on branches of this repository and not merged: ``rework`` at b7b8f3e (second attempt) and ``rework2`` at 97bb74f (third attempt).
The frozen grower stays in the design. The shared spine stages were merged (fae801a) and taken out again (eb463d4), because the top's mutant draw with them caught 24 of 30 and the bench needs tests for their survivors first; they stay on branch ``rework``.

==========================  ===================  =======================  ==========================
figure                      first: frozen        second: wavefront        third: search by levels
                            grower (B1, T1)      (b7b8f3e)                (97bb74f)
==========================  ===================  =======================  ==========================
review cases 1 and 2        fail                 pass                     pass
top bench runs              12 of 12             12 of 12                 11 of 12 (``hold_fill``)
``clusters_per_kcycle``     17.2                 24.0                     2.2
``skewed_clusters_...``     5.1                  8.7                      0.9
top cells, synthesized      72,444               87,607                   51,605 (48,401 without
                                                                          buffers and ties)
worst slack, unplaced, SS   met                  about -2.5 ns            +211 ps after
                                                                          repair_design
==========================  ===================  =======================  ==========================

Second attempt
--------------

The wavefront search of the plan: claims as found, a claim list with a replay at the 33rd claim, a lookup lane of 6 fault ports with an 8-entry insert queue that the lookups see, known words, a probe that can be refused, and a claims-only sweep once the lists overflow.
Every bench run passes against the model, and the workload reaches 24.0.
Its single-cycle stages bought the rate: the lane's hold mux, the 45-entry compare (about 1.4 ns alone at SS), the direct insert and the direct fault-to-detector read sit in one cycle, and the row lookup on the SRAM output feeds the next reads in the same cycle.
Retiming them cost 2 to 3 clusters per 1,000 cycles in the designer's trials.
By unit it is 23,020 cells of row list, 21,124 of grower control, 12,798 of column list and 12,724 of syndrome register, about twice the plan's count, and a stress case with tables that disagree counts one touching cluster too few.

Third attempt
-------------

The search follows the model's rule level by level, from scratch at each generation and probe, with one fault lookup and one detector lookup a cycle, each compare registered.
The search state moved into two more 1,024-bit planes of the syndrome register, so the label SRAM and the sweep went.
Timing is met with 211 ps to spare (unplaced, after repair_design), and the top is 401 cells over the size check's 48,000, mostly the syndrome register's 4,131 flops.
A full patch takes several passes of about 190 fault and 110 detector lookups each, so the workload falls to 2.2 clusters per 1,000 cycles, and ``test=hold_fill`` stops on its 3,000-cycle limit.

What limits the goal
--------------------

A full 32 x 45 cluster needs about 120 fault entries looked up and 45 fault-to-detector reads on two banks.
Within 41 cycles that takes several lookups a cycle into 45 entries, each a compare of about 1.4 ns at SS with its reduction, and the lists, their ports and the search state exceed the size bar once they are pipelined.
We found no design in three attempts that meets the throughput goal, 900 MHz and the size bar together.
The throughput goal and the top's size stay in the pending list with the best figure of each: 17.2 clusters per 1,000 cycles within timing (frozen grower, which also misses the size bar at 72,444 cells), and 48,401 cells within timing (third attempt, which misses the throughput goal).

What was not run
----------------

Mutants, coverage, gate-level simulation, equivalence and layout of the second and third attempts.
The figures of both come from their designers' runs in the build folders of those branches, not from sign-off.
