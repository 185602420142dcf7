# Cuxhaven-OSD

Cuxhaven-OSD is the localized ordered-statistics (OSD) post-processor of a real-time surface-code and qLDPC decoder, built in ASAP7 at 900 MHz.
For each decoding window it takes a 1,024-bit residual syndrome and 4,096 fault reliabilities from the belief-propagation stage, grows clusters of flipped detectors at the top, and solves each cluster in one of eight identical partitions by sorting its columns by reliability and running GF(2) Gauss-Jordan elimination, one pivot a cycle.
Corrections leave as a stream of fault indices.
The block is two levels: a top spine (`osd_top`) with nine SRAMs, and a partition (`osd_part`) with four SRAMs, hardened once and placed eight times.

![Routed partition](runs/osd_part_route.png)

The picture is the routed partition of run P3 (red: elimination array, blue: sorter, green: slot loader, orange: solution and return; purple: partition-level logic, olive lines: M6 supply straps, black: the pins on the spine-facing edge, dark blocks: the four slot SRAMs).
The routed top of run T14 is in `runs/osd_top_route.png` (grey: the eight partitions, dark: the ten SRAMs, red: the grower, blue: the collector, green: ingress, brown: spine stages, purple: clock, repair and hold buffers and other cells outside the named units).
The signed-off ECO partition of run E3 is in `runs/osd_part_eco_route.png`.
The final layout of the revised top of run T18, with nine SRAMs, is in `runs/osd_top_t18_route.png` (same colours), drawn by `scripts/layout_image.tcl` and `scripts/layout_image.py` from `6_final.odb`.

## Status

The design is **not signed off**.

