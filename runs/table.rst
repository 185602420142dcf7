Run table
=========

Slacks are at the SS corner with 5% OCV and 35 ps setup uncertainty.
Before the clock tree, clocks are ideal and hold is only indicative.
Overflow is from a trial global route of the placed database, and from the kept global route once there is one.
DRC is the router's count, and for sign-off runs the count of shorts that the layout trace finds.

===  ========  ========  ==============  ========  ========  =========  ========  ======  ===================  ============================
run  level     commit    stage reached   WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC     area                 record
===  ========  ========  ==============  ========  ========  =========  ========  ======  ===================  ============================
B1   both      c86825e,  RTL benches     \-        \-        \-         \-        \-      \-                   ``b1_benches.rst``
               8257ca1
P1   osd_part  06b0283   placement       +7.8      0         -8.1       0         \-      3,343 um2, 48.8%     ``p1_partition_place.rst``
T1   osd_top   8257ca1   synthesis       \-        \-        \-         \-        \-      10,319 um2 of cells  ``t1_top_synthesis.rst``
B2   both      be59e14   mutants         \-        \-        \-         \-        \-      \-                   ``b2_mutants.rst``
B3   osd_top   2809ff1   mutants         \-        \-        \-         \-        \-      \-                   ``b2_mutants.rst``
P2   osd_part  0ed800f   GDS, views      +11.5     0         +5.8       0         0       3,757 um2, 54.8%     ``p2_partition_route.rst``
S1   osd_part  6ee4c97   sign-off        +12.0     0         +5.8       \-        0       3,404 um2 of cells   ``s1_partition_signoff.rst``
T2   osd_top   13d8693   detailed route  -119.7    -3,110    -100.4     14,564    23,852  100,778 cells        ``t2_top_layout.rst``
B4   osd_top   b4523da   mutants,        \-        \-        \-         \-        \-      \-                   ``c1_own_checks.rst``
                         coverage
C1   both      c3dff39   own checks      \-        \-        \-         \-        \-      \-                   ``c1_own_checks.rst``
S2   osd_top   13d8693   sign-off        -208.2    -13,400   -89.7      \-        1,104   67,227 cells         ``s2_top_signoff.rst``
F1   both      13d8693   flat timing     -207.3    -13,481   -99.4      \-        \-      \-                   ``f1_flat_timing.rst``
G1   osd_top   a8cfb6d   growth count    \-        \-        \-         \-        \-      \-                   ``g1_growth_count.rst``
E0   osd_part  a3540d8   ECO trial       \-        \-        \-         \-        \-      +2,976 cells,        ``e0_eco_trial.rst``
                         synthesis                                                          +336 um2
B5   osd_top   b7b8f3e,  RTL benches,    \-        \-        \-         \-        \-      87,607 and 51,605    ``b5_grower_attempts.rst``
               97bb74f   synthesis                                                          cells
P3   osd_part  f06d635   GDS, views      +10.0     0         +8.5       0         0       3,387 um2, 54.5%     ``p3_partition_rebuild.rst``
S3   osd_part  f06d635   sign-off PASS   +9.95     0         +8.51      \-        0       3,387 um2 of cells   ``p3_partition_rebuild.rst``
F2   both      3ee90a3   flat timing     -207.6    -13,476   -97.6      \-        \-      \-                   ``f1_flat_timing.rst``
R1   both      15ad7e2   reset benches   \-        \-        \-         \-        \-      \-                   ``r1_reset_tests.rst``
S4   osd_part  1eda981   release PASS    +9.95     0         +8.51      0         0       3,387 um2 of cells   ``s4_partition_release.rst``
E1   osd_part  1eda981   ECO global      +0.6      \-        -3.3       not       \-      +5,972 and           ``e1_eco_partition.rst``
                         route                                          cleared           -3,143 cells
T3   osd_top   267a138   clock tree      -205.7    -42,313   -39.4      788       \-      100,658 cells        ``t3_top_layout.rst``
               topflow
