Interface
=========

The OSD post-processor has one clock (``core_clk``), one synchronous active-low reset (``rst_n``) and two streams.
Decoding windows and configuration packets arrive on the 128-bit input stream (``in_*``).
Corrections and one end beat per window leave on the 64-bit output stream (``out_*``).
Inside, the top (``osd_top``) talks to eight partitions (``osd_part``) over the dispatch and return ports.
Every port of both levels is registered at the boundary, and no port has a combinational path to another, except that ``scan_en`` holds ``in_ready`` at 0.

Numbering used throughout:

========================  =======  ====================================
item                      count    index width
========================  =======  ====================================
detectors                 1,024    10 bits
faults                    4,096    12 bits
reliability               \-       8 bits, lower is less reliable
window number             \-       8 bits, wraps
cluster label             \-       8 bits, wraps
array rows (``ROWS``)     32       5 bits
array columns             45       6 bits
========================  =======  ====================================

Top ports
---------

=================  ====  =========  =====================================================
port               dir   width      use
=================  ====  =========  =====================================================
``core_clk``       in    1          900 MHz in ``func``, 100 MHz in ``shift``
``rst_n``          in    1          synchronous, active low, at least 16 cycles
``in_valid``       in    1          input beat valid
``in_ready``       out   1          driven from a register, 0 while ``scan_en`` is 1
``in_last``        in    1          last beat of a packet
``in_data``        in    128        packet beat
``out_valid``      out   1          output beat valid
``out_ready``      in    1
``out_last``       out   1          marks a window's end beat
``out_data``       out   64         correction or end beat
``scan_en``        in    1          1 in ``shift``, 0 in ``func``
``scan_in``        in    176        16 chains a partition (bits ``16p+15:16p``), then 48 top chains
``scan_out``       out   176        same order as ``scan_in``
=================  ====  =========  =====================================================

Partition ``p`` counts ``u_part_w0``, ``u_part_e0``, ``u_part_w1``, ``u_part_e1`` and so on, so pair ``k`` holds partitions ``2k`` (west) and ``2k+1`` (east).
A beat moves on either stream in each cycle in which valid and ready are both 1.
The sender holds valid and data until the beat moves.

Input packets
-------------

Every packet starts with a header beat whose ``in_data[127:124]`` gives its type.
Unused header and payload bits must be 0 and are ignored.
``in_last`` must be 1 on the last beat of a packet and only there.

=====  ===============  =====  ==========================================================
type   packet           beats  contents
=====  ===============  =====  ==========================================================
1      reach register   1      ``[1:0]`` reach ``R``, 1 or 2
2      detector row     2      header ``[9:0]`` detector, ``[19:16]`` fault count;
                               beat 1 holds fault ``k`` (k = 0 to 9) at ``[12k+11:12k]``
3      fault row        1      ``[11:0]`` fault; detector slot ``k`` (k = 0 to 3) at
                               ``[16+11k+10:16+11k]`` as {valid, detector[9:0]}
4      reliabilities    257    header, then 256 payload beats
5      syndrome         9      header, then 8 payload beats
=====  ===============  =====  ==========================================================

Payload beat ``k`` of a reliability packet carries the 16 faults ``32*(k>>1) + 2i + (k&1)``, i = 0 to 15, with the reliability of fault ``i`` of the beat at ``[8i+7:8i]``.
Each beat is therefore one word of one reliability bank (bank ``k&1``, word ``k>>1``).
Payload beat ``k`` of a syndrome packet carries detectors ``128k`` to ``128k+127``, detector ``128k+i`` at bit ``i``.

A window is one reliability packet followed by one syndrome packet.
A window uses the reliability half given by bit 0 of its window number.
A syndrome packet without a reliability packet of its own uses that half as it stands.
A reliability packet whose syndrome packet has not moved before a reset is sent again after the reset.
Configuration packets may come between a window's reliability packet and its syndrome packet.
The syndrome packet closes the window and takes the next window number, which counts from 0 after reset.

Configuration
~~~~~~~~~~~~~

