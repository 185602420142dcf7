P3: partition rebuilt from its power grid
=========================================

The partition was rebuilt from synthesis on the frozen RTL, with a new power grid, a scan-enable tree of our own, a hold budget on the outputs to the spine stages and room beside the sorter for the late change.
``make THREADS=6 gds-part views-part`` ran every stage on the working tree over commit 3087ff6, and ``signoff run signoff/osd_part.toml -j 6`` judged the result without ``--record``.

Static IR drop
--------------

Run S1 measured 1.26% on VDD and 1.25% on VSS at the column-table SRAMs.
Sign-off feeds each SRAM's current (its Liberty power and the specification's estimate, about 5.4 mA) into the M4 bars at the macro's centre.
From there it reached the M6 pins through the two M5 straps nearest the centre and single V5 cuts, with M6 straps one a net every 2.304 um.
The cuts nearest the centre carried half a milliampere each, as in the current report of run S1::

    M5,11.6360,59.9840,M6,11.6360,59.9840,5.105e-04

We halved both pitches (the plan, section Power grid): M6 straps one a net every 1.152 um on the free tracks of every sixth triple, and M5 pairs every 0.96 um over the SRAMs.
Each net now has 2,264 V5 cuts and 85 supply pins, against 1,061 and 42.
The floorplan check still finds no shape on a reserved M6 track.
Sign-off reads 0.58% on both rails::

    drop/VDD  0.58157 % (at most 1), 4.07 mV at u_sorter/g_table[0].u_table.u_macro (12.499, 59.28)
    drop/VSS  0.57686 % (at most 1), 4.04 mV at u_sorter/g_table[1].u_table.u_macro (12.499, 67.536)

Scan enable
-----------

The timing-driven global placer keeps the buffers of its own repair, and it had already chained ``scan_en`` (17 loads were left on the port net) before placement repaired it further.
The net is now dont_touch through global placement.
Placement then cuts the 4,151 SE and clock-gate test-enable pins by location into 128 clusters of 32 or 33, each with a BUFx8 at its centre, and drives groups of eight leaves from 16 BUFx12 branches and a BUFx16f root beside the pin.
Every buffer and net of the tree is dont_touch, so no later repair rebuffers it, and clock tree synthesis no longer puts a port buffer in front of the root (118 input buffers, against 119).
The tree takes 265 ps from the pin to the farthest SE pin at SS, where the chain took 833 ps.

Both shift constraints (partition and top) now leave ``scan_en`` free instead of holding it at 1, so the paths from the port to every SE pin and clock gate are timed at 10 ns.
In shift at SS the worst of them has 4.48 ns of setup slack and 59 ps of hold slack, and 36 ps of hold at FF.
The shift mode now times 21,051 endpoints, against 16,900, because the D and SRAM paths are timed there as well.

