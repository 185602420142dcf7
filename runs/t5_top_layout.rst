T5: the top with a channel across the fault-to-detector column
===============================================================

The top was synthesized again from the frozen RTL and taken through floorplan, scan, power grid, placement, stitching, clock tree and global routing at 8 threads, on the views of the partition of runs P3 and S5.
It differs from run T4 in two places, both proposed by T4's record.

* The detector-label SRAM sits at the south end of the fault-to-detector column (y 4.32 to 46.32 um) instead of between its two SRAMs at mid-height, so that the column has a channel of 14.8 um at y 216.3 to 231.1 um.
  It overlaps the reliability column's channel (202.8 to 224.6 um) and the detector-to-fault column's (207.1 to 220.3 um).
* Global placement holds back 0.1 of M6 and M7, as placement and global routing do (it read 0.2 in run T4).

Detailed routing was not started.

Stages
------

==============  ===============================================================================  ========
stage           result                                                                           time
==============  ===============================================================================  ========
synthesis       72,740 cells, 13,551 flops, 274 clock gates, SLVT 26.2% (as run T4)              84 s
floorplan       SRAMs as above, all else as run T4                                               9 s
global place    timing and routability driven, density 0.55, WNS -1,781 ps estimated             876 s
place           80,352 cells, SLVT 17.3%, spine rows 51.9%, WNS -9.2 ps, TNS -14.6 ps            574 s
                (ideal clock), trial overflow 0
stitch          13,551 flops in 48 chains of at most 283, 42,540 um of chain wiring              3 s
clock tree      101,803 cells, 18,013 hold buffers for 8,470 endpoints, WNS -198.4 ps,           2,011 s
                hold -81.7 ps at SS and -57.0 ps at FF
global route    overflow 7 (6 at its lowest), 2,038,045 um, WNS -1,244.3 ps,                     1,123 s
                TNS -309,939 ps, hold -711.6 ps at SS and -699.4 ps at FF
==============  ===============================================================================  ========

The channel did what run T4 expected: the trial route of placement has no overflow (T4: 1,087), placement timing is -9.2 ps against -31.9 ps, and the global route ends at 7 overflow against 1,102, after one round of 20 passes with no clock net dropping its spacing rule.

Timing on the global routes
---------------------------

The routes are nearly free of overflow, but slack on their parasitics is worse than run T4's.
Two causes are seen on the worst paths.

The worst setup path has a register of the grower at y = 159.6 um and nine loads at y = 288 to 293 um, 130 um up the centre strip.
Its net has about 640 um of guides on M2 and M3 and under 100 um on M5 to M7, so the gate behind it sees a slew of 711 ps and takes 1,205 ps::

     9   93.9   33.6   40.8 1083.6 v place24706/Y (BUFx6f_ASAP7_75t_L)
     4    7.9  710.6 1205.1 2288.7 ^ _077291_/Y (INVx1_ASAP7_75t_SL)

The router picks layers by congestion alone in this flow, so long nets land on the thin lower layers.
The ECO of the partition gained over 100 ps with the router's resistance-aware layer choice and critical nets first (run E2), and the top's global route does not use either yet.

The worst hold path is a scan-in path whose capturing register's clock arrives at 1,211 ps at FF against 423 ps at the launching one.
The leaf clock net of a grower row gate (``clknet_2_2_0_u_grower.u_rows.g_row[5].row_clock``) runs from its buffer below the reliability column at y = 104 um to sinks in the west edge strip at y = 135 to 151 um, but its guides go west along the channel between pairs 2 and 3 on M2 to the die edge, 101 um up the die edge on M3 and back, and that sink's wire alone takes 458 ps.
The clock's layer range of M4 to M7 does not hold for these nets, and the die edge, the channels between pairs and the side channels carry M2 to M5 resources that the router counts as free.

Trials on this clock tree
-------------------------

Each trial is a global route of this run's clock-tree database with one change (scratch scripts, 7 or 8 threads).