The configuration is the detector-to-fault table, the fault-to-detector table and the reach register.
The two tables must describe the same incidence, which the host keeps.
Their contents are not reset, so the host loads every detector row and every fault row after power-up.
The grower finds a row's faults in the detector-to-fault table, and a column's detectors, which are also its matrix entries, in the fault-to-detector table.
A detector row with fewer than ten faults leaves the upper slots unused, and a fault row holds up to three detectors in slots 0 to 2.
A fault that no detector touches may be left at its reset-free contents only if no detector row names it.

Configuration limits and their status flags:

======  ===============  ==================================================  ===================
flag    name             raised by                                           the write
======  ===============  ==================================================  ===================
bit 0   ``det_limit``    a detector row with a fault count above 10          is dropped
bit 1   ``fault_limit``  a fault row with slot 3 valid (a fourth detector)   is dropped
bit 2   ``reach_bad``    a reach register write of 0 or 3                    is dropped
bit 3   ``bad_packet``   an unknown type, or ``in_last`` on the wrong beat   packet is dropped
======  ===============  ==================================================  ===================

A packet of unknown type is discarded up to and including the next beat with ``in_last``.
A packet with ``in_last`` early is dropped at that beat.
A packet with ``in_last`` missing on its last beat is dropped, and every beat up to the next ``in_last`` is discarded.
Each reliability word is written as its beat arrives, so a dropped reliability packet keeps the payload words of the beats before its malformed beat.
The malformed beat is the one with ``in_last`` early, or payload beat 255 when ``in_last`` is missing, and it writes nothing.
The kept words are in the half that the next window uses, so that window's reliabilities are partly the dropped packet's unless a complete reliability packet follows.
Its end beat carries ``bad_packet`` in either case.
Flags collect between syndrome packets and are reported in the end beat of the window whose syndrome packet follows them.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

* A configuration packet waits until every earlier window has finished growing.
  It waits at the port: a configuration header is taken only while no earlier packet waits in the ingress and no window is growing, and its packet is then written without waiting.
  Clusters already grown are solved with the configuration that grew them, so configuration writes never change a window in flight.
* The port decides on the next header from its type a cycle ahead, so ``in_ready`` is 0 in the cycle after the last beat of every packet.
* A syndrome packet waits until the previous window has finished growing, because the syndrome register is single.
  It also waits while four windows have been grown but have not yet sent their end beats.
* A reliability packet writes the half of the reliability buffer that the next window will use.
  It waits while a window that uses that half is still growing.
  Its words are written in cycles in which the grower does not read that bank, so ``in_ready`` can drop in the middle of the packet.
  A second reliability packet before the same syndrome packet overwrites the first word by word, and a dropped one overwrites only the words that it keeps.
* Reset clears every window in flight. Nothing that entered before reset leaves after it.

Output beats
------------

A correction beat (``out_last`` = 0):

==========  ===========================================
bits        field
==========  ===========================================
``11:0``    fault index 0
``23:12``   fault index 1
``35:24``   fault index 2
``47:36``   fault index 3
``51:48``   valid bit of each index (bit 48 for index 0)
``59:52``   window number
``63:60``   0
==========  ===========================================

Valid indices are packed from index 0, and every correction beat has at least one valid index.
An end beat (``out_last`` = 1) closes a window:

==========  =====================================================================
bits        field
==========  =====================================================================
``10:0``    valid clusters (dispatched and solved)
``21:11``   clusters cut short (oversized clusters under the rule of section Clusters)
``32:22``   inconsistent clusters (a subset of the valid ones)
``43:33``   touching clusters (whose search reached a detector of an earlier cluster)
``47:44``   configuration status flags
``59:52``   window number
``63:60``   0
==========  =====================================================================

Corrections are toggles.
A fault index that two clusters of one window both report cancels, so the window's correction is the set of indices that appear an odd number of times in its beats.
Every correction beat of window ``w`` leaves before the end beat of ``w``.
Correction beats of different windows can interleave, and so can those of different clusters of one window, so the order of correction beats is free.
End beats leave in window order.

