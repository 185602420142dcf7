T4: top layout with the routing fixes of run T3
===============================================

The top was synthesized again from the frozen RTL and taken through floorplan, scan, power grid, placement, stitching, clock tree and global routing at 6 threads, with the stock clock tree script of run T2.
The routing fixes that the record of run T3 priced were written again into the flow, and placement ran at a lower density.
The partition's routed views and GDS came from its own rebuild of this pass.
Synthesis, floorplan and power grid first ran on the abstract of the partition's power-grid database, and the floorplan and power grid ran again on the routed abstract once it was there (outline and all 235 pins are identical).
Detailed routing was not started.

Stages
------

==============  ===============================================================================  ========
stage           result                                                                           time
==============  ===============================================================================  ========
synthesis       72,740 cells, 13,551 flops, 274 clock gates, 10,321 um² of cells,                86 s
                SLVT 26.2%
floorplan       spine 107.136 um, rows over the spine only (1,984 sites a row), 1,325 taps       6 s
power grid      93 M6 straps a supply, VDD 3,005 V5 and 27,300 V6 cuts (VSS alike), 680          60 s
                partition supply pins a supply joined (``PSM-0040``: all shapes connected)
global place    timing and routability driven, density 0.55, WNS -323.6 ps,                      1,038 s
                TNS -26,806 ps (estimate)
place           81,239 cells, SLVT 17.5%, spine rows 52.5%, WNS -31.9 ps, TNS -83.4 ps           651 s
                (ideal clock), trial overflow 1,087
stitch          13,551 flops in 48 chains of at most 283, 41,881 um of chain wiring              3 s
clock tree      103,356 cells (2,156 tree buffers, 1,068 dummy loads, 18,657 hold buffers),      1,875 s
                WNS -152.7 ps, TNS -16,335 ps, hold -98.3 ps at SS and -56.9 ps at FF
global route    overflow 1,102 after three rounds of congestion passes, WNS -2,000.6 ps,         3,705 s
                TNS -260,716 ps, hold -863.0 ps at SS and -784.6 ps at FF
==============  ===============================================================================  ========

A first placement at the density of 0.62 is described under Placement density, and its 2,300 s are not in the table.

Changes
-------

* Rows stop at the spine's edges, so no cell is placed over the partition columns (die edges, channels between pairs and the margins beyond the spine).
  Run T3 found 7,847 of its overflow in those rows.
* The spine's M6 straps stand 4.608 um apart instead of 2.304 um (93 a supply instead of 185), because M6 is the only horizontal signal layer over the SRAM columns.
  Note that the record of run T3 gives its own grid as straps every 2.304 um, so this grid is sparser than the one that T3 ran.
* The router holds back 0.1 of M6 and M7 instead of 0.2, in the placement's trial route and in the global route.
  M2 to M5 stay at 0.2.
* Global placement runs at a density of 0.55 instead of 0.62 (see below), as run T3 did.
* The global route runs 20 congestion passes instead of one, logs the overflow after each pass and writes a congestion report every fifth.

Placement density
-----------------

With the rows cut back, every cell lands in the spine, and at the density of 0.62 the placer packed the grower at mid-height.
The trial route overflowed on every layer::

   M2   1130192   462149   40.89%   8 /  1 / 13553
   M4   1045324   415913   39.79%  11 /  1 / 16745
   M6    802417   348615   43.45%   7 /  1 / 11287
   Total                             29 / 24 / 59408

Of the 50,076 in its congestion report, 41% lay in the centre strip and 48% over the two SRAM columns beside it, and all but 0.2% within a quarter of the die's height of its middle.
At 0.55 the same netlist and floorplan gave:

=============================  ======================  ======================
item                           density 0.62            density 0.55
=============================  ======================  ======================
global place WNS / TNS         -1,563.7 / -97,987 ps   -323.6 / -26,806 ps
placed cells                   81,900                  81,239
placement WNS / TNS (ideal)    -379.4 / -8,548.7 ps    -31.9 / -83.4 ps
hold (ideal)                   +14.3 ps                +18.6 ps
spine rows                     53.2%                   52.5%
trial overflow                 59,408                  1,087
trial route time               18 min                  6 min
=============================  ======================  ======================

The spine's row area is now 24,353 um², against 27,074 um² in run T2, because the rows of the side channels between the spine and the partitions are gone as well.

Constraints with the clock tree built
-------------------------------------

