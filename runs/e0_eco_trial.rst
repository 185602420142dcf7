E0: trial synthesis of the tie-break ECO
========================================

The tie-break change widens every sorter compare from the 8-bit reliability to the 20-bit pair of reliability and fault index.
Before the ECO touches the closed partition, we synthesized the patched RTL (``make eco-synth``, the settings of ``synth-part``) and compared it with the frozen RTL synthesized the same way.
The frozen synthesis in ``build/eco_trial/frozen`` is identical to the netlist of the closed database of run S1.

================================  ==========  ==========  ===========
item                              frozen      patched     change
================================  ==========  ==========  ===========
partition cells                   17,838      20,814      +2,976
partition cell area               2,640.9     2,977.3     +336.4 um2
sorter cells                      6,633       9,609       +2,976
sorter cell area                  1,100.4     1,436.8     +336.4 um2
flops                             4,080       4,080       0
SLVT share                        17.1%       16.7%       \-
worst compare path (to rank)      718.4 ps    921.7 ps    +203.3 ps
compare path to earlier register  562.4 ps    791.8 ps    +229.4 ps
worst sorter path                 990.0 ps    983.6 ps    -6.4 ps
================================  ==========  ==========  ===========

The other three units synthesize to the same netlist text, so the whole change sits in the sorter.
No flop is added, because the fault index was already held in the entry registers.

Timing
------

Both netlists were timed in OpenSTA at SS with the functional constraints, ideal clocks and no wire load (``flow/eco/trial_timing.tcl``).
A compare path starts at a beat register of the loader or an entry register of the sorter, and ends at an ``earlier`` register or, through the rank increment, at an ``entry_rank`` register.
The worst of them grows from 718.4 to 921.7 ps of arrival and keeps 138.1 ps of slack.
It now starts at a fault index bit of the new column, whose loader buffer drives 142 loads (206 ps in a ``BUFx2``), and runs through 21 cells:

::

  142   89.8  371.0  205.9  264.9 v u_loader/_1023_/Y (BUFx2_ASAP7_75t_L)
    7    6.1  158.3   96.4  361.3 ^ u_sorter/_08619_/Y (INVx1_ASAP7_75t_SL)
  ...
    2    1.1   14.6   28.5  921.7 ^ u_sorter/_10626_/Y (XOR2x2_ASAP7_75t_L)
                              138.1   slack (MET)

The worst sorter path is still the popcount of the ``earlier`` registers into the rank adders, which the change does not touch.

What was not measured
---------------------

* Wire delay and placement.
  The fault index bits of the two new columns now fan out to 46 compares each, across the sorter, and their buffering after placement decides the added delay on silicon more than the figures above.
* Hold, which needs the clock tree.
* Whether the ECO's cells fit in the room that the frozen placement keeps beside the sorter cells (two sites to the right of each).
  The 336 um2 are about a tenth of the partition's 3,404 um2 of placed cells in run S1.

The figures come from ``build/osd_part_eco/synth_cells.rpt``, ``build/eco_trial/frozen/synth_cells.rpt`` and ``build/eco_trial/{frozen,eco}_compare.rpt``.