T4   osd_top   171fe1f   global route    -2,000.6  -260,716  -863.0     1,102     \-      103,356 cells        ``t4_top_layout.rst``
S5   osd_part  6180c7e   release PASS    +9.95     0         +8.51      0         0       3,387 um2 of cells   ``e2_eco_route.rst``
E2   osd_part  54c9d6a   ECO GDS,        -420.7    -68,135   -4.1       26        0       +6,352 and           ``e2_eco_route.rst``
                         sign-off                                                          -3,143 cells
E3   osd_part  6fcedaf   ECO sign-off    +4.62     0         +8.13      0         0       +6,479 and           ``e3_eco_closure.rst``
                         PASS                                                              -3,143 cells
S6   osd_part  6fcedaf   ECO release     +4.62     0         +8.13      0         0       3,794 um2 of cells   ``e3_eco_closure.rst``
                         PASS
T5   osd_top   72dec6a   global route    -598.7    -170,791  -382.2     10        \-      101,803 cells        ``t5_top_layout.rst``
T6   osd_top   b2dd9be   GRT repair      -44.2     -261      +6.9       0         \-      92,229 cells         ``t6_top_clock_tree.rst``
T7   osd_top   dfdb6cc   route repair,   -158.1    -7,181    -60.0      0         0       87,466 um2 of cells  ``t7_top_route.rst``
                         final
T7   osd_top   dfdb6cc   ECO rounds,     -467.8    -42,363   -2.8       0         0       87,573 um2 of cells  ``t7_top_route.rst``
                         sign-off
S7   osd_part  3690b92   ECO sign-off    +4.62     0         +8.13      0         0       3,794 um2 of cells   ``t8_top_timing_round.rst``
                         PASS again
B6   osd_top   1dfc32b   ECO mutants     \-        \-        \-         \-        \-      28 of 30, 19 of 20   ``b2_mutants.rst``
T8   osd_top   8e54c20   timing round,   -475.7    -47,117   +7.9       0         0       87,646 um2 of cells  ``t8_top_timing_round.rst``
                         sign-off
T9   osd_top   066811b   timing round,   -148.7    -1,918    +4.4       0         0       87,646 um2 of cells  ``t9_top_layer_assignment.rst``
                         sign-off
E4   osd_top   066811b   ECO top round,  -107.3    -645      +3.4       0         0       87,677 um2 of cells  ``e4_eco_top_round.rst``
                         sign-off
T10  osd_top   \-        second round    -147.4    -699      -46.5      0         0       87,683 um2 of cells  ``t10_top_clock_moves.rst``
T11  osd_top   878d490   second round,   -135.2    -135      +2.4       0         0       87,686 um2 of cells  ``t11_top_second_round.rst``
                         sign-off
E5   osd_top   878d490   ECO top round,  -108.2    -205      +7.6       0         0       87,691 um2 of cells  ``e5_eco_top_round.rst``
                         sign-off
T12  osd_top   3315aba   second round,   -136.2    -138      +2.5       0         0       87,688 um2 of cells  ``t12_top_slew_and_grid.rst``
                         grid stage,
                         sign-off
E6   osd_top   3315aba   ECO top round,  -100.6    -185      +7.6       0         0       87,692 um2 of cells  ``e6_eco_top_round.rst``
                         sign-off
T13  osd_top   438ee2b   second round    -19.8     -38       -0.8       0         0       87,317 um2 of cells  ``t13_top_rebuild.rst``
                         routed
T13  osd_top   4a9fc5a   last round,     +14.0     0         +8.0       0         0       87,320 um2 of cells  ``t13_top_rebuild.rst``
                         swaps,
                         sign-off
F3   both      4a9fc5a   flat timing     +10.0     0         -3.0       \-        \-      \-                   ``t13_top_rebuild.rst``
E7   osd_top   a3a0046   ECO top round,  +3.25     0         +8.2       0         0       87,322 um2 of cells  ``e7_eco_top_round.rst``
                         swaps,
                         sign-off
