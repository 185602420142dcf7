Design review
=============

The plan was reviewed before design work by three reviewers who had no part in it and read only the requirements and the plan.
One worked through ordinary operation, one through limits, errors and mode changes, and one through the budgets, each with concrete cases.
Every fault they could show is below, with its fix, which is now in the plan, and the test or run that covers it.
Bench tests are named by their ``test`` argument.
A later change to the architecture is reviewed the same way and adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Growth stopped at unflipped detectors.
       Errors on f1 and f2 in the chain d1-f1-u-f2-d2 flip only d1 and d2, so each one-detector cluster is inconsistent and the commonest two-error case gets no correction.
     - serious
     - The search reaches ``R`` fault layers from the nearest flipped detector (a register, 1 or 2, reset value 2).
     - Top bench, ``test=chain_reach``.
   * - 2
     - The next pivot column was selected before the current XOR.
       With rows (a, b, s) = (1, 1, 0) and (1, 0, 1), step 0 turns row 1 into (0, 1, 1) while the selected column b still reads (1, 0), and step 1 finds no pivot.
     - serious
     - The current step's XOR is forwarded into the next column's bits.
     - Partition bench, ``test=forwarding`` and ``test=random``.
   * - 3
     - The arbiter's stall on a cluster in flight also stopped growth, for a period of 82 cycles and 12.2 clusters per 1,000 cycles.
     - serious
     - Only the hand-off to the dispatcher waits for the acknowledge.
     - Top bench, ``test=workload``, figure ``clusters_per_kcycle`` at least 24 (the sign-off goal).
   * - 4
     - Output in window order on the shared return path.
       A small cluster of window w+1 that finishes before the full last cluster of w is held, blocks its partition, and the subsystem deadlocks.
     - serious
     - Correction beats carry their window number and are never held for order.
       Each window's end beat follows its last correction.
     - Top bench, ``test=window_order`` with ``out_ready`` throttled.
   * - 5
     - The reliability double buffer sits in single-port macros, so a write for the next window takes read cycles from the current growth.
     - moderate
     - Reads have priority.
       Ingress stages a word and writes it in an idle cycle, throttling ``in_ready``.
     - Top bench, ``test=workload`` at the full input rate.
   * - 6
     - The column table takes one write a cycle, but dispatch brings two entries a beat.
     - moderate
     - The sorter captures the entries in its registers and writes them to the column table in rank order, in step with the elimination.
     - Partition bench, ``test=back_to_back``, figure ``back_to_back_cycles``.
   * - 7
     - Label tags wrap and SRAM contents survive reset, so a stale label can match and merge a valid cluster into one that no longer exists.
     - serious
     - Labels are read only where the detector's claim bit is set.
       Claim bits are flops, reset and cleared every window.
     - Top bench, ``test=label_reuse`` (reset in mid-traffic, then over 256 windows that reuse the same detectors).
   * - 8
     - The kit's SRAM models OR a write into the stored word, and the 64x28 has no model, so a reused slot holds the OR of two clusters.
     - serious
     - Our own macro models overwrite, and the sign-off configurations name them as the models.
     - Partition bench, ``test=slot_reuse``.
       Gate-level runs of every partition bench run on the synthesized and routed netlists (sign-off gatesim).
   * - 9
     - The ECO was planned on fault-index registers that nothing read in the frozen design.
       Synthesis would remove them, and the ECO would need 540 new flops and new scan chains.
     - serious
     - The sorter writes the fault index from its entry registers into the column table.
       Spare cells sit beside the sorter.
     - Count of the sorter's index registers in the first synthesis netlist: 540 entry and 540 order fault-index flops are kept (run P1).
       The ECO run adds no flop (ECO not yet run).
   * - 10
     - At ``ROWS`` = 24 the solve budget was exceeded: array load 25, elimination 45, solution 2, return 24 and pipeline 4 give 100 cycles against 96.
     - moderate
     - Rows also load straight into an idle array.
       Budgets are stated for an idle partition (53 + ``ROWS``) and for clusters back to back (48 + ``ROWS``).
     - Partition bench, ``test=back_to_back``, figures ``solve_cycles`` and ``back_to_back_cycles``.
   * - 11
     - The adjacency tables disagree.
       The fault-to-detector table allows 12,288 incidences and the detector-to-fault table holds 10,240, so an 11th fault of a detector was silently dropped.
     - moderate
     - Limits of 10 faults a detector and 3 detectors a fault, and ingress flags a write beyond them.
     - Top bench, ``test=config_limits``.
   * - 12
     - Growth within 41 cycles was not shown.
       45 faults of one parity load one bank with 45 reads, and a chain of flipped detectors costs about 10 cycles a level.
     - serious
     - The fault-to-detector bank is a hash of the fault index (the parity of all its bits).
       The plan derives the worst case, and the sustained rate is measured.
     - Top bench, ``test=workload`` and ``test=skewed`` (figure ``skewed_clusters_per_kcycle``).
   * - 13
     - The 72 x 96 um partition outline left no room for scan (11 to 13%) or routing growth (8 to 24%), and the plan did not say on which database 48% is measured.
     - moderate
     - Utilization is measured on the placed database after scan, and the outline is set from the scan netlist.
     - Floorplan check on the placed partition (``make check-floorplan``).
   * - 14
     - A pair pitch of 100 um is off the M4 and reserved M6 track grids, so pairs 1 to 3 miss the top's tracks.
     - minor
     - The pair pitch is a multiple of 8.64 um and the partition width a multiple of 1.728 um.
     - Floorplan check (reserved tracks free and aligned in every instance).
   * - 15
     - 24 top scan chains hold 7,200 flops against about 7,000 estimated.
     - minor
     - The top chain count is set from the first synthesis.
     - Scan shift simulation through every chain (``make scan-sim-part`` and ``make scan-sim-top``) and the chain lengths in the stitch reports.
   * - 16
     - SRAM enables toggle during scan shift and corrupt the tables.
     - minor
     - The wrappers hold chip enable low while ``scan_en`` is 1.
     - Top bench, ``test=scan_shift`` and ``test=shift_tables`` (four patterns, with ``rst_n`` low from the cycle in which ``scan_en`` falls), ``make shift-deposit``, and ``make shift-tables-gate`` on the scan netlists, where the shift itself loads a table write and both reset stages.

