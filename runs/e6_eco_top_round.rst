E6: the ECO top's timing round on the frozen top of run T12
===========================================================

The ECO top is the frozen top, now that of run T12 with its supply straps over the label SRAM and its slew repairs, timed with the ECO partition's views in all eight instances after one round of ``flow/top/timing_eco.tcl`` with ``KEEP_PLACES=1 SECOND_ROUND=1``.
As in run E5, no frozen cell moves and only threshold swaps and new buffers repair it.
The round now also gives the cells on the 200 worst failing paths their SLVT twins, which keeps their footprint. The shift-mode slew repair is left to the frozen top, since it may resize cells.

The round
---------

::

   worst slack max -136.15     worst slack min 2.48     tns max -275.55      (ECO views, before)
   useful skew: 1 cells clocked later
   [INFO RSZ-0040] Inserted 14 buffers.
   [INFO RSZ-0051] Resized 78 instances: 4 up, 1 up match, 0 down, 73 VT
   timing eco: 4 resized cells back to their frozen width
   timing eco: 70 cells on failing paths take their SLVT twins
   [INFO RSZ-0032] Inserted 38 hold buffers.
   worst slack max -96.14      worst slack min 10.00    tns max -131.08      (after)

The cell clocked later is ``u_grower.u_syndrome.word_syndrome[12]``, the frozen top's second failing endpoint.
Unlike the frozen top's round, this one starts from routed parasitics for every net, so the swaps reached the worst path (``d2f_faults`` to ``column_allocating``).
Legalization moved 55 cells by at most 3.0 um, 464 nets were routed again, none of the new nets longer than 40 um lies mostly below M6, and the route went 2,528, 140, 97, 15, 15 and 0 violations in one attempt (1,727 s at 12 threads; the round itself 200 s at 12 threads, run E5's at 8).

Result
------

``6_final`` read::

   worst slack max -100.56
   worst slack min 7.57
   tns max -184.51

=================================  ==========================  ==========================
item (flow)                        ECO top, run E5             ECO top, this run
=================================  ==========================  ==========================
setup, SS                          -108.2 ps                   -100.6 ps
setup TNS, SS                      -0.2 ns                     -0.2 ns
hold, FF                           +7.6 ps                     +7.6 ps
=================================  ==========================  ==========================

Besides ``column_allocating`` (-100.6 ps, now from ``d2f_faults[12]``), four ``scan_out`` ports miss their output budget in func mode in the flow's report, by 42.8, 20.8, 18.0 and 2.4 ps (``u_part_w1/scan_out[15]`` to ``scan_out[47]`` the worst; run E5: five ports, up to 45.3 ps), and five by up to 44.1 ps in sign-off's.

Flat timing reads the ECO partitions' netlists and extracted parasitics instead of their timing views, and with them only ``scan_out[47]`` misses, by 10.1 ps. It is the second failing endpoint of ``make flat-timing-eco``, which run E5 had left untraced.

Sign-off
--------

``make eco-top-gds`` streamed the GDS, and ``signoff run signoff/osd_top_eco.toml -j 10 --record`` (40 minutes, levels read from the ECO partition's run S7) ended::

   SIGNOFF OPEN osd_top_eco (not signed off): 27 passed; open: size, slack, goals

=============  ========  ==========================================================================================
check          result    figure or cause
=============  ========  ==========================================================================================
frozen         pass      ports, pins, pin order, outline and placement: 0 changes against the frozen top of run T12
levels         pass      the ECO partition's run S7 says PASS
slack          open      setup -100.6 ps at SS on 1 of 31,188 endpoints (``column_allocating``), and output setup
                         -44.1 ps at SS on 5 ``scan_out`` ports; TT (+163.2 ps) and FF (+225.6 ps) pass; hold passes
                         in func and shift at every corner (+7.6 ps at FF)
electrical     pass      no pin over its slew limit (worst 0.318 ns against 0.32; run E5: 9 pins up to 0.359 ns)
ir             pass      VDD 1.85% at ``u_part_w1``'s supply pins, VSS 1.82% (run E5: 3.40% on VDD at the label SRAM)
size, goals    open      as the frozen top
drc, lvs       pass
routing        pass
mutants        pass      28 of 30 and 19 of 20
=============  ========  ==========================================================================================

Rtl, equivalence, bench (the tie-heavy case among them), coverage, gate-level runs, structure, crossings, power (232.8 mW), parasitics, clocks, placement, grid, macros, corners, sdc, constrained and exceptions passed as well, and the figures are in ``runs/signoff.csv``.

Own checks
----------

* ``make flat-timing-eco`` (the ECO partition of run E3 in all eight places): setup -100.6 ps at SS on ``column_allocating`` and -10.1 ps on ``scan_out[47]``; +182.9 ps at FF. Hold passes in func and shift at SS and FF (+7.6 ps at FF). Across the boundary setup has at least +439.4 ps, hold into the partitions +23.5 ps and out of them +11.7 ps.
* ``make handoff-top-eco``: 13 files in ``build/handoff/osd_top_eco`` from this run.

Not checked and open
--------------------

* Setup at SS misses on ``column_allocating`` and, in func mode, on the ``scan_out`` ports that the ECO partitions' views make slower than their netlists do.
* The ECO top's round does not repair slew in shift mode; its nets pass because the frozen top's do.
