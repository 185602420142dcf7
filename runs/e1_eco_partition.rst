E1: the tie-break ECO on the closed partition, up to global routing
===================================================================

The ECO stage (``make eco-patch``, ``flow/eco/patch.tcl``) was run on the closed partition of run S4, whose database is that of runs P3 and S3.
It brings the patched sorter's logic into the routed database, places only the new cells, repairs them, and routes.
The patched RTL passes every partition bench run, the tie-heavy case among them, and the frozen RTL fails that case (``make eco-bench``, ``make test-eco-bench``).
The same holds at the top (``make eco-bench-top``, ``make test-eco-bench-top``: the frozen top misses fault 136 of window 0 in its correction set).
``signoff run signoff/osd_part_eco.toml`` passes lock, design, size, bench (15 runs), coverage and mutants on the patched RTL, and every check that reads the ECO database fails because there is none.

Patch
-----

The netlist patch (``flow/eco/netlist_patch.py``) matches the frozen and the patched synthesis by simulation and keeps every frozen cell whose function survives.
The rest of the compare and rank logic is replaced::

    frozen unit cells        6633
    patched unit cells       9609
    rewired sinks            724
    new cells                5972
    patch: 3143 cells removed

Legalization with every kept cell locked moved the 5,972 new cells by 0.2 um on average and 9.9 um at most, and raised the wire length by 3%.
On placement parasitics the worst setup path was -520.7 ps before repair (unbuffered fault-index nets of 46 loads).
``repair_design`` added 230 buffers on 88 nets, and ``repair_timing`` resized 155 cells and added 28 buffers, ending at +0.6 ps at SS on placement parasitics.
Hold was -3.3 ps before the hold repair of a later round.

Global routing
--------------

The patch touches 8,766 of the partition's 25,340 signal and clock nets.
Four ways of routing them globally were tried, and none cleared the overflow or ended.

=====================================  ===================================================  ===================
attempt                                what happened                                        time
=====================================  ===================================================  ===================
incremental global route, old wires    the router counts the old wires as blockages:        stopped after 36 min
kept                                   M2 133,664 and M3 168,482 of 223,003 and 299,745
                                       resources, and it stayed in its congestion passes
whole partition again, old wires       resources as in run P3; overflow stays through       stopped after 70 min
removed, adjustment 0.25 (as P3)       every 50 extra iterations, and the router drops a
                                       clock net's double spacing and starts again, 18
                                       times
as above, adjustment 0.15              the same after two rounds of 50                      stopped after 35 min
as at 0.25, overflow allowed, 20       the same loop, 20 iterations a round, and no         stopped after 80 min
iterations a round                     result, so no congestion map was written
=====================================  ===================================================  ===================

Run P3's global route on the frozen netlist needed two extra iterations, so the frozen partition was already close to its routing capacity, and the ECO adds 2,829 cells and 258 buffers, all in the sorter.
An earlier trial on the database of run S1 kept the old wires and went straight to detailed routing, and its violations fell only from 60,735 to 53,586.
The likely cause is therefore the patch's wiring demand in the sorter, not the router's settings, but no run wrote a congestion map to show where the overflow lies.
The room that run P3 keeps beside the sorter (395 um²) is area, and nothing kept routing tracks for the change.

What comes next
---------------

* Find the overflow by region and layer on a global route that stops early (``-allow_congestion``) and look at the congestion map over the sorter, before any new setting.
* Lower the patch's wire demand: the patched synthesis rebuilds the whole compare tree, where the change only widens each compare by the 12-bit fault index. A patch that keeps the frozen 8-bit compare and adds only the equality and index compare would keep most of the 3,143 removed cells.
* Keep the clock nets' double spacing out of the global router's congestion loop, which restarts 50 iterations for each net it gives up.

Not run
-------

Detailed routing, the repair on extracted parasitics, the final stage, the views, the GDS, the ECO's sign-off on its database, the top's ECO run and flat timing with the ECO partition.
The top has no routed database in this pass, so ``osd_top_eco`` could not be built either.
