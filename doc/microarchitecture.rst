Microarchitecture
=================

The top holds the ingress, the grower with its union-find arbiter, the dispatcher, the spine stages and the collector.
The SRAM wrappers of the shared tables sit in ``osd_top``, which also chooses between the grower's reads and the ingress's writes.
Each partition holds a slot loader, a sorter, the elimination array and the solution and return unit.
Every unit is one module in its own file under ``rtl/``.

Modules
-------

==========================  ====================================================================
module                      contents
==========================  ====================================================================
``osd_top``                 units, shared table SRAMs and their port choice, eight partitions
``osd_ingress``             packet parser, reach register, status flags, reliability staging,
                            header choice at the port, shift lock
``osd_grower``              syndrome and claim register, search, dispatch buffer,
                            touch detection
``osd_dispatcher``          partition choice, dispatch beats, credit and acknowledge tracking,
                            cluster table writes
``osd_spine_stage``         one register stage between the top and one partition, both ways
``osd_collector``           return arbitration, cluster table, window accounting, output beats
``osd_part``                partition
``osd_slot_loader``         dispatch capture, submatrix SRAMs, array load, acknowledge
``osd_sorter``              entry registers, ranking, column table SRAMs
``osd_elim_array``          ``ROWS`` by 46 flop array and the pivot loop
``osd_solution``            consistency, solution bits, index reads, result beats, credit
``osd_sram_*``              SRAM wrappers, chip enable held low in scan shift
``osd_clock_gate``          clock gate wrapper (ICG with test enable on ``scan_en``)
``osd_reset_pipe``          registered copies of the reset
==========================  ====================================================================

Table words
-----------

=========================  =========  ========================  ==================================================
table                      macro      address                   word
=========================  =========  ========================  ==================================================
detector-to-fault          256x128    bank ``d[1:0]``,          ``[12k+11:12k]`` fault ``k`` (k = 0 to 9),
                                      word ``d[9:2]``           ``[123:120]`` fault count
fault-to-detector          2048x39    bank ``^f`` (parity of    ``[11k+10:11k]`` = {valid, detector} for
                                      all 12 bits), word        k = 0 to 2
                                      ``f[11:1]``
reliabilities              256x128    bank ``f[0]``, word       ``[8i+7:8i]`` fault ``32*(word[6:0]) + 2i + f[0]``
                                      {half, ``f[11:5]``}
cluster table              256x128    cluster label             ``[7:0]`` window, ``[127:8]`` 0
=========================  =========  ========================  ==================================================

The fault-to-detector bank is the parity of the whole fault index, so the two faults of each pair ``2m`` and ``2m+1`` always fall in different banks at the same word.
A run of faults that share their low bit, which the reliability banking would put in one bank, is spread over both fault-to-detector banks.
The reliability half is the window number's bit 0.
The grower keeps no detector labels, so the specification's 256x32 label SRAM is not instantiated (section Revised grower).

Unit ports inside the top
-------------------------