Second review of the plan
-------------------------

A second review read the requirements and the plan and worked four cases through them.
Each case below has a directed run, and the run was made on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - Two errors next to each other in the bulk of a surface code get no correction at either reach.
       With two detectors a fault and six faults a detector, one error between neighbours A and B grows at ``R`` = 2 to 57 columns, over 45, so the cluster is oversized.
       At ``R`` = 1 that error is corrected, but two errors in line (A, unflipped U, B) give two inconsistent one-detector clusters.
     - serious
     - Fixed by the grower revision (run B8), which admits faults by whole layers and dispatches a cluster cut short instead of rejecting it (rows 21 to 37).
     - ``make review-cases``, ``test=review_oversized`` on a 6 x 6 x 6 cubic lattice: passes in 3 of 3 windows (the frozen grower failed 2: 38 x 57 oversized at ``R`` = 2, two inconsistent 7 x 6 clusters at ``R`` = 1). ``make revised-cases``, case ``bulk_lattice`` on an 8 x 8 x 16 lattice.
       ``test=review_lattice`` on an 8 x 8 x 16 lattice with one-detector faults on its end faces: passes in 9 of 9 windows (the frozen grower failed all 9).
   * - 18
     - Clusters that touch are not merged.
       On a chain of detectors 0 to 7, errors on faults 2-3, 3-4 and 4-5 flip detectors 2 and 5.
       At ``R`` = 2 the search from 2 reaches detectors 0 to 4 and closes inconsistent, the search from 5 does the same, and the two clusters share fault 3-4 and detectors 3 and 4.
       Merged, they have 8 rows and 7 columns and the unique solution is the three errors.
     - serious
     - Fixed by the grower revision (run B8), which probes ``R`` + 1 layers when the cluster fits whole and merges the flipped detectors found, keeping as columns only faults within ``R`` layers (rows 21 to 37).
     - ``make review-cases``, ``test=review_touching``: passes in 2 of 2 windows (the frozen grower failed 1 with two inconsistent 5 x 4 clusters). ``make revised-cases``, case ``chain_ends`` (chains from detectors 0, 512 and 1016).
       ``test=review_chain`` on chains from detector 0 to detector 1016: passes in 6 of 6 windows (the frozen grower failed all 6).
   * - 19
     - Nothing bounded the number of open windows, so a long output stall with empty windows could lose or mix end beats.
       The interface specification set the bound at four, but the collector freed a window entry when the end beat entered its output register, so six windows could lack their end beat at the port.
     - moderate
     - A syndrome packet waits on ``in_ready`` while four windows have not sent their end beats on the output stream.
       The collector now counts an end beat as open until it leaves the port.
     - Top bench, ``test=window_order`` (output held while empty, flagged and oversized windows arrive, input stops with four windows open) and the open-window check in every run.
   * - 20
     - The output delay leaves no room for the clock's insertion delay.
       Counted from the ``core_clk`` pin, the output registers at the south end have 1.111 - 0.610 - 0.035 = 0.466 ns for their clock latency, clock-to-output and port buffer.
     - serious
     - Open.
       The top's tree gives the ``out_*`` registers 0.674 to 0.718 ns of latency, because they are balanced against the partitions' internal trees.
       Timed from the pin, the worst output path misses by 0.447 ns.
       Timed from the mean register arrival, as the constraints and sign-off count the port budgets, it has 0.275 ns to spare.
       The integration notes give the latency that the chip's tree must allow for.
       Clocking the output registers from an early tap of the trunk is not built.
     - ``make latency-top`` on the top after its clock tree (``scripts/port_latency.tcl``).

