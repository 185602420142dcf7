T12: slew in shift mode, SLVT on the failing paths, and supply straps over the label SRAM
==========================================================================================

Run T11 left three things open on the routed top that a round on the routed database can reach: nine pins over the 320 ps slew limit, one setup endpoint at -135.2 ps, and 3.40% static IR drop on VDD at the label SRAM against the top's 2% share.
This run repeats the second timing round on run T9's routes with two additions, and adds a stage that draws supply straps on the routed top.

Slew
----

The nine pins of run T11 were never seen by the round, which repairs slew in func mode, where ``scan_en`` is a constant.
In shift mode on T11's final database::

   u_grower.u_rows.g_row[19].u_row_gate.u_icg/SE  320.00  359.12  -39.12 (VIOLATED)
   u_grower.u_rows.g_row[31].u_row_gate.u_icg/SE  320.00  341.25  -21.25 (VIOLATED)
   place19456/A                          320.00  337.60  -17.60 (VIOLATED)
   ...
   _109821_/Y                            320.00  326.22   -6.22 (VIOLATED)

Two are clock-gate test enables that hang 190 um away from the ``scan_en`` buffer that drives them (a BUFx24 at (80, 213) driving the gate at (91, 14)).
The other seven are ordinary data nets whose routes are long, for example ``_109821_`` (an INVx1) driving a partition input 130 um away.

The round now runs ``repair_design`` in shift mode as well.
In the first attempt of this run that buffered the two ``scan_en`` nets but left the seven long nets, because the resizer judges a net by its placement estimate, which is shorter than its routed detour.
That attempt was stopped during its route.
The round now also puts a BUFx4 halfway between the driver and each pin still over the limit; in this run six repeaters on six nets.

Setup
-----

``u_grower.column_allocating`` missed by 135.2 ps from ``d2f_faults[38]``, and its own loop of 26 cells by 45.2 ps.
About a hundred cells of its failing paths were still LVT after the round's repair, which had made 88 threshold swaps elsewhere.
Swapping them in a scratch session on T11's final database gave::

   LVT logic on the 200 worst paths to SLVT (151 cells)   -135.2 -> -106.2 ps, loop -45.2 -> -32.5 ps
   and the registers of those paths                       -106.2 -> -103.0 ps, loop -32.5 -> -14.8 ps

So the round now gives every cell and register on the 200 worst failing paths its SLVT twin after its setup repair.
Clock gates and clock buffers keep theirs, since each sets the clock of many registers.
The gap that is left is the launching gate copy's late clock (it is clocked 67 ps after ``column_allocating``), which no threshold swap removes.

Supply straps
-------------