F4   both      a3a0046   ECO flat        +10.7     0         -2.0       \-        \-      \-                   ``e7_eco_top_round.rst``
                         timing
T14  osd_top   59e6bff   last round      +14.0     0         +8.05      0         0       87,321 um2 of cells  ``t14_top_view_derate.rst``
                         with views'
                         early derate,
                         sign-off
F5   both      59e6bff   flat timing     +10.0     0         +8.1       \-        \-      \-                   ``t14_top_view_derate.rst``
E8   osd_top   59e6bff   ECO top round   +3.92     0         +8.17      0         0       87,324 um2 of cells  ``t14_top_view_derate.rst``
                         on T14,
                         sign-off
F6   both      59e6bff   ECO flat        +10.7     0         +8.1       \-        \-      \-                   ``t14_top_view_derate.rst``
                         timing
S8   osd_top   f1e55e4   release FAIL    +14.0     0         +8.05      0         0       87,321 um2 of cells  ``t14_top_view_derate.rst``
                         on size and
                         goals
S9   osd_top   f1e55e4   ECO release     +3.92     0         +8.17      0         0       87,324 um2 of cells  ``t14_top_view_derate.rst``
                         FAIL on size
                         and goals
B7   osd_top   d02448d   RTL benches,    \-        \-        \-         \-        \-      72,667 cells         ``b7_port_mends.rst``
                         mutants,
                         coverage
S10  osd_part  e51b232   sign-off        +9.95     0         +8.51      0         0       3,387 um2 of cells   ``s10_partition_new_machine.rst``
S11  osd_part  8e8bfdd   ECO rebuilt,    +4.62     0         +8.13      0         0       3,795 um2 of cells   ``s11_eco_partition_frozen.rst``
                         sign-off
B8   osd_top   9f62306   RTL benches,    +186.3    0         \-         \-        \-      50,207 cells         ``b8_revised_grower.rst``
                         synthesis,
                         unplaced
                         timing
B9   osd_top   fcb8cfa   ECO top         \-        \-        \-         \-        \-      \-                   ``b9_eco_top_mutants.rst``
                         mutants
S12  osd_part  e9f7d04   sign-off        +9.95     0         +8.51      0         0       3,387 um2 of cells   ``s12_partition_third_machine.rst``
S13  osd_part  e9f7d04   ECO rebuilt,    +4.62     0         +8.13      0         0       3,795 um2 of cells   ``s13_eco_partition_third_machine.rst``
                         sign-off
T15  osd_top   bfc6251   detailed route  +0.6      0         +9.8       0         29      63,101 cells         ``t15_revised_top_place.rst``
T15  osd_top   bfc6251   first timing    +6.37     0         +10.0      0         0       \-                   ``t15_revised_top_place.rst``
                         round, lost
                         with the
                         machine
T16  osd_top   e9f7d04   placement       +17.83    0         +12.26     \-        \-      \-                   ``t16_revised_top_rebuild.rst``
T16  osd_top   e9f7d04   detailed        +0.62     0         +9.84      0         0       \-                   ``t16_revised_top_rebuild.rst``
                         route, route
                         repair, clock
                         round
T16  osd_top   e9f7d04   first timing    +0.30     0         +6.58      0         0       \-                   ``t16_revised_top_rebuild.rst``
                         route,
                         extracted
T16  osd_top   e9f7d04   second round,   +5.99     0         +10.0      0         \-      64,228 cells         ``t16_revised_top_rebuild.rst``
                         estimated
T16  osd_top   e9f7d04   second timing   +6.18     0         +9.07      0         0       \-                   ``t16_revised_top_rebuild.rst``
                         route,
                         extracted
T16  osd_top   863c3d1   last round,     +27.06    0         +9.68      0         0       64,237 cells         ``t16_revised_top_rebuild.rst``
                         route and
                         final
T16  osd_top   863c3d1   sign-off FAIL   +27.06    0         +9.68      \-        0       10,303 um2 of cells  ``t16_revised_top_rebuild.rst``
                         on gatesim,
                         power, ir,
                         record
