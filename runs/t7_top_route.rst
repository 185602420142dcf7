T7: the routed top, its route repair and two ECO rounds
=======================================================

This run continues run T6's database from its repair on the global routes (``5_1_repair.odb``).
It is the first top of the current flow that is routed to the end, through fill, extraction and a GDS, and judged by the sign-off command.

Detailed route and route repair
-------------------------------

The detailed route ran with its iterations limited to five (``TOP_ROUTE_ITERATIONS=5``, 98 min at 12 threads, 32 GB at its peak), because run T6's unlimited route was stopped by the memory limit in its ninth iteration.
It ended with 91 markers::

   iteration     0       1       2       3     4
   violations    58,661  17,076  15,617  987   144   (then 91 after the fifth)

Of the 91, 79 were M6 spacing between the clock tree's upper nets, which carry the tree builder's double-spacing rule, and the wire-wide obstructions that keep the router off the reserved M6 tracks.
Those obstructions are not metal and are removed in the final stage, so the markers are the rule's spacing to an empty track.
A new stage (``flow/top/route_fix.tcl``, ``make route-fix-top``) reads the markers of the route, takes the non-default rule off each net with a marker against an obstruction (13 clock nets), removes the wires of every signal net that a marker names (20 nets), and routes them again from their kept guides around the routed rest::

   route repair: 91 markers from the route before
   route repair round 1: 20 nets lose their wires, 13 lose the non-default rule: ...
   iteration     0    1   2   3  4  5
   violations    248  35  28  1  1  0

It took 23 minutes at 12 threads.
The sign-off command's routing check on this route found nothing to fail (``nothing fails under the pending row osd_top:routing``), and it noted that nets with a non-default rule are held to the LEF's spacing.

The final stage on this route (fill, extraction, reports, static IR drop) gave::

   worst slack max -158.09
   worst slack min -60.00
   tns max -7180.67
   Percentage drop  : 2.52 %   (VDD)
   Percentage drop  : 2.82 %   (VSS)

Sign-off on the route repair's database
---------------------------------------

``signoff run signoff/osd_top.toml -j 6`` (no ``--record``, 44 minutes) judged this first routed top, with the levels check pointed at the partition's release run (``-D part_report=...``).
It passed lock, design, bench, coverage, mutants, placement, grid, macros, corners, sdc, constrained, exceptions and levels, and found what the flow's own reports had not:

* **Name collisions.** The tree stage named each trunk repeater, tap and SRAM clock buffer like its output net (``part_clock_trunk0``), and ``insert_buffer`` gave each delay stage and its net the same name and number. A Verilog reader refuses a cell and a net of one name, so rtl, structure, crossings, equiv, power and the gate-level runs stopped in Yosys, and 62 nets had no parasitics in the SPEF (the parasitics check). The flow's own timing read the same SPEF, in which the partition trunk had no wires, so the partition clock pins read 100 to 160 ps early, and the -58 ps of hold out of the partitions at FF rests on that reading.
* **Mirrored partitions.** KLayout's DEF reader takes the partition's LEF as a foreign cell without extent, so the four west instances (``MY``) came out one width west of their places (lvs and drc, ``gds/cells``).
* **One tie cell.** Synthesis leaves one tie-low cell for the whole top, and the top's floorplan has no ``repair_tie_fanout``, so one net reached about 360 constant pins across the die (SRAM inputs, partition inputs, four registers) with 4.1 ns of slew.
* **One distant clock sink.** A register 77 um from its leaf buffer had 65.3 ps of clock slew at TT against 60.

