S11: the ECO partition built again, with a frozen check that names its cells
============================================================================

The ECO partition was rebuilt from the partition of run S10 with ``make THREADS=6 eco-part eco-views eco-gds``, and judged on commit 8e8bfdd with the ``except`` list below, which the commit after it lands.
Its change report gives the counts of run E3::

   cells_added      6479
   cells_removed    3143
   cells_resized    95
   cells_moved      974

The route took 2,627 s at 6 threads.

Until now the frozen check's ``except`` list exempted every top-level ``place``, ``hold``, ``clone`` and ``rebuffer`` cell, every ``input`` port buffer and every gate of the slot loader, which is more than the ECO changes.
The list now holds the four sorter patterns of its reason and, outside the sorter, exactly the 63 cells that the change report gives as removed or moved (``scripts/eco_frozen_names.py`` prints it from the report):

===============================================  =====  ============
cells outside the sorter                         count  change
===============================================  =====  ============
``place``, ``hold``, ``clone``, ``rebuffer``     24     removed, each
buffers on sorter nets                                  on a sorter
                                                        net
slot loader gates                                38     moved
input port buffer ``input1733``                  1      moved
===============================================  =====  ============

The 24 removed buffers were checked on the closed database: every one of them connects to a ``u_sorter`` pin.
The loader gates and the input buffer were resized by the ECO's repair and legalized beside their places.
Three more cells outside the sorter (``u_loader/_0816_``, ``u_loader/_0817_`` and ``u_array/place1323``) were resized in place, and they are not listed, because the check holds places, not sizes.

``signoff run signoff/osd_part_eco.toml -j 4``::

   PASS  frozen       6 of 6 items passed, 60 s
           note: placement: frozen.except allows 4117 changes
   SIGNOFF PASS osd_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 4,117 changes are the 3,143 removed and 974 moved cells, and no name of the list goes unused.
Setup is +4.62 ps at SS and hold +8.13 ps at FF, and the record check passes on all 16 recorded figures.
