T14: hold out of the partitions, read with the views' derate taken out
======================================================================

Flat timing of run T13 (run F3) missed hold by 3.0 ps at FF on 11 paths from the partitions' ``ret_*`` registers into the top's return stages, while the top's own sign-off run read +8.0 ps there.
The same path, timed both ways on T13's final layout at FF::

   top with the views   u_part_w1/core_clk 182.3 ps   u_part_w1/ret_data[0] 414.3 ps (arc 232.0 ps)   hold +10.9 ps
   flat                 u_part_w1/core_clk 182.3 ps   u_part_w1/hold2341/Y  399.5 ps (217.2 ps)        hold  -3.0 ps

The clock reaches the partition pin at the same time in both, and the capturing register's clock is the same, so the 14.8 ps are in the view's clock-to-output arc.
A view holds one table for each arc, and the partition's constraints derate cells late by 1.05 when it is written, so the table holds the late delay (244.9 ps falling at the path's 6.1 fF).
The top's constraints then derate the view's cell early by 0.95, which gives 232 ps, where the partition's own netlist and parasitics give 217 ps with the early derate.

Fix
---

The top's last round (``5_8_timing_eco``) and the ECO top's round now run with ``VIEW_EARLY_DERATE=1``, which gives the two views' cells an early derate of 0.95 / 1.05 before each hold repair (commit 59e6bff), so that the views' arcs carry the early derate once.
Setup does not change, because no view lies on a clock path.
Read with that derate on T13's final layout, the path above had -0.1 ps, 5 endpoints failed and 47 had less than the round's 10 ps hold margin.
The 3 ps still left to flat timing come from the view's table being written for the late case.
The other two ways were measured on the same layout and not taken.
A hold uncertainty of 28 ps on the clock pins of every register that a partition output reaches, as the partition clock pins have for the paths into the partitions, made 745 endpoints fail, most of them scan inputs of the same registers that the partitions do not drive.
Writing the views without derates would have made every stage of the top stale, and would have dropped the partition's derate from its input checks.

The earlier rounds run without the setting, so the script does for them what it did before, and their outputs were kept and dated after the edit.
Run T14 is run T13 from the last round on, at 12 threads.

Results
-------

::

   [INFO RSZ-0046] Found 58 endpoints with hold violations.      (T13: 38)
   worst slack min 10.01
   vt eco: 14 cells take their SLVT twins                        (T13: the same 14)
   vt eco: worst hold 8.1 ps in func, 8.1 ps in shift

The setup repair and threshold swaps were the same as in run T13.
The hold repair started from -2.2 ps at ``u_stage_outer_w1.u_return.spare_data[5]`` and reported 14 hold buffers, as in T13, but the final netlist has 20 cells more, all hold buffers (92,757 placed cells against 92,737).
The route ended in its first attempt with 0 violations (12,073, 985, 508, 36 and 0; 1,862 s).

=================================  =============  =============
figure                             run T13        run T14
=================================  =============  =============
flat hold at FF, out of the        -3.0 ps        +8.5 ps
partitions
flat hold at FF, all               -3.0 ps        +8.1 ps
flat setup at SS, all              +10.0 ps       +10.0 ps
flow's final setup at SS           +14.73 ps      +14.73 ps
flow's final hold                  +8.0 ps        +8.05 ps
=================================  =============  =============

Sign-off
--------

The sign-off run of T14 (``--record``, with the partition's release report for the levels check) gives::

   SIGNOFF OPEN osd_top (not signed off): 27 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, faults, record

===========================  =============  =============
figure                       run T13        run T14
===========================  =============  =============
setup at SS                  +14.0 ps       +14.0 ps
setup at TT                  +116.4 ps      +116.3 ps
setup at FF                  +176.3 ps      +176.3 ps
hold at FF, both modes       +8.04 ps       +8.05 ps
IR drop, VDD and VSS         1.81%, 1.78%   1.81%, 1.77%
power                        228.3 mW       228.3 mW
placed cells                 92,737         92,757
cells without buffers        67,553         67,553
and ties
===========================  =============  =============

The first attempt of this sign-off run was killed by the kernel for memory while the ECO top's detailed route ran beside it, and was run again once that route had ended.
The project's own checks on T14 give the same figures as on T13: SLVT 17.4%, channels at most 8.64 um, clock insertion 0.523 to 0.725 ns (mean 0.577 ns, a miss), and from the pin -0.279 ns on ``out_valid`` and -0.489 ns on ``in_data[26]``.
``make ir-sum`` adds 2.39% on VDD and 2.35% on VSS.

The ECO top on T14 (runs E8 and F6)
-----------------------------------

The ECO top was built again on T14 with the same round, which now also reads the ECO partition's views with the early derate before its hold repair, at 11 threads::

   worst slack max -41.79     worst slack min 8.05      (ECO views, before; E7: -42.36)
   timing eco: 7 frozen cells resized
   timing eco: 34 cells on failing paths take their SLVT twins
   [INFO RSZ-0032] Inserted 28 hold buffers.                     (E7: 26)
   worst slack max -6.85      worst slack min 10.01     (after, estimated)

The route stopped in its first attempt on DRT-1231 at ``u_grower.column_faults[480]$_DFF_P_/SE``, as in run E7, and the retry ended with 0 violations (876, 38, 16, 1, 1 and 0; 1,861 s).
The threshold-swap stage again swapped no cell for setup and 56 drivers for slew, and ended at +3.55 ps and hold +8.2 ps in both modes.
The same six buffers moved, and the ECO configuration's frozen check passes with the same list.

===========================  =============  =============
figure                       run E7         run E8
===========================  =============  =============
setup at SS                  +3.25 ps       +3.92 ps
hold at FF                   +8.16 ps       +8.17 ps
IR drop, VDD and VSS         1.85%, 1.82%   1.85%, 1.82%
power                        232.2 mW       232.2 mW
flat hold at FF, out of      -2.0 ps        +9.2 ps
the partitions
flat setup at SS             +10.7 ps       +10.7 ps
===========================  =============  =============

Sign-off gives ``SIGNOFF OPEN osd_top_eco (not signed off): 28 passed; open: size, goals; not applicable: antenna, rebuilt, faults, record``.
``make flat-timing-eco`` passes in both modes at SS and FF, with hold +8.1 ps at FF over all paths.

Release runs (S8 and S9)
------------------------

``signoff run --release`` was run on T14 (run S8, with the partition's release report for the levels check) and on E8 (run S9), each into a folder of its own, so that the plain runs' reports stayed as they were::

   SIGNOFF FAIL osd_top (not signed off): 28 passed; failed: size, goals; not applicable: frozen, antenna, rebuilt, faults

The release bars allow nothing open, so the two items that ``signoff/pending`` lists for the top fail there, and nothing else does.
Setup, hold and IR drop came out as in the plain run.
The first attempt of S9 ran beside S8, and the kernel killed one of its detailed-route rule checks for memory::

   ERROR routing      5 of 6 items passed, 1498 s
           error rules: openroad exited with -9

S9 was run again alone.
Alone, it gives::

   SIGNOFF FAIL osd_top_eco (not signed off): 29 passed; failed: size, goals; not applicable: antenna, rebuilt, faults
