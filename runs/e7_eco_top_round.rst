E7: the ECO top's timing round on the frozen top of run T13
===========================================================

The ECO top is now the frozen top of run T13 after one round of ``flow/top/timing_eco.tcl`` with the ECO partition's views in all eight instances (``KEEP_PLACES=1 SECOND_ROUND=1 CONE_MARGIN=20``), its route, and the threshold-swap stage on the routed database.

In run E6 the round took every resized cell back to its frozen width, so that no frozen cell moved, and four ``scan_out`` ports stayed up to 42.8 ps short in func mode.
Their paths start at the ECO partition's chain ends, and the partition's timing views show why::

   clock to scan_out[15], SS, smallest load    frozen partition 443.6 ps    ECO partition 523.2 ps
   clock to scan_out[10]                                        426.9 ps                  473.7 ps
   clock to scan_out[7]                                         405.3 ps                  448.3 ps

In the ECO partition, ``scan_out[15]`` is driven by ``u_sorter/entry_reliability[161]``, an SDFHx1 whose QN now also feeds the widened compares (9 loads, 22.3 fF, a 288 ps edge).
The partition meets its own budget there with 116.6 ps to spare, so the top must take up the difference.
The top's part of the worst path in run E6 began on a BUFx3 with a 130 ps edge at the next buffer.
The round now keeps a cell that the repair sizes up and lets legalization place it, while every other frozen cell stays locked (commit 4a9fc5a), and the ECO configuration's frozen check lists the moved cells by name.

The round
---------

::

   worst slack max -42.36     worst slack min 8.04     tns max -127.41      (ECO views, before)
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0051] Resized 30 instances: 20 up, 1 up match, 0 down, 9 VT
   timing eco: 7 frozen cells resized
   timing eco: 34 cells on failing paths take their SLVT twins
   [INFO RSZ-0032] Inserted 26 hold buffers.
   worst slack max -8.15      worst slack min 10.01    tns max -8.15        (after, estimated)

All six failing endpoints were ``scan_out`` ports; ``column_allocating`` and the grower's paths meet in the frozen top of run T13.
No endpoint had room for a later clock.
Six of the seven resized cells moved, by at most 3.1 um::

   place25364   BUFx3_ASAP7_75t_L  -> BUFx12f_ASAP7_75t_SL   -3.078  +0.540 um
   place25376   BUFx3_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL    -0.162  +0.270 um
   place25342   BUFx3_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL   +0.162  -1.890 um
   output26610  BUFx2_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL    0.000  -1.890 um
   output26619  BUFx2_ASAP7_75t_L  -> BUFx3_ASAP7_75t_SL     -0.108  -0.270 um
   output26622  BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL     +1.134  -0.270 um

The route stopped in its first attempt on DRT-1231 at ``u_grower.column_faults[480]$_DFF_P_/SE``, a ``scan_en`` leaf pin, as in run T13's first round.
The stage's retry released ``scan_enable_leaf_298_net`` and routed it again, and the second attempt ended with 0 violations (846, 36, 17, 1, 1 and 0; 1,597 s at 12 threads; the round itself 204 s at 4 threads).

The threshold-swap stage found no LVT cell left on the paths within 10 ps of failing, and checked hold::

   worst slack max 3.96
   vt eco: 0 cells take their SLVT twins
   vt eco: worst hold 8.2 ps in func, 8.2 ps in shift

``6_final`` read setup +3.96 ps at SS (``scan_out[63]`` from ``u_part_e1/scan_out[15]``) and hold +8.16 ps.

Sign-off
--------

The first sign-off run on this database stopped on two items besides the stale pending row for the ECO top's setup, which had nothing left under it::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _109847_/Y 0.3205 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row osd_top_eco:slack: remove the row

``_109847_`` is the INVx2 that drives ``part_disp_data[843]`` into a partition, and the ECO partition's input pin loads it more than the frozen partition's.
The threshold-swap stage now takes, on the ECO top only (``SLEW_MARGIN=20``), every driver of a pin within 20 ps of the 320 ps limit to its SLVT twin (commit a3a0046).
On this database it swapped 56 drivers, setup stayed at +3.96 ps and hold at +8.2 ps in both modes.
The frozen top's stage runs without the margin, and a copy of it on run T13's input gave the same 14 swaps as before.
The pending row was removed, the frozen check's exception list names the six moved buffers, and the run was stopped and started again on the new database (``signoff run signoff/osd_top_eco.toml -j 8 --record``, 50 minutes beside another sign-off run)::

   SIGNOFF OPEN osd_top_eco (not signed off): 28 passed; open: size, goals

=============  ========  ==========================================================================================
check          result    figure or cause
=============  ========  ==========================================================================================
frozen         pass      ports, pins, pin order and outline unchanged; placement unchanged but for the six buffers
                         that the configuration lists
levels         pass      the ECO partition's run S7 says PASS
slack          pass      setup +3.25 ps at SS, +113.3 ps at TT, +175.8 ps at FF; hold +8.16 ps at FF in both modes
electrical     pass      no pin over its slew limit
ir             pass      1.85% (the top's share is 2%)
size, goals    open      as the frozen top
drc, lvs       pass
routing        pass      0 router violations
mutants        pass      28 of 30 and 19 of 20
=============  ========  ==========================================================================================

The other checks passed as well (power 232.2 mW), and the figures are in ``runs/signoff.csv``.

Own checks
----------

* ``make flat-timing-eco`` (run F4, the ECO partition of run E3 in all eight places): setup +10.7 ps at SS and +184.8 ps at FF, and hold 2.0 ps short at FF in func and shift on 9 endpoints (total -9.1 ps), all out of the partitions, ``u_part_w1/u_solution/ret_data[0]`` to ``u_stage_outer_w1.u_return.spare_data[0]`` the worst, as in the frozen design's run F3. Across the boundary setup has at least +485.2 ps and hold into the partitions +26.8 ps. Run E6's setup misses on ``column_allocating`` and ``scan_out[47]`` are gone.
* ``make handoff-top-eco``: 13 files in ``build/handoff/osd_top_eco`` from this run, and ``make handoff-top`` the same from run T13.

Not checked and open
--------------------

* Flat hold out of the partitions at FF, as above.
* The release run of this configuration was not made; it would stop on size and the throughput goal.
* The ECO partition's chain-end registers that drive the slow ``scan_out`` ports were not changed. The partition meets its own budget there, and the top absorbs the difference.
