P2: partition from placement to GDS
===================================

The placed partition of run P1 went through scan stitching, the clock tree, global and detailed routing on M2 to M6, the final stage, GDS and the hand-off views, all at 4 threads (commit 0ed800f, stages ``3_3_stitch`` to ``7_view_ff``).
Two passes were made, because sign-off on the first pass failed on slew.

Stages of the second pass
-------------------------

==============  ======================================================================  ========
stage           result                                                                  time
==============  ======================================================================  ========
stitch          4,080 flops in 16 chains of 255, 8,089 um of chain wiring, every        1 s
                chain inverts (odd length)
clock tree      119 input and 81 output port buffers, 3,276 hold buffers,               82 s
                WNS -0.25 ps at SS, hold +11.7 ps at FF, 22,080 cells, 55%
global route    overflow 0 (M2 42.9%, M3 49.7%, M6 0.3%), WNS -65 ps before repair,     64 s
                +0.51 ps after, hold +12.0 ps
detailed route  router violations 7,984, 1,235, 1,045, 19, 4, 0 by iteration,           3,566 s
                134,885 um of wire, 242,250 vias
final           WNS -3.3 ps, then +11.5 ps after 23 cells were swapped to SLVT,         63 s
                hold +5.8 ps at FF, 22,200 cells, 3,757 um², SLVT 10.3%
GDS, views      vias on V1 to V5 kept, LEF abstract and one Liberty per corner          4 to 18 s
==============  ======================================================================  ========

The router's own lines for the last iterations::

    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:44:34, elapsed time = 00:57:46, memory = 6752.37 (MB), peak = 8093.34 (MB)

First pass and fixes
--------------------

Sign-off of the first pass failed four checks.

* ``electrical``: up to 26 scan-enable pins in the array were over the 320 ps slew limit (0.37 ns at FF).
  Repair after global routing now keeps 20% margin on slew and load.
* ``clocks``: one leaf that also drove an SRAM clock pin had 83 ps of clock slew at TT (limit 60 ps).
  Each SRAM clock pin now gets its own copy of the nearest leaf buffer.
* ``structure``: dispatch beat bits 127 to 99 are unread and result bits 63 to 61 are constant.
  The interface specification defines them as 0, and the configuration lists them under ``[[allow]]`` with that reason.
* ``gatesim``: the partition bench judged ``disp_ack`` in the first cycle of a run from a random start.
  The bench now judges outputs only once reset has acted (commit 12f4562).

The stock abstract merged wires into rectangles that covered 23 reserved M6 tracks.
The abstract is now written without bloating, and its blockages are rewritten: M1 to M5 whole, M6 everywhere except the reserved tracks.

What is open
------------

* Static IR drop is 1.26% against the partition's 1% share (sign-off run S1), at the column-table SRAMs.
* Hold at FF is +5.8 ps, which just covers the 4 to 6 ps that flat timing loses inside a block.
* Stitching before the tree cost about 3,300 hold buffers on the short scan paths between neighbouring flops.
  Ordering the chains by clock leaf would cut that.
* Placement builds the scan-enable tree as a chain of BUFx24 with about 833 ps of delay.
  It is held constant in both modes, so it is not timed.

.. image:: osd_part_route.png
