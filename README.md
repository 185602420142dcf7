# Cuxhaven-OSD

Cuxhaven-OSD is the localized ordered-statistics (OSD) post-processor of a real-time surface-code and qLDPC decoder, built in ASAP7 at 900 MHz.
For each decoding window it takes a 1,024-bit residual syndrome and 4,096 fault reliabilities from the belief-propagation stage, grows clusters of flipped detectors at the top, and solves each cluster in one of eight identical partitions by sorting its columns by reliability and running GF(2) Gauss-Jordan elimination, one pivot a cycle.
Corrections leave as a stream of fault indices.
The block is two levels: a top spine (`osd_top`) with nine SRAMs, and a partition (`osd_part`) with four SRAMs, hardened once and placed eight times.

![Routed partition](runs/osd_part_route.png)

The picture is the routed partition of run P3 (red: elimination array, blue: sorter, green: slot loader, orange: solution and return; purple: partition-level logic, olive lines: M6 supply straps, black: the pins on the spine-facing edge, dark blocks: the four slot SRAMs).
The routed top of run T18 is in `runs/osd_top_t18_route.png` (grey: the eight partitions, dark: the nine SRAMs, red: the grower, blue: the collector, green: ingress, brown: spine stages, purple: clock, repair and hold buffers and other cells outside the named units), drawn by `scripts/layout_image.tcl` and `scripts/layout_image.py` from `6_final.odb`. That of run T14, with the frozen grower and ten SRAMs, is in `runs/osd_top_route.png`, and the signed-off ECO partition of run E3 in `runs/osd_part_eco_route.png`.

## Status

The design is **not signed off**. Every failure of its sign-off runs stands in `signoff/pending` with its figure and cause.

* The partition (run P3) gives **SIGNOFF PASS** at every mode and corner: setup +9.95 ps at SS, hold +8.51 ps at FF, static IR drop 0.58% on each rail, DRC and LVS clean. Built again on empty build folders and on two new machines, it gives the same figures and **SIGNOFF PASS**, with the release bars too (runs S4, S5, S10 and S12). It keeps 395 um² beside the sorter and 203 ps on the compare paths for the late change.
* The top of run T18 is laid out from the RTL frozen at commit 690e511, from synthesis to GDS, with the partition of run P3: 70,742 cells, 14.3% SLVT, 0 router violations. A scan-enable stage on its routed database then moved the test enable of 91 clock gates, which the clock tree stage had placed up to 223 um from their `scan_en` leaves, to leaves near them (commit 4121e37). Its sign-off run gives **SIGNOFF OPEN** with 22 checks passed, +16.2 ps of setup at SS and +6.75 ps of hold at FF, among them slack, electrical, equiv, rtl, crossings, grid, routing, DRC and LVS. What stays open is on the pending list: the size bar (51,012 cells against 48,000), the two workload runs' throughput limit of 17.2 (12.52 and 10.63) in the bench and in gate simulation, and coverage, mutants, power and IR drop, which each start from a passing workload run. Flat timing with the partition passes in both modes (run F7: setup +10.0 ps at SS, hold +6.7 ps at FF), and so do the scan shift of all 176 chains, the table-write check after a shift, the SLVT share, the channels and the pin order. The project's clock-insertion check (mean 0.508 ns against 0.45 ns) and the output timing from the pin (-0.224 ns) miss, as listed.
* The late change lands as an ECO on the closed partition database (run E3) and gives **SIGNOFF PASS**: setup +4.62 ps at SS, hold +8.13 ps at FF, 6,479 cells added and 3,143 removed inside the sorter, and every other cell in its place except 63 that its frozen list names. Built again on two new machines it gives the same figures (runs S11 and S13).
* The ECO top is the top of run T18 after one timing round with the ECO partition's views in all eight places (run E10): 72 hold buffers, 62 threshold swaps and two buffers sized up and moved by at most 0.54 um on `scan_out` paths, which its frozen list names. Its sign-off run gives **SIGNOFF OPEN** with 23 checks passed, +11.9 ps of setup and +6.72 ps of hold, among them frozen, electrical, rtl, DRC and LVS, and is open on the frozen top's items. Flat timing of the ECO design passes (run F8, hold +6.7 ps at FF).
* The grower's RTL has changed since the top of run T18 was laid out. Run B12, the fourth attempt on the throughput limit after the two rounds of run B10 and run B11, meets it on both workload runs: 18.44 clusters per 1,000 cycles on full clusters and 17.43 on single errors in a lattice, against 17.2. With it every top bench run passes, and so do coverage (99.9% of lines, 99.7% of branches) and the ECO top's bench. The mutant draw (25 of 30 against 26) and the goal of 24 stay open, and the top has 70,602 synthesized cells (65,961 without buffers and ties) against the bar of 48,000. Its top is not laid out yet, so the hand-off tops stay those of runs T18 and E10, and the top's layout from synthesis, its ECO round and both sign-off runs are the next work. Three trial placements (runs T19 to T21) decided how the grower reaches the detector-to-fault SRAMs, and the last ends its placement 8.2 ps short on one path with ideal clocks, against +21.4 ps for run T18. A layout of the top begun from the RTL before the last change (run T22) ended its clock tree stage at -106.3 ps on two clock-gate enables, which that change takes off deep logic.
* Run B11 reached 15.61 and 15.93 on branch `throughput`, which was never merged and was lost with the checkout that held it. Its record remains.
* The tops of runs T14 and E8 were laid out from the frozen grower and signed off as **SIGNOFF OPEN** on the size bar and the throughput goal. Their records remain, and the revised grower replaced them (run B8). `flow/top/grid_eco.tcl`, which drew three VDD M7 straps over their label SRAM, stays in the tree outside the build and CI, and runs at commit 59e6bff. The top's flow with its own clock trunk was first built on branch `topflow` (run T3), which was lost with an earlier machine.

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
A sixth change raises the grower's throughput to both workload limits (run B12): two fault-to-detector reads a cycle with six lookup lanes in each list, a second lookup port on the claim bits, table reads issued in the cycle of their choice from registered detectors, a probe that reads from its oldest chunk, and one quiet cycle at a phase end.
The freeze is declared again at commit 952cea8, the last functional RTL change of run B12, and commit 7d32331 after it only removes the direct check that commit bf7475c had switched off; its last two changes take two clock-gate enables and two paths to the detector-to-fault SRAMs off deep logic, for the clock tree stage of run T22 and the placement of run T23.
The shared spine stages are an RTL change after freeze that has not landed (run B5; its branches were lost with an earlier machine).

