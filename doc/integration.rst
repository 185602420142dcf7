Integration notes
=================

The OSD post-processor is delivered as one hard block, ``osd_top``, of 262.656 x 427.68 um with its eight partitions (``osd_part``) placed inside (the plan, section Spine and die).
The decoder chip places four copies.
Port formats, reset and configuration are specified in the interface specification.
Every figure below names the run that measured it, and the run records hold the reports.

The block is not signed off.
The hand-off top is that of run T18 and the ECO top that of run E10, both built from the RTL frozen at commit 690e511 and routed without violations.
Their sign-off runs give SIGNOFF OPEN, open on the items of the sign-off pending list: the size bar, the throughput limits of the two workload runs, and coverage, mutants, power and IR drop, which each start from a passing workload run.
The RTL has changed since for the grower's throughput (run B12), which now passes both workload limits, and its top is not laid out yet, so every figure of the top below is that of the RTL of commit 690e511.
The grower's change adds no port and changes no constraint, and the top's cell count rises from 54,506 to about 71,000 synthesized cells within the same die.
The grower follows the revised rule (the interface specification, section Growth rule of the revised grower) and keeps no detector labels, so the top has nine SRAMs, one fewer than the specification's list.

Views
-----

``make handoff`` collects every view of one level and design into a folder of its own under ``build/handoff``: ``osd_part``, ``osd_top``, ``osd_part_eco`` and ``osd_top_eco`` (``make handoff-part``, ``handoff-top``, ``handoff-part-eco`` and ``handoff-top-eco`` build one each).
Every file carries the cell's own name, so an ECO folder replaces the frozen one as it stands.

======================  ======================================================================
file                    contents
======================  ======================================================================
``CELL.odb``            routed database
``CELL.def``            its DEF
``CELL.gds``            layout, the top's with the partition's merged in
``CELL.lef``            abstract to place, every layer blocked except the reserved M6 tracks
``CELL_CORNER.lib``     timing views for ``ss``, ``tt`` and ``ff``, each written in a session of its own
``CELL.v``              routed netlist
``CELL.spef``           parasitics of the routed database
``CELL_MODE.sdc``       constraints of ``func`` and ``shift``
``CELL_pins.rst``       pin order, copied once it is checked against the database
``CELL_budgets_*.sdc``  the partition's port budgets, one file a mode (partition only)
``SHA256SUMS``          checksums of the folder
======================  ======================================================================

* The kit has one extraction rule set, so one SPEF serves all three corners.
* The timing views are written from the constraints without their driving cell, which the timing model would otherwise count into every arc.
* A timing view holds one table for each arc, written with the partition's late derate (1.05).
  A top that derates the views early again reads hold out of the partitions about 6% of the clock-to-output arc too well, 14 to 15 ps at FF in run T13.
  The top's last timing round therefore gives the views' cells an early derate of 0.95 / 1.05 before it repairs hold, and a chip that reads these views for hold should do the same.
* The constraints give the port delays against the register clock pin nearest the mean clock arrival (``at_mean_arrival``), which they take from the sign-off command's SDC helper.
  They can only be read where that helper is installed.
* The ECO top is the frozen top after one more timing round with the ECO partition's views (``make eco-top``), in which threshold swaps, 72 hold buffers and two buffers sized up and moved by at most 0.54 um repair it, and every other cell of the frozen top stays in its place (run E10). ``osd_top_eco`` holds that round's database, netlist, SPEF and timing views, and a GDS that takes in the ECO partition's.
  The ECO partition's database must match the frozen partition's pin order (``make check-pin-order-part-eco``).
* The ECO partition of run E3 is signed off, and ``osd_part_eco`` is built from it.

Clock
-----

``core_clk`` is the only clock.
It enters on the north edge at the spine centre and runs at 900 MHz in ``func`` and 100 MHz in ``shift``.
The port delays count from the mean clock arrival at the block's registers, not from the pin, so the chip's tree must reach the neighbouring stages that much later than this block's pin.