E9   osd_top   863c3d1   ECO top round   +4.29     0         +9.89      0         0       64,282 cells         ``t16_revised_top_rebuild.rst``
                         on T16,
                         sign-off FAIL
B10  osd_top   690e511   RTL benches,    +141.7    0         \-         \-        \-      54,506 cells         ``b10_grower_mends.rst``
                         synthesis,
                         unplaced
                         timing
B10  osd_top   0d65edc   second round,   +221.4    0         \-         \-        \-      56,188 cells,        ``b10_grower_mends.rst``
                         left out                                                          14,561 flops
T17  osd_top   d593bbe   global route    +3.37     0         +10.0      0         \-      \-                   ``b10_grower_mends.rst``
                         repair (trial)
B11  osd_top   204c416   RTL benches,    +135.4    0         \-         \-        \-      57,380 cells,        ``b11_grower_throughput.rst``
                         synthesis,                                                          14,311 flops
                         unplaced
                         timing
                         (lost branch)
T18  osd_top   690e511   GDS             +15.93    0         +6.76      0         0       70,742 cells         ``t18_top_layout.rst``
T18  osd_top   690e511   sign-off FAIL   +15.8     0         +6.76      \-        0       51,012 cells by      ``t18_top_layout.rst``
                         (electrical,                                                        sign-off
                         gatesim,
                         record)
T18  both      690e511   flat timing,    +10.0     0         +6.8       \-        \-      \-                   ``t18_top_layout.rst``
                         own checks
T18  osd_top   4121e37   scan-enable     +15.58    0         +6.74      0         0       70,742 cells         ``t18_top_layout.rst``
                         stage, GDS
T18  osd_top   de62dcc   sign-off OPEN   +16.2     0         +6.75      \-        0       51,012 cells by      ``t18_top_layout.rst``
                                                                                             sign-off
F7   both      4121e37   flat timing     +10.0     0         +6.7       \-        \-      \-                   ``t18_top_layout.rst``
E10  osd_top   4121e37   ECO top round   +10.71    0         +6.72      0         0       70,814 cells         ``e10_eco_top_t18.rst``
E10  osd_top   de62dcc   sign-off OPEN   +11.9     0         +6.72      \-        0       51,012 cells by      ``e10_eco_top_t18.rst``
                                                                                             sign-off
F8   both      4121e37   ECO flat        +10.7     0         +6.7       \-        \-      \-                   ``e10_eco_top_t18.rst``
S14  osd_top   f9ca3a1   release FAIL    +16.2     0         +6.75      \-        0       51,012 cells by      ``t18_top_layout.rst``
                         (open items)                                                        sign-off
S15  osd_top   50c64ca   ECO release     +11.9     0         +6.72      \-        0       51,012 cells by      ``e10_eco_top_t18.rst``
                         FAIL (open                                                          sign-off
                         items)
B12  osd_top   27d7654   RTL benches,    -14.36    -14       \-         \-        \-      70,602 cells         ``b12_grower_throughput.rst``
                         mutants,        unplaced                                         synthesized
                         synthesis
T19  osd_top   50720b3   trial           -124.6    -2,822    \-         \-        \-      78,622 cells         ``b12_grower_throughput.rst``
                         placement
T20  osd_top   832d6e0   trial           -165.3    -16,232   \-         \-        \-      \-                   ``b12_grower_throughput.rst``
                         placement
T21  osd_top   5897445   trial           -8.2      \-        +12.2      \-        \-      \-                   ``b12_grower_throughput.rst``
                         placement
T22  osd_top   3975c42   clock tree      -106.3    \-        \-         \-        \-      \-                   ``b12_grower_throughput.rst``
                         (cut short)
T23  osd_top   0ef840c   placement       -157.7    -8,561    \-         \-        \-      \-                   ``b12_grower_throughput.rst``
                         (cut short)
===  ========  ========  ==============  ========  ========  =========  ========  ======  ===================  ============================