The outlines that the 48% partition utilization gives are derived in the plan (sections Partition outline and Spine and die): the partition is 70.848 x 99.36 um and the die 262.656 x 427.68 um.

## Targets

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| `core_clk` setup at SS, partition | 1.111 ns, 5% OCV, 35 ps uncertainty | +9.95 ps, every mode and corner passes | S3, f06d635 |
| hold at FF, partition | 8 ps uncertainty | +8.51 ps, with 64 ps kept at the outputs for the skew between the two trees | S3, f06d635 |
| `core_clk` setup and hold, top | as above | +16.2 ps at SS, +125.8 ps at TT, +188.9 ps at FF; hold +6.75 ps at FF, every mode passes (T18 after its scan-enable stage); frozen grower +14.0 ps at SS and hold +8.05 ps at FF (T14); -136.2 ps in run T12 | T18 (4121e37), T14 (59e6bff) |
| flat timing, both levels | setup and hold, every mode, SS and FF | passes: setup +10.0 ps at SS, hold +6.7 ps at FF in both modes; across the boundary setup at least +456.1 ps, hold into the partitions +24.5 ps and out of them +11.5 ps (F5 on T14: hold +8.1 ps; F3 on T13: -3.0 ps) | F7 on T18 (4121e37), `make flat-timing` |
| partition utilization | 48% after scan | 48.3% placed, 54.5% routed; 53.3% placed with the late change's trial area | P3 (f06d635) |
| partition cells | about 22,000 (`ROWS` = 32, the largest accepted) | 22,338 placed, 17,838 synthesized | P3 (f06d635) |
| top cells | about 16,000 (limit 32,000, and the bar 48,000) | **65,961** without buffers and ties and 70,602 synthesized from the RTL of run B12, not laid out; 51,012 by sign-off, 54,506 synthesized and 70,742 placed and routed on run T18; 47,007 by sign-off on run T16, of the grower before B10 (passes); frozen grower 67,553 by sign-off, 72,756 synthesized | B12 (27d7654), T18 (690e511), T16 (e9f7d04), T14 (59e6bff) |
| SLVT share | at most 28% of cells | 10.3% partition routed, 14.3% top routed | P3 (f06d635), T18 (690e511), `make vt-mix` |
| throughput, `bench_clusters_per_kcycle` | at least 24, and the frozen grower's 17.2 for both workload runs | **18.44** (`test=workload`), 17.43 on single errors in a lattice (`test=lattice_workload`) and 6.2 skewed, RTL only; 12.52, 10.63 and 4.6 on the laid-out top's RTL (B10); 15.61, 15.93 and 6.7 on the lost branch `throughput` (B11); 17.2 with the frozen grower; 24.0 and 2.2 in two earlier revised builds, which miss timing or the rate | B12 (36ccdef), B10 (690e511), B1 (c86825e and 8257ca1), B5 (b7b8f3e and 97bb74f) |
| partition solve, full cluster | at most 4 x `ROWS` = 128 cycles | 69 | S3 (f06d635), `make solve-time` |
| partition back-to-back period | 48 + `ROWS` = 80 cycles (plan) | 79.3 | S3 (f06d635), `make solve-time` |
| dispatch to acknowledge, farthest pair | at most 9 cycles | 7 at every partition | C1 (c3dff39), `make dispatch-latency` |
| mutants, partition | 26 of 30 and 14 of 20 | passes | S3 (f06d635) |
| mutants, top | 26 of 30 and 14 of 20 | **25 of 30** and 19 of 20 (B12, 24 of 30 before `test=probe_sides`); not drawn on the RTL of run B10, whose workload runs fail their limits; 25 of 30 and 15 of 20 with the revised grower before it, 25 of 30 and 14 of 20 on the ECO design with it; 28 of 30 and 19 of 20 with the frozen grower, on the frozen design, the ECO design and the port mends | B12 (36ccdef), B8 (549cda2), B9 (fcb8cfa), T14 (59e6bff), B6 (1dfc32b), B7 (d02448d) |
| coverage, lines and branches | at least 90% | partition passes (S3); top 99.9% and 99.7% (B12); not measured on the RTL of run B10, whose workload runs fail their limits | S3 (f06d635), B12 (36ccdef) |
| scan chains | at most 300 flops, inside each level | partition 16 of 255, top 48 of at most 300 (14,381 flops); all 176 chains flush clean on the routed netlists; 14,339 flops synthesized from the RTL of run B12 | P2 (0ed800f), T18 (690e511), B12 (27d7654), `make scan-sim-top` |
| reset | no control output unknown after reset; each reset alone, in mid-traffic, at its 16-cycle minimum, from a random start, with an access in the first allowed cycle | all known at both levels (four-state Icarus); every reset requirement has a passing bench run at both levels, the first input beat taken in cycle 9 and the first partition credit in cycle 2; on the changed RTL a configuration packet sent behind a growing window is written despite a reset or a shift; a shift that loads a table write and both reset stages leaves every table word unchanged on the routed netlists | C1 (c3dff39), R1 (15ad7e2), B7 (d02448d), T18 (690e511), `make shift-tables-gate` |
| static IR drop | 1% partition, 2% top, 3% added | 0.58% partition; top not measured by sign-off on T18, whose power check stops on the failing workload run, and 2.33% on VDD and 2.21% on VSS by the flow's own analysis at default activity (an estimate, over the top's 2%); frozen grower's top 1.81% and 1.77%, added 2.39% and 2.35% by `make ir-sum` (estimates) | S3 (f06d635), T18 (4121e37), T14 (59e6bff) |
| plain channels | at most 10 um | at most 8.64 um (die ends), 4.32 um between pairs, 2.16 um of empty rows to the spine cells | T7 (dfdb6cc), T18 (690e511), `make utilization` |
| output timing from the `core_clk` pin | 610 ps output delay | **-0.224 ns** from the pin, +0.097 ns from the mean register arrival, on the routed top | T18 (4121e37), `make latency-top` |
| clock insertion, top | at most 0.45 ns at SS | **0.465 to 0.566 ns** (mean 0.508 ns, skew 0.101 ns) routed; 0.523 to 0.725 ns in T14 | T18 (690e511), `make clock-insertion` |
| die area | partition 7,040 um², top 112,340 um² | 7,039.5 um² partition, 112,332.7 um² top | S3 (f06d635), T14 (59e6bff) |
| growth of a full cluster (plan) | within the 41-cycle period | about 54 cycles a full cluster and 57 a lattice cluster at the workloads' rates (B12); 76 and 93 after run B10; 76 from seed to hand-off before it; 38 to 47 cycles estimated for the planned schedule | B12 (36ccdef), B10 (690e511), B8 (9f62306), G1 (a8cfb6d) |
| late change, tie-heavy case | bit for bit with the model's changed order, at both levels | passes on the patched RTL at both levels; the frozen RTL fails it at both levels | E1 (1eda981), `make eco-bench eco-bench-top test-eco-bench test-eco-bench-top` |
| late change on the closed partition | the frozen limits and flat timing | SIGNOFF PASS: setup +4.62 ps at SS, hold +8.13 ps at FF, +6,479 and -3,143 cells, 60.5% routed utilization (frozen 54.5%) by `scripts/partition_utilization.tcl`; flat timing with the ECO partition in the ECO top of run E10 passes: setup +10.7 ps at SS, hold +6.7 ps at FF, +12.0 ps out of the partitions, hold into the partitions +23.0 ps, boundary setup at least +449.9 ps | E3 (6fcedaf), F8 on E10 (4121e37), `make flat-timing-eco` |
| late change on the top | the frozen limits, with the top's cells in place | frozen passes with two buffers moved by at most 0.54 um; setup +11.9 ps at SS, hold +6.72 ps at FF; failures as the frozen top's, listed | E10 (4121e37) |