=======================================================  =================  ======
item, SS                                                 figure             run
=======================================================  =================  ======
mean register clock arrival, from the ``core_clk`` pin   0.476 ns           T18
``in_*`` registers                                       0.433 to 0.496 ns  T18
``out_*`` registers                                      0.473 to 0.480 ns  T18
partition clock pins                                     0.246 to 0.296 ns  T18
SRAM clock pins                                          0.490 to 0.527 ns  T18
partition mean latency, from its pin to its registers    251 ps             S1
partition port register skew                             25.5 ps            P3
=======================================================  =================  ======

The top's figures are those of ``make latency-top`` on the routed top of run T18, with its extracted parasitics.

* The belief-propagation stage must launch and the feedback controller capture about 0.48 ns after their clock reaches this block's pin, at SS.
  Counted from the pin instead, the outputs miss their 610 ps budget by 0.224 ns and input hold misses by 0.393 ns (run T18).
* The top's insertion (0.465 to 0.566 ns, mean 0.508 ns, by ``make clock-insertion`` on run T18; ``make latency-top`` gives a mean of 0.476 ns on the same database, and the two scripts' means have not been reconciled) is above the 0.45 ns that the clock-insertion check allows, and it stands in the sign-off pending list. The partitions' own trunk sets most of it, and the clock round delays the top's tree at its root to meet the south pair's registers. The latest registers are among the cells whose clocks the second timing round delays on purpose, by up to six buffers, because the paths into them fail and those out of them have room.
* The insertion at TT and FF and the latency of the rebuilt partition (run P3) are not yet measured.

Ports and budgets
-----------------

Every port of both levels is registered at the boundary.
The top's budgets are the specification's: inputs leave 500 ps of the period to the belief-propagation stage, and outputs leave 610 ps to the feedback controller.
In ``shift`` the tester has 4 ns of the 10 ns period on every port.

=========================  ==========================  ==================================  ======
paths at the top's ports   budget                      worst slack of setup and hold,      run
                                                       from the mean arrival, SS
=========================  ==========================  ==================================  ======
``in_*``                   500 ps input delay          +0.051 ns                           T18
``out_*``                  610 ps output delay         +0.097 ns                           T18
=========================  ==========================  ==================================  ======

These are the figures of ``make latency-top`` on the routed top of run T18.

A partition port is one register-to-register path to its spine stage.
The partition keeps 444 ps of the period and the top 667 ps, and the partition's outputs keep 64 ps of hold for the skew between the two trees, as the partition constraints give them.
The chip does not see these paths, and the partition's hand-off carries the budgets for a rebuild of the top.
Across the boundary, flat timing of the partition of run P3 inside the top of run T18 (run F7, ``make flat-timing``) and of the ECO partition inside the ECO top of run E10 (run F8, ``make flat-timing-eco``) gives these worst slacks:

=================================  ===========  ===========
paths, worst slack                 F7           F8
=================================  ===========  ===========
setup across the boundary, SS      +456.1 ps    +449.9 ps
hold into partitions, FF           +24.5 ps     +23.0 ps
hold out of partitions, FF         +11.5 ps     +12.0 ps
=================================  ===========  ===========

Pins
----

The top's pins are on M5, at a pitch of at most 0.192 um, within the spine's width:

* north edge: ``in_*``, ``core_clk``, ``rst_n``, ``scan_en``, the scan ports of pairs 0 and 1 (bits 63 to 0) and of the top's chains 128 to 151
* south edge: ``out_*``, the scan ports of pairs 2 and 3 (bits 127 to 64) and of the top's chains 152 to 175

The partition's 233 signal pins are all on M4 along the west edge of the master, which faces the spine.
East copies are placed as drawn (R0) and west copies mirrored (MY), so a pin keeps its height and its order along the edge in both.
Every pin's side, layer, position and order is in the document Pin order of osd_part, which ``make pin-order-part`` writes from the routed database and ``make check-pin-order-part`` compares with it.
The top's pins are in the document Pin order of osd_top, written by ``make pin-order-top`` from the routed top, and the hand-off copies it.

Reserved M6 tracks
------------------

* Every third M6 track is reserved for the neighbouring subsystems' east-west syndrome buses.
  The reserved tracks are at y = 0.016 + 0.192 k um from the block's origin (k = 0 to 2,227) and are free across the full width.
  Each copy is placed where these tracks fall on the chip's M6 grid.
