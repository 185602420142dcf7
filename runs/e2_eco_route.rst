E2: the tie-break ECO routed on the closed partition
====================================================

The partition was rebuilt on an empty build folder with the same figures as runs P3, S3 and S4 (setup +9.95 ps at SS, hold +8.51 ps at FF, 22,338 cells), and ``signoff run signoff/osd_part.toml --release`` passed on it again (run S5).
The ECO of run E1 was then run on its closed database with three changes to the scripts, and this time it routed.

Cause of the overflow in run E1
-------------------------------

The congestion map that run E1 lacked came from a global route with overflow allowed on a trial copy of the patch (the same patch on the partition's global-route database).
After 50 extra iterations it left 10,356 overflow, spread in small spots over the sorter, and 328,922 um of global wire against 179,493 um on the frozen netlist.
The half-perimeter wire length of the patched placement showed why::

    frozen database                 22,250 nets    114,253 um
    patch, new nets                  5,972 nets     59,042 um
    patch, nets touching new cells   2,586 nets     41,466 um
    patch, other nets               16,782 nets     91,296 um

The patch's first places put each new cell at the mean of the placed cells on its nets, so a cell between distant pins sat halfway and its two-pin nets ran up to 59 um across the sorter.
The sorter's routing demand was the patch's placement, not the router's settings.

Changes
-------

* The new cells are placed by the global placer from those first places, with every cell of the closed database locked, at a target density of 0.75, and then legalized (``flow/eco/patch.tcl``).
  On the trial copy this alone took the overflow from 10,356 to 16 and the global wire to 252,569 um (39 at a density of 0.60).
* Patch and routing are separate stages (``make eco-patch``, ``make eco-grt``), so that a routing trial starts from the patched database.
* Before the global route the 145 clock nets lose the tree builder's double-spacing rule, which the router otherwise drops one net at a time, each with a new round of congestion passes.
  Overflow is allowed, so that the stage always ends with its report.
* The global route orders the most critical tenth of the nets first and picks layers by resistance.
  On the trial copy this took the overflow from 72 to 27 and the worst slack at SS from -381.8 to -265.5 ps.
  The incremental router had stopped on an edge whose usage wrapped below zero (GRT-0228) when repair followed the global route in the same session, and a repair followed by a second full global route ended at -622.1 ps with 268 overflow, so timing is repaired only after the detailed route.
* The post-route repair leaves out pin swaps, because a swap onto a ``scan_en`` branch stopped the repair on that dont_touch net (ODB-0372) in a trial.

Stages
------

==============  ======================================================================  ==========
stage           result                                                                  time
==============  ======================================================================  ==========
patch           5,972 cells added, 3,143 removed, 724 sinks rewired; global placement   65 s
                of the 5,972 new cells, HPWL 134,946 um before and 144,213 um after
                legalization; repair 370 buffers, 49 resized; +0.87 ps at SS on
                placement parasitics, hold -9.3 ps; 25,547 cells, 60% utilization
global route    19,107 nets lose their wires; overflow 26 (M2 to M6), 276,264 um;       266 s
                -373.6 ps at SS on global-route parasitics, hold -4.7 ps
detailed route  router violations 17,881, 7,245, 6,366, 884, 169, 86, 65, 28, 16, 16,   3,383 s
                16, 0 by iteration; 214,829 um of wire (frozen 138,595 um), 369,958
                vias
repair          on extracted parasitics: -420.7 ps before; 674 resized (485 to another  206 s
                Vt), 37 cloned, 16 buffers, 116 hold buffers; -59.1 ps, TNS -274.8 ps
                on 10 endpoints, hold +12.0 ps; 1,527 nets to route again
final           on the first detailed route: -420.7 ps at SS, hold -4.1 ps at FF,       about 60 s
                floorplan check passes; views, abstract and GDS written
==============  ======================================================================  ==========

``runs/osd_part_eco_route.png`` (``make image-route-part-eco``, colours as in the README's picture) shows the ECO partition: the sorter (blue) now fills the north third of the outline beside the elimination array, where the new cells spread.

``make eco-part`` reports against the closed database::

    cells_added      6352
    cells_removed    3143
    cells_resized    52
    cells_moved      43
    nets_rerouted    25459

Routing the repair
------------------

The repair's changes were routed twice, and neither route converged in the time of this pass.

* An incremental detailed route around the kept wires (the stage as run E1 left it) went 54,373, 13,919, 9,997, 8,736, 8,118 violations in its first five iterations and was stopped after 56 minutes.
  The repair's incremental global route had stripped the wires of about 9,000 nets (16,543 of 25,628 nets still had wires), not only the 1,527 that the repair changed.
* A detailed route of the whole partition on the repair's guides, with every wire removed (``RELEASE_WIRES``, now the stage's rule), went 54,055, 20,343, 18,659, 13,961 in its first four iterations, where the first route had 17,881, 7,245, 6,366, 884.
  It was stopped after 52 minutes, so its end is not known.
* A new global route of the repaired database (timing-ordered, as the first) read -329.6 ps on its own parasitics with overflow 95, about as far from closure as the first global route, so it was not routed in detail.

The final stage therefore takes the first detailed route (``ECO_LAST_ROUTE = 2_route``, the Makefile's default until a repair round routes), with the setup miss that the repair had brought to -59.1 ps.

Sign-off
--------

``signoff run signoff/osd_part_eco.toml`` on this database (its first database) passes, among others, lock, design, size, routing and LVS, and fails on:

* slack: setup -420.7 ps at SS (531 of 8,371 endpoints, all from the loader's column and the sorter's entry registers into ``entry_rank``), -16.6 ps at TT, hold -4.1 ps at FF on a scan-in path,
* electrical: 316 pins over the 320 ps slew limit at SS (worst 791 ps, inside the widened compares) and one over the 46 fF load (``entry_fault[414]``, 55 fF),
* clocks: 86 ps of clock slew at TT on 10 of the sorter's registers (limit 60),
* frozen: five repair cells of the closed database on the dead compare logic (``clone*``, ``rebuffer*`` at the top of the partition) were removed by the patch and were not in the exceptions, and ``u_sorter/split*`` matched nothing; the exceptions were corrected after the run.

``make check-pin-order-part-eco`` passes: the ECO database matches the frozen pin order (233 signal pin shapes and 2 supply strap sets).

With the exceptions corrected and the pending list brought to these four misses, a second run ends in::

    SIGNOFF OPEN osd_part_eco (not signed off): 26 passed; open: slack, clocks, electrical, record; not applicable: antenna, rebuilt, levels, faults

Among the passes are frozen (outline, pins, pin order, macros and placement against the closed database), gate-level simulation, equivalence, DRC, LVS, routing, IR drop and mutants (the known survivor of the partition, ``pending_pair[3]``, is among the draw).
Every figure of this run rests on an unrepaired route, so none is recorded in ``runs/signoff.csv``.

What comes next
---------------

* Find why the detailed route of the repaired database starts three times worse than the first route on nearly the same cells: the 116 hold buffers and 674 resized cells of the repair, legalized between routed cells, and the guides of the repair's incremental global route are the first suspects.
* The patch doubles the sorter's wiring (214,829 um routed against 138,595 um frozen), so the compare inputs detour through M2 and M3.
  A patch that keeps the frozen 8-bit compares and adds only the index compare and the equality term, or a placement of the new cells that is timing-driven, would lower both.

Not run
-------

Flat timing with the ECO partition, the top's ECO run (no routed top) and ``--release`` on ``osd_part_eco``.
``make handoff-part-eco`` was run on this database and wrote its 15 files, so that folder carries the setup miss above.
A second run of the global-route stage on the same patched database gave the same overflow (26) and slack (-373.6 ps).