Clusters
--------

The grower builds one cluster at a time.
Each cluster starts from the lowest-numbered flipped detector that no cluster of the window has claimed, and grows as follows.

* A detector is at distance 0 if it is a flipped detector claimed by this cluster.
  Every detector named by a fault of the cluster becomes a row.
* A fault becomes a column when it is named by a row at distance ``d < R`` that the cluster may grow from.
  Its detectors become rows at distance ``d + 1``, or 0 if they are flipped and unclaimed.
* A flipped, unclaimed detector that becomes a row is claimed by this cluster.
* A row claimed by an earlier cluster of the window keeps syndrome 0 and is never grown from.
  The cluster then counts as touching.
* The cluster closes when nothing more is in reach. Its rows and columns are then the fixed point of the rules above, whatever the order of the search.

The seed is always a row, so a flipped detector whose row names no fault gives a 1 x 0 cluster, which is inconsistent.

With tables that describe one incidence, a cluster never touches an earlier one, because the earlier cluster would have reached back along the same path and claimed the later seed.
A touching cluster therefore shows that the two tables disagree, and the end beat counts such clusters for the host.

A closed cluster with at most ``ROWS`` rows and 45 columns is valid and is dispatched.
A cluster that passes either limit is oversized.
Its search still runs to the same fixed point, so it claims every flipped detector in reach, but nothing is dispatched and it gives no correction.

A partition sorts the columns by reliability, lower first.
In the frozen design, ties follow the order in which the columns arrived, which is the grower's order of discovery, so the result among tied columns is free.
The tie-break ECO sorts columns of equal reliability by fault index, lower first, whatever their arrival order.
Its order is total, because the fault indices of one cluster are distinct, and its corrections match the software reference bit for bit.
Gauss-Jordan elimination then takes the columns in sorted order, with the lowest unused row holding a 1 as pivot.
After the last column, each pivot column takes the syndrome bit of its pivot row, and every other column is 0.
A row that never became a pivot but holds syndrome 1 makes the cluster inconsistent: it is counted, and it gives no correction.
The corrections of a consistent cluster are the fault indices of its columns with value 1.

Growth rule of the revised grower
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top grows clusters by the rules of this section, which replace the rules above.
The frozen grower, which the top held until the revision, grew them by the rules above, and the reference model gives either rule.
Sorting, elimination, dispatch, toggles, end beats and reset are the same under both.

Distances count fault layers through the incidence, from a detector through a fault that its detector-to-fault row names to a detector that the fault's fault-to-detector row names.
They run over every detector and fault, flipped or not and admitted or not, but never through a detector claimed by an earlier cluster of the window.
Such a detector gets a distance when it is reached, and the cluster never grows from it.
The flipped detectors that the growing cluster has claimed are the set C.
A detector's distance is the fewest fault layers from it to a detector of C.
A fault's layer is one more than the smallest distance among the detectors whose rows name it, leaving out detectors of earlier clusters, so a fault named by a detector of C is in layer 1.

Claims go by generations.

* Generation 0 is the seed, the lowest-numbered flipped detector that no cluster of the window has claimed.
* Generation g + 1 is every flipped detector that no cluster has claimed and that lies within ``R`` fault layers of generations 0 to g.
* Each generation is claimed whole while C stays at most ``ROWS`` detectors.
  The first generation that would take C past ``ROWS`` is not claimed, and claiming stops.
  Its detectors stay unclaimed and seed later clusters.
* A cluster fits whole when admitting every fault of layers 1 to ``R`` gives at most ``ROWS`` rows and 45 columns.
  When no new generation is found and the cluster fits whole, the unclaimed flipped detectors at exactly ``R`` + 1 fault layers form a probe generation.
  The probe generation is claimed only if the cluster still fits whole with it, and claiming then goes on by generations.
  Otherwise it is not claimed, claiming stops, and its detectors seed later clusters.
  A cluster that does not fit whole gets no probe.

A probe therefore never turns a cluster that fits whole into one that is cut short.
The generations within ``R`` that follow a probe are claimed under the ``ROWS`` rule alone, so they can still cut the cluster short.

