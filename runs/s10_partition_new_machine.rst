S10: the partition built again on a new machine
===============================================

The build folder was empty, so ``make THREADS=6 gds-part views-part`` rebuilt the partition from its RTL at commit e51b232, whose partition RTL, constraints and flow are those of run P3.
``signoff run signoff/osd_part.toml -j 4`` then judged it::

   SIGNOFF PASS osd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv`` and passes on all 16 of them (setup +9.95 ps at SS, hold +8.51 ps at FF, 17,838 synthesized cells, 17.9 mW).
The detailed route took the path of run S4 (violations 8,703, 1,389, 946, 37, 4, 4 and 0 by iteration, 3,202 s at 6 threads).

This database is the start of the ECO partition's rebuild (run S11).
