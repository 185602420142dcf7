E3: the tie-break ECO closed on the partition
=============================================

The ECO of run E2 was run again on the same closed database (run S5's build, the figures of runs P3 and S3) with three changes to its scripts.
It routed with 0 violations and meets setup and hold on its extracted parasitics.
All stages ran at 6 threads.

Cause of the misses in run E2
-----------------------------

Run E2's worst path ran from the loader's column registers through one widened compare into ``entry_rank``, and its compare gates lay far apart::

    u_sorter/eco__10542_   52.60  98.01      u_sorter/eco__10547_   36.18  97.20
    u_sorter/eco__10543_   34.61  98.01      u_sorter/eco__10561_   20.63  80.46
    u_sorter/eco__10545_   37.85  93.69      u_sorter/eco__10612_   20.52  15.39
    u_sorter/eco__10546_   54.76  96.93      entry_rank[209]        21.55  10.26

Each hop of 15 to 20 um between gates of one chain cost 90 to 145 ps, where the frozen compare path had 24 cells and 245 ps to spare (run P3).
The frozen placement keeps its room for the late change as padding of four sites to the right of each sorter cell, so the room is spread over the sorter in gaps of 0.22 um.
The new cells average 0.44 um in width, so with every frozen cell locked the legalizer could not use the gaps and moved the new cells to distant holes.
The north band of the partition, where the entry registers sit, ended at 85% to 98% cell area in 7 um bins.

Changes
-------

* Legalization of the new cells lets the sorter's own gates and repair buffers (1,530 cells matching ``u_sorter/_N_``, ``place``, ``rebuffer`` and ``hold``) shift, so that neighbouring gaps join.
  Registers, clock gates, SRAMs and every cell outside the sorter stay locked.
  The sign-off configuration's frozen exceptions already named these cells, and their reason now says that they shift.
* A repair stage on the global routes (``flow/eco/grt_repair.tcl``, ``make eco-grt-repair``) runs before the detailed route, with the router in its incremental mode, setup to a margin of 40 ps (the detailed route of run E2 read 47 ps worse than its global route) and hold to 12 ps.
  The incremental router that had stopped on GRT-0228 in run E2 ran through here, on a route without overflow.
* Setup misses left by the detailed route are repaired by threshold swaps only (``flow/eco/swap.tcl``), so every pin and wire stays where it is and the route stands.
  The stage checks that each swapped cell keeps its size and pin shapes, and the final stage takes its database (``ECO_LAST_ROUTE = 3_swap``).
  The repair's report to the global router needs the router's incremental mode open, or OpenROAD stops on a segmentation fault in ``GlobalRouter::addDirtyNet``.
  The mode is opened and never closed, so no net is routed again.

Trials
------

Each trial ran the patch and the global route on the same patched netlist (scratch scripts, 3 threads).

=====================================================  ========  ==========  ============
trial                                                  overflow  wire (um)   WNS at SS
=====================================================  ========  ==========  ============
run E2: density 0.75, frozen cells locked              26        276,264     -373.6 ps
density 0.9, timing-driven, sorter gates shift         23        271,066     -342.7 ps
density 0.75, sorter gates shift (this run)            0         241,812     -53.1 ps
the same with the clock nets' double spacing kept      42        247,211     -227.7 ps
=====================================================  ========  ==========  ============

The timing-driven placement at the higher density packed the new cells tighter than the gaps allow, and the clock spacing rule still costs more than the router can give, so both stayed out.

Stages
------

==============  ======================================================================  ==========
stage           result                                                                  time
==============  ======================================================================  ==========
patch           5,972 cells added, 3,143 removed, 724 sinks rewired; 1,530 sorter       85 s
                gates free to shift; HPWL 134,946 um placed, 139,626 um legalized;
                repair 352 buffers, 65 resized; +3.1 ps at SS on placement
                parasitics, hold -7.0 ps
global route    overflow 0, 241,812 um; -53.1 ps at SS, TNS -645.1 ps, hold -7.0 ps     206 s
repair          70 buffers, 264 resized (203 to another threshold), 2 clones, 65 hold   76 s
                buffers; +15.3 ps at SS, hold +12.0 ps
detailed route  router violations 17,051, 5,243, 4,795, 841, 380, 252, 142, 87, 42,     2,875 s
                21, 18, 14, 14, 10, 1, 1, 0 by iteration; 189,060 um of wire,
                336,319 vias
swaps           on extracted parasitics, -4.8 ps before (15 endpoints); 7 cells to      37 s
                another threshold; +10.7 ps at SS, hold +8.1 ps
final           +4.8 ps at SS (a reset input path), hold +8.1 ps; floorplan check       60 s
                passes; views, abstract and GDS written
==============  ======================================================================  ==========

``make eco-part`` reports against the closed database::

    cells_added      6479
    cells_removed    3143
    cells_resized    95
    cells_moved      974
    nets_rerouted    25586

The moved cells are the sorter gates that shifted, and every net is routed again, as in run E2.
``runs/osd_part_eco_route.png`` shows the ECO partition (``make image-route-part-eco``).

Before and after
----------------

=================================  ==============  ==============  ==============
item                               frozen (P3)     run E2          this run
=================================  ==============  ==============  ==============
global-route overflow              0               26              0
routed wire                        138,595 um      214,829 um      189,060 um
vias                               245,334         369,958         336,319
setup at SS, final stage           +10.0 ps        -420.7 ps       +4.8 ps
hold at FF, final stage            +8.5 ps         -4.1 ps         +8.1 ps
=================================  ==============  ==============  ==============

Sign-off
--------

``signoff run signoff/osd_part_eco.toml`` on the database before the swaps (the first detailed route) passed everything but slack, which missed by 4.81 ps on one endpoint at SS, and electrical and clocks passed, so the pending rows osd_part_eco:slack, electrical, clocks and record were removed.

A first build of the swap stage let the resizer's report to the global router drop the wires of the swapped cells' nets, and sign-off found 23 open nets (routing, LVS, parasitics).
The stage now detaches every wire during the repair and checks that each net has its wire again afterwards; with one group of wires left detached on purpose, it stopped on ``u_sorter/eco_net_1310 lost its wire``.
Its footprint check was seen to fail too: with the footprint rule taken out and a setup margin of 150 ps, the repair upsized 252 cells and the stage stopped on ``u_array/_09363_: AND2x2_ASAP7_75t_L and AND2x4_ASAP7_75t_SL differ in size or pin shapes``.
On the database with the wires kept, ``signoff run signoff/osd_part_eco.toml --record`` ends in::

    SIGNOFF PASS osd_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
figure                                 frozen (S3)     this run
=====================================  ==============  ==============
setup slack, every mode and corner     +9.95 ps        +4.62 ps
hold slack                             +8.51 ps        +8.13 ps
cell area                              3,386.6 um²     3,794.5 um²
routed utilization (own script)        54.5%           60.5%
wire length                            138,595 um      189,061 um
power (SRAMs at the estimate)          17.87 mW        18.34 mW
=====================================  ==============  ==============

The figures are in ``runs/signoff.csv``.
``signoff run signoff/osd_part_eco.toml --release`` on the same database then ended in ``SIGNOFF PASS osd_part_eco: 30 passed`` (run S6).
``make handoff-part-eco`` wrote its 15 files from this database, and ``make check-pin-order-part-eco`` passes on it.
Among the passes are frozen (outline, pins, pin order, SRAM places and every register, clock gate and cell outside the sorter in its place), equivalence with the patched RTL, gate-level simulation, the tie-heavy bench case, DRC, LVS, IR drop and mutants.

Not run
-------

Flat timing with the ECO partition and the top's ECO run need a routed top, which does not exist yet (run T5).