Without a probe, claiming is a breadth-first search on the graph whose nodes are the flipped detectors, with an edge wherever two of them are at most ``R`` fault layers apart.
Generations and probes depend on distances alone, so the claims do not depend on the order in which the search visits detectors.

When claiming has stopped, columns are admitted by whole layers, for k = 1 to ``R`` in turn.
Layer k is admitted if the cluster then has at most ``ROWS`` rows and 45 columns.
Otherwise layer k and every later layer are left out, and the cluster is cut short.
No order within a layer decides anything, so ties in reliability cannot change a cluster.
The rows are C and every detector that an admitted fault names, and only the rows of C have syndrome 1.
A flipped detector that is a row but not in C has syndrome 0 in this cluster, whether an earlier cluster claimed it or the ``ROWS`` rule left it unclaimed.

Every closed cluster is dispatched and solved, and a cut-short cluster is solved with the layers that it admitted.
No cluster is oversized, so bits 10:0 of the end beat count every cluster and bits 21:11 count the clusters cut short.
A cluster cut short in layer 1 has the rows of C and no column, and it is therefore inconsistent.

A closed cluster is described by these results:

=====================  ===================================================================
result                 content
=====================  ===================================================================
claimed detectors      C, the union of the claimed generations
generations            how many were claimed, the seed and probe generations included
probe                  whether a probe ran
rows                   C and every detector named by an admitted fault
columns                the admitted faults, each with its layer (1 to ``R``)
cut short              a layer was left out
touching               the search reached a detector claimed by an earlier cluster
=====================  ===================================================================

The search of a cluster reaches ``R`` fault layers from C, and ``R`` + 1 during a probe.
A cluster is touching if that search reaches a detector claimed by an earlier cluster of the window.
As in the rule above, the search does not pass through such a detector and never grows from it.
It is a row with syndrome 0 if an admitted fault names it.
With tables that describe one incidence, how the earlier cluster closed decides whether a later one can touch it:

=====================================================  ==========  ============================================
claiming stopped on                                    probe       a later cluster touches it
=====================================================  ==========  ============================================
a generation that would take C past ``ROWS``           ran or not  within ``R`` + 1 fault layers
no new generation, and the cluster does not fit whole  no          at ``R`` + 1 fault layers, in its own probe
a probe generation with which it would not fit whole   yes         at ``R`` + 1 fault layers, in its own probe
no new generation, and the probe finds no detector     yes         never
=====================================================  ==========  ============================================

A touching cluster therefore no longer shows by itself that the tables disagree.

With tables that describe one incidence, a window in which the ``ROWS`` rule refuses no generation and no probe claims a detector has the same claims, rows and columns under both rules.
The only difference is then that a cluster oversized under the rule above is cut short here and solved.

The reach register suits some codes better at 1 than at 2.
In a lattice whose detectors have six faults, layer 1 of five or six claimed detectors already passes ``ROWS`` rows, so at ``R`` = 2 the claims within two layers cut more clusters short in layer 1 than ``R`` = 1 does.
For example, four errors in a 6 x 6 x 6 cubic lattice whose eight flipped detectors form two squares, one two fault layers above the other, give one 8 x 0 cluster at ``R`` = 2, cut short in layer 1, while at ``R`` = 1 they give two 20 x 20 clusters that correct all four, and the second of them touches the first.
The host sets the reach for its code, and the reset value stays 2.

Three outcomes of the rule are easy to take for faults, and the directed cases hold them:

* A refused probe leaves two clusters, and the later one touches the earlier one.
  Two single errors three fault layers apart, the first cluster at exactly ``ROWS`` rows or 45 columns, give two whole clusters that correct both errors.
* A line of more than ``ROWS`` flipped detectors is split by the ``ROWS`` rule.
  Layer 1 of the first cluster adds the unflipped detectors between its claims, which can take it past ``ROWS`` rows, and the cluster is then cut short in layer 1 and is inconsistent.