The first sign-off run of this pass failed ``parasitics``, ``slack``, ``rtl``, ``equiv``, ``power`` and ``ir``.
Each tree net had its buffer's name, so the parasitics file read its nodes as that buffer's pins and the netlist declared the name twice::

    [WARNING STA-1652] build/osd_part/5_2_route.spef line 46466, pin scan_enable_leaf_12:107 not found.
    ERROR: Cannot add cell `\scan_enable_branch_0' because a signal with the same name was already created

Without their parasitics the SRAM chip enables missed hold by up to 24 ps at FF in shift.
The nets were renamed and the partition was built again, with the same figures up to detailed routing.

Hold at the outputs
-------------------

Flat timing (run F1) missed hold out of the partitions by 3.5 ps at SS and 9.6 ps at FF.
The spine-stage registers that take the outputs are clocked up to 58 ps (SS) and 48 ps (FF) after the partition's mean arrival, once the common clock path is credited, and hold inside a block reads 4 to 6 ps worse in flat timing.
The return and dispatch outputs therefore get a minimum output delay of -64 ps.
Clock tree synthesis inserted 3,411 hold buffers, against 3,276, and sign-off finds 13.3 ps beyond the budget at FF (77 ps after the mean arrival, where run S1 had 46 ps).
The ``*`` entry of ``[[timing.port]]`` allows any minimum output delay up to 0, so it needs no change.

Room for the late change
------------------------

A trial synthesis of the patched sorter added 2,976 cells, 336.4 um² and 203.3 ps on the compare paths at SS.
Sorter cells are padded by 4 sites, the trial's area with 10% for sizing over the sorter's cells, which keeps 395 um² free beside 6,767 sorter cells at placement and 401 um² beside 6,883 after routing.
The placed utilization is 48.3% and would be 53.3% with the change on the same outline (54.5% routed, 59.4% with the change).
In the flow only, the paths from the compare inputs (entry registers and the loader's column registers) to the rank, order and earlier registers are held to the period less 203.3 ps.
After routing the worst of them keeps 41.7 ps beyond that at SS, so the compare paths have 245 ps::

    slack    depth  startpoint                                         endpoint
    41.7     24     u_loader/column_a_reliability[2]$_DFF_P_/QN        u_sorter/entry_rank[215]$_DFF_P_/D

Stages
------

==============  =====================================================================  ========
stage           result                                                                 time
==============  =====================================================================  ========
placement       WNS +1.9 ps at SS, late change paths +111.8 ps beyond their margin,    27 s
                trial global route overflow 0
clock tree      3,411 hold buffers, WNS +0.7 ps, hold +11.7 ps, 22,245 cells           79 s
global route    overflow 0 (M2 43.6%, M3 50.8%, M5 19.1%, M6 1.2%), WNS -28.4 ps       49 s
                before repair, +0.1 ps after, hold +11.9 ps
detailed route  router violations 8,703, 1,389, 946, 37, 4, 0 by iteration,            3,131 s
                138,595 um of wire, 245,334 vias
final           WNS +10.0 ps, hold +8.5 ps, no cell swapped to SLVT, floorplan check   66 s
                passes on the routed database
==============  =====================================================================  ========

M6 capacity at global route fell from 33,210 to 27,306 (the straps take about a sixth of it), and routing uses 362 um of M6.

Sign-off
--------

``SIGNOFF FAIL osd_part (not signed off): 27 passed; failed: ir, record``

Every check that judges the design passed.
``ir`` fails only because the two pending rows for the drop now cover nothing, and ``record`` because three figures moved from run S1: one exception instead of two (the case analysis on ``scan_en`` in shift is gone), 21,051 timed endpoints instead of 16,900, and 2.8% more wire.

=============================  ======================  ======================
figure                         run S1                  this run
=============================  ======================  ======================
static IR drop, VDD / VSS      1.26% / 1.25%           0.58% / 0.58%
setup slack, func SS           +11.96 ps               +9.95 ps
hold slack, func FF            +5.81 ps                +8.51 ps
output hold, func FF           +46.2 ps (budget 0)     +13.3 ps (budget -64)
setup slack, shift SS          +4.57 ns                +4.48 ns (scan_en)
scan_en, pin to SE at SS       833 ps, not timed       265 ps, timed in shift
clock skew, port skew          41 ps, 20.6 ps          46 ps, 25.5 ps
cells                          22,200 placed           22,338 placed
utilisation (routed)           54.8%                   54.5%
SLVT share                     10.3%                   10.3%
wire                           134,885 um              138,595 um
DRC, LVS, router checker       clean                   clean
=============================  ======================  ======================

What was not checked
--------------------

* The top was not rebuilt, so flat timing, the top's IR drop on the new supply pins and the top's shift timing with ``scan_en`` free were not run.
  The output hold figure across the boundary is therefore unverified at the top.
* The drop is an estimate, because it rests on the specification's SRAM power.
* DRC ran on 36 of the 80 windows that sign-off samples.
* The late-change room is kept by padding and by the flow's margin, and no ECO was placed into it.

Sign-off run S3
---------------

The rebuilt partition was signed off with ``signoff run signoff/osd_part.toml --record -j 6`` at commit f06d635, after the two IR rows left the pending list.
It ends in ``SIGNOFF PASS osd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and its figures are in ``runs/signoff.csv``::

    figures: bench_solve_cycles=69 bench_back_to_back_cycles=79.3 synth_cells=17838 die_area_um2=7039.5
      setup_slack_ns=0.00995 hold_slack_ns=0.008511 timed_endpoints=21051
