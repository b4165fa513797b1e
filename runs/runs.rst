.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

==========
Flow runs
==========

Each row is one run that decided something, with its record. Slack is at
the SS corner with 5% OCV and ideal clocks before the clock tree; hold is
at the FF corner. A dash marks a figure that the run's stage does not give
yet (no global route means no overflow, no routing means no DRC count).

.. table:: Runs

   ==========  ==========  ===========  ================  ========  ========  =========  ========  =====  =========  ==================================
   date        commit      level        stage reached     WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area um2   record
   ==========  ==========  ===========  ================  ========  ========  =========  ========  =====  =========  ==================================
   2026-12-19  a21c2cd     seg_port     synthesis         --        --        --         --        --     6,670      2026-12-20_synthesis_depth (depth 2)
   2026-12-19  a21c2cd     seg_port     synthesis         --        --        --         --        --     6,895      2026-12-20_synthesis_depth (depth 4)
   2026-12-19  a21c2cd     seg_port     synthesis         --        --        --         --        --     7,400      2026-12-20_synthesis_depth (depth 8)
   2026-12-19  80c7d94     seg_port     placement         -56.5     -3,626    --         --        --     --         2026-12-20_seg_port_place, 3
   2026-12-19  80c7d94     seg_port     placement         -30.9     -1,540    --         --        --     --         2026-12-20_seg_port_place, 3
   2026-12-20  80c7d94     seg_port     placement         +16.1     0         -13.0      --        --     7,090      2026-12-20_seg_port_place, 3
   2026-12-20  77f7d7b     seg_cluster  placement         -27.0     -27.0     -2.0       --        --     --         2026-12-20_seg_cluster_place, 3
   2026-12-20  6c5a1bd     seg_port     placement         +5.5      0         -8.0       --        --     --         2026-12-20_seg_port_place, 6
   2026-12-20  6c5a1bd     seg_cluster  placement         -496.4    -10,714   +10.3      --        --     --         2026-12-20_seg_cluster_place, 4
   2026-12-20  6c5a1bd     seg_cluster  placement         +6.7      0         -1.6       --        --     --         2026-12-20_seg_cluster_place, 4
   2026-12-20  6c5a1bd     seg_port     clock tree        -189.3    -21,120   -145.4     --        --     --         2026-12-20_clock_tree_global_route, 3
   2026-12-20  861c3e0     seg_port     clock tree        -159.6    -48,980   -87.4      --        --     --         2026-12-20_seg_port_clock_tree, 2 (before repair)
   2026-12-20  46cc350     seg_port     clock tree        -170.5    -3,119    -33.3      --        --     --         2026-12-20_seg_port_clock_tree, 3
   2026-12-20  46cc350     seg_port     global route      -235.0    -25,012   -40.1      0         --     --         2026-12-20_seg_port_route, 1
   2026-12-20  86bf6a0     seg_port     placement         -9.5      -238      -12.4      --        --     --         2026-12-20_rtl_freeze, 4
   2026-12-20  ce550bf     seg_port     clock tree        -99.3     -18,946   --         --        --     --         2026-12-20_rtl_freeze, 1
   2026-12-20  46cc350     seg_port     placement         -39.7     -234      -12.4      --        --     --         2026-12-20_rtl_freeze, 2
   2026-12-20  2df7954     seg_port     placement         +16.3     0         -12.1      --        --     7,817      2026-12-20_rtl_freeze, 4
   2026-12-20  2df7954     seg_port     clock tree        -244.8    -73,627   -83.7      --        --     --         2026-12-20_seg_port_clock_tree, 6 (before repair)
   2026-12-20  6c5a1bd     seg_cluster  global route      -18.0     -51.6     --         1,868     --     --         2026-12-20_top_global_route, 1
   2026-12-20  22abc15     seg_cluster  global route      -24.3     -37.2     --         0         --     --         2026-12-20_top_global_route, 2
   2026-12-20  2df7954     seg_cluster  clock tree        -270.0    -90,905   -534.8     --        --     --         2026-12-20_top_clock_tree_route (trial views, before repair)
   2026-12-20  2df7954     seg_cluster  global route      -335.5    -156,355  -593.4     0         --     --         2026-12-20_top_clock_tree_route (trial views)
   2026-12-20  2e91c55     seg_port     clock tree        -43.1     -1,168    -6.1       --        --     --         2026-12-20_seg_port_first_pass, 2
   2026-12-20  2e91c55     seg_port     global route      -238.6    -81,257   -46.6      0         --     --         2026-12-20_seg_port_first_pass, 3
   2026-12-20  2e91c55     seg_port     detailed route    -239.6    -81,546   -46.4      0         0      --         2026-12-20_seg_port_first_pass, 4
   2026-12-20  2990380     seg_port     sign-off, part    -213.8    --        -30.3      --        --     --         2026-12-20_seg_port_signoff
   2026-12-20  98a6e79     seg_port     clock tree        +0.4      0         -2.0       --        --     --         2026-12-20_seg_port_clock_trunk, 3
   2026-12-20  98a6e79     seg_port     global route      -42.4     -2,846    -16.1      0         --     --         2026-12-20_seg_port_clock_trunk, 6
   2026-12-20  98a6e79     seg_port     detailed route    -42.5     -2,841    -28.2      0         0      --         2026-12-20_seg_port_clock_trunk, 6
   2026-12-20  9f44ae1     seg_port     sign-off, whole   -64.0     --        -15.4      --        0      8,162      2026-12-20_seg_port_signoff
   2026-12-20  2e91c55     seg_cluster  global route      -132.0    -33,651   -62.1      0         --     --         2026-12-20_seg_cluster_first_pass, 1 (estimated views)
   2026-12-20  9f44ae1     seg_cluster  clock tree        -312.6    -55,333   -489.2     --        --     --         2026-12-20_seg_cluster_first_pass, 2 (before repair)
   2026-12-20  9f44ae1     seg_cluster  global route      -180.7    -51,824   -131.9     0         --     --         2026-12-20_seg_cluster_first_pass, 2
   2026-12-20  fc00acf     seg_port     clock tree        -29.2     -1,364    -0.5       --        --     --         2026-12-20_seg_port_clock_trunk, 7
   2026-12-20  fc00acf     seg_port     detailed route    -98.3     -8,441    -28.3      0         0      --         2026-12-20_seg_port_clock_trunk, 7
   2026-12-20  fc00acf     seg_port     sign-off, whole   -73.5     --        -34.6      --        0      8,312      2026-12-20_seg_port_signoff, 4
   2026-12-20  c2c904d     seg_port     clock tree        -31.7     -1,450    +10.0      --        --     --         2026-12-20_second_pass, 1
   2026-12-20  c2c904d     seg_port     global route      -76.6     -8,050    -11.1      0         --     --         2026-12-20_second_pass, 1
   2026-12-20  c2c904d     seg_port     detailed route    -76.4     -8,026    -11.1      0         0      --         2026-12-20_second_pass, 3
   2026-12-20  c2c904d     seg_port     sign-off, whole   -79.3     --        -11.2      --        0      9,584      2026-12-20_second_pass, 3
   2026-12-20  c2c904d     seg_cluster  clock tree        -106.8    -38,084   -57.0      --        --     --         2026-12-20_second_pass, 2 (trial views)
   2026-12-20  c2c904d     seg_cluster  global route      -170.5    -63,642   -36.6      0         --     --         2026-12-20_second_pass, 2 (trial views)
   2026-12-20  91f363e     seg_cluster  placement         +4.2      0         -3.7       --        --     --         2026-12-20_second_pass, 4
   2026-12-20  91f363e     seg_cluster  clock tree        -268.5    -37,535   -54.5      --        --     --         2026-12-20_second_pass, 4
   2026-12-20  91f363e     seg_cluster  global route      -252.5    -84,308   -33.1      0         --     --         2026-12-20_second_pass, 4
   2026-12-20  c210c32     seg_cluster  placement         +4.6      0         -3.7       --        --     --         2026-12-21_third_pass, 1
   2026-12-20  c210c32     seg_cluster  clock tree        -100.0    -42,678   -53.5      --        --     --         2026-12-21_third_pass, 3
   2026-12-21  b8293cf     seg_cluster  global route      -27.6     -178      -29.5      0         --     --         2026-12-21_third_pass, 3
   2026-12-20  b8293cf     seg_port     sign-off, whole   -79.3     --        -11.2      --        0      9,584      2026-12-21_third_pass, 6
   2026-12-21  c8736a5     seg_cluster  detailed route    -26.7     -158      -30.1      0         6      --         2026-12-21_third_pass, 4
   2026-12-21  c8736a5     seg_cluster  sign-off, whole   -323.9    --        -46.9      --        6      --         2026-12-21_third_pass, 7 (unfinished)
   2026-12-21  65961f0     seg_port     global route      -24.3     -908      -2.4       0         --     --         2026-12-21_fourth_pass, 6 (c2c904d tree)
   2026-12-21  7bcf04b     seg_port     sign-off, whole   -79.3     --        -11.2      --        0      9,584      2026-12-21_fourth_pass, 3
   2026-12-21  7bcf04b     seg_cluster  sign-off, whole   -338.4    --        -48.7      --        6      --         2026-12-21_fourth_pass, 2 (unfinished)
   2026-12-21  1853c9a     seg_port     placement         +16.6     0         -11.6      --        --     --         2026-12-21_fifth_pass, 1
   2026-12-21  1853c9a     seg_port     clock tree        -23.9     -1,640    -21.4      --        --     --         2026-12-21_fifth_pass, 1
   2026-12-21  1853c9a     seg_port     global route      -35.0     -2,353    +1.2       0         --     --         2026-12-21_fifth_pass, 1
   2026-12-21  1853c9a     seg_port     detailed route    -34.7     -2,334    +1.1       0         0      --         2026-12-21_fifth_pass, 1
   2026-12-21  7dbe705     seg_port     eco               -18.7     --        +3.9       --        0      --         2026-12-21_fifth_pass, 2
   2026-12-21  7dbe705     seg_port     sign-off, part    -25.9     --        pass       --        20849  --         2026-12-21_fifth_pass, 3 (ECO layout)
   2026-12-21  1b31464     seg_port     sign-off, whole   -24.5     -3,591    +2.0       --        0      9,701      2026-12-21_fifth_pass, 3
   2026-12-21  1b31464     seg_cluster  placement         +2.7      0         -7.6       --        --     --         2026-12-21_fifth_pass, 5
   2026-12-21  d374ad7     seg_port     placement         +16.6     0         -11.6      --        --     7,901      2026-12-21_receive_window, 2 (before)
   2026-12-21  20f3945     seg_port     placement         -51.7     -2,331    -11.2      --        --     7,844      2026-12-21_receive_window, 2
   2026-12-21  57b41f0     seg_port     ECO (threshold)   -12.7     -216      -0.2       --        --     --         2026-12-21_sixth_pass, 1
   2026-12-21  57b41f0     seg_port     sign-off, whole   -21.1     -875      +2.0       --        19526  --         2026-12-21_sixth_pass, 2 (extraction fault)
   2026-12-21  3d23f01     seg_port     sign-off, whole   -21.1     -875      +2.0       --        0      9,701      2026-12-21_sixth_pass, 3
   2026-12-21  d374ad7     seg_cluster  clock tree        -161.6    -33,739   -25.6      --        --     --         2026-12-21_sixth_pass, 4
   2026-12-21  d374ad7     seg_cluster  global route      -5.8      -25       +2.9       0         --     --         2026-12-21_sixth_pass, 4
   2026-12-21  d374ad7     seg_cluster  detailed route    -4.9      -21       +0.4       --        0      --         2026-12-21_sixth_pass, 4
   2026-12-21  5fc12e6     seg_port     placement         -11.1     -93       -11.2      --        --     --         2026-12-21_sixth_pass, 6
   2026-12-21  5fc12e6     seg_port     clock tree        -62.6     -3,817    +9.7       --        --     --         2026-12-21_sixth_pass, 6
   2026-12-21  5fc12e6     seg_port     global route      -37.6     -2,262    -2.5       0         --     --         2026-12-21_sixth_pass, 6
   2026-12-22  ce57187     seg_port     placement         +15.6     0         -13.1      --        --     --         2026-12-22_seventh_pass, 2 (A)
   2026-12-22  ce57187     seg_port     clock tree        -69.8     -841      +6.7       --        --     --         2026-12-22_seventh_pass, 2 (A)
   2026-12-22  ce57187     seg_port     global route      -30.8     -932      -4.8       --        --     --         2026-12-22_seventh_pass, 2 (A)
   2026-12-22  04034d2     seg_port     clock tree        -131.7    -196      +5.1       --        --     --         2026-12-22_seventh_pass, 2 (C)
   2026-12-22  04034d2     seg_port     global route      -139.0    -166      -8.6       --        --     --         2026-12-22_seventh_pass, 2 (C)
   2026-12-22  2a01036     seg_port     placement         +19.3     0         -12.3      --        --     --         2026-12-22_seventh_pass, 2 (E)
   2026-12-22  2a01036     seg_port     clock tree        -2.3      -2        +10.0      --        --     --         2026-12-22_seventh_pass, 2 (E)
   2026-12-22  2a01036     seg_port     global route      -20.3     -301      +2.3       0         --     --         2026-12-22_seventh_pass, 2 (E)
   2026-12-22  2a01036     seg_port     detailed route    -14.0     --        -6.6       --        0      --         2026-12-22_seventh_pass, 6 (extracted)
   2026-12-22  2a01036     seg_port     ECO (threshold)   +6.8      --        -6.6       --        --     --         2026-12-22_seventh_pass, 6
   2026-12-22  3b0ccd6     seg_port     sign-off, whole   +6.8      0         -6.6       --        0      9,605      2026-12-22_seventh_pass, 6
   2026-12-22  de1584b     seg_port     global route      -82.8     -10,523   +3.5       3         --     --         2026-12-22_eighth_pass, 2 (grid 4.32 um)
   2026-12-22  de1584b     seg_port     global route      -20.3     -301      +2.3       0         --     --         2026-12-22_eighth_pass, 1 (rebuild)
   2026-12-22  de1584b     seg_port     detailed route    -14.0     --        -6.6       --        0      --         2026-12-22_eighth_pass, 4 (extracted)
   2026-12-22  fe0fb9e     seg_port     ECO (threshold)   +6.8      0         -6.6       --        --     --         2026-12-22_eighth_pass, 4
   2026-12-22  fe0fb9e     seg_port     ECO (repair)      -15.2     --        +4.6       --        2      --         2026-12-22_eighth_pass, 4
   2026-12-22  0351cf4     seg_port     global route      -48.4     -5,014    -3.1       0         --     --         2026-12-22_ninth_pass, 2 (M5 4.32 um, chains at pins)
   2026-12-22  0351cf4     seg_port     global route      -64.9     -9,099    +7.8       0         --     --         2026-12-22_ninth_pass, 1 (M5 4.86 um, chains at pins)
   2026-12-22  61f8f03     seg_port     global route      -7.5      -7.5      +6.3       0         --     --         2026-12-22_ninth_pass, 2 (chains on the hold path)
   2026-12-22  61f8f03     seg_port     detailed route    -28.6     --        +5.9       --        0      --         2026-12-22_ninth_pass, 3 (extracted)
   2026-12-22  61f8f03     seg_port     ECO (repair)      +6.4      0         +7.5       --        0      --         2026-12-22_ninth_pass, 3
   2026-12-22  61f8f03     seg_port     sign-off, whole   +6.4      0         +7.3       --        0      9,655      2026-12-22_ninth_pass, 4
   2026-12-22  fc2f3fa     seg_port     ECO (repair)      +6.4      0         +7.5       --        0      --         2026-12-22_ninth_pass, 5 (slew repeater)
   2026-12-22  fc2f3fa     seg_port     sign-off, whole   +6.4      0         +7.3       --        0      9,656      2026-12-22_ninth_pass, 5
   2026-12-22  07d316e     seg_port     sign-off, whole   +6.4      0         +7.3       --        0      9,656      2026-12-22_ninth_pass, 5 (PASS)
   2026-12-22  d4da9cf     seg_cluster  clock tree        -97.2     --        -32.6      --        --     --         2026-12-22_ninth_pass, 6
   2026-12-22  d4da9cf     seg_cluster  global route      -21.1     -398      -26.5      0         --     --         2026-12-22_ninth_pass, 6 (no SI chains)
   2026-12-22  106eae0     seg_cluster  global route      -30.6     -449      +0.5       0         --     --         2026-12-22_ninth_pass, 6 (SI hook)
   2026-12-23  de5d36c     seg_cluster  detailed route    -28.8     -395      +0.5       --        0      --         2026-12-23_tenth_pass, 1
   2026-12-23  0c4f247     seg_cluster  ECO (repair)      -42.3     --        -7.0       --        0      --         2026-12-23_tenth_pass, 1 (extracted)
   2026-12-23  0c4f247     seg_cluster  sign-off, whole   -40.6     -589      -7.0       --        --     --         2026-12-23_tenth_pass, 3 (unfinished)
   2026-12-23  e89b5f7     seg_port     sign-off, whole   +6.4      0         +7.3       --        0      9,656      2026-12-23_eleventh_pass, 2 (PASS, rebuild)
   2026-12-23  47924c3     seg_cluster  global route      -23.7     -595      -3.3       0         --     --         2026-12-23_eleventh_pass, 4
   2026-12-23  47924c3     seg_cluster  detailed route    -21.4     -491      -0.7       --        0      --         2026-12-23_eleventh_pass, 4
   2026-12-23  47924c3     seg_cluster  ECO (repair)      -13.4     --        +3.0       --        0      --         2026-12-23_eleventh_pass, 4 (extracted)
   2026-12-23  47924c3     seg_cluster  sign-off, whole   -14.8     -59       +3.0       --        0      --         2026-12-23_eleventh_pass, 5
   2026-12-24  14b6460     seg_port     global route      -1.0      -2        +3.6       0         --     --         2026-12-24_twelfth_pass, 2
   2026-12-24  14b6460     seg_port     detailed route    -36.9     --        -10.2      --        0      --         2026-12-24_twelfth_pass, 2 (extracted)
   2026-12-24  14b6460     seg_port     ECO, touched      --        --        --         --        43     --         2026-12-24_twelfth_pass, 2 (stopped)
   2026-12-24  14b6460     seg_port     ECO, every wire   -33.8     --        +1.9       --        0      --         2026-12-24_twelfth_pass, 2 (extracted)
   2026-12-24  5e4bbe3     seg_port     ECO, pin chains   +8.8      0         +1.5       --        0      --         2026-12-24_twelfth_pass, 2 (extracted)
   2026-12-24  5e4bbe3     seg_port     sign-off, whole   +5.8      0         +1.5       --        0      9,696      2026-12-24_twelfth_pass, 3 (PASS)
   2026-12-24  5e4bbe3     seg_cluster  global route      -14.2     -170      +4.5       0         --     --         2026-12-24_twelfth_pass, 6
   2026-12-24  5e4bbe3     seg_cluster  detailed route    -67.7     --        -14.6      --        0      --         2026-12-24_twelfth_pass, 6 (extracted)
   2026-12-24  5e4bbe3     seg_cluster  ECO (repair)      -22.9     --        -1.4       --        0      --         2026-12-24_twelfth_pass, 6 (extracted)
   2026-12-24  5e4bbe3     seg_cluster  sign-off, timing  -24.1     -38.9     -1.4       --        --     --         2026-12-24_thirteenth_pass, 2 (--only)
   2026-12-24  7d5510e     seg_cluster  closing round     +4.4      0         +5.0       --        0      --         2026-12-24_thirteenth_pass, 3 (extracted)
   2026-12-24  7d5510e     seg_cluster  sign-off, whole   +3.3      0         +0.7       --        0      4,717     2026-12-24_thirteenth_pass, 4 (PASS)
   ==========  ==========  ===========  ================  ========  ========  =========  ========  =====  =========  ==================================

The area column is the standard-cell area without macros. The partition
runs before commit ``4fb4755`` are at ``DESCRIPTOR_DEPTH`` 4.
Runs made while the RTL was still being written ran on the working tree of
that hour; the commit given is the last one before the run.
