T18: the top laid out from the RTL of run B10
=============================================

Run T18 lays out the top from the RTL frozen at commit 690e511, whose grower is that of commit 3303382 (run B10), with the flow of commit 863c3d1 and the partition of run T16 (``make THREADS=12 gds-top``).
It was started in a build folder of its own beside run T16's, stopped once during the clock tree stage by the end of a session, and went on from the global route's repair (``5_1_repair``) with the same thread count.

Stages
------

The stages to the global route's repair give trial run T17's figures again, as the same RTL and thread count should:

=====================================  =================  =================
figure, SS, estimated                  run T16            run T18
=====================================  =================  =================
worst setup slack at placement         +17.83 ps          +21.40 ps
worst hold slack at placement          +12.26 ps          +12.0 ps
spine utilization                      37.9%              40.6%
scan flops in 48 chains                13,747             14,381
clock tree WNS                         +0.16 ps           +0.20 ps
clock tree hold buffers                7,289              8,380
global route overflow                  0                  0
global route repair WNS                +0.62 ps           +3.37 ps
global route repair hold               +9.84 ps           +10.00 ps
=====================================  =================  =================

The detailed route gives 33,806, 7,554, 6,315, 259, 59 and 30 violations by iteration at its limit (4,332 s), and the route repair ends at 0 (1,681 s).
The clock round routes clean (1,621 s).

=============================================  =================  =================
stage, SS                                      run T16            run T18
=============================================  =================  =================
first timing round, WNS before and after       -56.18 / +6.37 ps  -53.50 / +5.37 ps
first timing route                             0 violations       0 violations, 1,817 s
extracted after the first timing route         +0.30 ps           -28.43 ps, hold +6.49 ps
second round, estimated                        +5.99 ps           +5.72 ps, hold +10.01 ps
cells clocked later by the second round        0                  38
second timing route                            0 violations       0 violations, 1,666 s
extracted after the second timing route        +6.18 ps           -0.78 ps, hold +6.74 ps
last round, cells that take SLVT               267                323
last round, estimated                          +27.78 ps          +20.09 ps, hold +10.01 ps
last timing route                              0 violations       0 violations, 1,771 s
after the last route, extracted                +27.06 ps,         +15.93 ps, hold +6.76 ps
                                               hold +9.68 ps
threshold swaps (``5_9_vt_eco``)               none needed        none needed
final cells                                    64,237, 14.9%      70,742, 14.3%
=============================================  =================  =================

The first timing route's first attempt stopped at the router's pin access::

   [ERROR DRT-1231] Pin u_grower.u_buffer.row_words\[134\]$_DFF_P_/SI does not have access point

and the stage ran again with that pin's net released, as the flow does on DRT-1231 (run T13), and routed clean.

The three timing rounds end at +15.93 ps against T16's +27.06 ps, and the worst path is now a partition's ``scan_out`` through the top to its port (``u_part_e1/scan_out[14]`` to ``scan_out[62]``), followed by the grower's check slots at +17.6 ps.
The extracted slack after the first timing route (-28.43 ps) was lower than T16's, and the second round clocked 38 cells later to recover it.

Sign-off
--------

``signoff run signoff/osd_top.toml -j 10 --record`` on the routed top (about 1,650 s)::

   SIGNOFF FAIL osd_top (not signed off): 20 passed; failed: gatesim, electrical, record; open: bench, coverage, mutants, size, power, ir, goals; not applicable: frozen, antenna, rebuilt, faults

==========================  ============================  ============================
figure                      run T16                       run T18
==========================  ============================  ============================
setup at SS, TT, FF         +27.1 ps at SS                +15.8, +126.2, +188.7 ps
hold at FF                  +9.7 ps                       +6.76 ps
cells by sign-off           47,007 (passes)               51,012 (at most 48,000)
placed cells                64,237                        70,742
wire length                 0.91 m                        0.98 m
rtl                         fails (merged register)       passes
==========================  ============================  ============================

* ``electrical`` fails on five clock-gate test-enable pins in both modes at every corner::

     fail slew/func/SS: 5 pins over; worst u_grower.u_rows.g_row[21].u_row_gate.u_icg/SE 0.412 ns (at most 0.32), u_grower.u_rows.g_row[18].u_row_gate.u_icg/SE 0.41 ns (at most 0.32)

  The timing rounds saw them and left them, because their nets are leaves of the ``scan_en`` tree, which the flow marks ``dont_touch``::

     timing eco: u_grower.u_rows.g_row[21].u_row_gate.u_icg/SE is over its slew limit on dont_touch net scan_enable_leaf_289_net

  The tree is built at placement from where each pin is then.
  The clock tree stage moves the original gates of rows 16 to 21 from y = 240 to 285 um to y = 104 to 118 um, beside their registers, so five of them hang about 150 um from their leaf buffers (``3_3_stitch.odb`` against ``4_cts.odb``).
  The mend belongs where the clock tree stage moves a gate. The routed stage ``5_10_scan_enable_eco`` below does the same on the routed database, and the sign-off after it passes slew.
* ``gatesim`` fails only on the two workload limits, where the synthesized and the routed netlists give the RTL's 12.52 and 10.63 clusters per 1,000 cycles with every seed. The scan shift run that failed on T16 (a bench fault) passes.
* ``record`` fails only because the pending row ``osd_top:record`` has nothing left to cover, since the run wrote T18's figures into ``runs/signoff.csv``. The bench figures are not among them, because the workload runs fail, and power is not measured.
* ``rtl`` passes, so the pending row ``osd_top:rtl`` with its ``tool:`` reason is removed.
* ``size``, ``power``, ``ir``, ``coverage``, ``mutants``, ``bench`` and ``goals`` are open under their pending rows.

