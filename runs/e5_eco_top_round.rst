E5: the ECO top's timing round on the frozen top of run T11
===========================================================

The ECO top is the frozen top, now that of run T11, timed with the ECO partition's views in all eight instances, after one round of ``flow/top/timing_eco.tcl`` with ``KEEP_PLACES=1``.
Its round starts from extracted routes as the frozen top's second round does, so it runs with ``SECOND_ROUND=1`` as well: partition clock pins with slow edges get a buffer, and failing endpoints with room get later clocks.
No frozen cell moves, and only threshold swaps and new buffers repair it, as in run E4.

The round
---------

::

   worst slack max -135.17     worst slack min 2.42     tns max -278.37      (ECO views, before)
   useful skew: 0 cells clocked later
   [INFO RSZ-0040] Inserted 18 buffers.
   [INFO RSZ-0051] Resized 73 instances: 3 up, 1 up match, 0 down, 69 VT
   timing eco: 3 resized cells back to their frozen width
   [INFO RSZ-0032] Inserted 44 hold buffers.
   worst slack max -108.02     worst slack min 10.00    tns max -144.95      (after)

Every partition clock pin already had a sharp edge from run T11, so none was buffered.
No failing endpoint could take a later clock: ``column_allocating`` launches into failing paths itself, and the other misses are output ports.
Legalization moved 64 cells by at most 3.0 um, 335 nets were routed again, none of the new nets longer than 40 um lies mostly below M6, and the route went 1,179, 92, 43, 6, 6 and 0 violations in one attempt (1,610 s at 12 threads).

Result
------

``6_final`` read::

   worst slack max -108.22
   worst slack min 7.60
   tns max -205.15

=================================  ==========================  ==========================
item (flow)                        ECO top, run E4             ECO top, this run
=================================  ==========================  ==========================
setup, SS                          -107.3 ps                   -108.2 ps
setup TNS, SS                      -0.6 ns                     -0.2 ns
hold, FF                           +3.4 ps                     +7.6 ps
partition clock pins (slew, SS)    up to 288 ps                23.8 to 25.4 ps
design area                        87,677 um2, 79%             87,691 um2, 79%
=================================  ==========================  ==========================

Besides ``column_allocating`` (-108.2 ps), five ``scan_out`` ports miss their output budget in func mode, by up to 45.3 ps (``u_part_w1/scan_out[15]`` to ``scan_out[47]``; run E4: 29.2 ps on five other ports).
They are fed by the ECO partitions' scan outputs, whose clock-to-output arcs are slower than the frozen partition's, and the round's threshold swaps and buffers on the top's part of these paths did not close them.
Which ports miss moved with the partition clock pins' new arrivals, and the paths were not traced further.

Sign-off
--------

``make eco-top-gds`` streamed the GDS, and ``signoff run signoff/osd_top_eco.toml -j 8 --record`` (39 minutes, levels read from the ECO partition's run S7) ended::

   SIGNOFF OPEN osd_top_eco (not signed off): 25 passed; open: size, ir, slack, electrical, goals

=============  ========  ==========================================================================================
check          result    figure or cause
=============  ========  ==========================================================================================
frozen         pass      ports, pins, pin order, outline and placement: 0 changes against the frozen top of run T11
levels         pass      the ECO partition's run S7 says PASS
slack          open      setup -108.2 ps at SS on 1 of 31,188 endpoints (``column_allocating``), and output setup
                         -45.3 ps at SS on 5 ``scan_out`` ports; TT and FF pass; hold passes in func and shift at
                         every corner (+7.6 ps at FF)
electrical     open      slew up to 0.359 ns against 0.32 on 9 pins at SS and 2 at TT and FF, as the frozen top
ir             open      VDD 3.40% at the label SRAM, as the frozen top
size, goals    open      as the frozen top
rtl, equiv     pass
drc, lvs       pass
mutants        pass      28 of 30 and 19 of 20
=============  ========  ==========================================================================================

Bench (the tie-heavy case among them), coverage, gate-level runs, routing, structure, crossings, power, parasitics, clocks, placement, grid, macros, corners, sdc, constrained and exceptions passed as well, and the figures are in ``runs/signoff.csv``.

Own checks
----------

* ``make flat-timing-eco`` (the ECO partition of run E3 in all eight places): setup -108.2 ps at SS on ``column_allocating`` and one more endpoint by 10.3 ps, which was not traced; +182.7 ps at FF. Hold passes in func and shift at SS and FF (+7.6 ps at FF), so run E4's hold miss inside ``u_part_w2`` (-1.9 ps) is gone. Across the boundary setup has at least +437.0 ps, hold into the partitions +23.0 ps (run E4: +2.7 ps) and out of them +13.5 ps.
* ``make handoff-top-eco``: 13 files in ``build/handoff/osd_top_eco`` from this run.

Not checked and open
--------------------

* Setup at SS still misses on ``column_allocating``, as in the frozen top, and on five ``scan_out`` ports in func mode.
* The slew misses are those of the frozen top, on nets that the round repairs only in func mode, where ``scan_en`` is a constant.
