Tie-break ECO
=============

The partition's sorter ranks each new column against the held ones with one compare per entry.
In the frozen design the compare takes the 8-bit reliability alone, so columns of equal reliability keep their arrival order and the result among them is free.
The late change of the specification asks that reliability ties break toward the lower fault index, so that the corrections match the software reference bit for bit.

``osd_sorter_tie_break.patch`` widens every sorter compare (``ranks_ahead``) to the 20-bit pair ``{reliability, fault index}``.
This covers the 90 compares of the new columns A and B against the held entries and the compare of B against A in the same beat.
The fault index is already held in the entry registers, so no flop is added, and no other partition file changes.

The patch applies to a copy of the partition RTL (``make eco-rtl``), so the frozen RTL still rebuilds the frozen database.
``make eco-synth`` synthesizes the copy with the settings of the frozen partition, and ``make eco-part`` brings the changed logic into the closed partition database.
On the database it patches the netlist and places the new cells around the locked ones, routes the partition globally, repairs setup and hold on those routes, routes in detail, and fixes what the detailed route leaves by threshold swaps that keep every wire (run E3).

==================  ===============================================================
target              result
==================  ===============================================================
``eco-rtl``         patched RTL copy in ``build/eco_rtl``, fails on offset or fuzz
``eco-synth``       ``build/osd_part_eco/synth.v``
``eco-bench``       partition bench on the patched RTL, tie-heavy case included
``test-eco-bench``  the frozen RTL must fail the tie-heavy case
``eco-part``        ECO partition database, hand-off files and change report
``eco-views``       LEF and Liberty (SS, TT, FF) of the ECO partition
``eco-gds``         GDS of the ECO partition
==================  ===============================================================
