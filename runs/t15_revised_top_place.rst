T15: the revised top through its detailed route
===============================================

``make THREADS=12 place-top`` ran on commit bfc6251, the revised grower with the port mends, on the partition of run S10.
The floorplan, scan, power grid and placement stages ran unchanged with nine SRAMs at the top, and the label SRAM's place at the south end of the fault-to-detector column stayed free::

   scan: 13746 flops replaced by their scan twins, 1 kept plain: {u_ingress.after_shift$_SDFFE_PP1N_}
   worst slack max 17.83
   tns max 0.00
   worst slack min 12.26
   spine: 9441 um2 of cells in 24943 um2 of rows, 37.9%

=====================================  =================  =================
figure at placement, SS                frozen grower      revised grower
                                       (run T13)          (run T15)
=====================================  =================  =================
synthesized cells                      72,756             50,158
placed cells                           about 92,700       53,537
worst setup slack                      -36.0 ps           +17.8 ps
total negative slack                   -191 ps            0
spine utilization                      51.3%              37.9%
=====================================  =================  =================

Global placement reported a divergence (``GPL-0324``) and went back to its iteration 1,705, at an overflow of 0.193, before detailed placement.
The ten worst paths are the partitions' ``scan_out`` feedthroughs to the top's ports and one ``out_ready`` input path (+41.7 ps), so no grower path is among them.
The flow then went on with ``make THREADS=12 gds-top``:

=====================================  =================  =================
stage, SS, estimated                   frozen grower      revised grower
                                       (run T13)          (run T15)
=====================================  =================  =================
clock tree WNS                         -79.1 ps           +0.2 ps
clock gate copies                      1,667              1,047
global route overflow                  0                  0
global route WNS, before its repair    \-                 -18.6 ps
global route TNS, before its repair    \-                 -150.9 ps
global route hold, before its repair   \-                 -23.2 ps
global route repair WNS                -34.4 ps           +0.6 ps
global route repair TNS                -786 ps            0
global route repair hold               \-                 +9.8 ps
=====================================  =================  =================

The clock tree stage inserted 7,289 hold buffers.
The worst paths after the global route are clock-gate enables of the row list (``u_grower.u_rows.g_row[3].u_row_gate``, 35 levels), which the frozen top also had at its worst after the clock tree.

The detailed route ran for 2,764 s at 12 threads and stopped after its iteration limit with 29 router violations (29,747, 6,281, 5,143, 260, 49 and 29), where run T13's first route had stopped at 80 after 4,172 s.
The route repair stage (``5_3_route_fix``) left 0 router violations, and the clock round (``5_4_clock_eco``) routed with 0 as well.
The first timing round (``5_5_timing_eco``) took the extracted design from -56.18 ps to +6.37 ps of estimated setup slack at SS, with hold at +10.0 ps, in 159 s.
Its detailed route was running when the machine was replaced, and the build folder was lost with it, so the later rounds, the threshold swaps, GDS and sign-off of this run never ran.
Run T16 builds the same top again from synthesis.

On the clock round's database, ``signoff run signoff/osd_top.toml --only rtl`` failed on one register::

   registers 1 of 14474 differ: u_grower.quiet
   1 registers of the RTL have no partner: u_grower.result_tag[0]

Synthesis merges ``result_tag[0]`` into ``check_result``, which has the same reset and loads the same ``check_stage``.
The check left the merged twin free, with the configuration's ``[[retimed]]`` entry for it and without, so the item stands in ``signoff/pending`` with a reason that starts with "tool:", and ``make merge-proof`` proves the two pairs equal on the RTL.