Run T3's global route sat for an hour before the router, and its record suspected the SDC's port reference (``at_mean_arrival``), which walks every register clock pin when the tree is built.
We timed ``read_constraints`` alone with ``::clock_tree_built`` set, in sessions that read the same libraries as the global-route stage (the first without the partition's views):

=================================================================  ========
database                                                           time
=================================================================  ========
trial tree (stock builder, no repair) on the partition abstract    20.6 s
trial tree on the placement at 0.62, with the partition views      21.4 s
this run's clock-tree database (103,356 cells)                     19.6 s
=================================================================  ========

On the clock-tree database, 11.7 s of it is the first full timing update, which any session needs, and about 4 s the helper's two walks over the 13,569 register clock pins.
The global-route stage printed its first router message 30 s after it started.
Reading the SDC is therefore not slow on this flow's tree, and neither the constraints nor the helper were changed.
What held run T3's stage is not known, because its tree (own trunk, gate clones and delay buffers) could not be rebuilt here, its scripts being lost.

Clock tree
----------

The stock tree of run T2 was kept, and ``make latency-top`` gives these figures at SS on placement parasitics:

==========================================  ========================================
item                                        figure
==========================================  ========================================
mean register clock arrival                 0.649 ns
``out_*`` registers (62)                    0.627 to 0.659 ns
``in_*`` registers (263)                    0.543 to 0.667 ns
partition clock pins                        0.336 to 0.381 ns
SRAM clock pins                             0.665 to 0.705 ns
``out_*`` from the mean arrival             setup +0.318 ns, hold +0.064 ns
``in_*`` from the mean arrival              setup +0.107 ns, hold +0.063 ns
==========================================  ========================================

The worst setup skew pair in ``report_clock_skew`` has a register at 751 ps against a partition clock pin at 316 ps.
Setup repair after the tree ended at -152.9 ps, the worst paths on the enables of the grower's row gates, and hold repair inserted 18,657 buffers for 9,608 failing endpoints and still left -99.4 ps (``RSZ-0064``).

Global route
------------

The router's overflow fell during each round of 20 passes.
Each of the first two rounds ended with the router dropping the non-default rule of a clock net (``GRT-0273``) and starting its passes again, which first raised the overflow.
The logged overflow, and the router's last line on it::

   round 1   6,479 after the first pass, 2,016 at the end
   round 2   3,718 after the first pass, lowest 404, 582 at the end
             (clknet_0_u_grower.u_buffer.read_clock on the default rule)
   round 3   3,887 after the first pass, lowest 640, 730 at the end
             (clknet_0_u_dispatcher.data_clock on the default rule)
   [DEBUG GRT-congestionIterations] Minimal overflow 556 occurring at round 19.

The router kept that best routing, and its final report reads::

   M4   1045324   402476   38.50%   10 /  0 / 340
   M6    802417   254352   31.70%   10 /  0 / 666
   Total                             30 /  5 / 1102

The overflow did not fall from the second round to the third, so more passes would not have cleared it, and the router ended by itself after 59 minutes.

Congestion by region
~~~~~~~~~~~~~~~~~~~~

We summed the congestion reports by region of the floorplan:

=========================================  =============  ===========  ==========
region                                     round 1,       round 1,     final
                                           5th pass       15th pass
=========================================  =============  ===========  ==========
fault-to-detector column, over the SRAMs   4,443          3,216        929
fault-to-detector column, between SRAMs    8              26           143
centre strip (vertical, at its north end)  566            2            11
detector-to-fault column                   396            119          20
reliability column and other strips        84             21           0
total                                      5,497          3,384        1,103
=========================================  =============  ===========  ==========

Almost all of it is horizontal, in the fault-to-detector column within 60 um of mid-height.
690 of the final 1,103 lie over the detector-label SRAM and its halo (the SRAM spans x 117 to 125 um and y 190 to 232 um), which closes the middle of that column, and 379 more over the nearer ends of the two fault-to-detector SRAMs and in the gaps between them.
The reliability and detector-to-fault columns have a channel at mid-height (run T2), but the fault-to-detector column is closed from y = 19 to 402 um except for two gaps of 3.4 and 4.0 um.
So every wire between the centre strip and the west half of the spine must cross it on M6 or through those gaps.
The signal nets named most often in the final report are the read data of the label SRAM and of the northern fault-to-detector SRAM, beside clock nets of the grower and the dispatcher.

The detours that the router took around that crossing ruin the timing on its parasitics.
The worst path ends at a label issue gate's enable after 1,684.6 ps of wire on one 135.9 fF net, whose guides run on M2 and M3 along the west die edge and the south margin, where no rows are left.
Clock arrivals reach 1,544 ps, and paths from the dispatch data registers miss by up to 1,718 ps.

The database is not fit for detailed routing: 1,102 of overflow remain at one crossing, and slack on its parasitics is -2,000.6 ps for setup and -863.0 ps for hold.
The next step is in the floorplan: a channel across the fault-to-detector column at mid-height, as the other two columns have, for instance by moving the detector-label SRAM to one end of the column.

Figures
-------

T2 and T3 are their own records' figures.

=============================  ====================  ==========================  ==========================
item                           run T2                run T3                      this run
=============================  ====================  ==========================  ==========================
synthesized cells              72,444                72,740                      72,740
placed cells                   80,442                84,295                      81,239
placement WNS / TNS (ideal)    -13.3 / -22.7 ps      -214.7 / -136,007 ps        -31.9 / -83.4 ps
spine rows                     46.8%                 50.0%                       52.5%
trial overflow                 567                   788                         1,087
cells after the tree           100,778               100,658                     103,356
hold buffers                   3,790                 10,264                      18,657
tree WNS / TNS (SS)            -85.0 / -1,317 ps     -205.7 / -42,313 ps         -152.7 / -16,335 ps
tree hold SS / FF              -94.9 / -75.7 ps      -13.9 / -39.4 ps            -98.3 / -56.9 ps
global-route overflow          14,564 (one pass)     not reached                 1,102 (three rounds)
global-route WNS / hold (SS)   -119.7 / -100.4 ps    not reached                 -2,000.6 / -863.0 ps
=============================  ====================  ==========================  ==========================

Not checked
-----------

* Detailed routing, the final stage, GDS, SPEF and sign-off did not run on this database.
* The static IR drop of the grid with M6 straps every 4.608 um was not estimated, and run T2's grid (straps every 2.304 um) already read 3.17%.
* The effect of each routing fix alone was not priced on this placement; only the density was compared.
* Global placement still reads the adjustment of 0.2 on M6 and M7.
* Port latency figures rest on placement parasitics, and no figure was read at TT.
* The hold buffers (18,657, about five times run T2's) and the setup misses on the row-gate enables were not analysed further.