* The partition was rebuilt from its power grid (run P3) and its sign-off run S3 gives **SIGNOFF PASS** at every mode and corner: setup +9.95 ps at SS, hold +8.51 ps at FF, static IR drop 0.58% on each rail, DRC and LVS clean. Built twice more on an empty build folder, it gives the same figures and **SIGNOFF PASS** with the release bars (runs S4 and S5), and built again on a new machine twice, the same figures and **SIGNOFF PASS** (runs S10 and S12). It keeps 395 um² beside the sorter and 203 ps on the compare paths for the late change.
* The top was rebuilt from synthesis in run T13 with two changes of commit e15b96d: `column_allocating` no longer waits for the new-lane count's adder, and `scan_en` reaches its 13,838 pins through a tree (512 leaves, two branch levels and a root at the port; 0.32 ns from the port to the farthest pin at placement, where run T11's chain of 43 buffers took 2.73 ns). Its flow is the flow's own clock tree (every clock gate copied for at most 16 registers within 25 um, and a trunk of its own for the partitions, run T6), a route repair stage, and then scripted rounds on the routed database: a clock round that sets the delay stages again on the extracted routes (run T7), a timing round in both modes whose new nets a resistance-aware global route puts on M6 and M7 (run T9), a second round that buffers partition clock pins with slow edges, gives failing endpoints with room a later clock and gives the cells of failing paths their SLVT twins (runs T11 and T12), a grid stage that draws three VDD M7 straps over the label SRAM (run T12), a last round on the grid stage's extracted routes, and a stage of threshold swaps on the routed database that moves no cell and changes no wire (run T13). T13's sign-off run passed setup for the first time, but flat timing found hold 3.0 ps short at FF on 11 paths out of the partitions, which the top read +8.0 ps from the partitions' timing views. The views' clock-to-output arcs carry the partition's late derate, so the last round now takes it out of them before its hold repair, and run T14 is run T13 again from that round on. T14's sign-off run gives **SIGNOFF OPEN** with 27 checks passed (the figures were recorded, so the record check does not apply): +14.0 ps at SS, +116.3 ps at TT and +176.3 ps at FF, hold +8.05 ps at FF in both modes, static IR drop 1.81% on VDD and 1.77% on VSS against 2%, routing and DRC clean. Flat timing passes in both modes at SS and FF (run F5, hold +8.1 ps at FF). Open are size and the throughput goal, and the project's clock-insertion check (0.577 ns mean against 0.45), as `signoff/pending` lists. Run T12 had ended at -136.2 ps.
* The top's RTL holds the revised grower (run B8), mends four defects at its ports and in the touching count (run B7), and since run B10 mends the grower's first search, which could grow from a detector of an earlier cluster, and pipelines its probe (section RTL freeze below). The revised grower grows clusters by the interface specification's revised rule, passes every bench run but the two workload limits below, every `top_revised` case and the four review cases, which the frozen grower failed, and counts touching clusters exactly in windows of any size. It synthesizes to 54,506 cells (51,012 without buffers and ties by our count, against the 48,000 bar) and 14,382 flops, 18 below what the top's 48 scan chains of at most 300 hold, with +141.7 ps of setup slack at SS before placement and +21.4 ps after it (runs B10 and T17). It grows 12.52 clusters per 1,000 cycles on full clusters (`test=workload`) and 10.63 on single errors in a lattice (`test=lattice_workload`), against the goal of 24 and the frozen grower's 17.2, to which both runs are held, so both fail. A full cluster is bound by the column list's one fault-to-detector read a cycle and its four-fault lookup, and a lattice cluster by the latency of its search's hops. A second round of changes reached 13.95 and 12.61 with 14,561 flops, which the scan chains cannot hold, so it is not in the RTL (run B10). It keeps no detector labels, so the 256x32 label SRAM of the specification's list is not instantiated and the top has nine SRAMs. Coverage and the mutant draw start by running every bench run, so they were not measured on the RTL of run B10. On the grower before it coverage gave 99.6% of lines and 98.9% of branches (run T16's sign-off) and the draw 25 of 30 and 15 of 20 control mutants (run B8), and 25 of 30 and 14 of 20 on the ECO design (run B9). The sign-off rtl check failed on the placed tops of runs T15 and T16, because it left `result_tag[0]`, which synthesis merges into `check_result`, without a partner, and it passes on the routed top of run T18 with signoff 1.6d. `make merge-proof` proves by induction on the RTL that the merged registers are equal in every cycle. On branch `throughput`, which was never merged and was lost with the checkout that held it, the grower reached 15.61 and 15.93 at 57,380 cells and 14,311 flops, still under 17.2 (run B11, whose record remains).
* The routed tops of runs T14 and E8, and every layout figure of the top in the targets table below unless it names T16 or T18, are of the frozen grower and the RTL of commit e51b232. Run T16 laid out the revised top of commit e9f7d04, the grower before run B10 (+27.06 ps of setup and +9.68 ps of hold, extracted; its sign-off run passed 22 checks). Run T18 lays out the top from the RTL frozen at commit 690e511 from synthesis to GDS, with the flow of commit 863c3d1 and the partition of T16. It reaches +21.40 ps of setup slack at SS at placement, +3.37 ps after the repair on the global routes, 0 router violations after route repair, and after three timing rounds +15.93 ps of setup at SS and +6.76 ps of hold at FF, extracted, with 70,742 cells and 14.3% SLVT. Its sign-off run passes 20 checks, among them slack (+126.2 ps at TT, +188.7 ps at FF), rtl, equiv, lvs, drc, routing, grid and crossings, and gives **SIGNOFF FAIL** on electrical, gatesim and record. Electrical fails on five clock-gate test-enable pins of the grower's row gates, with up to 0.412 ns of slew against 0.32 ns, because the clock tree stage moves those gates about 150 um from the `scan_en` leaves that placement gave them (`signoff/pending`, `osd_top:electrical`). Gatesim fails only on the two workload limits, whose figures the netlists give exactly as the RTL does, and which are now listed for gate simulation too. Record failed only on its pending row, which is removed, since the run recorded T18's figures in `runs/signoff.csv`. Size (51,012), power, ir, coverage, mutants and the goal are open under their pending rows. Flat timing of T18 with the partition passes in both modes (setup +10.0 ps at SS, hold +6.8 ps at FF, across the boundary setup at least +455.9 ps and hold +11.5 ps), and so do the scan shift of all 176 chains and the table-write check after a shift on the routed netlists, SLVT share and channels. Clock insertion (mean 0.508 ns) and the output timing from the pin (-0.224 ns) miss as listed. The ECO top has not been laid out on T18, and its round on T16 (run E9) fails its frozen check, whose except list names run E8's buffers. The revised top's flow has no grid stage, since each of its nine SRAMs already has M7 straps of both supplies. `flow/top/grid_eco.tcl`, which drew the label SRAM's straps, stays in the tree outside the build and CI, and runs on the frozen top of commit 59e6bff.
* `in_ready` and `out_valid` fall at the first edge that samples `rst_n` low, as the interface specification's Reset section gives, and an input beat that moves at that edge is parsed as if it had moved before the reset (`test=reset_edge`).
* The late change lands as an ECO on the closed partition database (run E3): 6,479 cells added and 3,143 removed inside the sorter, the sorter's own gates shifted into the room kept beside them, setup and hold repaired on the global routes, one detailed route with 0 violations, and seven threshold swaps on the routed database. Its sign-off run gives **SIGNOFF PASS**: setup +4.62 ps at SS, hold +8.13 ps at FF. Its frozen check proves that ports, pins, pin order and outline are unchanged and that every cell of the closed partition stays in its place, except the sorter's gates and repair buffers and 63 cells outside the sorter that it names: the 24 repair buffers on sorter nets that the ECO removes, and 38 loader gates and one input buffer that its repair moved. Built again on a new machine, it gives the same figures and **SIGNOFF PASS** with that list (run S11), and again on a third (run S13). The patch, its trial synthesis (run E0) and a tie-heavy case at both levels, which the patched RTL passes and the frozen RTL fails, came first. The ECO top is the frozen top of run T14 after one timing round with the ECO partition's views in all eight places, in which threshold swaps, new buffers and six buffers sized up on the `scan_out` paths repair it, and a stage of threshold swaps on its routed database (run E8). Those six buffers moved by at most 3.1 um, and the ECO configuration's frozen check lists them by name; every other frozen cell, the ports, pins, pin order and outline are unchanged. Its sign-off run gives **SIGNOFF OPEN** with 28 checks passed: setup +3.92 ps at SS, hold +8.17 ps at FF, slew within its limit after 56 dispatch drivers took their SLVT twins, IR drop 1.85% on VDD and 1.82% on VSS; open are size and the throughput goal. Flat timing of the ECO design passes in both modes at SS and FF (run F6, hold +8.1 ps at FF); on the ECO top of run E7 it had missed hold by 2.0 ps out of the partitions.
* The top's flow with its own clock trunk, M7 straps over the partitions and a `scan_en` tree was built on branch `topflow` (run T3), which was never merged and was lost with the machine that held it. Its record remains.

Every other miss stands in `signoff/pending` with its figure and cause.

### RTL freeze

The RTL was frozen at commit 6ee4c97, whose RTL is that of commit 8b876b6, and both layouts of this pass are built from it.
From then on an RTL change needs a reason from a report, a review or a failing test, given in its commit message.
One change has been made since, for two failing own tests: the output register's `out_last` is reset, and a window stays open until its end beat leaves the port (commit b4523da, merged as c3dff39).
The top's layout of run T2 predates that change, so the next pass rebuilds the top from synthesis.
A second change followed for the top's worst setup path, where five XOR stages of the new-lane count sat between the lane compares and `column_allocating` (run T12's sign-off): the register is now set from any new lane (commit e15b96d). It keeps the function, the benches, coverage and mutants (28 of 30 and 19 of 20) give the same results on it, and the top is rebuilt from synthesis with it (run T13).
The freeze is declared again at commit e15b96d.
A third change mends four defects, each shown by a directed top test that failed before it (run B7).
The touching count missed an earlier cluster 256, 512 or 768 clusters back, because 8-bit labels wrap; the label SRAM was first rewritten before every 255th cluster of a window (commit 35a0f3c), and the revised grower below needs no labels at all.
A configuration packet that the port had taken while a window grew was lost by a reset or a shift, so the port now takes a configuration header only when nothing can make its packet wait (commit 4a4cf4d).
A beat that moved at the edge that first samples `rst_n` low was dropped, and it is now parsed (commit d02448d).
A shift could leave table writes that acted at the first edges after it, and a register kept off the scan chains now holds them off until the reset (commits 22147ae and 1119553).
A fourth change replaces the frozen grower with the revised grower, for the review cases, the touching merge that the specification asks for and the size bar, at the cost of throughput (run B8).
The freeze is declared again at commit 549cda2.
A fifth change mends the grower's first search, where a row taken for expansion in the cycle in which its lookup returned an earlier cluster's claim did not poison the search (test `earlier_claim`), and raises the grower's throughput from 12.1 to 12.52 clusters per 1,000 cycles on full clusters and from 3.2 to 10.63 on single errors in a lattice, short of the 17.2 that both runs are held to (run B10).
The bench no longer counts reset's quiet cycles while `scan_en` is 1, because a shift puts chain bits on the ports (run T16's gate simulation), and the bench run that held `in_ready` to 0 in the cycle in which `rst_n` falls is gone with the interface wording that asked for it.
The freeze is declared again at commit 690e511, whose grower is that of commit 3303382 (run B10).
The shared spine stages are an RTL change after freeze that has not landed (run B5; its branches were lost with an earlier machine).