All units take ``clk``, ``rst_n`` (the top's registered copy) and ``scan_en``.
Pulses last one cycle. A valid/ready pair moves a transfer in a cycle in which both are 1.

Ingress to the tables (writes):

=============================  =====  ===============================================================
signal                         width  use
=============================  =====  ===============================================================
``d2f_write_valid``            1      write one detector-to-fault word; only while ``grow_busy`` is 0
``d2f_write_bank``             2
``d2f_write_address``          8
``d2f_write_data``             128
``f2d_write_valid``            1      write one fault-to-detector word; only while ``grow_busy`` is 0
``f2d_write_bank``             1
``f2d_write_address``          11
``f2d_write_data``             39
``rel_write_valid``            2      per bank; held until the write is taken
``rel_write_address``          8      {half, word}
``rel_write_data``             128
``rel_write_taken``            2      from ``osd_top``: 1 when the bank's write happened this cycle
=============================  =====  ===============================================================

Grower to the tables (reads, data one cycle later):

=============================  =========  ==========================================================
signal                         width      use
=============================  =========  ==========================================================
``d2f_read_enable``            4          per bank, from the read choice in the same cycle
``d2f_read_address``           4 x 8      from the read choice in the same cycle
``d2f_read_data``              4 x 128
``f2d_read_enable``            2          per bank, from the read choice in the same cycle
``f2d_read_address``           2 x 11     from the read choice in the same cycle
``f2d_read_data``              2 x 39
``rel_read_enable``            2          a read wins the bank; the ingress write waits
``rel_read_address``           2 x 8
``rel_read_data``              2 x 128
=============================  =========  ==========================================================

Ingress to grower:

=====================  =====  ===================================================================
signal                 width  use
=====================  =====  ===================================================================
``syn_valid``          1      one syndrome payload beat
``syn_ready``          1      from the grower: 1 while no window is growing
``syn_index``          3      payload beat number
``syn_data``           128
``syn_last``           1      the beat that closes the window; growth starts after it
``syn_window``         8      window number, with ``syn_last``
``syn_status``         4      status flags of the window, with ``syn_last``
``reach``              2      reach register, 1 or 2
``grow_busy``          1      from the grower: a window is growing
``grow_half``          1      from the grower: the reliability half in use while busy
=====================  =====  ===================================================================

The ingress takes a syndrome packet's header only while the collector reports ``window_free``.

Grower to dispatcher.
The grower's two buffers are a growth buffer and a dispatch buffer (``osd_cluster_buffer``).
A finished cluster is copied into the dispatch buffer, which alone has a read port.

===========================  ==========  =====  =====================================================
signal                       from        width  use
===========================  ==========  =====  =====================================================
``cluster_valid``            grower      1      the dispatch buffer holds a cluster not yet released
``cluster_label``            grower      8
``cluster_window``           grower      8
``cluster_beats``            grower      6      dispatch beats of the cluster
``cluster_read_enable``      dispatcher  1
``cluster_read_index``       dispatcher  5      beat to read
``cluster_read_data``        grower      89     beat bits 88:0, one cycle after the index
``cluster_release``          dispatcher  1      pulse, the dispatch buffer is free
===========================  ==========  =====  =====================================================

The dispatcher releases the buffer once the last beat is on ``disp_data``.
The next cluster's first beat still waits for the previous cluster's acknowledge, which keeps the union-find arbiter's hand-off rule.
A grown cluster waits in the growth lists while the dispatch buffer is full, and its window can end meanwhile.

Grower to collector (one pulse at the end of each window's growth):

============================  =====  ============================================
signal                        width  use
============================  =====  ============================================
``window_done``               1      pulse
``window_done_number``        8
``window_done_valid``         11     clusters dispatched or to be dispatched
``window_done_oversized``     11     clusters cut short
``window_done_touching``      11
``window_done_status``        4
============================  =====  ============================================

The collector allocates a window entry when the ingress passes a syndrome beat with ``syn_last`` and the grower takes it (``syn_valid & syn_ready & syn_last``), and reports ``window_free`` while fewer than four windows are allocated.
A window stays allocated until its end beat leaves the port (``out_valid & out_ready & out_last``), and its table entry is cleared when the end beat enters the output register.

Dispatcher to partitions, through two spine stages each way:

=====================  =========  ==================================================
signal                 width      use
=====================  =========  ==================================================
``disp_valid``         8          one a partition
``disp_data``          128        shared bus
``disp_credit``        8          pulses from the partitions
``disp_ack``           8          pulses from the partitions
=====================  =========  ==================================================

Dispatcher to collector:

=======================  =====  ==================================================
signal                   width  use
=======================  =====  ==================================================
``table_write_valid``    1      write one cluster table word
``table_write_ready``    1      from the collector
``table_write_label``    8
``table_write_data``     128
=======================  =====  ==================================================

The dispatcher writes the cluster's word at its first beat, long before the cluster's results can come back.
The collector reads it at each cluster's first result beat to find the window.
It gives its read the SRAM port and holds a waiting write in a two-entry buffer.

Partitions to collector, through two spine stages: ``ret_valid``, ``ret_ready``, ``ret_last`` (8 each) and ``ret_data`` (8 x 64).
The collector takes one cluster's result beats from first to last, and then moves round robin to the next partition that has one.

Revised grower
--------------

The grower follows the revised rule of the interface specification.
It keeps the claims of the window in the syndrome register and the cluster that grows in two lists, and it tells its own claims from those of earlier clusters by the row list, which holds every claim of the cluster because claims stop at ``ROWS``.
No label is needed, so the top has no detector-label SRAM, and the touching count is exact for any number of clusters in a window.

=========================  ==========================================================================
unit                       contents
=========================  ==========================================================================
``osd_grower``             seed search, detector-to-fault read choice and word queue (2 words), the
                           phases below, probe and enumeration engine, enumerator, window counts
``osd_column_list``        45 entries with fault, bank parity, reliability and a layer-1 flag, 6
                           lookup lanes for a word's faults, one fault-to-detector read a bank and
                           cycle, one reliability read a bank and cycle
``osd_row_list``           32 entries with detector, column bitmap and flags, 6 lookup lanes for the
                           detectors of two columns, two check compares, distance one from the
                           bitmaps and the layer-1 flags, choices for expansion, classification
                           and claim writes
``osd_syndrome_register``  1,024 syndrome and 1,024 claim bits, two lookup ports, one claim write a
                           cycle as a read-modify-write of the claim word
``osd_cluster_buffer``     dispatch buffer, columns past the count masked at its read port
=========================  ==========================================================================

A row's expansion reads its detector-to-fault word, whose faults the column list looks up six a cycle from the head of the word queue.
A new fault takes an entry and is read from the fault-to-detector table on its bank, the parity of the fault, and two columns of different banks are read in the same cycle.
Both words go from the SRAM outputs straight into the row list's lookup, and a new detector takes a row.
Each table read is issued in the cycle of its choice, so its word arrives in the next cycle.
The detector-to-fault read takes its detector from a register or from the row list's allocation stage, never from the full expansion choice, which is too long a path to the SRAM:

=====================================  ===============================================================
rows read, in order of priority        when
=====================================  ===============================================================
claimed or distance-one row            chosen a cycle ahead, and read while it is still to be
                                       expanded; the row on offer is left out of the next choice
                                       whether it is taken or not
row that a layer-1 column adds         in the cycle in which the allocation stage writes it
row at the reach, for the probe        chosen a cycle ahead, in a cycle without either of the above
seed                                   as its cluster starts
=====================================  ===============================================================

A column's reliability is read on its own bank (bit 0 of the fault) once its entry is written, from a pending flag of its own, and the byte goes from the SRAM output into the entry.
The reliability read enable is a register, because the ingress's write of the next window's reliabilities waits for it.

The syndrome register has two lookup ports with a result two cycles after the request.
The first takes the check engine's detector or the lowest row that waits for classification, and the second a second row to classify or, in the first search, a second probe check.
A free port classifies a row that the allocation stage is writing, so its lookup starts a cycle earlier.

The probe and the enumerator share one engine, which reads faults beyond the lists and checks the detectors that they name:

=====================  =================================================================================
stage                  content
=====================  =================================================================================
fault buffer           two chunks of a word's faults that the column list does not hold, each with the
                       detector that the word was read for; reads are taken from the oldest chunk,
                       which is the lookup's own output when both are empty
fault reads            one a bank and cycle, in cycles without a column read of that bank, while the
                       check queue has room for every word in flight
check queue            5 words of up to 3 detectors, every detector of a fault but the one that it was
                       reached from
recent checks          the last 6 detectors checked, and a queued detector among them is dropped unless
                       it would now be expanded and was not then
check engine           one detector a cycle through the row list's compare and the claim bits, a
                       detector inserted in the cycle of its lookup compared with the insert as well;
                       in the first search a second detector a cycle on the second port
expand queue           20 detectors that the enumerator reaches from a source, enough for every fault of
                       one source
=====================  =================================================================================

A cluster grows in these phases:

* **First search.** From the seed, a row is expanded when it is claimed, or when it is at distance one at ``R`` = 2, before its claim bits are looked up, and a flipped unclaimed row is claimed when its lookup returns. Without an overflow of either list and without a row of an earlier cluster that was expanded for growth, these claims are the rule's whole generations, since no generation can pass ``ROWS`` while the cluster fits whole. Otherwise the written claim bits are taken back and the cluster starts again from its seed.
* **Probe in the first search.** A row at distance ``R`` is also expanded for the probe, before its lookup returns, in cycles that the growth leaves free. Distances only fall while the search goes on, so every detector that this probe checks is within ``R`` + 1 of the final claims, and every row left at distance ``R`` has been expanded for it. A probe word's faults never enter the column list, so a row of an earlier cluster that is expanded for the probe only adds checks: a flipped unclaimed detector behind it sends the cluster through the probe phase, which leaves such rows out, and a claim of an earlier cluster behind it marks touching, which the row's own lookup marks anyway. When the search ends without an overflow and the probe has found no flipped unclaimed detector, the probe is complete and the cluster closes in the same cycle. The dispatch buffer stores it in the next cycle, while the lists still hold it, so that the buffer's clock gates take a register as their enable. Otherwise the probe phase runs with the lists complete.
* **Generation search.** Each generation is searched to quiet, and its candidates are then claimed together.
* **Probe.** The rows at distance ``R`` are expanded once more, and their faults outside the column list go through the engine. The list counts and layer flags are saved first, and a probe generation that overflows a list is taken back with them.
* **Enumeration.** Once a list overflows, the row list is compacted to the claims, passing over the other rows, and the sources of each generation are read one at a time when the engine is empty. At ``R`` = 2 a detector within one fault layer of a source that is neither claimed nor of an earlier cluster goes to the expand queue and is read as well. Candidates join the row list, and a generation that does not fit beside the claims is refused.
* **Build.** At ``R`` = 2 an overflowed cluster is built again from its claims to distance one, and it keeps layer 1 if that fits. At ``R`` = 1 it keeps its claims alone.

A phase ends after one quiet cycle of the lists and the engine, taken from a register.
The row list counts a row that becomes expandable in the next cycle as busy, since its distance and its offer are registers.
The distances and layers are flags of the lists (claimed, distance one, layer one), so a later claim lowers them without a second read, and a row that a layer-1 column adds is at distance one as it is written.
A row's expansion flags are written a cycle after it is taken, and the choice leaves that row out meanwhile.
The test that restarts the first search compares the registered flags of rows of an earlier cluster with those of rows expanded for growth and of the row taken for growth in the cycle before, so a row taken in the cycle in which its lookup returns an earlier claim is counted too.
