T13: the top rebuilt with a shorter allocation loop and a scan_en tree
======================================================================

Run T12's worst setup path ended at ``u_grower.column_allocating``, 136.2 ps short at SS.
Its sign-off report shows why the loop through that register is long::

   1.4504 v _085176_/Y (AOI21x1_ASAP7_75t_SL)
   1.4722 ^ _085177_/Y (NOR2x2_ASAP7_75t_SL)
   1.5061 v _085288_/Y (XOR2x2_ASAP7_75t_SL)
   1.5444 ^ _085289_/Y (XOR2x2_ASAP7_75t_SL)
   1.5656 ^ _093773_/Y (AO21x1_ASAP7_75t_SL)
   1.5945 v _093774_/Y (XOR2x2_ASAP7_75t_SL)
   1.6298 ^ _093775_/Y (XOR2x2_ASAP7_75t_SL)
   1.6455 ^ _118515_/Y (OR4x1_ASAP7_75t_SL)
   1.6729 ^ _118516_/Y (AND4x1_ASAP7_75t_SL)
   1.6730 ^ u_grower.column_allocating$_SDFF_PN0_/D

The register was loaded with ``lane_total != 0``.
The XOR and AO21 stages after the lane compares are the adder of the new-lane count, which synthesis kept in front of the compare with zero, about 160 ps of the path.
The column list now loads it with the OR of ``lane_new`` (commit e15b96d).
The count itself still goes to ``allocate_total`` as before.
A Yosys equivalence run of the old and new ``osd_column_list`` (induction over two cycles) found them equal, and the top's benches, coverage and mutants give the same results as before (28 of 30 and 19 of 20).

The same commit gives the top the ``scan_en`` tree that the plan asks for.
Before, placement repair had made the net a chain: 43 buffers in series and 2.73 ns from the port to the farthest clock-gate test enable at SS (run T11).
The placement stage now cuts the 13,838 sinks into 512 clusters with a BUFx8 leaf each, groups them by eight in two branch levels of BUFx12, and puts a BUFx16f root beside the port.
Leaves and their nets are dont_touch. The branch nets run up to the die's height, so placement repair adds their repeaters.
The clock tree stage's gate copies join a leaf net for their test enable, and the first attempt of this run stopped there on ODB-0373 (a connection to a dont_touch net), so the stage now lifts the flag while a copy joins (commit 192e900).

The top was then rebuilt from synthesis with the flow of run T12, at 12 threads throughout, into a build folder of its own, so that run T12's databases stayed as they were.

Stages
------

=======================  =================  =================
stage (SS, estimated     run T12            run T13
until the route)
=======================  =================  =================
synthesis, cells         72,740             72,756
placement WNS            -9.2 ps            -36.0 ps
placement TNS            -15 ps             -191 ps
clock tree WNS           -151.8 ps          -79.1 ps
clock gate copies        1,880              1,667
global route repair WNS  -44.2 ps           -34.4 ps
global route repair TNS  -261 ps            -786 ps
global route overflow    0                  0
detailed route           91 violations      80 violations
                         after 5 passes,    after 5 passes,
                         5,859 s            4,172 s
route repair             0 markers          0 markers
=======================  =================  =================

``column_allocating`` was the worst endpoint of run T12 at placement (-9.2 ps) and after the clock tree (-92.9 ps), and it is not among the ten worst of run T13 at any of these stages.
The worst paths are now clock-gate enables of the row list and ``row_detectors`` from ``word_claim``, which run T12's later rounds had repaired.

With ideal clocks at placement the farthest ``scan_en`` pin (``u_part_e2/scan_en``) is 321.7 ps from the port in shift mode, and the nearest 123.3 ps::

   scan_en in shift, max: slack 5239.4 ps, arrival 4321.7 ps at u_part_e2/scan_en
   scan_en in shift, min: slack 114.7 ps, arrival 123.3 ps at cluster_read_data[60]$_DFF_P_/SE

Rounds on the routed top
------------------------

The clock round (``5_4_clock_eco``, 1,316 s) set five root delay stages and between zero and seven delay stages at each partition clock pin, for a pin target of 318.5 ps against a register mean of about 548 ps.

The first timing round (``5_5_timing_eco``, 346 s) started from -123.7 ps on the extracted routes, mostly ``allocate_prefix`` and ``row_detectors``, and its repair ended at -78.8 ps estimated with 776 cells resized (569 threshold swaps), 188 buffers for slew and 308 hold buffers.
Its route stopped in the first attempt::

   [ERROR DRT-1231] Pin u_grower.u_buffer.column_words\[618\]$_DFF_P_/SE does not have access point