Every DRC rule item passed on the 293 windows that the command drew (246,368 markers in 16 rules that stock blocks break too), and the routing check found nothing to fail.
Setup was -158.1 ps (the grower's ``d2f_faults`` to ``column_allocating``, 296 endpoints) and hold -60 ps, IR drop and size stayed open.

Fixes and the two ECO rounds
----------------------------

* ``flow/top/stream.py`` moves each partition onto the lower-left corner that the DEF gives it, once the cell has its layout.
* ``flow/top/net_names.tcl`` renames every net that shares its buffer's name (18 nets: four trunk, four tap and ten SRAM clock nets), in the route repair, so that the first extraction already has them. In this run the route repair had been run before that, so the renaming came in the first clock round below.
* A clock ECO round (``flow/top/clock_eco.tcl``, ``make clock-eco-top``) reads the route repair's database with its extracted parasitics, removes the root delay stages and every partition pin's delay stages, and inserts them again so that each pin meets the top registers' mean arrival less the partition's insertion from its slow view (229.8 ps), as the tree stage does on placement parasitics. The new stages are placed at the pin, and only their nets are routed again.
* A timing ECO round (``flow/top/timing_eco.tcl``, ``make timing-eco-top``) gives every constant pin a tie cell of its own (``repair_tie_fanout``, 360 cells), moves a register clock pin farther than 40 um from its leaf buffer to the nearest leaf buffer of the same tree (one register, now 12.7 um away), repairs slew and capacitance, setup by sizing and threshold swaps, and hold, then routes the changed nets.

The first clock round ran on the SPEF in which the trunk had no parasitics, so it read the trunk about 150 ps fast and removed all six root stages::

   clock eco: register mean 597.3 ps, 6 root stages of 161.1 ps, 24.8 ps a stage over 44 stages
   clock eco: 0 root stages, register mean about 436.2 ps, pin target 206.4 ps

On its own extracted routes, with the renamed nets, the pins then came out 46 to 191 ps after their targets (registers' mean 449.0 ps, pins 252 to 397 ps at SS).
The round was run a second time on that database, by hand with the same script, and put three root stages back::

   clock eco: register mean 449.0 ps, 0 root stages of 0.0 ps, 31.2 ps a stage over 22 stages
   clock eco: 3 root stages, register mean about 542.5 ps, pin target 312.8 ps

On its extracted routes the registers' mean is 527.3 ps at SS (493.9 to 586.2 ps) and the pins lie 10 ps before to 62 ps after their targets of 297.5 ps.
The south pair is the late one: with no stage of its own left, the tap alone reaches it at 340 to 359 ps, and the three root stages gave 78 ps where the round counted 94 ps, because it measured its stage delay on the pin chains, whose last stage drives a partition pin.
A build from an empty folder runs one clock round, on a route repair that has already renamed the nets.

The timing round repaired on the clock round's extracted routes::

   worst slack max -158.10     worst slack min -41.68     tns max -7165.65     (before)
   [INFO RSZ-0042] Inserted 360 tie TIELOx1_ASAP7_75t_L instances.
   timing eco: u_grower.u_columns.allocate_faults\[44\]$_DFF_P_ from clknet_leaf_32_core_clk_regs to clknet_leaf_26_core_clk_regs, 12.7 um
   [INFO RSZ-0038] Inserted 203 buffers in 218 nets.
   [INFO RSZ-0051] Resized 474 instances: 203 up, 0 up match, 0 down, 271 VT
   [INFO RSZ-0032] Inserted 986 hold buffers.
   worst slack max -108.13     worst slack min 10.01      tns max -595.71      (after, as the repair saw it)

Its first attempt, with buffering and cloning in the setup repair, had not finished one pass after 19 minutes and held 33 GB, while the rebuffering failed on the grower's ``d2f_faults`` nets a thousand times (``RSZ-0075``), so it was stopped and setup is repaired by sizing and threshold swaps alone.
Legalizing the 1,948 new and resized cells moved none more than 22.9 um, and 3,494 nets lost their wires.
The detailed route went 21,415, 1,097, 572, 19, 9, 4, 4 and 0 violations (about 30 minutes at 12 threads).

The routed result is worse than the repair saw.
The final stage reads -467.8 ps of setup (TNS -42.4 ns, 323 endpoints), hold -2.8 ps and slews up to 1.14 ns.
The cause is the repair of slew and capacitance on the extracted parasitics: a net that a new buffer splits has no parasitics until it is extracted again, so the repair took each new net for a short one.
``wire38401``, a BUFx2 that it put beside its driver, drives 68.4 fF over 80 um to loads 80 um away, and the path through it takes 537 ps in one AO22 stage::

   3   68.4  235.4   45.4  693.9 v wire38401/Y (BUFx2_ASAP7_75t_SL)
   1    0.8   46.1  536.6 1230.5 v _076216_/Y (AO22x1_ASAP7_75t_L)

The next round must not insert buffers on extracted parasitics: either repair slew on global-route parasitics ahead of the detailed route, or size only, and give the new nets an estimate before they are timed.

Final stage and sign-off
------------------------

``make gds-top`` then ran the final stage on the timing round's database (fill, extraction, reports, IR drop, 317 s at 12 threads) and streamed the GDS.
``signoff run signoff/osd_top.toml -j 7 --record`` judged it, with the levels check pointed at the partition's release run.

=============  ========  ==========================================================================================
check          result    figure or cause
=============  ========  ==========================================================================================
lock, design   pass
bench          pass      15 of 15
coverage       pass
equiv          pass      6 of 6, the gate copies of the own tree included
structure      pass      7 of 7
crossings      pass
gatesim        pass      24 of 24
power          pass
parasitics     pass      every loaded net, once the colliding names were gone
placement      pass
grid, macros   pass
corners, sdc   pass
constrained    pass
exceptions     pass
clocks         pass      no register clock pin over 60 ps at TT and no port register off the mean (the pending row is stale)
lvs            pass      every pin and port on its net (the pending row on shorts is stale)
rtl            fail      see below
size           open      the pending row osd_top:size
ir             open      VDD 3.40% at the label SRAM (``u_grower.u_labels``) against 2%; VSS within 2%
electrical     open      slew up to 1.14 ns on 178 pins at SS, from the timing round's buffers; ``scan_en`` meets logic
                         with no buffer at its port
slack          open      setup -467.8 ps at SS (320 endpoints, the grower), -170.7 ps at TT, -1.9 ps at FF; hold
                         -2.8 ps at FF in func (one partition input), -50.2 ps at SS in shift (``scan_en`` to 23
                         scan-enable pins)
=============  ========  ==========================================================================================

The run also passed routing (nothing fails under its pending row), DRC on the 233 windows that it drew (207,724 markers in 16 rules that stock blocks break too, none judged), mutants and levels, and its figures are in ``runs/signoff.csv``.
It ended ``SIGNOFF FAIL osd_top (not signed off): 19 passed; failed: rtl, routing, drc, lvs, clocks; open: size, ir, slack, electrical, goals``, in which routing, DRC, LVS and clocks failed only on their stale pending rows, now removed.
The rtl check found 753 of 14,116 registers' next states different from the RTL, every difference through ``u_grower.u_columns.allocate_prefix[4]``, an RTL register without a partner in the synthesized netlist. The final netlist equals the synthesized one (equiv), and the benches and gate-level runs pass, so the fault lies between the RTL and this synthesis; it is not yet traced.

Flat timing
-----------

``make flat-timing`` on this top and the partition of run P3 (each instance with its own SPEF, 4 threads):

=====  ======  ==============  ==============  ==============  ================  ================
mode   corner  setup, all      setup across    hold, all       hold into the     hold out of the
                               the boundary                    partitions        partitions
=====  ======  ==============  ==============  ==============  ================  ================
func   SS      -467.8 (323)    +351.6          +19.2           +43.2             +70.7
func   FF      -1.9 (1)        +627.6          -18.2 (137)     -18.2             +16.2
shift  SS      +1,131.7        +9,240.6        -22.0 (10)      +43.2             +70.7
shift  FF      +2,557.3        +9,516.6        -18.2 (145)     -18.2             +16.2
=====  ======  ==============  ==============  ==============  ================  ================

Figures in ps, violating endpoints in parentheses.
Across the boundary setup has at least 351 ps, and hold out of the partitions at least 16 ps.
Hold into the partitions misses by 18.2 ps at FF, on inputs of the south pair, whose clock pins arrive up to 62 ps after their targets (see the clock round).

Figures
-------

=================================  ==========================  ==========================  ==========================
item                               run T6 (global routes)      route repair (final)        timing round (final)
=================================  ==========================  ==========================  ==========================
router violations                  \-                          0                           0
setup, SS                          -44.2 ps                    -158.1 ps                   -467.8 ps
hold                               +6.9 ps                     -60.0 ps (no trunk wires)   -2.8 ps (FF)
register clock arrival, SS         572 to 657 ps (placement)   564 to 656 ps               494 to 586 ps (mean 527)
static IR drop (flow, VDD / VSS)   \-                          2.52 / 2.82%                2.65 / 2.76%
cells or design area               92,229                      87,466 um2, 78%             87,573 um2, 78%
=================================  ==========================  ==========================  ==========================

Not checked and open
--------------------

* The build's route repair ran before the renaming moved into it, so its clock ECO took two rounds; a build from an empty folder runs one, which was not run.
* The clock round measures its stage delay on the pin chains and applies it to the root, which left the south pair up to 62 ps late. It should measure the root stages on their own.
* The timing round's buffers on extracted parasitics made setup and slew worse than before it (see above). That round stands in the flow as run, with this result.
* The top's floorplan has no ``repair_tie_fanout``, so the ties are split only in the timing round.
* ``scan_en`` has no buffer at its port and no tree at the top, and its shift-mode hold to 23 scan-enable pins is not repaired.

The ECO top
-----------

``signoff run signoff/osd_top_eco.toml -j 5 --record`` judged the same routed top with the ECO partition's views and GDS, with its levels check pointed at the ECO partition's release run.
Its database is now a copy of the frozen top's in the ECO's own folder, because the ECO changes nothing at the top.
The run ended ``SIGNOFF FAIL osd_top_eco (not signed off): 21 passed; failed: mutants, size, rtl, frozen, ir, slack, electrical, levels, goals``.
Routing, DRC, LVS, clocks, equivalence and the gate-level runs passed as at the frozen top.
The frozen check refuses a start database equal to the final one (``frozen.start is the final layout itself``), mutants caught 25 of 30 (83.3% against 85%), and the levels check did not accept the ECO partition's release run for its current GDS.
Each miss stands in ``signoff/pending`` under ``osd_top_eco``.

``make flat-timing-eco`` on the same top with the ECO partition of run E3 gives setup -467.8 ps (func, SS, 328 endpoints) on the top's own paths, hold into the partitions -33.3 ps at FF (209 endpoints in func, 210 in shift) and -13.2 ps in shift at SS, boundary setup at least +334.4 ps and hold out of the partitions at least +16.9 ps.
