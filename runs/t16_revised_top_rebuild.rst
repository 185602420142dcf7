T16: the revised top built again on a new machine
=================================================

The machine that held run T15 was replaced during T15's first timing route, and its build folder was lost.
On commit e9f7d04 the partition was built again with ``make THREADS=6 gds-part views-part``, and then the top from synthesis with ``make THREADS=12 gds-top``, the flow of commit 7489dbf, which has no grid stage.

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