Grower revision
---------------

The grower revision of the plan was reviewed twice before its RTL, each time by one reviewer with no part in it who read only the requirements and the revised plan.
Rows 21 to 29 are the first review's findings, and rows 30 to 37 the second's.
Tests named here run on the revised RTL, and the directed cases of ``tests/cases/top_revised`` run through ``make revised-cases``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - The growth budget was not shown for the cases that matter.
       Admission one fault at a time in reliability order needs the reliabilities and detectors of every candidate of the layer that does not fit, a sort and an admission pass, about 70 cycles for one error in the bulk at ``R`` = 2, and labels in the single-port 256x128 cost a read and a write for each 16-label word.
     - serious
     - One method, claims with admission by whole layers, counted for the commonest cases before any RTL (plan, section Grower revision, run G1).
       Whole layers replace admission by reliability order, because the count did not fit.
     - Top bench ``test=workload`` (goal at least 24), ``make review-cases``, run G1.
   * - 22
     - Merging by labels alone cannot merge into a cluster already dispatched.
       Errors at detectors 10-11 and 40-41 joined through 11-f1-x-f2-y-f3-40 would give cluster A without 40, and B would meet A's label later.
     - serious
     - Merges are claims made before a cluster closes.
       A probe of ``R`` + 1 layers claims the flipped detectors beyond the reach when the cluster fits whole, so the case gives one cluster.
     - Case ``probe_merge`` (the case of this row), in ``make revised-cases``.
   * - 23
     - Stale labels: 8-bit labels wrap after 256 clusters, and after reset or scan shift the first window can read label words never written.
     - serious
     - The revision keeps no fault labels in SRAM.
       Claims are flip-flops, cleared at reset and every window, and the built grower tells a cluster's own claims from earlier ones by its row list, so no label is compared (run B8).
     - Top bench ``test=label_reuse`` (over 256 windows), ``test=reset_mid``, ``test=scan_shift`` (a window after the shift), ``make reset-sim``; ``make revised-cases``, case ``label_wrap`` (a cluster that reaches one 256 or 512 clusters before it in a window of 1,024).
   * - 24
     - The top's budget of 16,000 cells is below its fixed state (syndrome and claims 2,048 flip-flops, two cluster buffers, dispatch stages), so a spine derived from it repeats the congestion of run T2.
     - moderate
     - Size counted bottom-up by unit (plan, section Lookups and size), and the spine derived from the revised top's synthesis.
     - Top synthesis record against the count.
   * - 25
     - Merges past the row limit: seventeen single errors in a line, each three layers from the next, merge into 34 claimed detectors against 32 rows.
     - moderate
     - Claims go by whole generations while the cluster holds at most ``ROWS`` claimed detectors, and a probe is claimed only if the cluster still fits whole.
     - Top bench ``test=line_rows``.
   * - 26
     - The top's admission had a tie rule of its own: with five candidates of equal reliability and room for two, arrival order decided, which no partition ECO can fix.
     - moderate
     - Admission is by whole layers, so no order within a layer decides anything and a tie cannot change a cluster.
     - The ECO's tie-heavy workload at the top (``test=ties``).
   * - 27
     - ECO room: the tie-break change adds about 3,000 cells and widens the compare paths on the fixed outline.
     - moderate
     - Trial synthesis of the change (run E0: 2,976 cells, 336 um², 203 ps on the worst compare path), and the partition rebuilt with that room and slack.
     - Run E0, the partition's rebuild record (run P3), and the ECO's sign-off (run E3: SIGNOFF PASS, +4.62 ps at SS, 60.5% routed utilization against 54.5% frozen).
   * - 28
     - With 41-cycle clusters the rate reaches 24 only with at least 18 clusters a window, because of the gap between windows.
     - minor
     - The workload's windows hold 24 clusters, with the gap counted.
     - Top bench ``test=workload``.
   * - 29
     - The plan's reason for counting port budgets from the mean register arrival named only the output side.
     - minor
     - The reason names both sides: from the pin, with a minimum input delay of 0, input hold fails by nearly the whole insertion, and output setup fails unless the insertion is below about 0.37 ns.
       The integration notes give the insertion that the neighbouring stages' clocks must see.
     - ``make latency-top`` after the top's clock tree.
   * - 30
     - Claims found after the lists are full had no storage, and their claim bits looked like an earlier cluster's.
       In the bulk of a 10 x 10 x 10 cubic lattice at ``R`` = 2 the search meets 62 detectors and 102 faults, and claims beyond the 32nd detector would be lost, leaving flipped detectors that no cluster corrects.
     - serious
     - A claim list of ``ROWS`` + 1 entries, a replay by generations at the 33rd claim, a detector label read to tell own claims from earlier ones, and a search beyond the lists for claims only.
     - Top bench ``test=line_rows`` and ``test=random`` against the model.
   * - 31
     - The column list inserted two faults a cycle, but one word can bring up to ten new faults, and a fault waiting to be inserted was not seen by the lookups.
       On the full 32 x 45 patch this gave 3 to 22 duplicate entries and would cut the cluster short.
     - serious
     - The lookup lane holds until a word's new faults are inserted, so no fault can be inserted twice.
     - Top bench ``test=workload`` (full patches, no cluster cut short).
   * - 32
     - A word judged known skipped the lookup that lowers its columns' layers.
       With detectors a (seed) and c flipped and faults {a,x}, {x,c}, {x,c,w}, {w,v}, c's word arrives known, faults {x,c} and {x,c,w} stay in layer 2, and fault {w,v} is never read: 4 x 4 against the rule's 5 x 4 (five detectors, four faults).
     - serious
     - A known word still lowers the layers of its bitmap's columns, a column whose layer drops passes the lower distance to its rows, and a row whose distance drops below ``R`` is read again.
     - ``make revised-cases``, case ``known_word`` (the case of this row, 5 x 4, and the one of row 42), and ``random_systems``.
   * - 33
     - The growth table left out the repeated passes: a claim after the lists overflowed, the replay of a line of 17 errors (about 270 cycles), a refused probe after an overflow, and the second probe of a probe merge.
     - moderate
     - The schedule states each pass, the refused probe restores saved distances and layers, and the growth count gives these cases.
     - Run G1 with the revised schedule, ``test=skewed`` reports them.
   * - 34
     - Layer 1 of five or six claimed detectors in a lattice of six faults a detector passes 32 rows, so at ``R`` = 2 whole clusters are cut short in layer 1 and lost where ``R`` = 1 corrects them.
     - moderate
     - The interface specification says which codes suit ``R`` = 1, and the host sets it. The reset value stays 2.
     - ``make revised-cases``, case ``four_errors``: the specification's four-error example, one 8 x 0 cluster cut short in layer 1 at ``R`` = 2 and two 20 x 20 clusters that correct all four at ``R`` = 1, against the model.
   * - 35
     - The size count left out the insert guard, the claim list, the layer update and the column packing for cut-short dispatch, and came to at least 49,000 cells against the size check's 48,000.
     - moderate
     - The column list drops to 6 ports, and the count includes the missing parts (plan, section Lookups and size).
     - Top synthesis record against the count.
   * - 36
     - One shared stage a pair cannot sit beside both partitions, whose pins are 117.5 um apart across the SRAM columns, and the near pairs' reset would arrive one cycle early.
     - moderate
     - One stage a partition side, chained north and south from the dispatcher, and the near stages register the reset twice.
     - ``make dispatch-latency`` at every partition, ``make reset-sim``.
   * - 37
     - The documents disagreed on the growth cycles, on bits 21:11 of the end beat and on the number of syndrome lookups, and a probe was said to merge without its condition.
     - minor
     - The plan and the interface specification were aligned.
     - Reading of the plan and the interface specification.

