B9: mutants of the ECO top with the revised grower
==================================================

The ECO design (the tie-break patch in every partition, with the top's RTL of commit 549cda2) had not had its mutant draw since the revised grower replaced the frozen one.
``signoff run signoff/osd_top_eco.toml --only mutants -j 4`` ran on commit fcb8cfa and took 1,548 s::

   FAIL  mutants      1 of 2 items passed, 1548 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
           control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

=========================  =======================  ======================
draw                       ``osd_top`` (run B8)     ``osd_top_eco`` (B9)
=========================  =======================  ======================
all                        25 of 30                 25 of 30
control                    15 of 20                 14 of 20
=========================  =======================  ======================

The survivors are of the kinds that run B8 found.
Of the draw of all mutants, three sit in the partitions' slot loader (``direct_fill``, ``load_rows``, the row compare of ``load_read``), one inverts ``scan_en`` in a submatrix SRAM's chip enable, and one holds the collector's port reset off.
Of the control draw, five are in the slot loader and the submatrix chip enable, and one holds the dispatcher's acknowledge compare (``disp_ack[target]`` in ``acknowledged``) at 1.
At 12.1 clusters per 1,000 cycles no top run sends a partition a cluster while its array works, so a slot's second load and its submatrix reads are never used at the top.
As we read the dispatcher, one that takes every dispatch as acknowledged at once still finds each partition ready at this rate, so its outputs do not change. This was reasoned from the RTL and not shown by a run.
The partition's own bench catches the loader mutants at its level (run S10).

The item stands in ``signoff/pending`` as ``osd_top_eco:mutants``.
No top bench run has been added for these survivors, since a run that keeps a partition's array busy needs clusters faster than the revised grower grows them, and the dispatch handshake is not seen at the top's ports.
They stay a known weakness of the top's bench.