The outlines that the 48% partition utilization gives are derived in the plan (sections Partition outline and Spine and die): the partition is 70.848 x 99.36 um and the die 262.656 x 427.68 um.

## Targets

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| `core_clk` setup at SS, partition | 1.111 ns, 5% OCV, 35 ps uncertainty | +9.95 ps, every mode and corner passes | S3, f06d635 |
| hold at FF, partition | 8 ps uncertainty | +8.51 ps, with 64 ps kept at the outputs for the skew between the two trees | S3, f06d635 |
| `core_clk` setup and hold, top | as above | +15.8 ps at SS, +126.2 ps at TT, +188.7 ps at FF; hold +6.76 ps at FF, every mode passes (T18); frozen grower +14.0 ps at SS and hold +8.05 ps at FF (T14); -136.2 ps in run T12 | T18 (690e511), T14 (59e6bff) |
| flat timing, both levels | setup and hold, every mode, SS and FF | passes: setup +10.0 ps at SS, hold +6.8 ps at FF in both modes; across the boundary setup at least +455.9 ps, hold into the partitions +24.6 ps and out of them +11.5 ps (F5 on T14: hold +8.1 ps; F3 on T13: -3.0 ps) | T18 (690e511), `make flat-timing` |
| partition utilization | 48% after scan | 48.3% placed, 54.5% routed; 53.3% placed with the late change's trial area | P3 (f06d635) |
| partition cells | about 22,000 (`ROWS` = 32, the largest accepted) | 22,338 placed, 17,838 synthesized | P3 (f06d635) |
| top cells | about 16,000 (limit 32,000, and the bar 48,000) | **51,012** by sign-off without buffers and ties, 54,506 synthesized and 70,742 placed and routed; 47,007 by sign-off on run T16, of the grower before B10 (passes); frozen grower **67,553** by sign-off, 72,756 synthesized | T18 (690e511), T16 (e9f7d04), T14 (59e6bff) |
| SLVT share | at most 28% of cells | 10.3% partition routed, 14.3% top routed | P3 (f06d635), T18 (690e511), `make vt-mix` |
| throughput, `bench_clusters_per_kcycle` | at least 24, and the frozen grower's 17.2 for both workload runs | **12.52** (`test=workload`), **10.63** on single errors in a lattice (`test=lattice_workload`) and 4.6 skewed with the revised grower; 15.61, 15.93 and 6.7 on the lost branch `throughput` (B11); 12.1 and 3.2 before run B10; 17.2 with the frozen grower; 24.0 and 2.2 in two earlier revised builds, which miss timing or the rate | B10 (690e511), B8 (9f62306), B1 (c86825e and 8257ca1), B5 (b7b8f3e and 97bb74f) |
| partition solve, full cluster | at most 4 x `ROWS` = 128 cycles | 69 | S3 (f06d635), `make solve-time` |
| partition back-to-back period | 48 + `ROWS` = 80 cycles (plan) | 79.3 | S3 (f06d635), `make solve-time` |
| dispatch to acknowledge, farthest pair | at most 9 cycles | 7 at every partition | C1 (c3dff39), `make dispatch-latency` |
| mutants, partition | 26 of 30 and 14 of 20 | passes | S3 (f06d635) |
| mutants, top | 26 of 30 and 14 of 20 | not drawn after run B10, since two bench runs fail their limits; **25 of 30** and 15 of 20 with the revised grower before it, **25 of 30** and 14 of 20 on the ECO design with it; 28 of 30 and 19 of 20 with the frozen grower, on the frozen design, the ECO design and the port mends | B10, B8 (549cda2), B9 (fcb8cfa), T14 (59e6bff), B6 (1dfc32b), B7 (d02448d) |
| coverage, lines and branches | at least 90% | partition passes (S3); top not measured after run B10, since two bench runs fail their limits, and 99.6% and 98.9% with the revised grower before it | S3 (f06d635), T16 (e9f7d04) |
| scan chains | at most 300 flops, inside each level | partition 16 of 255, top 48 of at most 300 (14,381 flops); all 176 chains flush clean on the routed netlists | P2 (0ed800f), T18 (690e511), `make scan-sim-top` |
| reset | no control output unknown after reset; each reset alone, in mid-traffic, at its 16-cycle minimum, from a random start, with an access in the first allowed cycle | all known at both levels (four-state Icarus); every reset requirement has a passing bench run at both levels, the first input beat taken in cycle 9 and the first partition credit in cycle 2; on the changed RTL a configuration packet sent behind a growing window is written despite a reset or a shift; a shift that loads a table write and both reset stages leaves every table word unchanged on the routed netlists | C1 (c3dff39), R1 (15ad7e2), B7 (d02448d), T18 (690e511), `make shift-tables-gate` |
| static IR drop | 1% partition, 2% top, 3% added | 0.58% partition, 1.81% VDD and 1.77% VSS top (estimates); added 2.39% (VDD) and 2.35% (VSS) by `make ir-sum`; not measured on the revised tops of runs T16 and T18, whose power check stops on the label SRAM's locked power | S3 (f06d635), T14 (59e6bff) |
| plain channels | at most 10 um | at most 8.64 um (die ends), 4.32 um between pairs, 2.16 um of empty rows to the spine cells | T7 (dfdb6cc), T18 (690e511), `make utilization` |
| output timing from the `core_clk` pin | 610 ps output delay | **-0.224 ns** from the pin, +0.096 ns from the mean register arrival, on the routed top | T18 (690e511), `make latency-top` |
| clock insertion, top | at most 0.45 ns at SS | **0.465 to 0.566 ns** (mean 0.508 ns, skew 0.101 ns) routed; 0.523 to 0.725 ns in T14 | T18 (690e511), `make clock-insertion` |
| die area | partition 7,040 um², top 112,340 um² | 7,039.5 um² partition, 112,332.7 um² top | S3 (f06d635), T14 (59e6bff) |
| growth of a full cluster (plan) | within the 41-cycle period | about 76 cycles a full cluster and 93 a lattice cluster at the workloads' rates after run B10, of which 70 and 77 are the search; 76 from seed to hand-off before it; 38 to 47 cycles estimated for the planned schedule | B10 (690e511), B8 (9f62306), G1 (a8cfb6d) |
| late change, tie-heavy case | bit for bit with the model's changed order, at both levels | passes on the patched RTL at both levels; the frozen RTL fails it at both levels | E1 (1eda981), `make eco-bench eco-bench-top test-eco-bench test-eco-bench-top` |
| late change on the closed partition | the frozen limits and flat timing | SIGNOFF PASS: setup +4.62 ps at SS, hold +8.13 ps at FF, +6,479 and -3,143 cells, 60.5% routed utilization (frozen 54.5%) by `scripts/partition_utilization.tcl`; flat timing with the ECO partition in the ECO top of run E8 passes: setup +10.7 ps at SS, hold +8.1 ps at FF, +9.2 ps out of the partitions (E7: -2.0 ps), hold into the partitions +26.8 ps, boundary setup at least +485.3 ps | E3 (6fcedaf), F6 on E8 (59e6bff), `make flat-timing-eco` |