* When the split leaves every cluster consistent, their corrections can differ from the errors by a whole line of faults.
  With 33 flipped detectors in a line that has a one-detector fault at each end, the correction is one of the line's two error patterns whatever the errors were, so it is the complement of the errors when they lie on the other pattern.

Dispatch port (partition)
-------------------------

==================  ====  =====  ==============================================
port                dir   width  use
==================  ====  =====  ==============================================
``core_clk``        in    1
``rst_n``           in    1      registered in the spine stage
``disp_valid``      in    1      one beat of a cluster
``disp_data``       in    128    beat, below
``disp_ack``        out   1      one-cycle pulse, the cluster's last beat is stored
``disp_credit``     out   1      one-cycle pulse, one cluster may be sent
``ret_valid``       out   1
``ret_ready``       in    1
``ret_last``        out   1      last beat of a cluster's result
``ret_data``        out   64     result beat, below
``scan_en``         in    1
``scan_in``         in    16
``scan_out``        out   16
==================  ====  =====  ==============================================

A dispatch beat:

==========  ===========================================================
bits        field
==========  ===========================================================
``44:0``    row: bit ``j`` is the row's entry in column ``j``
``45``      row syndrome bit
``46``      row valid
``58:47``   column A fault index
``66:59``   column A reliability
``67``      column A valid
``79:68``   column B fault index
``87:80``   column B reliability
``88``      column B valid
``89``      first beat of the cluster
``90``      last beat of the cluster
``98:91``   cluster label
``127:99``  0
==========  ===========================================================

Beat ``b`` carries row ``b`` and columns ``2b`` (A) and ``2b+1`` (B).
Rows and columns are packed from beat 0, so a cluster of ``r`` rows and ``c`` columns takes ``max(r, ceil(c/2))`` beats, at least one, in consecutive cycles.
The label is valid on every beat.
``disp_valid`` has no ready, because the top sends a cluster only against a credit.

A partition sends one credit pulse after reset and one more each time it can take a whole cluster again (a free slot and an idle sorter).
It never has more than one credit outstanding, so the top keeps one bit of credit for each partition.
A dispatch without a credit is a protocol error, and the partition's behaviour is then undefined.

A result beat (``ret_*``):

==========  ===========================================
bits        field
==========  ===========================================
``47:0``    four fault indices, as on ``out_data``
``51:48``   valid bit of each index
``59:52``   cluster label
``60``      inconsistent
``63:61``   0
==========  ===========================================

Each dispatched cluster gives one or more result beats, the last with ``ret_last`` = 1.
The return port follows the valid/ready rule of the top's streams.
A cluster with no correction, or an inconsistent one, gives a single beat with no valid index.
The results of one partition's clusters leave in dispatch order and never interleave.

Reset
-----

``rst_n`` is synchronous and active low, and its minimum length is 16 cycles.
It reaches the partitions four cycles after the top's port (two registers at the top, two spine stages), so 16 cycles give every register at least 12 cycles in reset.
The longest pipeline that reset must clear is 6 registers deep.
``in_ready`` and ``out_valid`` fall at the first edge that samples ``rst_n`` low and stay 0 until 8 cycles after it rises, by which time every partition is out of reset.
A beat can therefore move on either stream at that first edge.
An input beat that moves then is parsed as if it had moved before the reset, and an output beat that leaves then has left.
A detector-row or fault-row packet whose last beat has moved by that edge is written.
SRAM contents are not reset.
Reset clears the status flags that no end beat has reported yet.
After power-up the configuration must be loaded, and after any reset no window is in flight and the reach register is 2.
Scan shift scrambles every register but leaves the tables as they were, because the SRAM wrappers hold chip enable low while ``scan_en`` is 1.
A register that is kept off the scan chains then holds ``in_ready`` at 0 and keeps every table write off until the reset reaches the ingress.
Its value after power-up is unknown until the first reset.
Functional use after a shift therefore starts with a reset and needs no new configuration, apart from the reach register if it was 1.
A configuration packet is written in the two cycles after its last beat moves, so a shift must not start in those two cycles.
Reset in the middle of a packet drops that packet.
