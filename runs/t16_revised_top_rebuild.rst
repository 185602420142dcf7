T16: the revised top built again on a new machine
=================================================

The machine that held run T15 was replaced during T15's first timing route, and its build folder was lost.
On commit e9f7d04 the partition was built again with ``make THREADS=6 gds-part views-part``, and then the top from synthesis with ``make THREADS=12 gds-top``, whose flow has had no grid stage since commit 7489dbf.

The partition took the route of runs S4 and S10 (violations 8,703, 1,389, 946, 37, 4, 4 and 0 by iteration, 3,984 s at 6 threads beside other runs) and ends at the same figures::

   worst slack max 9.95
   worst slack min 8.51
   cells 22338, slvt 2310 (10.3%, limit 28%)

The top's stages give run T15's figures again up to the clock tree, at the same thread count:

=====================================  =================  =================
figure, SS, estimated                  run T15            run T16
=====================================  =================  =================
synthesized cells                      50,158             50,158
worst setup slack at placement         +17.83 ps          +17.83 ps
worst hold slack at placement          +12.26 ps          +12.26 ps
spine utilization                      37.9%              37.9%
clock tree WNS                         +0.2 ps            +0.16 ps (0.2)
clock tree hold buffers                7,289              7,289
=====================================  =================  =================

The stages after the clock tree give T15's figures again, and the first timing route, which T15 never finished, routes clean:

=========================================  =================  =================
stage, SS                                  run T15            run T16
=========================================  =================  =================
global route repair WNS, estimated         +0.6 ps            +0.62 ps
global route repair hold, estimated        +9.8 ps            +9.84 ps
detailed route violations at its limit     29                 29
route repair (``5_3_route_fix``)           0                  0, 1,685 s
clock round (``5_4_clock_eco``)            0 violations       0 violations, 1,633 s
first timing round, WNS before and after   -56.18 / +6.37 ps  -56.18 / +6.37 ps
first timing round, hold after             +10.0 ps           +10.0 ps
first timing route                         lost               0 violations, 1,754 s
extracted after the first timing route     \-                 +0.30 ps, hold +6.58 ps
second round, estimated                    \-                 +5.99 ps, hold +10.0 ps
second timing route                        \-                 0 violations, 2,234 s
extracted after the second timing route    \-                 +6.18 ps, hold +9.07 ps
=========================================  =================  =================

The second round found no endpoint that needed a later clock (``useful skew: 0 cells clocked later``), and its new nets' guides are mostly on M6 and M7.
After it the top has 64,228 cells, 14.5% of them SLVT.

The top's power grid gives each of the nine SRAMs at least one M7 strap of each supply (a read of the SWires of ``2_3_pdn.odb``, one to two straps of each net over each macro), so the flow draws no straps of its own over them.

On the placed database, ``signoff run --only rtl`` fails as it did on run T15's clock round::

   FAIL  rtl          5 of 6 items passed, 276 s
           fail registers: 1 of 14474 registers' next states differ from the RTL: u_grower.quiet
           note: 1 registers of the RTL have no partner: u_grower.result_tag[0]

That item stands in ``signoff/pending`` as ``osd_top:rtl``, with ``make merge-proof`` standing in.

Table writes after a shift were checked on the scan netlists of this run, the top's stitched netlist (written from ``3_3_stitch.odb``) with the routed partition.
Each shift loads a table write into the ingress's 145 write registers and 1 into both reset stages, with ``rst_n`` low from the cycle in which ``scan_en`` falls, and every word of the eight table SRAMs is then compared (``make shift-tables-gate`` with ``SCAN_TOP_NETLIST`` and ``SCAN_TOP_CHAINS`` pointed at copies of the stitched netlist and its chain report, 534 s)::

   PASS shift-tables-gate: 11264 table words unchanged after 2 shifts of 287 cycles, each loading 145 write registers and 2 reset stages, and 8 of 8 table writes at the SRAM ports while the lock was forced open

The same netlist with the shift lock's D input tied to 0 (``make test-shift-tables-gate``, 538 s) fails, as it must::

   FAIL shift-tables-gate: 8 of 11264 table words changed after 2 shifts, 8 table writes, 0 unknown table enables, 0 of 294 loads missed, 4 lock misses, 8 of 8 table writes at the ports with the lock forced open, 0 ports closed
   PASS test-shift-tables-gate: the netlist without the shift lock failed with table words changed

The check has not run on the routed top's netlist, which is its default input.
Two shifts cover detector-to-fault banks 0 and 3, both fault-to-detector banks and both reliability banks, and every other flop of the top is shifted to 0, so other shifted states are not covered.

