F1: flat timing and scan shift of the routed levels
===================================================

``make flat-timing`` linked the routed netlists of the top (run T2) and the partition (run P2), read the top's SPEF and the partition's SPEF under each of the eight instances, and timed the top's SDC in each mode at SS and FF, one OpenSTA session each.
The partition's SRAMs take the same 10% derate as in its own SDC.

==================================  =========  =========  =========  =========
paths, worst slack in ps            func SS    func FF    shift SS   shift FF
==================================  =========  =========  =========  =========
setup, all                          -207.3     +145.2     +5,457.5   +5,644.8
setup, into the partitions          +431.0     +662.7     +9,363.0   +9,652.8
setup, out of the partitions        +626.9     +816.7     +9,515.9   +9,705.7
hold, all                           -99.4      -81.6      -57.6      -37.7
hold, into the partitions           +113.1     +37.4      +127.6     +37.4
hold, out of the partitions         -3.5       -9.6       +4.4       -1.5
==================================  =========  =========  =========  =========

In func at SS, 330 endpoints miss setup (-13.5 ns in all) and 558 miss hold.
At FF, 1,375 miss hold.
The misses are the top's own paths, which sign-off run S2 shows as well: its repair after the clock tree worked on the worst paths only.
The partition's ports have their budget in both directions for setup, and hold is short by up to 9.6 ps on paths from a partition's outputs into the spine stages, which the partition's own run (+5.8 ps inside) and the top's view-based run do not see.
The first try crashed OpenSTA while it listed every violating path of the flat design (exit 139), so the script now takes the totals from the timer.

Scan shift
----------

``make scan-sim-top`` flushed all 176 chains of the routed netlists (128 partition chains through the top's ports and 48 of the top's own, 46,191 flops) in Icarus::

    PASS scan-sim osd_top: 176 chains of 255 to 283 flops flushed over 347 cycles, 15057 bits compared, 42 SRAM chip enables low

The first run failed five of the top's chains by 30 to 38 bits each, because the zero-delay cell models let a flop behind more clock-tree buffers take its neighbour's new bit in the same edge.
The models now give every flop 50 ps from clock to output.

``make test-flat-timing`` runs the check at func and SS with a required slack of 1,111 ps, and it fails as it must::

    PASS test-flat-timing: the margin of 1,111 ps failed

Run F2: the rebuilt partition in the routed top of run T2
---------------------------------------------------------

``make flat-timing`` was run again with the partition of run P3 (its netlist and SPEF in every instance) inside the routed top of run T2.
The top's own paths miss as before, and the boundary now holds in every mode and corner:

=========================  ==============  ==============  ==============  ==============
paths, worst slack (ps)    func, SS        func, FF        shift, SS       shift, FF
=========================  ==============  ==============  ==============  ==============
setup, all                 -207.6          \-              +2,228.7        +3,343.7
hold, all                  -97.6           \-              -142.1          -95.9
hold, into partitions      +117.6          +38.8           +117.6          +38.8
hold, out of partitions    +37.7           +19.3           +37.7           +19.3
setup, into partitions     +440.5          +663.6          +9,329.5        +9,552.6
setup, out of partitions   +582.1          +793.7          +9,471.1        +9,682.7
=========================  ==============  ==============  ==============  ==============

Hold out of the partitions went from -3.5 ps (SS) and -9.6 ps (FF) to +37.7 and +19.3, with the partition's 64 ps minimum output budget.
Shift hold at the top is worse than in run F1 (-142 ps at SS), because the shift constraints now leave ``scan_en`` free and the top of run T2 was repaired with it held at 1.
The first attempt of this run wrote every mode's report to one file, because the make target passed the shell's loop variables unbraced; the target was fixed before the figures above were taken.