=============================================================  ========  ==========  ===========  ===========
trial                                                          overflow  wire (um)   WNS (ps)     worst hold
=============================================================  ========  ==========  ===========  ===========
this run                                                       7         2,038,045   -1,244.3     -711.6
M2 to M5 blocked outside the spine and its side channels       8         2,023,765   -1,330.3     -609.1
layers by resistance, critical tenth of the nets first         11        2,039,758   -701.5       -391.3
both of the above                                              10        2,025,164   -598.7       -382.2
=============================================================  ========  ==========  ===========  ===========

Blocking the margins alone took the detours away but not the timing misses, and the layer choice of long nets gained the most.
With both, the worst setup path still has one 79 fF net from a grower register to an XOR 130 um away (611 ps), and a launch clock 222 ps later than the capture clock.
The worst hold path is a scan-in path between two grower registers whose clocks arrive 411 ps apart at FF.
On that path the capturing register hangs on the gated tree of the grower's cluster buffer (``u_grower.u_buffer.store_clock``), which has seven buffer levels after its gate at 376 ps, one net of 80 fF, and a last stage of 231 ps, and reaches the register at 787 ps at FF.
The launching register is on the ungated tree and gets its clock at 377 ps.
So the remaining misses lie in the placement of the grower's registers along the centre strip and in the stock tree's gated subtrees, which the plan's own trunk, with gates cloned next to their registers, is meant to remove.
The global-route stage now takes both changes (``flow/top/global_route.tcl``), and the final stage removes the margin blockages.
``make global-route-top`` with the changed stage, at 8 threads on this run's clock-tree database, gives the trial's figures again: overflow 10, 2,025,164 um, WNS -598.7 ps, TNS -170,791 ps, hold -382.2 ps.
That database is this run's last.

A repair stage on the global routes (``flow/top/grt_repair.tcl``, ``make repair-top``) was added and run twice, and neither run finished:

* on the first global route (-1,244 ps), slew and capacitance repair inserted 1,232 buffers on 657 nets, 20 setup passes took -839 ps to -707 ps, and the hold repair had not finished its first pass on 9,905 endpoints after 15 minutes (8 threads),
* on the last one (-598.7 ps), repair inserted 1,087 buffers on 607 nets, 20 setup passes took -452 ps to -333.9 ps, and the hold repair had not finished its first pass on 8,179 endpoints (worst -382.1 ps) after 20 minutes (6 threads).

Both were stopped, so the stage writes no database yet, and ``make route-top``, which depends on it, does not reach the detailed route.
A hold repair of several hundred picoseconds on thousands of scan-in paths is a clock-tree problem, and the repair stage waits for the tree of the plan.

A clock-tree trial with the builder's ``-balance_levels`` option, for the gated subtrees, was stopped after its hold repair began: the builder reports the option obsolete (``CTS-0132``) and built the same tree (the same sink regions, skew report and 8,470 hold endpoints).

Figures
-------

=============================  ==========================  ==========================
item                           run T4                      this run
=============================  ==========================  ==========================
placed cells                   81,239                      80,352
placement WNS / TNS (ideal)    -31.9 / -83.4 ps            -9.2 / -14.6 ps
trial overflow                 1,087                       0
cells after the tree           103,356                     101,803
hold buffers                   18,657                      18,013
tree WNS (SS) / hold (FF)      -152.7 / -56.9 ps           -198.4 / -57.0 ps
global-route overflow          1,102                       10 (7 before the changes)
global-route WNS / hold        -2,000.6 / -863.0 ps        -598.7 / -382.2 ps
=============================  ==========================  ==========================

Not checked
-----------

* Detailed routing, the final stage, GDS, SPEF and sign-off did not run on this database.
* The IR drop of the grid was not estimated (M6 straps every 4.608 um, as run T4).
* The clock tree is still the stock builder's, with 18,013 hold buffers; the own trunk of the plan is not built on main.