Figures that rest on the SRAM models (power, IR drop, SRAM timing) are estimates, because the SRAM views are typical-only and their power is the specification's estimate.
The run table is `runs/table.rst`, and each run that decided something has its record there.

## Release

Release 1.0 is not made.
`signoff run --release` passes on `osd_part` (runs S4 and S5, commits 1eda981 and 6180c7e, whose partition RTL, constraints and flow are those of commit f06d635) and on `osd_part_eco` (run S6, commit 6fcedaf). The ECO partition's sign-off was repeated on its GDS as streamed now (run S7, **SIGNOFF PASS**).
On `osd_top` and `osd_top_eco` the plain sign-off runs (runs T14 and E8, commit 59e6bff, on the RTL before the changes of runs B7 and B8) give **SIGNOFF OPEN**, open only on the size bar and the throughput goal, which three grower attempts have missed (run B5). Their release runs (S8 and S9, commit f1e55e4) give **SIGNOFF FAIL** on exactly those two items, since the release bars allow nothing open, and pass every other check.
Outside the command, flat timing passes on both designs (runs F5 and F6), and the top's clock insertion misses the project's own check.
The top of run T18, laid out from the RTL frozen at commit 690e511, gives **SIGNOFF FAIL** on electrical (five test-enable pins over their slew limit), gatesim (the two workload limits) and record (only its pending row, now removed), and has no hand-off views or ECO round yet.
`make signoff` from a clean clone was not run. On this machine its stages add up to about nine hours (the top alone about five and a half, from synthesis through its route, route repair, clock round, three timing rounds, the grid stage and the threshold swaps to GDS, at 12 threads, by `runtime.txt` of run T13, whose flow still had the grid stage), which is more than one working session here.
The hand-off views of the partition (`make handoff-part`) are built from the signed-off database, those of the ECO partition (`make handoff-part-eco`) from the signed-off database of run E3, those of the top (`make handoff-top`, 13 files) from run T14 and those of the ECO top (`make handoff-top-eco`, 13 files) from run E8; neither top is signed off.
Every open item stands in `signoff/pending` with its figure and cause.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the spine |
| `tb/` | the top bench, the partition bench, SRAM and clock-gate models, and the own checks' benches in `checks/` |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the scan stitching script |
| `scripts/` | floorplan and scan check, flat timing, port latency, layout pictures, and the own simulations in `sim/` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, microarchitecture, design review, integration notes |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, Tcl, GNU make and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, which the project needs and does not contain.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It takes the partition through placement and the floorplan check, synthesizes the top, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, applies the tie-break patch to a copy of the partition RTL and synthesizes it (`eco-synth`, which fails if the patch needs any offset or fuzz), runs `signoff run --only lock,design,bench` on `osd_part_eco` and `osd_top_eco` (their benches hold the tie-heavy case), and runs `signoff run --early` on the placed partition and on the top's netlist.

