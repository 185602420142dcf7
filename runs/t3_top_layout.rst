T3: top layout on the frozen netlist
====================================

This is the third attempt at the top's layout, after run T2 (stock clock tree) and a first pass of the reworked scripts on branch ``topflow`` (own trunk, stock builder below the taps).
The top was synthesized again from the frozen RTL on this branch (72,740 cells, 13,551 flops, 274 clock gates) and taken through floorplan, power grid, placement, stitching, clock tree and global routing at 6 threads.
The partition came from its rebuild on main: its routed views and GDS for the clock tree onwards.
The floorplan, power grid and placement used the abstract of the partition's power-grid database and timing views written from its clock-tree database with estimated parasitics, because the routed views came two hours after the top's synthesis.
Outline and all 235 pins of the two abstracts are identical.

Branch ``topflow`` was never merged, and its commits (267a138 the last that this record names) were lost with the machine that held them, so its scripts can no longer be run. Only this record remains.

Stages
------

==============  ===========================================================================  ==========
stage           result                                                                       time
==============  ===========================================================================  ==========
synthesis       72,740 cells, 13,551 flops, 274 clock gates, 10,321 um² of cells,            108 s
                SLVT 26.2%
floorplan       spine held at 107.136 um (the netlist asks for 120.960), no rows over the    11 s
                partition columns
power grid      as the first pass, with M6 straps every 2.304 um                             143 s
global place    timing and routability driven, density 0.55                                  2,440 s
place           84,295 cells, SLVT 23.7%, spine rows 50.0%, WNS -214.7 ps, TNS -136.0 ns     2,169 s
                (ideal clock), trial overflow 788
stitch          13,551 flops in 48 chains                                                    9 s
clock tree      100,658 cells (2,606 tree buffers, 1,126 dummy loads, 299 gate clones,       2,092 s
                1,870 delay buffers, 10,264 hold buffers), WNS -205.7 ps, TNS -42.3 ns,
                hold -13.9 ps at SS and -39.4 ps at FF
global route    stopped before the router, see Global route                                  3,540 s
==============  ===========================================================================  ==========

The placement stage includes about 25 minutes of its trial global route, and the clock-tree time is that of the second attempt (the first was stopped in setup repair after 38 minutes).

Clock tree
----------

The first pass left the gated trees unbalanced, and we repeated it on a trial placement of this netlist with the first pass's scripts to see why.
All 274 clock gates hang directly on ``core_clk``, and 12,549 of the 13,551 flops sit behind them.
The stock builder, given the tap nets and every gated net, builds each net's tree alone, with no balancing between them::

   ARRIVAL registers 13551 min 353.4 mean 521.6 max 736.0 ps
   GROUP clock_tap_1                                  108 min 353.4 mean 369.5 max 394.9
   GROUP u_grower.u_buffer.u_store_gate.u_icg        2406 min 682.2 mean 699.5 max 736.0
   ARRIVAL registers off the mean by more than 55.6 ps: 9170

Three causes show in those figures:

* The cluster buffer's gate drives 2,406 flops spread over 370 um of the spine, and its single tree has seven levels (``Path depth 6 - 7``).
* The gates are sinks of the tap trees, so they are clocked at the leaves, as late as the ungated flops, and every gated tree starts there.
* Gated groups spread over the whole spine, many with flops in the rows beside the partitions (see Routing).

The other choices fail on the same placement.
With only the tap nets listed, the builder makes no tree behind a gate, and the row-list flag gate's 224 flops came at 1.08 ns.
The stock builder from the ``core_clk`` pin, with the partition and SRAM clock pins off the net, balances the gated trees itself, but to the cluster buffer's deep tree, and every register came between 1.26 and 1.50 ns (202 delay buffers).
``-balance_levels`` pads every branch to the deepest gated tree in that same mode, so we did not pursue it.

The clock tree script now does the following below the trunk:

* A gate with more than 128 flops, or with flops spread over more than 100 um, gets clones, each among its share of the flops (299 clones on this placement, 16 of them for the cluster buffer).
* Each tap has a second buffer beside it, which drives a net of the gates nearest to that pair, so the gated trees start ahead of the tap's leaves.
* After the builder, each gated tree and each tap's register tree is a group, and every group that ends early on average gets delay buffers at its root (the gate's clock pin or the tap's input) up to the latest group's mean arrival.
  Legalization moves these buffers apart, so they go in two rounds, the second at the delay that the first one shows.

On the trial placement that took the register arrivals to 504 to 632 ps, with 15 flops off the mean by more than 55.6 ps.
On this run's placement the builder and the delay buffers gave::

   clock gates: 299 clones
   clock groups: 577, mean arrivals 327.5 to 469.7 ps
   clock groups after 1870 delay buffers: mean arrivals 458.7 to 497.1 ps