The last round (``5_8_timing_eco``) had been stopped, and it was run again from the second route's extracted parasitics on the databases that the build folder still held.
It stopped in its shift-mode slew repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew13242/Y' and net 'net13242' at grid (146205, 411255): found route to 1 pins, expected 9

Net ``net13242`` drives the enables of nine clock-gate copies in the dispatch buffer, and its routed wires join every pin (each net of ``5_6_timing_eco.spef`` was checked for a connected resistor network).
With extracted parasitics read, the resizer builds each net's tree from its incremental global route, and this net had none that reached its loads.
Ending and starting the incremental routes again gave the same error on the same net, and leaving each failing net alone found over a hundred such nets, so the repair cannot take its trees from these routes.
Since commit 863c3d1 a repair that stops on RSZ-0074 runs again on placement estimates, and the extracted parasitics are read back after it (``repair_design_around_routes`` in ``flow/top/timing_eco.tcl``).
The first and second rounds did not stop there, so their results are unchanged.

=============================================  ==================
last round, SS                                 run T16
=============================================  ==================
before the round, extracted                    +6.18 ps, hold +9.07 ps
cells on paths within 20 ps that take SLVT     267
after the round, estimated                     +27.78 ps, hold +10.00 ps
last timing route                              0 violations, 1,948 s (3,217, 179, 70, 8, 8, 0, 0 by iteration)
after the route, extracted                     +27.06 ps, hold +9.68 ps
threshold swaps (``5_9_vt_eco``)               none needed
final cells                                    64,237, 14.9% SLVT
=============================================  ==================

``make signoff-top`` on the routed top (2,588 s at 12 threads) passes 22 checks, among them slack (setup +27.1 ps at SS, hold +9.7 ps), electrical, routing, drc, lvs, equiv, bench, coverage and crossings::

   SIGNOFF FAIL osd_top (not signed off): 22 passed; failed: gatesim, size, power, ir, record; open: mutants, rtl, goals; not applicable: frozen, antenna, rebuilt, faults

* ``gatesim`` failed ``test=scan_shift +then=shift_tables`` with every seed (``out_valid is 1 in cycle 3 after reset``).
  A trace of the routed netlist showed the second shift of ``test=shift_tables`` starting in the first cycle after reset, so that ``out_valid`` carried a chain's bit while the bench still counted the reset's quiet cycles.
  The bench now judges those cycles only while ``scan_en`` is 0 (commit 501fa53), and the same netlist then passes that run with seeds 1 and 2.
* ``size`` passes at 47,007 cells (at most 48,000), so its pending row had nothing left to cover.
* ``power`` and ``ir`` stop, because the locked macro powers name ``fakeram7_256x32``, the detector-label SRAM of the specification's list, and the revised top holds no label SRAM (``signoff/pending``, ``osd_top:power`` and ``osd_top:ir``).
* ``record`` fails because ``runs/signoff.csv`` still holds run T14's figures of the frozen grower (17.2 clusters per 1,000 cycles, 72,756 cells).
* ``rtl``, ``mutants`` and ``goals`` are open under their pending rows.

``make flat-timing`` passes in both modes at both corners, with setup +10.0 ps at SS and hold +8.5 ps at FF across the whole design (run T16's final layout with the partition's).

The ECO top's round (``make THREADS=6 eco-top``) on T16's final layout with the ECO partition's views started at -17.56 ps of setup, estimated +7.20 ps after its repair, and routed and extracted gives +4.92 ps of setup and +9.89 ps of hold.
Its sign-off run (``make THREADS=8 signoff-top-eco``, 3,734 s beside other runs) passes 22 checks, slack among them (+4.29 ps setup at SS, +9.89 ps hold), and fails on the same gatesim, power, ir and record items as the frozen top, on its size row, which has nothing left to cover, and on frozen::

   fail placement: 1 changes: place12138 (was 83.214 261.36 R0, is 83.106 261.36 R0)
   fail listed: 6 frozen.except names that match no change: output26610, output26619, output26622, place25342, place25364 and 1 more

The except list of ``signoff/osd_top_eco.toml`` still names run E8's buffers, and it is written again for the next top's layout.
The project's other checks on the routed top were not run on T16, because the top's RTL changes again (run B10), and the next layout starts from synthesis.

The final layout is drawn in ``runs/osd_top_t16_route.png`` by the project's layout picture scripts from ``6_final.odb`` (the grower in red along the spine, the nine SRAMs dark, the partitions grey).