Own checks
----------

On the routed top with the partition of run T16:

=========================================  ==========================================================
check                                      result
=========================================  ==========================================================
``make flat-timing``                       passes in both modes at SS and FF: setup +10.0 ps at SS,
                                           hold +6.8 ps at FF, across the boundary setup at least
                                           +455.9 ps, hold into the partitions +24.6 ps and out of
                                           them +11.5 ps
``make scan-sim-top``                      passes, 176 chains of 255 to 300 flops flushed
``make shift-tables-gate``                 passes, 11,264 table words unchanged after two shifts
``make vt-mix``                            passes, SLVT 10,091 of 70,742 cells (14.3%)
``make utilization``                       passes, widest channel 8.640 um
``make clock-insertion``                   fails, 0.465 to 0.566 ns (mean 0.508 ns) against 0.45 ns
``make latency-top``                       -0.224 ns on the outputs from the pin, +0.096 ns from the
                                           mean register arrival
=========================================  ==========================================================

``make ir-sum`` was not run, since the top's IR drop is not measured.
The ECO top's round was not run on T18, so ``signoff/osd_top_eco.toml`` still names run E8's buffers in its frozen except list.
The final layout is drawn in ``runs/osd_top_t18_route.png``.

Scan-enable stage
-----------------

The clock tree stage places each original clock gate at the centre of its first register cluster, as it does each copy, but only the copies take their test enable from a register's leaf.
A new stage on the routed database, ``5_10_scan_enable_eco`` between the threshold swaps and the final stage, moves a gate's SE to the ``scan_en`` leaf of its nearest register where that leaf's buffer is more than 25 um nearer (one gate's cluster span), and routes the changed leaf nets again.
Gates whose better leaf is nearer by less were left alone, because a first trial without that margin moved 252 gates for gains of one or two microns::

   scan enable eco: u_grower.u_rows.g_row\[18\].u_row_gate.u_icg SE from scan_enable_leaf_289_net (188 um) to scan_enable_leaf_156_net (2 um)
   scan enable eco: 91 clock gates move their SE
   eco: 81 nets to route

The 91 gates had been 26 to 223 um from their leaf buffers (median 48 um) and are now 1 to 15 um from them.
The route of the 81 nets took 1,475 s at 12 threads and its first attempt, with 1,211, 100, 63, 6, 4, 4 and 0 violations by iteration, and the final stage and the GDS followed (``make THREADS=12 gds-top``).

=======================================  =================  =================
figure                                   before the stage   after the stage
=======================================  =================  =================
setup at SS, sign-off                    +15.8 ps           +16.2 ps
hold at FF, sign-off                     +6.76 ps           +6.75 ps
SE pins over 0.32 ns of slew             5 (0.412 ns)       0
wire length, sign-off                    975,451 um         972,695 um
=======================================  =================  =================

``signoff run signoff/osd_top.toml -j 8 --record`` after the stage, with the locked limits as they now stand (the macro power list no longer names the 256x32 label SRAM)::

   SIGNOFF FAIL osd_top (not signed off): 20 passed; failed: electrical; open: bench, coverage, mutants, gatesim, size, power, ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

``electrical`` failed only because its pending row had nothing left to cover (``nothing fails under the pending row osd_top:electrical:slew/*: remove the row``).
With the row removed, ``signoff run signoff/osd_top.toml --only electrical`` passes 13 of 13 items, and a whole run at commit de62dcc gives::

   SIGNOFF OPEN osd_top (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, size, power, ir, goals; not applicable: frozen, antenna, rebuilt, faults

With the release bars (run S14, ``signoff run signoff/osd_top.toml --release``), which allow nothing open, the open items fail and every other check passes::

   SIGNOFF FAIL osd_top (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, size, power, ir, goals; not applicable: frozen, antenna, rebuilt, faults

A first release run beside that of the ECO top lost one routing-rule tile to the machine's out-of-memory killer (``openroad exited with -9``), and the run above was made alone.

``power`` and ``ir`` now run as far as their activity, and stop because the activity run ``test=workload`` fails its limit of 17.2 on the final netlist with the RTL's 12.52 clusters per 1,000 cycles.
The flow's own IR analysis in the final stage, at the tool's default activity and not the specification's SRAM estimates, gives 2.33% on VDD and 2.21% on VSS (an estimate).


The own checks ran again on the final database after the stage:

=========================================  ==========================================================
check                                      result
=========================================  ==========================================================
``make flat-timing`` (run F7)              passes in both modes at SS and FF: setup +10.0 ps at SS,
                                           hold +6.7 ps at FF, across the boundary setup at least
                                           +456.1 ps, hold into the partitions +24.5 ps and out of
                                           them +11.5 ps
``make scan-sim-top``                      passes, 176 chains of 255 to 300 flops flushed
``make shift-tables-gate``                 passes, 11,264 table words unchanged after two shifts
``make vt-mix``                            passes, SLVT 10,091 of 70,742 cells (14.3%)
``make utilization``                       passes, widest channel 8.640 um
``make check-pin-order-top``               passes, 553 signal pin shapes as in the pin order document
``make clock-insertion``                   fails, 0.465 to 0.566 ns (mean 0.508 ns) against 0.45 ns
``make latency-top``                       -0.224 ns on the outputs and -0.393 ns of input hold from
                                           the pin, +0.097 ns and +0.051 ns from the mean register
                                           arrival
=========================================  ==========================================================

``make handoff-top`` then wrote the top's hand-off folder (13 files) from this database.
