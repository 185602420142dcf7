S12: the partition built and signed off on a third machine
==========================================================

The build folder was lost with the machine of run T15, so the partition was built from its RTL again at commit e9f7d04 with ``make THREADS=6 gds-part views-part``, whose partition RTL, constraints and flow are those of run P3.
Its detailed route took the path of runs S4 and S10 (violations 8,703, 1,389, 946, 37, 4, 4 and 0 by iteration, 3,984 s at 6 threads beside the top's synthesis and other runs).
``signoff run signoff/osd_part.toml -j 3`` then judged it in 1,098 s, beside the top's detailed route::

   SIGNOFF PASS osd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv`` and passes on all 16 of them (17,838 synthesized cells, 3,386.6 um² of cells, 17.866 mW, solve 69 cycles, back to back 79.3).
Sign-off reads setup +9.95 ps at SS and hold +8.51 ps at FF, and static IR drop 0.58%, as in runs S3 and S10.
This database and its views are those of the top's run T16 and of the ECO partition's rebuild.