The pin is on a ``scan_en`` leaf net that the round had not touched.
The route stage's retry, which had not been needed before, released that net's wires and routed it again from its guides, and the second attempt ended with 0 violations (18,351, 1,497, 888, 50, 13, 13 and 0; 1,917 s).

The second timing round (``5_6_timing_eco``) stopped in its first attempt after its setup repair, threshold swaps and hold repair, in the slew repeaters' loop::

   Error: timing_eco.tcl, 319 invalid command name "NULL"

A copy of the stage with the loop's lines printed, run on the same input, showed 17 pins over the slew limit in shift mode, none of them on a ``scan_en`` net, and drivers such as ``place24440/Y`` and ``_109877_/Y``.
The loop looked a driver up again by its name, and the new check for dont_touch nets looked a net up by its escaped timing name, which the database does not know.
Both now keep the objects themselves (commits 219fcd5 and 438ee2b), and the copy then ran to its end.
Up to the loop the round had estimated setup at -12.8 ps (TNS -34 ps) after five cells on failing paths took their SLVT twins, where run T12's round estimated -109.9 ps.

Both edits are in the second round's code, and make reran the first round for them as well.
One of those reruns overlapped another make of the same stage, and the machine ended one of the two routes for lack of memory.
The first round's code is unchanged, so the routed database of its earlier run was kept and re-dated rather than routed a third time, and the second round was run again from it.

Its third run went through: one partition clock pin buffered (``u_part_e3``, 92.1 ps of slew), 92 cells clocked later through 158 delay buffers in six passes, 76 cells resized (54 threshold swaps), five cells on failing paths given their SLVT twins, 72 hold buffers, and in shift mode four slew repeaters for 16 pins on four long nets.
Estimated setup went from -96.4 ps on the extracted routes to -12.8 ps (TNS -34 ps), and hold to +10.0 ps.
The nearest ``scan_en`` pin has 48.5 ps of hold in shift mode.
Legalization moved new and resized cells by at most 22.3 um, and 908 nets were routed again.
Its route ended with 0 violations in one attempt (2,869, 192, 136, 2, 1, 0, 1 and 0; 1,616 s).

Routed timing
-------------

A scratch timing session on the routed database of the second round, with its own extraction and the func constraints at SS and FF, gave::

   worst slack max -19.76
   worst slack min -0.75
   tns max -38.48

   -19.8  34  u_grower.d2f_faults[44]$_DFF_P_/QN        u_grower.u_columns.allocate_prefix[37]$_DFF_P_/D
   -12.1  37  u_grower.u_syndrome.read_detector[7]$_DFF_P_/QN  u_grower.row_own[2]$_SDFFE_PP0P_/D
   -6.6   10  u_part_e1/scan_out[7]                      scan_out[55]

=======================  =================  ================================
routed, second round     run T12            run T13
=======================  =================  ================================
setup WNS (SS)           -136.2 ps (final)  -19.8 ps (scratch, before grid)
setup TNS                -138 ps            -38 ps
failing endpoints        2                  3
=======================  =================  ================================

``column_allocating`` is not among the ten worst.
The worst endpoint is ``allocate_prefix[37]``, whose path goes through the same lane compares and a prefix count, and the third is a scan output in func mode.
Hold read -0.75 ps, which the flow's final stage and sign-off must judge.

Grid stage, last round and threshold swaps
------------------------------------------

The grid stage drew the label SRAM's three VDD straps as in run T12, and its route ended with 0 violations (1,468 s).

The three misses above are within reach of the round's own moves, so a last round now follows the grid stage, on that stage's extracted routes (``5_8_timing_eco``, commit 4a9fc5a).
Its first run used the second round's settings.
Sizing took it from -19.8 ps to +5.1 ps estimated (nine cells resized, six of them threshold swaps), no path failed afterwards, so no cell took its SLVT twin, and 14 hold buffers followed.
Routed with 0 violations, the final stage read::

   worst slack max -15.21
   -15.2  35  u_grower.d2f_faults[44]$_DFF_P_/QN  u_grower.u_columns.allocate_prefix[37]$_DFF_P_/D

The round times the nets of the cells that it resizes on placement estimates, which here were about 20 ps kind.
The path's launching register (SDFHx1) and four of its gates (``AO222x2``, ``OR3x1``, ``OA21x2``, ``OA211x2``) were still LVT, with 143 ps from clock to QN on a 174 ps edge.
In the second run the round's SLVT step takes every path within 20 ps of failing (``CONE_MARGIN=20``), and 705 cells took their twins.
It estimated +13.3 ps, and the final stage read -11.1 ps on the same endpoint with the same path: its four gates and register had still not been among the round's 200 paths, which the worst endpoints' many paths fill.

