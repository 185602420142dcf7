T11: a second timing round with partition clock-pin buffers and later capture clocks
====================================================================================

Run T10 showed that clock nets which an incremental round routes again come out with detours here.
This run repeats the second round on run T9's routed database (``5_5_timing_eco.odb`` and its extraction) and changes no existing clock net other than at the pins it buffers.

The round
---------

``5_6_timing_eco`` with ``SECOND_ROUND=1``:

* A partition clock pin with more than 50 ps of slew at SS gets a ``BUFx12`` beside it, so that the long tap wire ends at the buffer's input: ``u_part_e3`` (103.1 ps), ``u_part_w2`` (264.7 ps) and ``u_part_w3`` (80.7 ps once ``u_part_e3``'s buffer had taken its share of the tap).
* ``flow/top/useful_skew.tcl``: a failing endpoint whose register, or the registers behind its clock gate, launch with at least 45 ps of slack gets a ``BUFx2`` on its clock pin, one a pass, for at most six passes. 92 cells took 150 buffers.
* Then the round's repair on the extracted routes: 41 slew misses (4 buffers, 3 cells resized), 131 cells resized for setup (88 threshold swaps), 354 hold buffers.

On its estimates the round went from -148.7 ps to -115.0 ps, with hold at +10.0 ps.
The route stage routed 1,281 nets in one attempt, 3,618, 259, 149, 9 and 0 violations (1,978 s at 12 threads).

Result
------

``6_final`` read::

   worst slack max -135.17
   worst slack min 2.42
   tns max -135.17

=======================  =================  =================  =================
item (flow, SS and FF)   run T9             run T10            run T11
=======================  =================  =================  =================
setup WNS                -148.7 ps          -147.4 ps          -135.2 ps
setup TNS                -1,918 ps          -699 ps            -135 ps
failing endpoints        101                not counted        1
hold WNS (FF)            +4.4 ps            -46.5 ps           +2.4 ps
partition clock pins     21.6 to 264.7 ps   21.6 to 268.7 ps   21.6 to 22.8 ps
  (slew, SS)
design area              87,646 um2         87,683 um2         87,686 um2
=======================  =================  =================  =================

The partition clock pins now arrive at 287.9 to 362.2 ps at SS (run T9: 284.8 to 355.0 ps), ``u_part_w2`` 46 ps earlier than before because its edge is sharp.

One endpoint still fails, ``u_grower.column_allocating``, at -135.2 ps.
Its worst path starts at ``u_grower.d2f_faults[38]``, whose clock gate copy is clocked at 590.5 ps, and the register's own loop of 26 cells misses by 43.9 ps on its own, so no clock move can close it.
The gate copy's leaf buffer input has 91 ps of slew from the tree's own route, which the round leaves alone after run T10.

Sign-off
--------

``make gds-top`` streamed the GDS, and ``signoff run signoff/osd_top.toml -j 10 --record -D part_report=build/signoff_part_release/report.json`` (35 minutes, levels read from the partition's release run) ended::

   SIGNOFF OPEN osd_top (not signed off): 24 passed; open: size, ir, slack, electrical, goals

A first attempt without ``-D part_report`` was stopped after 17 minutes, because its ir and levels checks could not find the partition's report in its default place.

=============  ========  ==========================================================================================
check          result    figure or cause
=============  ========  ==========================================================================================
slack          open      setup -135.2 ps at SS on 1 of 31,188 endpoints (``column_allocating``); TT +162.9 ps and FF
                         +225.2 ps pass; hold passes in func and shift at every corner (+2.4 ps at FF)
electrical     open      slew up to 0.359 ns against 0.32 on 9 pins at SS and 2 at TT and FF (run T9: 12 and 2),
                         the test-enable pins of two of the grower's row clock gates and the nets beside them;
                         capacitance passes
ir             open      VDD 3.40% at the label SRAM, VSS 1.77%, as in runs T7 to T9
size, goals    open      as before
rtl, equiv     pass
drc, lvs       pass
routing        pass
mutants        pass      28 of 30 and 19 of 20
=============  ========  ==========================================================================================

Bench, coverage, gate-level runs, structure, crossings, power, parasitics, clocks, placement, grid, macros, corners, sdc, constrained, exceptions and levels passed as well, and the figures are in ``runs/signoff.csv``.

The slew misses sit on nets that carry ``scan_en`` to clock-gate test enables.
The round repairs slew in func mode, where ``scan_en`` is a constant, and the resizer leaves such nets alone; its repair in shift mode covers only hold.

Own checks
----------

* ``make flat-timing`` (with the partition of run P3): setup -135.2 ps at SS on the one endpoint, +204.1 ps at FF; hold passes in func and shift at SS and FF (+2.4 ps at FF). Run T9's hold miss inside ``u_part_w2`` (-2.5 ps on ten loader-to-SRAM endpoints) is gone with that partition's sharp clock edge. Across the boundary setup has at least +445.6 ps, hold into the partitions +28.8 ps and out of them +12.7 ps.
* ``make clock-insertion``: 0.503 to 0.672 ns at SS (mean 0.538 ns) against 0.45 ns. The ten registers clocked after 0.60 ns are behind the delay buffers; without those the range is 0.503 to 0.598 ns, as in run T9.
* ``make latency-top``: outputs -0.233 ns from the clock pin and +0.089 ns from the mean register arrival; inputs -0.424 ns and +0.047 ns (run T9: -0.444 and +0.027 ns).
* ``make ir-sum PART_REPORT=build/signoff_part_release/report.json``: 3.98% VDD and 2.35% VSS against 3%.
* ``make vt-mix``: SLVT 16.0% of the top's logic cells. ``make utilization``: plain channels at most 8.64 um.
* ``make handoff-top``: 13 files in ``build/handoff/osd_top`` from this run.
* ``make scan-sim-top`` on this run's netlist: 176 chains of 255 to 283 flops flushed over 347 cycles, 15,057 bits compared, every SRAM chip enable low.

Not checked and open
--------------------

* ``column_allocating`` misses by 135.2 ps, and its own loop by 43.9 ps. The first needs the gated branches of the clock tree balanced with their gates' delay, which the tree builder does not do here, and the second the grower's rework.
* The round's delay buffers were chosen on estimated parasitics for their own new nets; after the route, one endpoint is left and 92 cells have later clocks, but each buffer's routed delay was not compared with its estimate.
* Slew in shift mode is not repaired by the round, which is why the nine slew misses stay.