The whole sign-off, which takes hours:

    make signoff

It builds both levels from their RTL to GDS, runs `signoff run` on each, then the own checks (`own-checks`: four-state reset, scan shift of every chain at both levels, table writes after a shift on RTL and on the routed netlists, the proof that the grower's merged registers are equal, dispatch latency, solve time, partition utilization and plain channels, the two levels' IR drops added, SLVT share, clock insertion and the partition's pin order against `doc/osd_part_pins.rst`), `flat-timing`, `latency-top` and `review-cases`, and lists every step that failed.
`TOP_ROUTE_ITERATIONS` limits the top's detailed route (the router's default is 64).

Hand-off views: `handoff-part`, `handoff-top`, `handoff-part-eco`, `handoff-top-eco` and `handoff`, one folder a level and design under `build/handoff`, and `pin-order-part` with its check `check-pin-order-part`. The ECO: `eco-rtl`, `eco-synth`, `eco-patch`, `eco-grt`, `eco-part`, `eco-views`, `eco-gds`, and the benches `eco-bench`, `eco-bench-top`, `test-eco-bench` and `test-eco-bench-top`.

Other targets: `place-part`, `route-part`, `gds-part`, `views-part`, `check-floorplan`, `test-check-floorplan`, `synth-top`, `timing-unplaced-top` (the synthesized top's setup before placement, after repair_design), `revised-cases` (the top bench on every case of `tests/cases/top_revised`), `place-top`, `cts-top`, `route-top`, `gds-top`, and a `test-` target for each own check, which feeds it a damaged input that it must reject.
The generated cases are rebuilt with `python3 model/gen_cases.py`, and the model's self-test is `python3 model/osd_model.py --self-test`.
