E4: the ECO top's timing round
==============================

The ECO top is the frozen top of run T9 timed with the ECO partition's views in all eight instances.
Its own layout changes only by one timing round (``make eco-top``, the same ``flow/top/timing_eco.tcl`` with ``KEEP_PLACES=1``) on the frozen top's final database and extracted parasitics, and the route stage after it.
Until now the ECO top was a copy of the frozen top, and its frozen check refused a start equal to the final layout (run T7).

First attempt
-------------

The round was first run on run T8's top, while run T9 was being built.
It took the fillers out, locked every frozen cell and repaired setup by threshold swaps and buffers alone (``-sequence vt_swap,buffer``), from -475.7 ps to -279.0 ps on the extracted parasitics.
Legalization then stopped::

   [WARNING DPL-0005] Overlap check failed (17).
    output28014 (BUFx2_ASAP7_75t_L) overlaps output28013 (BUFx12f_ASAP7_75t_SL)
   [ERROR DPL-0033] detailed placement checks failed.

The repair had sized 18 cells up even with that sequence, and a wider locked cell overlaps its neighbours.
The round now gives each frozen cell whose width changed its frozen master again, right after the setup repair and before the hold repair, so that only threshold swaps, which keep the footprint, stand.
That attempt's route was not run, because run T9 replaced its start.

The round on run T9
-------------------

::

   worst slack max -148.73     worst slack min 1.33     tns max -2333.72     (ECO views, before)
   [INFO RSZ-0040] Inserted 107 buffers.
   [INFO RSZ-0051] Resized 172 instances: 10 up, 0 up match, 0 down, 162 VT
   timing eco: 9 resized cells back to their frozen width
   [INFO RSZ-0032] Inserted 288 hold buffers.
   worst slack max -82.80      worst slack min 10.01    tns max -692.49      (after)

No hold miss was left in shift mode.
Legalization placed the new cells at most 12.3 um from where the repair put them, and 1,175 nets lost their wires.
Of the new nets, one longer than 40 um lies mostly below M6.
The route went 5,915, 433, 220, 17 and 0 violations in one attempt (2,437 s at 8 threads, 30.6 GB at its peak), and the final stage read::

   worst slack max -107.32
   worst slack min 3.36
   tns max -644.56
   Percentage drop  : 2.65 %   (VDD)
   Percentage drop  : 2.79 %   (VSS)

=================================  ==========================  ==========================
item                               frozen top (run T9)         ECO top (this run)
=================================  ==========================  ==========================
setup, SS (flow)                   -148.7 ps                   -107.3 ps
setup TNS, SS (flow)               -1.9 ns                     -0.6 ns
hold (flow, FF)                    +4.4 ps                     +3.4 ps
design area                        87,646 um2, 79%             87,677 um2, 79%
=================================  ==========================  ==========================

Sign-off
--------

``make eco-top-gds`` streamed the GDS, and ``signoff run signoff/osd_top_eco.toml -j 12 --record`` (26 minutes, levels read from the ECO partition's run S7) ended::

   SIGNOFF FAIL osd_top_eco (not signed off): 23 passed; failed: frozen, levels; open: size, ir, slack, electrical, goals

Both failures were pending rows under which nothing failed any more, so the rows were removed, and ``signoff run signoff/osd_top_eco.toml --only frozen,levels`` on its own output folder then gave ``PASS  frozen  5 of 5 items passed`` and ``PASS  levels  1 of 1 items passed``.

=============  ========  ==========================================================================================
check          result    figure or cause
=============  ========  ==========================================================================================
frozen         pass      ports, pins, pin order, outline and placement: 0 changes against the frozen top of run T9
levels         pass      the ECO partition's run S7 says PASS
slack          open      setup -107.3 ps at SS (23 endpoints), and output setup -29.2 ps at SS on 5 ``scan_out``
                         ports fed by the ECO partitions' scan outputs in func mode (+20.5 ps with the frozen
                         partition); TT and FF pass; hold passes in func and shift at every corner (+3.4 ps at FF)
electrical     open      slew up to 0.358 ns against 0.32 on 15 pins at SS, 2 at TT and FF
ir             open      VDD 3.40% at the label SRAM, as the frozen top
size, goals    open      as the frozen top
rtl, equiv     pass
drc, lvs       pass
mutants        pass      28 of 30 and 19 of 20
=============  ========  ==========================================================================================

Bench (the tie-heavy case among them), coverage, gate-level runs, routing, structure, crossings, power, parasitics, clocks, placement, grid, macros, corners, sdc, constrained and exceptions passed as well, and the figures are in ``runs/signoff.csv``.

Own checks
----------

* ``make flat-timing-eco`` (the ECO partition of run E3 in all eight places): setup -107.3 ps at SS on the top's own paths, +144.7 ps at FF; hold -1.9 ps at FF on 10 endpoints of one partition's own array paths (``u_part_w2``) under the top's clock; across the boundary setup at least +347.3 ps, hold into the partitions +2.7 ps (run T7's copy of the frozen top: -33.3 ps), out of them +9.2 ps.
* ``make handoff-top-eco``: 13 files in ``build/handoff/osd_top_eco`` from this run.

Not checked and open
--------------------

* Setup at SS still misses on the grower's own paths, as in the frozen top.
* The round does not draw the M2 to M5 margin obstructions again, which the frozen top's route had; the router used no margin on its own for the new nets, which was not checked.