The label SRAM (``u_grower.u_labels``, fakeram7_256x32 at x = 117.07 to 125.43 um) has the VDD M7 straps of the top's grid at x = 116.37 and 127.17 um beside it and a VSS strap at 121.77 um over it.
Its VDD current leaves its M5 straps through 0.032 um M6 straps, up to 9 um long, to reach M7.
The new stage ``5_7_grid_eco`` (``flow/top/grid_eco.tcl``) gives an SRAM that has no M7 strap of a supply over it an M7 strap of that supply (0.544 um, as the grid's) over each of its M5 straps of that supply that stands at least 0.5 um clear of every other M7 strap, with V6 cuts onto the M6 straps below and the grid's M7 to M8 vias onto the M8 straps above.
The route stage then moves the signal wires that the straps cross.

In a scratch session on T11's final database, with the flow's own analysis at SS and the label SRAM's estimated 4 mW set on it, the drop at the SRAM was::

   grid as built        26.5 mV
   one strap            14.7 mV
   three straps         11.3 mV   (0.5 um clearance; the stage's setting)

About ten signal nets had M7 wires or vias inside the three straps' footprints.

The runs
--------

``5_6_timing_eco`` (``SECOND_ROUND=1``, 12 threads, 342 s) on run T9's routes repeated run T11's round line for line up to its setup repair (three partition clock pins buffered, 92 cells clocked later, 131 cells resized with 88 threshold swaps), then gave 142 cells on the failing paths their SLVT twins (estimated setup -115.0 to -109.9 ps), inserted 357 hold buffers, and in shift mode buffered the two ``scan_en`` nets and put six repeaters on the long nets.
Legalization moved 794 new and resized cells by at most 16.9 um and 1,624 nets were routed again: 6,282, 523, 289, 34 and 0 violations in one attempt (1,634 s at 12 threads).

``5_7_grid_eco`` drew three VDD straps over the label SRAM with 135 V6 cuts and 15 M7 to M8 vias (69 s), and both supplies stayed connected.
Its route went 12, 12, 12, 1, 1 and 0 violations in one attempt (1,433 s at 12 threads).

Result
------

``6_final`` read::

   worst slack max -136.15
   worst slack min 2.48
   tns max -138.38

=======================  =================  =================
item (flow, SS and FF)   run T11            run T12
=======================  =================  =================
setup WNS                -135.2 ps          -136.2 ps
setup TNS                -135 ps            -138 ps
failing endpoints        1                  2
hold WNS (FF)            +2.4 ps            +2.5 ps
design area              87,686 um2         87,688 um2
SLVT, logic cells        16.0%              16.2%
=======================  =================  =================

The threshold swaps did not reach the worst path.
They were chosen on the round's own timing, in which new and changed nets carry placement estimates, and the 200 worst paths there were not the routed ones: ``d2f_faults[38]``, the three buffers after it and four more gates of the final worst path are still LVT.
The second endpoint, ``u_grower.u_syndrome.word_syndrome[12]``, misses by 2.2 ps.

Sign-off
--------

``make gds-top`` streamed the GDS, and ``signoff run signoff/osd_top.toml -j 10 --record -D part_report=build/signoff_part_release/report.json`` (38 minutes) ended::

   SIGNOFF OPEN osd_top (not signed off): 26 passed; open: size, slack, goals

A first sign-off run of this database was stopped after 17 minutes: its electrical and ir checks failed only because the pending rows ``osd_top:electrical`` and ``osd_top:ir`` had nothing left under them, and the rows were removed before the run above.

=============  ========  ==========================================================================================
check          result    figure or cause
=============  ========  ==========================================================================================
slack          open      setup -136.2 ps at SS on 2 of 31,188 endpoints (``column_allocating``, and
                         ``word_syndrome[12]`` by 2.2 ps); TT +163.1 ps and FF +226.2 ps pass; hold passes in func and
                         shift at every corner (+2.5 ps at FF)
electrical     pass      no pin over its slew limit (worst 0.318 ns against 0.32 at SS; run T11: 9 pins up to
                         0.359 ns); capacitance passes
ir             pass      VDD 1.81% (12.6 mV) at the west partitions' supply pins, VSS 1.77%; the label SRAM
                         itself went from 23.8 mV to 10.3 mV
size, goals    open      as before
drc, lvs       pass
routing        pass
mutants        pass      28 of 30 and 19 of 20
=============  ========  ==========================================================================================

Rtl, equivalence, bench, coverage, gate-level runs, structure, crossings, power (229.0 mW), parasitics, clocks, placement, grid, macros, corners, sdc, constrained, exceptions and levels passed as well, and the figures are in ``runs/signoff.csv``.

Own checks
----------

* ``make flat-timing`` (with the partition of run P3): setup -136.2 ps at SS on the two endpoints, +204.6 ps at FF; hold passes in func and shift at SS and FF (+2.5 ps at FF). Across the boundary setup has at least +448.0 ps, hold into the partitions +29.3 ps and out of them +11.0 ps.
* ``make ir-sum PART_REPORT=build/signoff_part_release/report.json``: VDD 2.39% and VSS 2.35% against 3%, so this row leaves the pending list (run T11: 3.98%).
* ``make clock-insertion``: 0.504 to 0.672 ns at SS (mean 0.539 ns) against 0.45 ns, as in run T11.
* ``make latency-top``: outputs -0.235 ns from the clock pin and +0.091 ns from the mean register arrival; inputs -0.429 ns and +0.043 ns.
* ``make vt-mix``: SLVT 16.2% of the top's logic cells. ``make utilization``: plain channels at most 8.64 um.
* ``make scan-sim-top`` on this run's netlist: 176 chains of 255 to 283 flops flushed over 347 cycles, 15,057 bits compared, every SRAM chip enable low.
* Picture ``runs/osd_top_route.png`` from this run.

Not checked and open
--------------------

* ``column_allocating`` misses by 136.2 ps. The round's threshold swaps need to be chosen on routed timing to reach it, which the ECO top's round shows (run E6: -100.6 ps); its own loop misses by 45 ps and its launching gate copy is clocked 67 ps late, so what is left needs the grower's rework or a tree that balances the gated branches.
* The six repeaters were placed halfway along the driver-to-pin line, not along the old route, and their routed slews were judged only by sign-off.
* The grid stage's straps were drawn for the label SRAM alone; every other top SRAM already had an M7 strap of each supply over it.
