T10: a second timing round on the routed top, with clock moves
==============================================================

Run T9 left setup at -148.7 ps at SS and blamed the grower's 30- to 41-cell paths.
Read again on T9's routed database, most failing paths lose more to clock skew than to logic.
The worst one launches at ``u_grower.d2f_faults[38]``, whose clock gate copy (``u_grower.u_d2f_gate.u_icg_copy2``) hangs on a leaf buffer whose four clock gates spread over 88 um, and is captured at ``column_allocating`` on the ungated tree.
Its launch clock arrives at 592.5 ps and its capture clock at 461.5 ps, so 131 ps of the period go to skew before any logic.

Diagnosis
---------

For each of the 101 failing endpoints we took the worst setup slack of the paths that the endpoint's own register launches (its launch slack):

===============================================  ===============  ===============
endpoint                                          slack (ps)       launch slack (ps)
===============================================  ===============  ===============
``column_allocating``                            -148.7           -43.9
``u_columns.allocate_prefix[38]``                -103.0           +155.1
``u_columns.allocate_total[3]``                  -94.7            +671.3
``u_rows.g_row[19].u_row_gate.u_icg_copy6/ENA``  -34.5            +362.8
``u_syndrome.read_detector[7]``                  -29.3            +9.1
===============================================  ===============  ===============

Most endpoints could take a later clock, and the registers behind the ``u_d2f_gate`` copies capture with +209 to +361 ps while they launch with -41 to -149 ps, so their gates could take an earlier one.
The clock arrivals at the top's registers spread from 504 to 599 ps at SS (12,549 gated, mean 538 ps; 1,002 ungated, mean 530 ps).

The round
---------

``5_6_timing_eco`` is the timing round again, on the extracted routes of run T9 (``5_5_timing_eco.spef``), with ``SECOND_ROUND=1``:

* Six ``u_d2f_gate`` copies were moved from their leaf buffer's net to its parent's, 42 to 76 ps earlier by the timer, since the new pin has no parasitics until it is routed.
* Failing endpoints whose registers launch with at least 45 ps got a ``BUFx2`` on their clock pin, one pass at a time: 84 cells, 107 buffers.
* Every net from the ``core_clk`` pin to the partition clock pins was routed again (28 nets), because ``u_part_w2``'s clock pin saw a 265 ps edge in run T9.
* Then the round's own repair: 4 slew buffers, 138 cells resized (92 of them threshold swaps), 359 hold buffers. On its estimates setup went -148.7, -106.1 after the gate moves, -86.8 ps after the repair, and hold +10.0 ps.

The route stage routed it in one attempt, 4,462, 327, 172, 8 and 0 violations (2,200 s at 12 threads).

Result
------

``6_final`` read::

   worst slack max -147.36
   worst slack min -46.45
   tns max -698.99

The moves did not hold once routed.

* The parent net of the moved gates, ``clknet_6_48_0_core_clk``, was routed again with 193 um of wire on M2 to M7 and now has 262.8 ps of slew at ``u_icg_copy2/CLK``. The gate's clock arrives at 538.0 ps, as it did through its leaf buffer, and ``d2f_faults[38]`` still launches at 592.1 ps.
* The same net feeds ``clkbuf_leaf_379_core_clk``, whose delay at FF rose to 126 ps, so the ``ret_data`` registers behind ``u_stage_inner_e1.u_return.u_head_gate.u_icg_copy2`` are clocked 132 ps after their launching registers, and hold misses by 46.5 ps at FF.
* The partition clock nets came out as before: ``part_clock_tap2_net`` has 240 um of wire for a 111 um span (M2 50.8, M3 44.3, M4 36.7, M5 83.9, M6 24.2 um), and the clock pin slews are 268.7 ps at ``u_part_w2``, 136.6 ps at ``u_part_w3`` and 103.3 ps at ``u_part_e3`` (run T9: 264.7, 144.7 and 103.1 ps).
* The delayed endpoints held: TNS went from -1.9 to -0.7 ns.

=======================  =================  =================
item (flow, SS and FF)   run T9             run T10
=======================  =================  =================
setup WNS                -148.7 ps          -147.4 ps
setup TNS                -1,918 ps          -699 ps
hold WNS (FF)            +4.4 ps            -46.5 ps
router violations        0                  0
=======================  =================  =================

Run T10 was not signed off, and its database was replaced by run T11's.

What followed
-------------

Clock nets that an incremental round routes again come out with detours on M2 to M5 here, so the next round moves no clock pin onto an existing tree net.
It keeps the delay buffers, which make short nets of their own (run T10 routed 1,213 nets), and ends each slow partition clock net at a buffer beside the partition's pin instead of routing it again.
