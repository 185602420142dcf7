S13: the ECO partition rebuilt and signed off on a third machine
================================================================

On the partition of run S12, ``make THREADS=6 eco-part eco-views eco-gds`` rebuilt the ECO partition at commit e9f7d04, with the patch, stages and settings of run S11.
It ran beside the top's run T16 (the detailed route took 3,849 s at 6 threads, against 2,627 s in run S11 alone).
The change report is the same as before (6,479 cells added, 3,143 removed), and the flow's final report gives +4.84 ps of setup at SS and +8.13 ps of hold at FF.

``signoff run signoff/osd_part_eco.toml -j 3`` judged it with the configuration's ``except`` list of run S11::

   PASS  frozen       6 of 6 items passed, 113 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS osd_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

All 16 recorded figures are equal to those of ``runs/signoff.csv`` (20,814 synthesized cells, 3,794.5 um² of cells, 18.345 mW), and sign-off reads setup +4.62 ps at SS and hold +8.13 ps at FF, as in runs E3 and S11.
