B7: port and touching-count mends on the top's RTL
==================================================

Directed top tests showed four defects of the top's RTL at commit e51b232, and a fifth that the frozen grower cannot mend (oversized and touching clusters, the review cases).
Each mend below came with a test that fails on e51b232 and passes on d02448d.
No layout was run on the changed RTL.

Defects and mends
-----------------

* Labels are 8 bits and wrap every 256 clusters, so a detector claimed 256, 512 or 768 clusters earlier read as the growing cluster's own and the touching count missed it.
  The grower now rewrites the label SRAM with the last closed cluster's label before every 255th cluster of a window (256 cycles, once per 255 clusters), so the compare is exact for 1,024 clusters.
  Windows of fewer than 256 clusters never sweep.
* The input slice took up to two beats of a configuration packet while the parser waited for a growing window, and a reset or a shift then dropped a packet whose last beat had moved.
  A shift scrambles every register that could hold such a packet, so the port now takes a configuration header only while the ingress is empty and no window grows, and the packet is then written within two cycles without waiting.
  Ready for a header is decided from its type a cycle ahead, as the sender holds it, so ``in_ready`` is 0 in the cycle after every packet's last beat.
  A first build that took no header at all while a window grew gave 12.9 clusters per 1,000 cycles, because the next window's reliability packet then no longer overlaps the growth.
* A beat that moved at the edge that first samples ``rst_n`` low was cleared with the slice.
  Gating ``in_ready`` with the ``rst_n`` port closed it in that cycle, but the path from a 500 ps input delay to a 610 ps output delay has -34 ps before any gate in the 1,111 ps period (-92.6 ps on the synthesized top), so the ready register falls at that edge and the slice now takes only the ingress's own reset, two cycles later.
  A beat that moves at that edge is parsed, and a configuration packet that it completes is written.
* Table write registers and the reset pipe left by a shift acted at the first edges after it, although ``rst_n`` was low.
  One register of the ingress (``after_shift``) is kept off the scan chains, set while ``scan_en`` is 1 and cleared by the ingress's reset, and it holds off the three tables' writes and ``in_ready`` until then.
  ``flow/scan_replace.tcl`` leaves exactly that register plain and fails on any other plain register, on a second register of that name and on a top without it, which was seen on throw-away databases of the synthesized top.

Tests
-----

==========================================  ==========================================================  ========
test                                        on e51b232                                                  d02448d
==========================================  ==========================================================  ========
``touching +then=touching_gaps``            gaps 256, 512 and 768 count no touching cluster             pass
``config_reset +then=reset_edge``           end beat valid 1, inconsistent 0, touching 0 (the row as    pass
                                            before the write), expected 2, 2 and 1
``scan_shift +then=shift_tables``           ``in_ready is 1 in cycle 1 of reset, with in_valid 0``      pass
``make shift-deposit``                      4 deposited writes, and detector 20's row overwritten       pass
``make review-cases``, reset_edge_first     ``in_ready is 1 in cycle 1 of reset``                       fails
review_lattice, review_chain                every window uncorrected                                    fails
==========================================  ==========================================================  ========

``test=reset_edge`` holds a trial in which the payload of a detector-row packet moves at the edge that first samples ``rst_n`` low.
With ``in_ready`` gated by ``rst_n`` that trial fails (``window 7 end beat 000800000000001, expected 000000200800002``, the packet cut), and with the mend it passes.
``reset_edge_first`` is the same run with ``in_ready`` required to be 0 in that cycle as well, and it fails in the trial behind a reach packet, where the ready register is 1.
It stays a listed miss (``signoff/pending``, ``reset_edge_in_ready``).
``test=shift_tables`` loads the scan chains only on gate netlists, so on RTL it checks the port, and ``make shift-deposit`` puts the shifted values into the write registers and the reset pipe of the RTL.

Figures
-------

===============================  ===============  ===============
figure                           e51b232          d02448d
===============================  ===============  ===============
synthesized cells                72,756           72,667
flip-flops                       13,551           13,572
``clusters_per_kcycle``          17.2             17.2
``skewed_clusters_per_kcycle``   5.1              5.1
coverage, lines and branches     100%, 99.4%      100%, 99.4%
mutants, all and control         28/30, 19/20     28/30, 19/20
full configuration load          about 6,100      about 11,300
                                 cycles           cycles
===============================  ===============  ===============

``signoff run signoff/osd_top.toml --only lock,design,bench,coverage,mutants`` passes on d02448d with the three survivors of run B6, and the ECO configuration's bench passes its twelve runs.
``make reset-sim`` and ``make test-reset-sim`` pass.
A detector row now takes three cycles at the port and a fault row two, so loading every row takes longer, while windows move as before.

Not run
-------

Layout, gate-level simulation, equivalence and every layout check of the changed top, and ``test=shift_tables`` on a stitched netlist, where the shift really loads the registers.

The label sweep served the frozen grower, which run B8 then replaced with a grower that keeps no detector labels.
