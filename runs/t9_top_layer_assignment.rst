T9: the top's timing round with its new nets on M6 and M7
=========================================================

Run T8 had found that the timing round's new nets were routed on M2 to M5, and blamed the reserved-track obstructions in the round's global route.
This run repeats the round on the same clock round's database (``5_4_clock_eco.odb``) with two changes to its global route and one to the flow.

Diagnosis at global route
-------------------------

The round now reports, after its incremental global route, the guide length of every net that a new cell drives, by layer, and lists each such net longer than 40 um with less than half of it on M6 and M7.
Read on run T8's routed database, whose guides are those of its round, and then on two versions of this run's round, the report gave:

===============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
new nets' guides (um)            M2           M3           M4           M5           M6           M7           nets over 40 um mostly below M6
===============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
run T8's round                   12,776       20,779       10,191       9,879        496          1,750        307
reserved tracks freed            8,463        14,697       7,800        9,233        3,136        2,211        278
freed, resistance-aware          3,659        2,806        3,308        5,300        11,169       18,563       21
===============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Freeing the obstructions moved little, so they were not the main cause that run T8's record supposed.
The main global route had left M6 at 31.7% and M7 at 37.2% of their capacity (``5_1_grt.log``), so there was room, but the incremental route put new nets on the lowest layers that had it.
With ``global_route -end_incremental -resistance_aware`` the router assigns layers by wire resistance, and three fifths of the new nets' length went to M6 and M7.
The round keeps both changes: the reserved tracks are free during its global route, as in the global route stage, and the route stage draws them again.

Route stage
-----------

The detailed route is now a stage of its own (``flow/top/timing_route.tcl``, ``5_5_timing_route``) that reads the round's database (``5_5_timing_eco_placed.odb``).
When the router stops with ``DRT-1231`` on a pin, the Makefile puts that pin into the stage's release file and runs the stage again, at most three times, and the route releases the pin's net with the round's own nets.
Run T8's attempts had stopped so on ``u_grower.row_bitmaps[220]``.
This run did not need it: the route went 14,128, 1,314, 689, 45, 14, 14 and 0 violations in one attempt (2,255 s at 12 threads, 32.0 GB at its peak).

The repair itself was the same as run T8's (-158.1 ps to -98.6 ps on its estimates, 206 buffers, 460 cells resized, 763 and 3 hold buffers).

Result
------

``make gds-top`` then read::

   worst slack max -148.73
   worst slack min 4.38
   tns max -1918.02
   Percentage drop  : 2.65 %   (VDD)
   Percentage drop  : 2.78 %   (VSS)

===============================  ==========================  ==========================
item                             run T8 (final)              run T9 (final)
===============================  ==========================  ==========================
router violations                0                           0
setup, SS (flow)                 -475.7 ps                   -148.7 ps
setup TNS, SS (flow)             -47.1 ns                    -1.9 ns
hold (flow, FF)                  +7.9 ps                     +4.4 ps
max slew, SS (flow)              1.37 ns on 147 pins         0.358 ns on 12 pins
design area                      87,646 um2, 79%             87,646 um2, 79%
===============================  ==========================  ==========================

The worst paths are now the grower's own logic, 30 to 41 cells deep, and no longer wire: ``u_grower.d2f_faults[38]`` to ``column_allocating`` (-148.7 ps, 37 cells), the row gates' enables (-34.5 ps) and the syndrome read address (-29.3 ps).
The remaining slew misses are two clock-gate test-enable pins of the grower's row gates and the gates that drive them.

Sign-off
--------

``make gds-top`` streamed the GDS, and ``signoff run signoff/osd_top.toml -j 10 --record`` (35 minutes, levels pointed at the partition's release run) ended::

   SIGNOFF OPEN osd_top (not signed off): 24 passed; open: size, ir, slack, electrical, goals

=============  ========  ==========================================================================================
check          result    figure or cause
=============  ========  ==========================================================================================
slack          open      setup -148.7 ps at SS (101 of 31,188 endpoints, 1.9 ns in all); TT +154.6 ps and FF
                         +237.0 ps pass; hold passes in func and shift at every corner (+4.4 ps at FF)
electrical     open      slew up to 0.358 ns against 0.32 on 12 pins at SS, 2 at TT and FF; capacitance passes
ir             open      VDD 3.40% at the label SRAM, VSS 1.77%, as in runs T7 and T8
size, goals    open      as before
rtl, equiv     pass
drc, lvs       pass
routing        pass
mutants        pass      the frozen design's draw, as in run T8
=============  ========  ==========================================================================================

Bench, coverage, gate-level runs, structure, crossings, power, parasitics, clocks, placement, grid, macros, corners, sdc, constrained, exceptions and levels passed as well, and the figures are in ``runs/signoff.csv``.

Own checks
----------

* ``make flat-timing`` (with the partition of run P3): setup -148.7 ps at SS on the top's own paths, +176.4 ps at FF; hold -2.5 ps at FF on 10 endpoints of one partition's own loader-to-SRAM paths (``u_part_w2``) under the top's clock (run T8: -3.1 ps on 21); across the boundary setup at least +362.2 ps, hold into the partitions +10.5 ps, out of them +10.6 ps.
* ``make clock-insertion``: 0.504 to 0.599 ns at SS (mean 0.538 ns) against 0.45 ns.
* ``make latency-top``: outputs -0.233 ns from the clock pin, +0.090 ns from the mean register arrival; inputs -0.444 ns and +0.027 ns.
* ``make ir-sum``: 3.98% VDD, 2.35% VSS against 3%.
* ``make vt-mix``: SLVT 16.1% of the top's logic cells.

Not checked and open
--------------------

* Setup misses by 148.7 ps at SS on the grower's column-allocation paths, which need the grower's rework (plan, section Revision after the first full pass).
* Whether ``-resistance_aware`` alone would have served without freeing the reserved tracks was not tried.
* The release path for ``DRT-1231`` has not yet been exercised on a real failure; it was checked only that its pattern reads the pin from run T8's failed log.