* The block's LEF blocks M6 everywhere else, with one spacing (0.032 um) kept on either side of each 0.032 um wire, and blocks every other layer that the block uses whole.
* The routed partition has no shape on a reserved track (the floorplan check, run P3), and the top's power grid keeps off them (run T2).
  On the routed tops of runs T18 and E10, no wire, via, strap, pin or SRAM shape of the top's own comes within one spacing of them, and every partition sits on their pitch (``make reserved-tracks-top`` and ``reserved-tracks-top-eco``).

Power
-----

The block's supply pins (``VDD``, ``VSS``) are its M8/M9 mesh.
The IR analysis feeds it at 16 um bumps on a 34.56 um checkerboard, VDD and VSS alternating, and the chip must supply the block at those sites for the figures below to hold.
Inside, the partitions' supply pins are M6 straps, 85 a net at a pitch of 1.152 um (run P3), reached by the top's M7 straps.

The static IR limit is 3% a rail in all, and the drops of the two levels add, so the plan gives the partition 1% and the top 2% (the plan, section Power grid).

====================================  ================  ================  ======
level                                 share             drop, VDD / VSS   run
====================================  ================  ================  ======
partition, sign-off                   1%                0.58% / 0.58%     P3
top, sign-off                         2%                not measured      T18
top, the flow's own estimate          2%                2.33% / 2.21%     T18
frozen grower's top, sign-off         2%                1.81% / 1.77%     T14
====================================  ================  ================  ======

Sign-off takes the top's activity from the workload run, which fails its throughput limit on the final netlist, so it measures neither power nor IR drop on the hand-off top (the sign-off pending list).
The flow's own analysis in the final stage uses the tool's default switching activity instead of the workload's and the SRAM models' power instead of the specification's estimates, so it is an estimate only. It is above the top's 2% share, and with the partition's 0.58% it comes to 2.91% on VDD against the 3% limit.
The frozen grower's top had a tenth SRAM, the label SRAM, over which its flow drew three VDD M7 straps (run T11). Every SRAM of the revised top has M7 straps of both supplies over it, so its flow draws none.
The partition's sign-off reports 17.8 mW (run S1), the ECO partition's 18.3 mW (run E3) and the frozen grower's top 228.3 mW (run T14).

Reset and scan
--------------

* ``rst_n`` is synchronous and active low, and must be held for at least 16 cycles.
  It reaches the partitions four cycles after the top's port. ``in_ready`` and ``out_valid`` fall at the first edge that samples it low and stay 0 for 8 cycles after it rises (the interface specification, section Reset).
  The benches hold every reset to exactly 16 cycles, and the first input beat after it is taken in cycle 9 after ``rst_n`` rises (run R1).
  The four-state simulation finds no control output unknown after reset at either level (run C1).
* The configuration tables are not reset.
  After power-up the host loads every detector row and every fault row before the first window, and the reach register resets to 2.
* ``scan_in`` and ``scan_out`` carry 176 chains: partition ``p`` has bits 16p + 15 to 16p, and the top's own chains are bits 175 to 128.
  A partition has 16 chains of 255 flops (run P2), and the top 48 chains of 299 or 300 (run T18), within the specification's 300.
  All 176 chains were flushed on the routed netlists of the partition of run P3 and the top of run T18 (``make scan-sim-top``).
* Shift runs at 100 MHz with ``scan_en`` at 1.
  The SRAM wrappers keep the tables intact during shift, but every flop is disturbed, so functional use after a shift starts with a reset.
  One register off the chains keeps the table writes and ``in_ready`` off from the shift until that reset, and a shift must not start in the two cycles after the last beat of a configuration packet.
  On the routed netlists of run T18, a shift that loads a table write and both reset stages leaves every table word unchanged (``make shift-tables-gate``).
* Shift hold passes at SS and FF in flat timing, +6.7 ps at FF, the same as in func (``make flat-timing`` on run T18, run F7).

Estimates
---------

The SRAM views are typical only (0.7 V, 25 C), read at every corner with a 10% derate, and their power is the specification's estimate added to each view's own.
These figures therefore rest on SRAM models and are estimates:

* every static IR drop above
* every power figure above
* the slack of every path that starts or ends at an SRAM, in the runs above and in the timing views
