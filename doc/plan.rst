Plan
====

The OSD post-processor takes one decoding window at a time from the belief-propagation stage and returns the faults to correct.
It is built in ASAP7 at 900 MHz as two levels.
The top (``osd_top``) is a vertical spine that holds the stream ports, the grower with its union-find arbiter, the dispatcher, the collector and nine SRAMs (section Grower revision gives why the 256x32 label SRAM of the specification's list is left out).
Eight copies of one hardened partition (``osd_part``) flank the spine in four mirrored pairs, and each copy solves the clusters that the top sends it.
The chip places four of these subsystems.

Ports, packet and beat formats, cluster rules and reset behaviour are specified in the interface specification.
Modules, table words and the ports between units are in the microarchitecture notes.

Function
--------

A window is a reliability packet followed by a syndrome packet, which closes it (the interface specification, section Input packets).
Growth starts when the syndrome is in.

* **Growth.**
  The grower builds one cluster at a time by breadth-first search from the lowest unclaimed flipped detector, through the detector-to-fault and fault-to-detector tables.
  The search reaches ``R`` fault layers from the nearest flipped detector of the cluster, where ``R`` is a configuration register (1 or 2, reset value 2).
  At ``R`` = 2 two errors joined through one unflipped detector (the chain d1-f1-u-f2-d2) land in one cluster.
* **Merging by claims.**
  Each of the 1,024 syndrome bits has a claim bit beside it.
  A flipped detector that the search reaches while it is unclaimed is claimed by the growing cluster, and the reach starts again from it.
  A detector claimed by an earlier cluster of the window joins as a row with syndrome 0 and is not grown from, and the cluster counts as touching.
  The claim bits sit in the grower, whose arbiter does the merge (section Grower revision gives the rule that the top follows).
* **Dispatch.**
  Every closed cluster is dispatched, and one that would pass ``ROWS`` rows or 45 columns is cut short by whole fault layers (section Grower revision).
  The dispatcher sends a valid cluster to a partition that holds a credit, one row and two column entries a beat.
  Two cluster buffers work in turn, so a cluster grows while the previous one is dispatched, and only the hand-off to the dispatcher waits for the acknowledge.
* **Sort and elimination.**
  The sorter ranks the columns by reliability, lower first, as they arrive two a beat.
  The elimination array (``ROWS`` by 46 flops) then takes one pivot a cycle in rank order: pivot search among unused rows, pivot-row select and the conditional XOR into every other row with a 1 in the pivot column.
  The next column's bits are selected one cycle ahead and corrected by the current step's XOR, which keeps the column select off the pivot loop and stops it from reading a stale bit.
  After the last column each pivot column takes the syndrome bit of its pivot row, and the fault indices of the columns at 1 return four a beat.
* **Toggles.**
  Each flipped detector is claimed by one cluster, and each solution satisfies its own rows, so the exclusive-or of all solutions satisfies the whole syndrome.
  Corrections are therefore toggles, and a fault reported by two clusters of one window cancels.
  The collector merges the eight return paths round robin and tags each correction beat with its window number.
  Beats are not held for window order, and each window's end beat follows its last correction (the interface specification, section Output beats).

The full cluster rules, the pivot rule and the inconsistent case are in the interface specification, section Clusters.

Targets
-------

=============================  ================================================  ==============================
target                         value                                             checked by
=============================  ================================================  ==============================
``core_clk`` in ``func``       900 MHz (1.111 ns) at SS, 0.63 V, 100 C, 5% OCV   sign-off timing, both levels
hold                           SS and FF                                         sign-off timing
``core_clk`` in ``shift``      100 MHz (10 ns), ``scan_en`` at 1                 sign-off timing
clock uncertainty              35 ps setup, 8 ps hold                            constraints
input delay                    500 ps (the BP stage is adjacent)                 top constraints
output delay                   610 ps (the feedback controller is across the     top constraints
                               die)
asynchronous clocks            none
scan                           full scan, at most 300 flops a chain, chains      scan shift simulation,
                               inside one partition or inside the top            chain-length check
clock gating                   throughout, through ``osd_clock_gate``
Vt mix                         SLVT at most 28% of cells, LVT unrestricted       Vt-mix check
partition utilization          48% on the placed database after scan             floorplan check
plain channels                 at most 10 um                                     channel check on the top
static IR drop                 3% a rail (1% partition, 2% top)                  sign-off power grid a level,
                                                                                 IR sum check
clock insertion, top           at most 0.45 ns at SS to the top's registers      clock insertion check
dispatch to acknowledge        at most 9 cycles to the farthest pair             top bench
throughput                     at least 24 clusters per 1,000 cycles             top bench, ``test=workload``
partition solve                at most 4 x ``ROWS`` cycles, from a cluster's     partition bench
                               last dispatch beat to its last result beat in
                               an idle partition
port timing                    budgets per partition, flat timing with           sign-off, flat timing script
                               extracted parasitics across both levels
=============================  ================================================  ==============================

The sign-off limits files hold the same figures.
SRAM power is estimated, not characterised (section Power grid).

The floorplan check reads the partition alone, so the channels are measured on the routed top (``make utilization``), from each partition's placed box to the nearest partition, SRAM, logic cell or die edge.
Sign-off holds each level to its share of the IR drop, and ``make ir-sum`` adds the two levels' worst drops on each rail against the 3%.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area (taps included) plus the macro area, over the core area, on the placed database after scan insertion.
We set the outline from the first scan netlist for 48%, as a portrait rectangle of about 4:3.

===============================  ==========================================  ===========
item                             arithmetic                                  area, um²
===============================  ==========================================  ===========
submatrix SRAMs                  2 x fakeram_32x46, 2 x 6.080 x 11.200       136.2
column-table SRAMs               2 x fakeram7_64x28, 2 x 14.630 x 6.000      175.6
standard cells (estimate)        22,000 cells after scan, about 0.153 um²    3,370
cells and macros                                                             3,681.8
core at 48%                      3,681.8 / 0.48                              7,670
===============================  ==========================================  ===========

The cell area is an estimate that the first synthesis replaces, and the outline is then recomputed with the same arithmetic.
At 4:3 the core of 7,670 um² is 75.8 x 101.1 um.
Rounded to the grids below, the partition is 76.032 x 100.98 um (44 x 1.728 um by 374 rows of 0.27 um), 7,677.7 um² and 48.0%.
We refer to it as about 76 x 101 um.

The first synthesis (run P1) gives 17,838 cells and 2,641 um² of cells, below the estimate.
With flops counted at their scan-twin size the floorplan script sets the outline to 70.848 x 99.36 um (41 x 1.728 um by 368 rows), which placed at 48.8%.
The pair pitch stays 103.68 um, so the channel between pairs grows to 4.32 um, and the top floorplan script puts the partitions 5.18 um from the spine, for a die of 245.4 x 427.7 um.
The figures below keep the first estimate's arithmetic, which the script repeats from the netlist.

Grids and pair pitch
~~~~~~~~~~~~~~~~~~~~

* The pair pitch (partition height plus the channel to the next pair) is a multiple of 8.64 um.
  This is the least common multiple of the row height (0.27 um), the M4 pitch (0.048 um) and the period of the reserved M6 tracks (3 x 0.064 = 0.192 um), so every pair sits on the same phase of all three.
* 100.98 um rounds up to 12 x 8.64 = 103.68 um, which leaves a channel of 2.70 um (10 rows) between pairs.
  The next multiple, 112.32 um, would leave 11.34 um, above the 10 um limit.
* The partition width is a multiple of 1.728 um, the least common multiple of the site (0.054 um) and the vertical pitches of M3, M5 and M7 (0.036, 0.048 and 0.064 um).
  A west copy, mirrored about the vertical axis (MY), then spans the same whole number of sites and vertical tracks as an east copy.

Partition contents and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* All pins are on M4 along the long edge that faces the spine (the west edge of the master, which the east copies use as is).
  M4 is horizontal, so a mirrored copy keeps every pin at the same height.
* The 233 signal pins use about one M4 track in nine along the 100.98 um edge.
* The elimination array fills the middle as a compact block with the pivot select at its centre.
* The four slot SRAMs sit between the port edge and the array, with their pins facing the array.
* The sorter sits beside the two column-table SRAMs, placed at lower density with room for the late change.
* The partition routes M1 to M6 and leaves every third M6 track free, counted on the kit's M6 grid from its origin (y = 0.016 + 0.192 k um).

Spine and die
~~~~~~~~~~~~~

The spine is 107.136 um wide (62 x 1.728 um) and as tall as the four pairs with their three channels, 4 x 99.36 + 3 x 4.32 = 410.40 um.
We planned 52 width grids (89.856 um), which left 19,900 um² of rows between the partition columns.
The top's placed cells take 12,700 um² (run T2), which would have filled them to 63% and left a centre strip of 17 um for the grower.
The ten extra grids go to the centre strip, and the spine's rows are then 46.8% full.
From west to east the spine holds these columns:

==================================  ==========================================================  =========  ==========
column                              contents                                                    width, um  height, um
==================================  ==========================================================  =========  ==========
west edge strip                     spine stages of the west partitions
reliabilities and cluster table     3 x fakeram_256x128, pins west (facing the strip)           16.72      252.0
fault-to-detector and labels        2 x fakeram7_2048x39, 1 x fakeram7_256x32, pins east        20.33      375.2
centre strip                        ingress (north end), grower, arbiter, syndrome register,
                                    dispatcher (mid-height), collector (south end)
detector-to-fault                   4 x fakeram_256x128, pins west                              16.72      336.0
east edge strip                     spine stages of the east partitions
==================================  ==========================================================  =========  ==========

The dispatcher sits at mid-height, so both end pairs are two spine stages away.
SRAMs block M1 to M4 only, and spine wires cross them on M5 to M7.
The wires between the centre strip and the edge strips also cross the SRAM columns at mid-height.
The built grower keeps no detector labels, so the 256x32 of the fault-to-detector column is not instantiated and its place at the column's south end stays free.
With the columns closed there, a trial route overflowed by 59,700, so the reliability column is shifted north to leave a 21.6 um channel at mid-height, and the detector-to-fault SRAMs stand 12.96 um apart with their middle channel at mid-height.

The die is the spine, the two partition columns and the channels:

* width 1.728 + 70.848 + 5.184 + 107.136 + 5.184 + 70.848 + 1.728 = 262.656 um, with plain channels of 5.184 um between the partitions and the spine and 1.728 um to the die edge
* height 8.64 + 410.40 + 8.64 = 427.68 um, with 8.64 um at the north and south ends for the ports

==================  =====================================  ===========
instance            origin (x, y), um                      orientation
==================  =====================================  ===========
``u_part_wk``       1.728, 8.64 + 103.68 x (3 - k)         MY
``u_part_ek``       190.08, 8.64 + 103.68 x (3 - k)        R0
==================  =====================================  ===========

Pair 0 is at the north end.
The south pair's origin (8.64 um) is a multiple of the reserved-track period (45 x 0.192 um), so the reserved M6 tracks are at y = 0.016 + 0.192 k um over the whole die, as in every partition.
The top keeps them free for the chip's east-west syndrome buses and routes its own signals up to M7.
M8 and M9 carry power only.

Clocking
--------

There is one clock, ``core_clk``, and no asynchronous input.

* The pin is on the north edge at the spine centre.
* Clock gates are instantiated in the RTL through ``osd_clock_gate`` (an ICG with its test enable on ``scan_en``) on every register group with an enable.
* Every clock gate drives its registers without a tree of its own. A gate with more than 16 registers, or with registers spread over more than 25 um, is copied once for each cluster of them, and each copy is placed among its cluster and takes its test enable from the nearest register's ``scan_en`` leaf. The original gate moves to its first cluster too, and a stage on the routed database moves its test enable to that cluster's leaf wherever the leaf's buffer is more than 25 um nearer (run T18). All gates are the x5 cell, so that every clock pin stays within the 60 ps slew limit at TT.
* The tree builder makes one tree from the pin to the ungated registers and the gates, and balances the two.
* The partitions have a trunk of their own down the centre strip, with a repeater at each pair and a tap beside it that drives the pair's two partition clock pins.
* The partition clock pins are balanced against the partition's own insertion delay, the mean of the clock tree paths in its slow view, so the registers at both ends of a partition port see the same edge within the port budget. The trunk reaches the south pair about 200 ps after the north one, so the top's tree is delayed at its root until its registers meet that pair's, and the other pins get delay stages.
* SRAM clock pins join the leaf net of the nearest register, each through a buffer of its own.
* The tree builder balances a gate's clock pin, not its registers, so the registers behind the latest gates arrive about 90 ps after the earliest ungated ones (run T9). After the route, a failing endpoint whose register launches with at least 45 ps to spare takes a later clock through delay buffers, and a partition clock pin with a slow edge gets a buffer beside it (run T11).

The partition trunk sets the insertion delay to the top's registers: the south pair's registers see the edge about 0.6 ns after the pin at SS, above the 0.45 ns target.

In ``shift`` the same pin runs at 10 ns.

Reset
-----

Reset is synchronous and active low, so every flop but the shift lock of section Scan is a plain scan flop.
``osd_reset_pipe`` registers ``rst_n`` twice at the top, and the two spine stages on the way to each partition register it again, so the partitions leave reset four cycles after the top's port.
The minimum reset length is 16 cycles, and both streams stay closed for 8 cycles after ``rst_n`` rises (the interface specification, section Reset).
The 16 cycles cover the four-cycle reset pipeline and leave every register 12 cycles in reset, twice the deepest pipeline (6 registers) that reset must clear.

SRAM contents are not reset.
The claim bits are flops, reset and cleared every window, so no claim of an earlier window is seen.
The configuration tables are loaded after power-up and keep their contents through reset.

Scan
----

* Full scan with chains of at most 300 flops, each inside one partition or inside the top, stitched by location after placement in our own script.
* A partition has 16 chains (4,800 flops at most), and each runs straight to its own top ports.
* The top has 48 chains (14,400 flops at most).
  The plan's 28 chains were set against about 7,000 flops, and the top's first synthesis (run T1) has 13,551, which need 46 chains of 300, so the top's scan ports grew to 176 bits.
* In ``shift``, ``scan_en`` is held at 1 and the SRAM wrappers hold chip enable low, so the tables keep their contents.
* One register of the ingress (``after_shift``) is kept off the chains, so that a shift cannot load it.
  It is set while ``scan_en`` is 1 and cleared by the ingress's reset, and until then it holds off the table writes that shifted registers could start and closes ``in_ready``.
  ``flow/scan_replace.tcl`` leaves exactly this register plain and fails on any other.
* ``scan_en`` reaches its pins through a buffer tree at each level, built after global placement: leaves at the centre of clusters of at most 40 pins, then branches for groups of up to eight, and the root beside the port. The top's branches span up to the die's height, so placement repair adds their repeaters. Its paths from the port are timed at the shift period.

Power grid
----------

* The partition grid has M1/M2 rails, M5 straps over the core and denser M5 straps over each SRAM, and M6 straps.
  The M6 straps stay off the reserved tracks and are the partition's supply pins.
* The top adds M5 straps over every SRAM, M7 straps that reach the partitions' M6 straps, and an M8/M9 mesh fed at the bump sites.
* Every SRAM of the top has M7 straps of both supplies over it at the regular M7 pitch (10.8 um), so its current reaches M7 without crossing the thin M6 straps (power grids of runs T15 and T16).
  The frozen top also held the 256x32 label SRAM, which lay between two VDD straps with a VSS strap over it (3.40% on VDD in run T11), and a stage on its routed database drew VDD M7 straps over it (1.81% at the top's worst point in run T12).
  That stage (``flow/top/grid_eco.tcl``) stays in the tree for the frozen top of commit 59e6bff and is not part of the build.
* Static IR drop is 3% a rail.
  The drops of the two levels add, so the partition has 1% and the top 2%.

SRAM power is estimated per macro, and every figure that rests on it is marked as an estimate:

=====================  =====  ================  ==============
macro                  count  each, mW (est.)   total, mW (est.)
=====================  =====  ================  ==============
fakeram_32x46          16     1.2               19.2
fakeram7_64x28         16     1.2               19.2
fakeram_256x128        7      4                 28.0
fakeram7_2048x39       2      6                 12.0
all                    41                       78.4
=====================  =====  ================  ==============

The specification's list holds one more, a 256x32 for detector labels (4 mW), which the built grower does not need (section Grower revision).

In the partition nearly all of the drop is at the SRAMs.
Sign-off draws each fakeram's own Liberty power (about 2.55 mW) plus the estimate above, about 5.4 mA at 0.7 V, and feeds it into the M4 supply bars at the macro's centre.
The current runs along the bars to the nearest M5 straps, one V4 crossing each, and rises through single V5 cuts of 11.8 ohm to the M6 straps.
An M6 strap must stay one track wide, because a wider one needs 0.072 um of spacing to the top's reserved wire beside it, so only the number of straps can grow.

With one M6 strap a net every 2.304 um and SRAM straps every 1.92 um, the V5 cuts near a 64x28's centre carry up to 0.5 mA each.
A resistor model of the bars, straps and cuts gives 8.8 mV (1.26%) for that grid, as sign-off measured in run S1.
We halved both pitches.
The M6 straps are one a net every 1.152 um (VDD and VSS on the two free tracks of every sixth triple), and the M5 pairs over the SRAMs are every 0.96 um.
The model then gives at most 4.7 mV (0.67%) at any phase of the straps against the SRAM, and sign-off measured 0.58% on both rails (run P3, an estimate like every figure that rests on SRAM power).
The M6 straps take 2 of the 12 partition tracks in each 1.152 um, where routing used 0.13% of M6 in run P2, and the M5 straps over the SRAMs cross no cell rows.

Budgets
-------

=============================================  ========================  ===================================================================
budget                                         plan                      derivation
=============================================  ========================  ===================================================================
dispatch beats, full cluster                   32                        one row (46 bits) and two column entries (20 bits each) a beat,
                                                                         max(``ROWS``, 45 / 2 rounded up) = max(32, 23)
dispatch to acknowledge, farthest pair         7 cycles                  dispatcher register, two spine stages, partition input register,
                                                                         acknowledge register, two stages back, arbiter register
cluster period at the top                      41 cycles                 32 beats, 7 for the acknowledge and 2 for the hand-off.
                                                                         1,000 / 41 = 24.4 clusters per 1,000 cycles, and the goal of 24
                                                                         allows 41.7
growth, full cluster at ``R`` = 2              38 to 47 cycles           section Grower revision, Growth budget
reliability writes                             256 words a window,       4,096 reliabilities at 16 a word, written in idle read cycles
                                               128 a bank
partition, idle                                53 + ``ROWS`` cycles      ranks 2 after the last beat, elimination 45, solution 2,
                                               (85 at 32)                up to ``ROWS`` index reads, pipeline 4
partition, back to back                        48 + ``ROWS`` cycles      array load ``ROWS`` + 1 from the SRAM overlaps the previous
                                               (80 at 32)                return, then elimination 45 and solution 2
=============================================  ========================  ===================================================================

Eight partitions at one cluster every 80 cycles each can take 100 clusters per 1,000 cycles, well above the top's 24.4.
The partition bench reports ``solve_cycles`` and ``back_to_back_cycles``, and the top bench reports ``clusters_per_kcycle``.

Growth
~~~~~~

This section counts the frozen grower, which the section Grower revision replaces.
The grower reads one detector-to-fault row a cycle and looks its ten faults up in the cluster's member list.
Each new fault takes one fault-to-detector read and one reliability read, on two banks of each table, in parallel.
One fault layer (row read, member lookup, fault-to-detector read, detector deduplication) takes 4 cycles before its new rows can be read.
Growth is then about the larger of the row reads and the reads on the busier bank, plus 4 cycles a layer.

=============================================  ===================================================  ======
cluster at ``R`` = 2                           arithmetic                                           cycles
=============================================  ===================================================  ======
full, balanced banks                           32 row reads (at most 23 reads a bank), 2 layers     40
full, 45 columns in one bank of either table   45 reads, 2 layers                                   53
chain of five flipped detectors                reach restarts at each, two layers and the claim,    about 50
                                               about 10 a detector
=============================================  ===================================================  ======

A cluster grows while the previous one is dispatched, so the period is the larger of its growth and 41 cycles, and a slow cluster costs its excess once.
The fault-to-detector bank is the parity of the whole fault index, which spreads a run of faults that share their low bit (the microarchitecture notes, section Table words).
The reliability bank stays on the low bit because the reliability packet fixes the word layout.
The top bench measures the sustained rate (``test=workload``), and reports chain-shaped and bank-skewed clusters as a separate figure (``test=skewed``, ``skewed_clusters_per_kcycle``) that has no limit.
It also measures single errors in a 32 x 32 square lattice at ``R`` = 2 (``test=lattice_workload``, ``lattice_clusters_per_kcycle``), and both workloads are held to 17.2 clusters per 1,000 cycles, the frozen grower's figure.

Reliability writes
~~~~~~~~~~~~~~~~~~

Grower reads have priority.
Ingress stages a word and writes it in an idle cycle of its bank, and ``in_ready`` drops while a staged word waits.

* With balanced banks a bank is read at most 23 times in a 41-cycle period, which leaves 18 x 24.4 = 439 idle cycles per 1,000 for 128 writes.
* With every column of every cluster in one bank the period is 53 cycles with 8 idle, which leaves 151 idle cycles per 1,000.

A window's packets take 266 beats (257 and 9), well inside 1,000 cycles.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and its other end is a register in the spine stage beside the pair.
Each port path is therefore one register-to-register path across the 4.32 um side channel.
``ret_ready`` is registered in the spine stage, so the partition keeps a two-entry skid buffer on its return port.

The figures are in the partition constraints.
The input delay is the spine stage's clock-to-output plus the wire from the edge strip to the pin, at SS with OCV.
The output delay is the wire from the pin to the spine stage plus that register's setup.
The partition clock pin is balanced against the partition's insertion delay, so only the skew between the two trees enters the budget.
The wire delays are estimated for the channel crossing until the top is placed, and are then taken from the top's placed database.

Sign-off checks each partition against these budgets and the skew at its port registers, and the flat timing across both levels checks them in place.

ROWS
~~~~

``ROWS`` is the array's row count and moves the partition's size most.
We plan 32 and accept 24 to 32 after trial synthesis, if the pivot loop or the partition area does not fit at 32.
The cluster row limit is ``ROWS``, a full cluster takes max(``ROWS``, 23) beats, so the top's period is max(``ROWS``, 23) + 9 cycles, and the partition limit is 4 x ``ROWS`` cycles.
Columns stay at 45.
The top instantiates the partition without a parameter override, so ``ROWS`` is set once, in ``osd_part``.

Grower revision
---------------

The first full pass showed three faults of the grower.
It is 52,000 of the top's 72,400 synthesized cells (run T1), a full 32 x 45 cluster grows in 49 to 68 cycles against the 41 that the throughput goal allows (run B1), and rows 17 and 18 of the design review leave a single error in the bulk of a surface code and two touching clusters uncorrected.
The revision below changes the cluster rule, the grower's lookups and the spine stages.
It was planned and reviewed here before any RTL work, and the grower that was built differs from the schedule below (section As built).

Rule
~~~~

The revised rule is specified in the interface specification, section Growth rule of the revised grower, and the reference model gives it beside the frozen rule.
In short:

* Flipped detectors are claimed by generations. Each generation is every unclaimed flipped detector within ``R`` fault layers of the cluster's claimed detectors, and a generation is claimed whole only while the cluster holds at most ``ROWS`` claimed detectors.
* When claims stop and the cluster fits whole, the flipped detectors at ``R`` + 1 layers are taken as one more generation (the probe), if the cluster still fits whole with them. At ``R`` = 2 two clusters whose reaches share a fault are at most 3 layers apart, and at ``R`` = 1 two that share a detector are 2 apart, so the probe merges both.
* Columns are admitted by whole fault layers, the nearest first, while the cluster stays within ``ROWS`` rows and 45 columns. The first layer that does not fit, and every later one, is left out, and the cluster is dispatched cut short. Nothing is rejected for size, and the end beat counts cut-short clusters where it counted oversized ones.

We chose whole layers over admission one fault at a time in reliability order, because the count does not allow the latter.
To admit the faults of the layer that does not fit one at a time, the grower needs the reliability and the detectors of every candidate of that layer before it admits the first, a sort of the candidates, and an admission pass that checks the row limit fault by fault.
In the bulk of the cubic lattice of review row 17 that layer holds 46 candidates, so the grower would spend about 23 cycles of fault-to-detector reads, 23 of reliability reads, a 64-entry sorter of about 3,000 cells and up to 34 admission cycles, about 70 cycles in all against 41.
Whole layers need only each layer's column and row counts, which the search has already.
No order inside a layer decides anything, so a tie in reliability cannot change a cluster, and the late change needs nothing at the top (review row R6).

We also chose claims over fault labels for merging.
Labels in the single-port 256x128 cost a read and a write of a 16-label word each, and the 32 rows of a full patch name about 120 fault entries, so labelling them takes about 200 cycles.
The claim bits are flip-flops and are read at the rate at which the search finds new rows.

Growth budget
~~~~~~~~~~~~~

The grower searches as a wavefront.
A detector-to-fault read is issued as soon as the fault-to-detector word that found its row is back, and a fault-to-detector read as soon as its fault is found, two cycles after the word that named it was read.

* **Claims.** A flipped detector is claimed when it is found and is written to a claim list of ``ROWS`` + 1 entries.
  A 33rd claim stops the search, and the search is then repeated from the seed generation by generation, so that the claims equal the rule's whole generations.
  A flipped detector whose claim bit is set is told apart from an earlier cluster's claim by its detector label, read only then.
  Labels are 8 bits and wrap every 256 clusters, while a window can hold 1,024, so a wrapped label would put an earlier cluster's detector into the claims. The built grower therefore compares no labels (below).
* **Lookup lane.** The column list takes one new detector-to-fault word at a time through 6 fault ports, so a word with 7 to 10 faults takes two cycles.
  New faults are inserted two a cycle, the fault-to-detector rate, and the lane holds until the word's new faults are in the list, so no fault can be inserted twice.
* **Known words.** A word whose faults are all columns already (its fault count equals the set bits of its row's bitmap) passes without a lookup.
  It still lowers the layer of each column in its row's bitmap to the row's distance plus one, and a column whose layer drops passes the lower distance to its other rows through the bitmaps.
  A row whose distance drops below ``R`` after its word was read is read again.
* **Beyond the lists.** A fault or row that finds the lists full is left out, and the cluster is cut short at the lowest layer that has one left out. The search goes on for claims only.
  Faults beyond the list are not deduplicated, and each is read once for every row that names it, at most three times.
  If a claim arrives after the lists overflowed, the search is repeated once from the final claims, to count the layers again.
* **Probe.** When the cluster fits whole, the probe reads the words of the rows at ``R`` layers.
  Before the probe the list lengths, the 32 distances and the 45 layers are saved, and a refused probe restores them.
  A probe generation that is claimed is searched like any other, and a second probe follows it when the cluster still fits whole.

We counted the reads and cycles of this schedule for the commonest cases with ``model/read_count.py`` (run G1, whose record also gives a search that waits for each step or each generation).

=========================================  =====  ============  ====================
case (``R`` = 2 unless given)              size   reads, f2d    cycles, planned
=========================================  =====  ============  ====================
full patch, balanced banks, 20 error sets  32x45  45            38 to 47 (median 42)
full patch, one fault-to-detector bank     32x45  45            49 to 57 (median 53)
one error, cubic lattice (degree 6)        12x11  57            41
one error, square lattice (degree 4)       18x23  47            40
two adjacent errors, cubic lattice         20x20  88            57
two adjacent errors, square lattice        24x32  60            48
two errors through an unflipped detector,  13x12  66            46
cubic lattice
chain of five flipped detectors, square    21x20  84            102 (a second pass)
two errors joined through three faults     6x7    7             26
(review row 22)
random windows, 10 x 10 x 10 cubic         \-     \-            37 to 356 (median 41),
lattice, 12 errors a 1,000 detectors,                           a second pass in 94
first cluster of 300 windows                                    of 300
line of 17 errors, three layers apart      \-     \-            283 (replay and second
                                                                pass)
=========================================  =====  ============  ====================

The full patch of ``test=workload`` grows in 38 to 47 cycles, so the estimate is at the period of 41 and a little over it at the median.
The lookup lane costs most of it, because it holds while a word's new faults are inserted two a cycle.
If the workload measures under 24 clusters per 1,000 cycles, the next step is to let the lookups see the faults still waiting to be inserted (about 2,000 cells), which takes the full patch back to about 34 cycles.
Clusters in the bulk of a lattice at ``R`` = 2 read the fault-to-detector words of every fault within two layers, whether admitted or not, because claims reach two layers, so they take 41 to 57 cycles, and a workload made of them would fall to about 19 clusters per 1,000 cycles.
We found no rule that reads less there and still claims the second detector of two errors joined through an unflipped detector, so the bulk figures are reported against the goal rather than met.
The replay and the second pass are rare on the cases we counted (none and 94 of 300 first clusters), but a line of 17 errors takes 283 cycles.
The figures are estimates of the schedule, not of RTL, and the bank-skewed patch is reported with ``test=skewed`` as before.

Lookups and size
~~~~~~~~~~~~~~~~

Each lookup has as many ports as the reads that feed it, or fewer where the common word is shorter.

* The column list takes one new detector-to-fault word at a time through 6 fault ports (about 700 cells each), because the codes we expect have at most six faults a detector and a longer word takes a second cycle.
* The row list takes two fault-to-detector words a cycle, so it has 6 detector ports over 32 entries. An entry's bitmap is cleared when the entry is written.
* Every detector that the fault-to-detector words name (38 to 56 a cluster in the lattices) is looked up in the syndrome and claim bits, two a cycle with a queue of eight, which keeps up with the search in every case we counted.
* The claim list holds ``ROWS`` + 1 detectors for the replay.
* The growth lists are the growth buffer, and a closed cluster is copied into the one dispatch buffer, which drops the columns of layers that were left out and packs the rest.
* The oversized claim-only search goes, because nothing is rejected for size.

=================================  ==========  ===========  =========================================================
unit                               run T1 by   revised,     change
                                   unit        estimate
=================================  ==========  ===========  =========================================================
column list                        21,354      7,500        6 lookup ports, at most two inserts a cycle, layer
                                                            update from known words
row list with the row bitmaps      18,561      10,000       6 lookup ports, bitmap set from the fault-to-detector
                                                            words, known-word flag, distance update
syndrome and claim register        13,124      10,000       2,048 flip-flops, two lookups a cycle, no claim-only
                                                            search
claim list, saved probe state      \-          1,500        33 detectors, 154 bits of distances and layers
grower control and labels          4,139       4,000        no oversized search, replay and second pass
dispatch buffer                    4,310       4,800        packs the admitted columns
spine stages                       9,760       6,700        8 dispatch registers, 12 return slices
ingress, dispatcher, collector     4,474       4,474        unchanged
top                                75,966      49,000
=================================  ==========  ===========  =========================================================

The first column comes from a synthesis of the frozen top with every unit kept as a module (75,966 cells, against 72,444 flat in run T1).
Sign-off's size check counts synthesized cells without buffers and ties (67,227 in run S2 against 72,444 in all), so the revised estimate is about 46,000 of its cells, just under the 48,000 at which the check fails and well above the 32,000 setting.
The column list and the syndrome register are most of it, and their ports are the next place to cut, at a cost in growth cycles.
The revised top's first synthesis replaces this estimate, and the spine is derived again from it, within the die of 262.656 x 427.68 um.

As built
~~~~~~~~

The built grower keeps the rule, the lists and the claim bits of the sections above, and cuts the lookup ports to fit the size bar (the microarchitecture notes, section Revised grower).

* The first search claims as found and expands rows before their claim bits are looked up. It gives the rule's whole generations while the cluster fits whole, and a cluster whose lists overflow, or that expanded a detector of an earlier cluster, takes its claim bits back and starts again from its seed by generations.
* The probe reads its faults of layer ``R`` + 1 without entering them in the column list, so only layers 1 to ``R`` count against the lists, and a probe generation that would pass them is taken back with the saved list counts.
* Two fault-to-detector reads a cycle, one a bank, put a full patch's 45 reads at about 23 cycles, and the workload gives 18.44 clusters per 1,000 cycles and single errors in a lattice 17.43 (run B12).
* The column list looks up six faults a cycle, and the row list takes two fault-to-detector words a cycle. Reliabilities are read on their own banks once a column's entry is written. The claim bits have two lookup ports, for a second classification or a second probe check a cycle.
* Once the lists overflow, claims go on by an enumeration that checks each detector within ``R`` of each source one at a time, and the cluster keeps layer 1 if it fits.
* No detector label is kept, because the row list holds every claim of the growing cluster and so tells its own claims from earlier ones. The 256x32 label SRAM of the specification's list is therefore not instantiated, and the top has nine SRAMs.

A full patch still takes about 54 cycles at the workload's rate, because the search crosses four or five hops of about six cycles (read, lookup and allocation) before its reads overlap, so the built grower does not reach the throughput goal of 41 cycles.

The top bench holds a directed case of the first search (``test=earlier_claim``), in which the cluster seeded at detector 261 reaches detector 260 of a cut-short earlier cluster at distance one and must not take fault 518, which only rows of that cluster name.
A second directed case (``test=probe_sides``) puts the end of a second error on each side of a vertical error's probe ring in a square lattice, where two detectors at distance ``R`` + 1 lie one above the other and differ only in bit 5 of their numbers, so that the first search's probe must find it whichever of the two it checks first.

=================================  ===========  ===========
unit                               revised,     built
                                   estimate
=================================  ===========  ===========
column list                        7,500        10,109
row list with the row bitmaps      10,000       14,872
syndrome and claim register        10,000       4,701
claim list, saved probe state,     5,500        4,951
grower control and labels
dispatch buffer                    4,800        4,445
=================================  ===========  ===========

The built figures come from a synthesis that keeps each unit as a module (53,406 cells in all, against 50,207 flat), as the first column of the table above does (run B8).

Spine stages
~~~~~~~~~~~~

Each side of the spine has a chain of four stages, one beside each partition, in place of today's two stages a partition.
A stage registers the dispatch bus with its own partition's valid, the acknowledge, credit and reset, and the return of its own partition and of the partitions beyond it.
From the dispatcher at mid-height the chains run north (pair 1, then pair 0) and south (pair 2, then pair 3), so the inner pairs are one stage away and the outer pairs two.
One stage a pair, shared by both sides, was rejected because the two partitions' pins are 117.5 um apart across the SRAM columns, and the partition budgets count one register-to-register path across the 4.32 um side channel.
Dispatch to acknowledge is 5 cycles at the inner pairs and 7 at the outer pairs (section Budgets), and ``make dispatch-latency`` checks it at every partition.
The stages of the inner pairs register the reset twice, so every partition still leaves reset four cycles after the top's port.

Late change
-----------

After closure, reliability ties must break toward the lower fault index, so that results match the software reference bit for bit.
In the frozen design ties follow arrival order and the result among tied columns is free (the interface specification, section Clusters).
The change widens every sorter compare from the reliability to the reliability and fault index.

* The sorter already holds each entry's fault index in its entry registers and writes it into the column table, so these 540 bits have a load in the frozen netlist and the ECO adds no flop.
* The change lands as an ECO on the closed partition database, used by all eight instances, with outline, pins and macro positions unchanged.
* The frozen RTL and scripts stay as they are, so ``make`` rebuilds the frozen database.
  The RTL change is a patch in ``eco/`` that ``make`` applies to a copy.
* The frozen placement keeps room for the wider compares beside the sorter, sized from the cell area of the patched sorter less that of the frozen one, taken at the first synthesis, with a margin for sizing (run P3).
  The ECO script places the new cells into that room, and the sorter's own gates may shift a few sites so that the gaps join, while registers, clock gates and SRAMs stay in place, and outside the sorter only the repair buffers on sorter nets and the gates that the repair resizes may change, each named in the ECO's frozen check (runs E3 and S11).
* The ECO is signed off as ``osd_part_eco`` and ``osd_top_eco`` with the same limits and a ``[frozen]`` table, with flat timing across both levels and a tie-heavy workload compared bit for bit with the reference model.

Risks
-----

* **Pivot loop.**
  Each step (a 32-row priority search, a 32:1 select of a 46-bit row and the XOR broadcast across the array) must finish in one cycle, because the next pivot depends on it.
  By hand count it takes about 0.78 ns of the 1.04 ns left after uncertainty and setup, in an array that has lost a third of its M6 tracks.
  The array is placed as a compact block with the select at its centre, and ``ROWS`` is the fallback.
* **Cluster period.**
  One more cycle anywhere in dispatch, acknowledge or hand-off takes the period past the goal, because 42 cycles give 23.8 clusters per 1,000 cycles.
* **Growth.**
  Chain-shaped and bank-skewed clusters grow for longer than the dispatch period (section Growth), and a workload rich in them falls below 24 clusters per 1,000 cycles.
* **Top size.**
  Ten lookups a cycle into a 45-entry member list and the second cluster buffer put the top above its 16,000-cell estimate.
  The first synthesis corrects the estimate and the width of the spine strips.
