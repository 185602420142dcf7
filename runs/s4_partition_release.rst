S4: partition rebuilt on an empty build folder and judged with the release bars
===============================================================================

The build folder of runs P3 and S3 was lost with its machine, so the partition was built again from the committed scripts on an empty build folder.
``make THREADS=6 gds-part views-part`` ran every stage, and two sign-off runs judged the result: ``signoff run signoff/osd_part.toml -j 4`` and ``signoff run signoff/osd_part.toml --release -j 2``.
The partition's RTL, constraints and flow scripts are those of commit f06d635, and the runs were made at commit 1eda981.

Both runs end in ``SIGNOFF PASS osd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
Every figure is the same as in run S3, so the recorded figures (``runs/signoff.csv``) stand::

    setup_slack_ns=0.00995 hold_slack_ns=0.008511 timed_endpoints=21051 cell_area_um2=3386.6
    wire_length_um=1.386e+05 power_mw=17.866 die_area_um2=7039.5 synth_cells=17838

The detailed route took a different path to the same end (violations 8,703, 1,389, 946, 37, 4, 4, 0 by iteration, where run P3 had 8,703, 1,389, 946, 37, 4, 0), and took 6,273 s at 6 threads on a shared host against 3,131 s in run P3.
The extracted timing, the IR drop and the router's figures did not change.

=====================  ==========  ========
stage                  run P3      this run
=====================  ==========  ========
setup slack, func SS   +9.95 ps    +9.95 ps
hold slack, func FF    +8.51 ps    +8.51 ps
cells                  22,338      22,338
detailed route         3,131 s     6,273 s
=====================  ==========  ========

The release run's slowest checks were DRC (2,235 s) and mutants (2,318 s) at two jobs.
No fault of the project's own is listed, so ``faults`` had nothing to judge.
