E10: the ECO top on run T18
===========================

Run E10 is the ECO top's round (``make THREADS=6 eco-top``) on the frozen top of run T18 after its scan-enable stage, with the ECO partition of run E3 in all eight places.
The round, its route, the threshold swaps and the final stage ran as in run E9, and the new change report (``eco_changes.rpt``) lists what moved against the frozen top.

Round
-----

With the ECO partition's views, the frozen top fails setup on three ``scan_out`` ports, whose paths start at the ECO partition's slower clock-to-``scan_out`` arcs::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -23.444 |    -1014.5 |      -41.3 |      3 | scan_out[47]
   timing eco: 2 frozen cells resized
   timing eco: 38 cells on failing paths take their SLVT twins
   [INFO RSZ-0046] Found 72 endpoints with hold violations.

=========================================  ==========================
stage                                      figure
=========================================  ==========================
round, setup before and after, estimated   -23.44 / +10.17 ps
round, hold after, estimated               +10.00 ps
route, violations by iteration             494, 20, 10, 0 (2,301 s)
threshold swaps, slow pins                 18 drivers take SLVT
after the swaps, extracted                 +10.71 ps, hold +6.72 ps
final cells, SLVT                          70,814, 14.3%
=========================================  ==========================

The change report against the frozen top gives 72 hold buffers added, no cell removed, 62 cells resized (threshold twins, and two placement buffers sized up) and two cells moved::

   moved:
     place13772 83916 269190 83376 268920
     place13806 184464 287550 184356 287550

Both are on ``scan_out`` paths, and neither moved more than 0.54 um.
``scripts/eco_frozen_names.py --level osd_top`` prints them as the new except list of ``signoff/osd_top_eco.toml``, in place of run E8's six buffers.

Sign-off
--------

``signoff run signoff/osd_top_eco.toml -j 10 --record``::

   SIGNOFF FAIL osd_top_eco (not signed off): 22 passed; failed: coverage, gatesim, record; open: bench, mutants, size, power, ir, goals; not applicable: antenna, rebuilt, faults

==========================  ============================  ============================
figure                      run E9 (on T16)               run E10 (on T18)
==========================  ============================  ============================
setup at SS                 +4.29 ps                      +11.9 ps
hold at FF                  +9.89 ps                      +6.72 ps
frozen                      fails (E8's except list)      passes
electrical                  passes                        passes
rtl                         fails (merged register)       passes
==========================  ============================  ============================

* ``coverage``, ``gatesim`` and ``record`` failed for want of pending rows: coverage and gate simulation stop on the workload limits, as on the frozen top, and the record row had nothing left to cover once the run wrote E10's figures into ``runs/signoff.csv``.
  The pending list now carries ``osd_top_eco:coverage`` and the two gate-simulation rows, and no longer the record row.
* ``rtl`` passes, so the ``tool:`` row ``osd_top_eco:rtl`` is removed.
* ``power`` and ``ir`` stop on the failing workload run, as on the frozen top.

With the new pending list, ``signoff run signoff/osd_top_eco.toml --only coverage,gatesim,rtl`` gives coverage and gatesim as open and rtl as passed, and a whole run at commit de62dcc, whose record check compares with the recorded figures, gives::

   SIGNOFF OPEN osd_top_eco (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, size, power, ir, goals; not applicable: antenna, rebuilt, faults

With the release bars (run S15, ``signoff run signoff/osd_top_eco.toml --release``), which allow nothing open, the open items fail and every other check passes::

   SIGNOFF FAIL osd_top_eco (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, size, power, ir, goals; not applicable: antenna, rebuilt, faults

Flat timing
-----------

``make flat-timing-eco`` (run F8) passes in both modes at SS and FF: setup +10.7 ps at SS, hold +6.7 ps at FF, across the boundary setup at least +449.9 ps, hold into the partitions +23.0 ps and out of them +12.0 ps.