The partition clock pins came within -9 to +20 ps of their target (the mean register arrival less the routed view's 229.8 ps).
The register arrivals, with placement parasitics and the clock wires at M5's resistance, are:

======  ==================  ===============================  ======================
corner  insertion, ps       flops off the mean by > 55.6 ps  clock-pin slew over
                                                             60 ps
======  ==================  ===============================  ======================
SS      459.8 to 571.3      1                                96 (worst 287.8 ps)
TT      362.9 to 466.5      1                                79 (worst 280.7 ps)
FF      310.1 to 409.8      1                                76 (worst 278.3 ps)
======  ==================  ===============================  ======================

The spread is now about 110 ps at SS, and one flop at each corner lies more than 55.6 ps from the mean (whether it is a port register was not checked).
Insertion misses its 0.45 ns by 121 ps, because the balanced trunk alone takes about 200 ps to reach every tap (from the north pin down to mid-height and back up to the north pair) and the gate nets below the taps have up to five levels.
The latest groups before balancing were two syndrome-word gates of 16 flops at 467 and 470 ps, then a clone of the buffer's read gate and the ingress word gate at 449 to 454 ps, and every other group was delayed to the latest.
The slow clock pins sit behind delay-buffer chains and small gated trees, and were not repaired.

Setup repair after the tree started at -525.2 ps, mostly on clock-gate enables, which now see an earlier clock than the flops that drive them.
Unbounded, it showed no progress in 28 minutes, and the run was restarted with the repair held to 1,000 moves without gate cloning, which ended at -205.7 ps::

   final |      17 |    2752 |      187 |      0 |    74 |    +0.0% | -205.102 |   -46729.6 |   -40730.7 |    592 | cluster_read_data\[17\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 7060 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair reported ``Inserted 857 hold buffers`` and 3 more with ``scan_en`` at 1, but the database holds 10,264 cells named ``hold*`` (10,237 BUFx2), against 30,159 in the first pass and 3,790 in run T2.
Only 506 of them lie on the way into a macro, so most mend flop-to-flop paths, chiefly the scan-in paths between chain neighbours whose clocks still differ by up to 110 ps.

Routing
-------

The first pass's trial route overflowed by 9,484, and the first pass's scripts on this netlist by 12,405 after 10 iterations.
We read that route's congestion report by region.
Of 21,799 overflow after two iterations, 7,847 lay in the rows over the partition columns (the die edge, the channels between pairs and the north and south margins beyond the spine), where 4,238 cells had been placed far from the spine.
Most of the rest was horizontal, over the three SRAM columns, where only M6 crosses.

Each fix was priced on the same placement with two router iterations:

==========================================================  ========
change                                                      overflow
==========================================================  ========
none                                                        26,123
every other M5, M6 and M7 strap of the spine removed        21,627
M6 and M7 held back 0.05 instead of 0.2                     17,651
every other M6 strap removed, M6 and M7 held back 0.1       15,495
==========================================================  ========

The run takes the last line, and removes the rows over the partition columns.
M5 and M7 keep the first pass's density, which carried most of its gain in IR drop.
The SRAM channels already held only a few taps and cells (5 to 7 um² each of up to 361 um²), so their soft blockages stay.
The trial route of this run's placement overflowed by 788, none of it over the partition columns, and most of the rest where wires cross the detector-to-fault column near mid-height.

Global route
~~~~~~~~~~~~

The global-route stage started at 16:41 UTC on the clock-tree database.
After 59 minutes its log still ended at the Liberty warnings of the session's start, with one thread busy, so it had not reached the router, and it was stopped at 17:40 UTC. Its overflow on this database is not known.
It reads the SDC with the tree built, which searches every clock pin for the register nearest the mean arrival at both corners, and we take that to be the slow step, without having confirmed it.
The trial route of the placement (788) is the last routing figure of this run, and detailed routing was not started.

Scan enable
-----------

The ``scan_en`` tree of the first pass is kept: 784 leaves, 196 branches and 16 trunk repeaters on this placement.
In shift mode at placement its latest pin is 5.08 ns after the port (slack +4.47 ns) and its earliest 147 ps (hold +140 ps).

Figures
-------

T2 and the first pass are their own records' figures, the first pass on the netlist of run T1.
"Trial" is a global route of the placed cells with 10 iterations.
Clock figures of the first pass and this run rest on placement parasitics.

=============================  ====================  ======================  ==========================
item                           run T2                first pass              this run
=============================  ====================  ======================  ==========================
synthesized cells              72,444                72,426                  72,740
placed cells                   80,442                84,662                  84,295
placement WNS / TNS (ideal)    -13.3 / -22.7 ps      -69.0 / -409.9 ps       -214.7 / -136,007 ps
spine rows                     46.8%                 49.3%                   50.0%
trial overflow                 567                   9,484                   788
clock insertion (SS)           0.66 to 0.86 ns       0.31 to 0.71 ns         0.460 to 0.571 ns
flops > 55.6 ps off the mean   not counted           9,170 (this netlist)    1
cells after the tree           100,778               118,473                 100,658
hold buffers                   3,790                 30,159                  10,264
tree WNS / TNS (SS)            -85.0 / -1,317 ps     -43.4 / -578 ps         -205.7 / -42,313 ps
tree hold SS / FF              -94.9 / -75.7 ps      -260.8 / -209.6 ps      -13.9 / -39.4 ps
global-route overflow          14,564                not run                 not reached (trial 788)
=============================  ====================  ======================  ==========================

The placement of this run used the views from the partition's clock-tree database, whose insertion (216.6 to 279.0 ps) is longer than the routed one's (196.3 to 263.3 ps), and the worse placement slack is not yet explained: the same scripts on the first pass's rows gave -122.5 ps on this netlist.

Not checked
-----------

* The placement stages ran on the partition's interim abstract and clock-tree views, so their slack is not that of the routed partition.
* Detailed routing, the final stage, GDS, SPEF, ``make clock-insertion`` and sign-off did not run on this database.
  Clock figures rest on placement parasitics, and slew at TT was read in one session with the TT libraries.
* The static IR drop of the grid with M6 straps at 2.304 um was not estimated (``make ir-top`` needs the partition's sign-off report).
* ``-balance_levels`` was judged from how the builder works, not run.
* The trial-placement experiments (the first pass's clock tree, the stock builder, the tap nets alone, clones alone, the priced grid and router settings) were scratch sessions outside the flow, on the placement of the first pass's scripts with this netlist.
* The worse placement slack of this run and the 10,264 hold buffers were not analysed further.