Review of the built grower
--------------------------

The built grower differs from the schedule that rows 21 to 37 reviewed (the plan, section Grower revision), so one more reviewer with no part in it read the requirements, the plan and the interface specification.
Rows 38 to 45 are its findings.
Two of them describe behaviour that the plan's text allowed but the RTL does not have, which the directed cases named show against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - One bulk error of a square lattice at ``R`` = 2 fits whole at 18 x 23, and its probe finds 24 faults of layer 3, more than the column list's 45 entries leave. If those faults took column entries, the overflow would restart the cluster and cut it short at 8 x 7.
     - serious, if built so
     - The probe reads its faults of layer ``R`` + 1 without entering them in the column list, so only layers 1 to ``R`` count against the lists. The plan now says so.
     - ``make revised-cases``, case ``square_probe``: 18 x 23, not cut short, and two errors three layers apart, against the model.
   * - 39
     - The first search expands a row before its claim bit is back, so in a line of more than ``ROWS`` flipped detectors a later cluster could grow through a detector that an earlier cluster claimed.
     - serious, if built so
     - A cluster that expanded a detector of an earlier cluster takes its claim bits back and starts again from its seed by generations. The plan now says so.
     - ``make revised-cases``, cases ``line_rows`` and ``touching``, against the model, and the top bench's ``test=earlier_claim``, in which a row taken for expansion in the cycle in which its lookup returned an earlier claim had not restarted the search (run B10).
   * - 40
     - One fault-to-detector read a cycle gives a full patch at least 47 cycles (45 reads, the seed's read and the copy to the dispatch buffer), at most 21.3 clusters per 1,000 cycles, and the plan gave no figure.
     - serious
     - Two reads a cycle, one a bank, with six lookup lanes in each list and a second port on the claim bits (run B12), about 16,000 more cells, past the size bar. The goal of 24 stays missed, and its figure and cause stand in the pending list.
     - Top bench ``test=workload``: 18.44 clusters per 1,000 cycles, and ``test=lattice_workload`` 17.43 on single errors; both pass their limit of 17.2 (run B12; 12.52 and 10.63 in run B10).
   * - 41
     - A cluster whose lists overflow enumerates every detector within ``R`` of each source one at a time, about 85 cycles for one bulk error of a cubic lattice and over 1,000 for 32 claims.
     - moderate
     - Not changed. The cost is within the window's budget for the commonest clusters, and it is reported.
     - ``test=skewed`` (6.2 clusters per 1,000 cycles, run B12; 4.6 in run B10). No bound for 32 claims is run.
   * - 42
     - With tables that disagree, a detector whose bitmap is as full as its fault count could be taken as known before a fault of its row is found, and the cluster would lose a row and a column.
     - moderate, if built so
     - The RTL gives the rule's 3 x 3 on the case, so no change.
     - ``make revised-cases``, case ``known_word``.
   * - 43
     - The plan and its power table still counted the 256x32 label SRAM that the built grower leaves out, and the top's IR figures were measured with it.
     - moderate
     - The plan gives nine SRAMs at the top and 41 in all. The hand-off top of run T18 holds nine, and its power grid passes sign-off without the macro. Sign-off's IR drop on it stops because its activity run fails the throughput limit, and the flow's own estimate at default activity is 2.33% on VDD.
     - Sign-off grid check on run T18 (passes); sign-off IR drop and ``make ir-sum`` on it (not measured, in the pending list).
   * - 44
     - The plan does not say what reads the 256x128 cluster table once labels are gone.
     - minor
     - The dispatcher writes and the collector reads one word for each cluster label in flight (the microarchitecture notes, section Table words), so it stays.
     - Top bench, every run.
   * - 45
     - The size margin rests on our own count of buffers and ties in the synthesized netlist.
     - minor
     - The size check's own count needs the layout.
     - Sign-off size check on the next layout of the top (not run).