A new stage (``5_9_vt_eco``, ``flow/top/vt_eco.tcl``) therefore works on the routed database with its extracted parasitics.
An SLVT cell has the footprint and pins of its LVT twin, so it swaps every LVT cell on the worst paths that end within 10 ps of failing, moves no cell and changes no wire, and the parasitics stay exact.
It then checks hold in both modes and stops on a miss::

   vt eco: pass 0, u_grower.d2f_faults[44]$_DFF_P_ to SDFHx1_ASAP7_75t_SL
   ...
   vt eco: 14 cells take their SLVT twins
   worst slack max 14.69
   vt eco: worst hold 8.0 ps in func, 8.0 ps in shift

Eight cells were swapped in the first pass and six in the second (124 s).

Sign-off
--------

The final stage reads +14.7 ps at SS with no failing endpoint, and hold +8.0 ps.
``signoff run signoff/osd_top.toml`` on this database (commit 4a9fc5a, with the partition's release report) passes setup for the first time on the top::

   setup_slack_func_SS_ns 0.013966    setup_slack_func_TT_ns 0.116415    setup_slack_func_FF_ns 0.176255
   hold_slack_func_FF_ns  0.008039    hold_slack_shift_FF_ns 0.008039
   ir_drop_pct 1.806                  router_violations 0           drc_violations 0
   FAIL  slack  36 of 37 items passed
         fail pending/*: nothing fails under the pending row osd_top:slack: remove the row
   SIGNOFF FAIL osd_top (not signed off): 26 passed; failed: slack; open: size, goals

The one failing item is the pending row for setup, which had nothing left under it, and the row was removed.
Run again on the same database without it (``-j 7``, beside the ECO top's run), sign-off ended::

   SIGNOFF OPEN osd_top (not signed off): 28 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, faults

Size and the throughput goal stay open, as before.

===============================  =====================  =====================
sign-off (SS unless noted)       run T12                run T13
===============================  =====================  =====================
setup WNS                        -136.2 ps              +14.0 ps
setup, TT and FF                 +163.1 and +226.2 ps   +116.4 and +176.3 ps
hold at FF                       +2.5 ps                +8.0 ps
static IR drop, VDD and VSS      1.81% and 1.77%        1.81% and 1.78%
wire length                      1,561,740 um           1,504,486 um
power                            229.0 mW               228.3 mW
SLVT share of logic cells        16.2%                  17.4%
===============================  =====================  =====================

The project's own checks on this database:

* ``make clock-insertion``: 0.523 to 0.725 ns, mean 0.577 ns, skew 0.201 ns, against 0.45 ns (run T12: 0.504 to 0.672 ns, mean 0.539 ns). It fails, as before.
* ``make latency-top``: from the ``core_clk`` pin, -0.279 ns on ``out_valid`` and -0.489 ns hold on ``in_data[26]`` (run T12: -0.235 and -0.429 ns); from the mean register arrival, at least +0.081 ns on outputs and +0.018 ns on inputs.
* ``make scan-sim-top``: 176 chains of 255 to 283 flops flushed over 347 cycles, 15,057 bits compared.
* ``make ir-sum``: 2.39% on VDD and 2.35% on VSS with the partition, against 3%.
* ``make vt-mix``: SLVT 16,117 of 92,737 logic cells (17.4%).
* ``make utilization``: widest channel 8.64 um.
* ``make flat-timing`` (run F3, the partition of run P3 in all eight places): setup +10.0 ps at SS and +181.6 ps at FF in func, and hold 3.0 ps short at FF in func and shift on 11 endpoints (total -15.7 ps), all of them out of the partitions::

     hold, all                                -3.0        -15.7         11
     hold, into the partitions                31.6            -          -
     hold, out of the partitions              -3.0            -          -
     u_part_w1/u_solution/ret_data[0]$_DFF_P_  ->  u_stage_outer_w1.u_return.spare_data[0]$_DFF_P_

  The path inside the partition already has three hold buffers, and the capturing register's clock is 73 ps after the partition's clock pin at FF.
  The top's own timing, which reads the partitions' timing views, gives +8.0 ps there, and run T12's flat timing had +11.0 ps out of the partitions.
  A hold margin for the top's registers that the partitions feed, in the last round, is the likely fix and has not been tried.

Not run and open
----------------

* Flat hold out of the partitions misses by 3.0 ps at FF, as above.
* The clock insertion limit is still missed, and by more than in run T12.
* No own check measures the ``scan_en`` tree. The placement stage reports its paths from the port in shift mode, and sign-off times them.