Figures that rest on the SRAM models (power, IR drop, SRAM timing) are estimates, because the SRAM views are typical-only and their power is the specification's estimate.
The run table is `runs/table.rst`, and each run that decided something has its record there.

## Release

Release 1.0 is not made, because no top is signed off.
The hand-off folders (`make handoff`) are built from the best routed databases: the signed-off partition of run P3 and ECO partition of run E3, the top of run T18 after its scan-enable stage and the ECO top of run E10, each with its GDS, LEF, Liberty views, netlist, SPEF, SDC and pin order. Figures of the tops rest on SRAM models and are estimates where the SRAMs take part.
`signoff run --release` passes on `osd_part` (runs S4 and S5) and on `osd_part_eco` (run S6), and gives **SIGNOFF PASS** on the ECO partition's GDS as streamed now (run S7).
On both tops the plain sign-off run gives **SIGNOFF OPEN** (runs T18 and E10, commit de62dcc). The release bars allow nothing open, and on both tops they fail on exactly the open items and pass every other check (runs S14 and S15).
`make signoff` from a clean clone was not run. On this machine its stages add up to about nine hours (the top alone about five and a half at 12 threads, by `runtime.txt` of runs T13 and T18), which is more than one working session here.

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

It builds both levels from their RTL to GDS, runs `signoff run` on each, then the own checks (`own-checks`: four-state reset, scan shift of every chain at both levels, table writes after a shift on RTL and on the routed netlists, the proof that the grower's merged registers are equal, dispatch latency, solve time, partition utilization and plain channels, the two levels' IR drops added, SLVT share, clock insertion, the partition's pin order against `doc/osd_part_pins.rst`, and the reserved M6 tracks on the routed top), `flat-timing`, `latency-top`, `review-cases`, the ECO's two sign-off runs, `flat-timing-eco` and `reserved-tracks-top-eco`, and lists every step that failed.
`TOP_ROUTE_ITERATIONS` limits the top's detailed route (the router's default is 64).

Hand-off views: `handoff-part`, `handoff-top`, `handoff-part-eco`, `handoff-top-eco` and `handoff`, one folder a level and design under `build/handoff`, and `pin-order-part` with its check `check-pin-order-part`. The ECO: `eco-rtl`, `eco-synth`, `eco-patch`, `eco-grt`, `eco-part`, `eco-views`, `eco-gds`, and the benches `eco-bench`, `eco-bench-top`, `test-eco-bench` and `test-eco-bench-top`.

Other targets: `place-part`, `route-part`, `gds-part`, `views-part`, `check-floorplan`, `test-check-floorplan`, `synth-top`, `timing-unplaced-top` (the synthesized top's setup before placement, after repair_design), `revised-cases` (the top bench on every case of `tests/cases/top_revised`), `place-top`, `cts-top`, `route-top`, `gds-top`, and a `test-` target for each own check, which feeds it a damaged input that it must reject.
The generated cases are rebuilt with `python3 model/gen_cases.py`, and the model's self-test is `python3 model/osd_model.py --self-test`.
