.. ==============================================================================
.. runs.rst: table of layout runs of both levels
.. ==============================================================================

==============
Run table
==============

Every run that decided something is listed below, with the stage it reached.
Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with the 5%
derates and the uncertainty of the constraints, in ns. Figures at placement
use ideal clocks and placement parasitics. Figures at a memory pin rest on the
typical-only memory view and are estimates. Area is the standard-cell area in
um2 (macros and lanes at the top not included). The records named in the last
column give the cause and the fix. Rows marked "flat" give the flat timing
check's ``clk`` figures across both levels. The planned clock tree attempts
CT1 and CT2 kept no timing figure beyond the ECO stage's reading of CT1, and
they were routed with an overflowing edge allowed. Runs B1 to B3 rebuilt the
base variant to layout R9's checksums, and runs C1 to C14 are the compact
variant's; C6 to C11 were judged by the clock tree and power checks alone
(compact records). Runs E1 and later are those of change request 1 for
release 2.1 (release 2.1 records), the top's change being a metal-only ECO
on release 2.0's routed top. The speed bin's trials for release 3.0 (speed
bin records) reuse the names B1 and later. They are marked in the last
column and are not the base rebuilds of the same names. The power recovery's
trials for release 3.1 (power recovery records) reuse the names P1 and later
in the same way, and are not the placement runs P0 and P4 of release 1.0.
The runs M1 and later are those of release 4.0, the 512-instruction
derivative (its records), M1 being the clean-checkout build of release 3.1.
Runs Q1 and later, trials B0 and T1 to T9 and layouts H1 to H3 are those of
release 4.1 (records of the derivative signed off). Their trials were built
in clones on release 4.0's placement flow, and their rows give the flat
timing check's figures of the routed layout. Runs W0 and later and trials W1 to W5 are
those of release 5.0, the -40 to 100 °C grade (its records). Their setup is
the worst of ss_100C_1v60 and ss_n40C_1v60 and their hold the worst of
ff_n40C_1v95 and ff_100C_1v95, which is ss_n40C_1v60 for setup in every
row. Run W0 timed release 3.1's layout at 12.0 ns without a change. Runs K3
and later signed off unchanged layouts after the memory models' collision
stop was restored (record "Memory collision stop"); K3 to K5 share one
clean-checkout build of release 3.1, and rows K6 and K7 take setup and hold
as the W rows do.

.. list-table::
   :header-rows: 1
   :widths: 7 8 12 9 9 9 10 7 10 19

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - both
     - synthesis
     -
     -
     -
     -
     -
     -
     - synthesis
   * - P0
     - lane
     - placement
     - +0.894
     - 0
     -
     -
     -
     -
     - placement
   * - P0
     - top
     - placement
     - -0.012
     - -0.012
     -
     -
     -
     -
     - placement
   * - P4
     - top
     - placement
     - +1.315
     - 0
     -
     -
     -
     -
     - placement
   * - L2
     - lane
     - final
     - +0.498
     - 0
     - +0.092
     - 0
     - 0
     - 50,548
     - routing
   * - T1
     - top
     - global route
     -
     -
     -
     - 3,570
     -
     -
     - routing
   * - T3
     - top
     - final
     - +0.264
     - 0
     - +0.096
     - 0
     - 0
     -
     - routing
   * - T8
     - top
     - final
     - -0.076
     - -0.096
     -
     - 0
     - 0
     -
     - clock tree
   * - T13
     - lane
     - final
     - +0.425
     - 0
     - +0.079
     - 0
     - 0
     -
     - clock tree
   * - T13
     - top
     - final
     - +0.189
     - 0
     - +0.105
     - 0
     - 0
     -
     - clock tree
   * - T15
     - top
     - final
     - +0.242
     - 0
     - +0.083
     - 0
     - 0
     -
     - clock tree
   * - F1
     - lane
     - final
     - +0.517
     - 0
     - +0.106
     - 0
     - 0
     - 51,388
     - sign-off
   * - F1
     - top
     - final
     - +0.308
     - 0
     - +0.104
     - 0
     - 0
     -
     - sign-off
   * - F2
     - top
     - final
     - +0.255
     - 0
     - +0.112
     - 0
     - 0
     - 239,530
     - sign-off
   * - R1
     - lane
     - final
     - +0.515
     - 0
     - +0.063
     - 0
     - 0
     - 52,125
     - closure
   * - R2
     - lane
     - final
     - +0.586
     - 0
     - +0.088
     - 0
     - 0
     - 52,487
     - closure
   * - R2
     - top
     - final
     - +0.048
     - 0
     - +0.078
     - 0
     - 0
     -
     - closure
   * - R5
     - top
     - final
     - +0.368
     - 0
     - +0.067
     - 0
     - 0
     -
     - closure
   * - R9
     - top
     - final
     - +0.250
     - 0
     - +0.067
     - 0
     - 0
     - 242,018
     - closure
   * - RS1
     - top
     - sign-off
     - +0.331
     - 0
     - +0.038
     - 0
     - 0
     -
     - closure
   * - RS2
     - top
     - sign-off
     - +0.435
     - 0
     - +0.059
     - 0
     - 0
     - 242,018
     - closure
   * - RS4
     - top
     - sign-off
     - +0.435
     - 0
     - +0.059
     - 0
     - 0
     - 242,018
     - closure
   * - CT1
     - top
     - routed
     - +0.356
     -
     - +0.072
     - 1, allowed
     -
     -
     - clock tree 1.1
   * - CT2
     - top
     - routed
     -
     -
     -
     - allowed
     -
     -
     - clock tree 1.1
   * - CT3
     - top
     - final
     - +0.270
     - 0
     - +0.068
     - 0
     -
     -
     - clock tree 1.1
   * - B1
     - both
     - rebuilt
     -
     -
     -
     -
     -
     -
     - compact
   * - C1
     - lane
     - global route
     -
     -
     -
     - 1
     -
     -
     - compact
   * - C1
     - top
     - global route
     - -1.260
     - -39.749
     -
     - 3
     -
     -
     - compact
   * - C2
     - top
     - global route
     - -1.260
     - -24.134
     -
     - 2
     -
     -
     - compact
   * - C3
     - top
     - final, flat
     - +0.525
     - 0
     - +0.115
     - 0
     - 0
     -
     - compact
   * - C4
     - lane
     - sign-off
     - +0.686
     - 0
     - +0.076
     - 0
     - 0
     - 50,433
     - compact
   * - C4
     - top
     - sign-off
     - +0.731
     - 0
     - -0.019
     - 0
     - 0
     - 240,768
     - compact
   * - C5
     - top
     - final, flat
     - +0.505
     - 0
     - +0.141
     - 0
     -
     -
     - compact
   * - B2
     - both
     - rebuilt
     -
     -
     -
     -
     -
     -
     - compact
   * - C12
     - top
     - final, flat
     - +0.685
     - 0
     - +0.139
     - 0
     -
     -
     - compact
   * - C12
     - lane
     - sign-off
     - +0.684
     - 0
     - +0.074
     - 0
     - 0
     - 50,437
     - compact
   * - C12
     - top
     - sign-off
     - +0.729
     - 0
     - +0.139
     - 0
     - 0
     - 255,077
     - compact
   * - C13
     - top
     - final, flat
     - +0.436
     - 0
     - +0.122
     - 0
     -
     -
     - compact
   * - B3
     - both
     - rebuilt
     -
     -
     -
     -
     -
     -
     - compact
   * - C14
     - top
     - final, flat
     - +0.407
     - 0
     - +0.082
     - 0
     -
     -
     - compact
   * - RS5
     - lane
     - sign-off
     - +0.680
     - 0
     - +0.088
     - 0
     - 0
     - 50,487
     - compact
   * - RS5
     - top
     - sign-off
     - +0.387
     - 0
     - +0.083
     - 0
     - 0
     - 240,980
     - compact
   * - RS6
     - lane
     - sign-off
     - +0.680
     - 0
     - +0.088
     - 0
     - 0
     - 50,487
     - compact
   * - RS6
     - top
     - sign-off
     - +0.387
     - 0
     - +0.083
     - 0
     - 0
     - 240,980
     - compact
   * - B4
     - both
     - rebuilt
     -
     -
     -
     -
     -
     -
     - compact
   * - RS7
     - lane
     - sign-off, base
     - +0.778
     - 0
     - +0.081
     - 0
     - 0
     - 50,631
     - compact
   * - RS7
     - top
     - sign-off, base
     - +0.435
     - 0
     - +0.059
     - 0
     - 0
     - 242,018
     - compact
   * - E1
     - both
     - rebuilt, compact
     -
     -
     -
     -
     -
     -
     - release 2.1
   * - E2
     - lane
     - sign-off
     - +0.680
     - 0
     - +0.088
     - 0
     - 0
     - 50,487
     - release 2.1
   * - E2
     - top
     - sign-off, compact
     - +0.387
     - 0
     - +0.083
     - 0
     - 0
     - 240,980
     - release 2.1
   * - E2
     - top
     - sign-off, change
     - +0.387
     - 0
     - +0.083
     - 0
     - 0
     - 240,980
     - release 2.1
   * - E3
     - lane
     - sign-off, release
     - +0.680
     - 0
     - +0.088
     - 0
     - 0
     - 50,487
     - release 2.1
   * - E3
     - top
     - sign-off, compact
     - +0.387
     - 0
     - +0.083
     - 0
     - 0
     - 240,980
     - release 2.1
   * - E3
     - top
     - sign-off, change, release
     - +0.387
     - 0
     - +0.083
     - 0
     - 0
     - 240,980
     - release 2.1
   * - E4
     - both
     - rebuilt, base and compact
     -
     -
     -
     -
     -
     -
     - release 2.1
   * - B1
     - both
     - routed trial, speed bin, flat
     - +0.027
     - 0
     - +0.130
     - 0
     - 0
     - -
     - speed bin
   * - B2
     - both
     - routed, speed bin, flat
     - -0.439
     - -11.727
     - +0.117
     - 0
     - 0
     - -
     - speed bin
   * - B3
     - both
     - routed, speed bin, flat
     - +0.309
     - 0
     - +0.139
     - 0
     - 0
     - -
     - speed bin
   * - B4
     - lane
     - sign-off, speed bin
     - +0.150
     - 0
     - +0.141
     - 0
     - 0
     - 50,954
     - speed bin
   * - B4
     - top
     - sign-off, speed bin, antenna failed
     - +0.364
     - 0
     - +0.080
     - 0
     - 0
     - 238,070
     - speed bin
   * - B4
     - both
     - routed, speed bin, flat
     - +0.209
     - 0
     - +0.080
     - 0
     - 0
     - -
     - speed bin
   * - B5
     - both
     - routed, speed bin, flat
     - -0.456
     - -
     - +0.133
     - 0
     - 0
     - -
     - speed bin
   * - B6
     - lane
     - global route, speed bin
     - -
     - -
     - -
     - 1
     - -
     - -
     - speed bin
   * - B7
     - lane
     - sign-off, speed bin
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - speed bin
   * - B7
     - top
     - sign-off, speed bin
     - +0.278
     - 0
     - +0.089
     - 0
     - 0
     - 244,984
     - speed bin
   * - B7
     - both
     - routed, speed bin, flat
     - +0.275
     - 0
     - +0.128
     - 0
     - 0
     - -
     - speed bin
   * - B8
     - top
     - sign-off, speed bin, frozen failed
     - +0.278
     - 0
     - +0.089
     - 0
     - 0
     - 244,984
     - speed bin
   * - B9
     - lane
     - sign-off, release 3.0
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - speed bin
   * - B9
     - top
     - sign-off, release 3.0
     - +0.278
     - 0
     - +0.089
     - 0
     - 0
     - 244,984
     - speed bin
   * - B9
     - both
     - routed, release 3.0, flat
     - +0.275
     - 0
     - +0.128
     - 0
     - 0
     - -
     - speed bin
   * - P2
     - top
     - routed, port gates free, ECO
     - +0.078 before ECO
     - -
     - +0.076 before ECO
     - 0
     - -
     - -
     - power recovery
   * - P3
     - top
     - routed, gates beside pins, tree of 16 levels
     - +0.354 before ECO
     - -
     - +0.065 before ECO
     - 0
     - -
     - -
     - power recovery
   * - P5
     - top
     - routed, no skew on purpose
     - +0.322 before ECO
     - -
     - +0.030 before ECO
     - 0
     - -
     - -
     - power recovery
   * - P6
     - top
     - sign-off, gates of src c, clock slew failed
     - +0.589
     - 0
     - +0.104
     - 0
     - 0
     - 2.4503e+05
     - power recovery
   * - P7
     - top
     - sign-off, clock nets split, grid failed
     - +0.582
     - 0
     - +0.104
     - 0
     - 0
     - 245,352
     - power recovery
   * - P8
     - both
     - routed, release 3.1's layout, flat
     - +0.296
     - 0
     - +0.139
     - 0
     - 0
     - -
     - power recovery
   * - P9
     - lane
     - sign-off, release 3.1
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - power recovery
   * - P9
     - top
     - sign-off, release 3.1
     - +0.582
     - 0
     - +0.104
     - 0
     - 0
     - 245,352
     - power recovery
   * - P9
     - both
     - routed, release 3.1, flat
     - +0.296
     - 0
     - +0.139
     - 0
     - 0
     - -
     - power recovery
   * - M1
     - both
     - sign-off, release 3.1 recorded
     - +0.114 / +0.582
     - 0
     - +0.141 / +0.104
     - 0
     - 0
     - -
     - 512-instruction derivative
   * - M2
     - both
     - routed, flat, output buffer free
     - +0.243
     - 0
     - +0.141
     - 0
     - 0
     - -
     - 512-instruction derivative
   * - M2a
     - top
     - placed, output buffer region
     - +1.030
     - 0
     - -
     - -
     - -
     - -
     - 512-instruction derivative
   * - M2b
     - top
     - global route, region, overflow
     - +0.698
     - 0
     - -
     - 109 edges
     - -
     - -
     - 512-instruction derivative
   * - M3
     - both
     - routed, flat, gate at registers
     - +0.076
     - 0
     - +0.141
     - 0
     - 0
     - -
     - 512-instruction derivative
   * - M4
     - both
     - routed, flat, leaves 0.20 ns
     - +0.209
     - 0
     - +0.132
     - 0
     - 0
     - -
     - 512-instruction derivative
   * - M4b
     - top
     - ECO stage, larger clusters
     - -0.354
     - -
     - +0.072
     - 0
     - -
     - -
     - 512-instruction derivative
   * - M5
     - both
     - sign-off, M4 rebuilt, frozen error
     - +0.205
     - 0
     - +0.119
     - 0
     - 0
     - 247,808
     - 512-instruction derivative
   * - M6
     - top
     - finished, shorts left
     - -0.277
     - -0.636
     - +0.075
     - 0
     - 4,118
     - -
     - 512-instruction derivative
   * - M7
     - lane
     - sign-off, release 4.0
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - 512-instruction derivative
   * - M7
     - top
     - sign-off OPEN, release 4.0
     - +0.121
     - 0
     - +0.094
     - 0
     - 0
     - 254,334
     - 512-instruction derivative
   * - M7
     - both
     - routed, release 4.0, flat
     - +0.131
     - 0
     - +0.130
     - 0
     - 0
     - -
     - 512-instruction derivative
   * - M9
     - top
     - ECO stage, piece after placement
     - +0.405
     - -
     - +0.037
     - 0
     - -
     - -
     - 512-instruction derivative
   * - M8
     - lane
     - sign-off, release commit
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - 512-instruction derivative
   * - M8
     - top
     - sign-off OPEN, release commit
     - +0.121
     - 0
     - +0.094
     - 0
     - 0
     - 254,334
     - 512-instruction derivative
   * - M10
     - lane
     - sign-off, release 3.1 on a273eaf
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - 512-instruction derivative
   * - M10
     - top
     - sign-off, release 3.1 on a273eaf
     - +0.582
     - 0
     - +0.104
     - 0
     - 0
     - 245,352
     - 512-instruction derivative
   * - Q1
     - lane
     - sign-off, release 4.0 under the new lock
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - derivative signed off
   * - Q1
     - top
     - sign-off OPEN (power goals), release 4.0
     - +0.121
     - 0
     - +0.094
     - 0
     - 0
     - 254,334
     - derivative signed off
   * - B0
     - both
     - routed, im512b with im512's settings
     - +0.131
     - 0
     - +0.130
     - 0
     - 0
     - -
     - derivative signed off
   * - T1
     - both
     - routed, subtree delays, flat
     - +0.227
     - 0
     - +0.121
     - 0
     - -
     - -
     - derivative signed off
   * - T1b
     - both
     - routed, T1 and gated net buffer, flat
     - +0.231
     - 0
     - +0.121
     - 0
     - -
     - -
     - derivative signed off
   * - T1h
     - both
     - routed, T1b with tool-drawn piece, flat
     - +0.270
     - 0
     - +0.136
     - 0
     - -
     - -
     - derivative signed off
   * - T2
     - both
     - routed, gates at registers, flat
     - -0.423
     - -7.402
     - +0.141
     - 0
     - -
     - -
     - derivative signed off
   * - T3
     - both
     - routed, T2 and subtree delays, flat
     - -0.233
     - -3.654
     - +0.141
     - 0
     - -
     - -
     - derivative signed off
   * - T4
     - both
     - routed, T1b and output buffer gates, flat
     - +0.024
     - 0
     - +0.141
     - 0
     - -
     - -
     - derivative signed off
   * - T4h
     - both
     - routed, T4 with tool-drawn piece, flat
     - +0.147
     - 0
     - +0.137
     - 0
     - -
     - -
     - derivative signed off
   * - T5
     - both
     - routed, T1b and lane reset feed, flat
     - -0.094
     - -0.094
     - +0.141
     - 0
     - -
     - -
     - derivative signed off
   * - T6
     - top
     - ECO stage, clkbuf_4 and clkbuf_8 tree
     - -0.715
     - -
     - +0.001
     - 0
     - -
     - -
     - derivative signed off
   * - T7
     - both
     - routed, T1b and clusters 80/200, flat
     - +0.079
     - 0
     - +0.132
     - 0
     - -
     - -
     - derivative signed off
   * - T7h
     - top
     - global route, T7 with tool-drawn piece
     - -
     - -
     - -
     - 51
     - -
     - -
     - derivative signed off
   * - T9
     - both
     - routed, clusters 100/240, flat
     - -1.287
     - -1.751
     - +0.140
     - 0
     - -
     - -
     - derivative signed off
   * - H2
     - both
     - routed, every end repaired, flat
     - +0.202
     - -
     - +0.106
     - 0
     - -
     - -
     - derivative signed off
   * - H3
     - both
     - routed, every end at 0.1 ns, flat
     - -1.484
     - -
     - +0.108
     - 0
     - -
     - -
     - derivative signed off
   * - Q2
     - lane
     - sign-off, --record, 37e58d7
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - derivative signed off
   * - Q2
     - top
     - sign-off PASS, --record, 37e58d7
     - +0.222
     - 0
     - +0.094
     - 0
     - 0
     - 247,858
     - derivative signed off
   * - Q3
     - lane
     - sign-off and release run, release commit
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - derivative signed off
   * - Q3
     - top
     - sign-off and release run, release commit
     - +0.222
     - 0
     - +0.094
     - 0
     - 0
     - 247,858
     - derivative signed off
   * - W0
     - lane
     - sign-off timing, release 3.1 at 12.0 ns
     - -0.302
     - -2.691
     - +0.141
     -
     -
     - 52,909
     - -40 to 100 °C grade
   * - W0
     - top
     - flat, release 3.1 at 12.0 ns
     - -0.392
     - -18.655
     - +0.104
     -
     -
     -
     - -40 to 100 °C grade
   * - W1
     - lane
     - routing, default effort
     -
     -
     -
     - 1 edge
     -
     -
     - -40 to 100 °C grade
   * - W2
     - lane
     - finish, 1,114 sites, 48.31%
     - +0.354
     - 0
     - +0.154
     - 0
     -
     - 53,289
     - -40 to 100 °C grade
   * - W3
     - lane
     - finish, 1,116 sites, 48.07%
     - +0.194
     - 0
     - +0.133
     - 0
     -
     - 53,123
     - -40 to 100 °C grade
   * - W3
     - top
     - flat, finish
     - +0.208
     - 0
     - +0.140
     - 0
     -
     -
     - -40 to 100 °C grade
   * - W4
     - top
     - sign-off FAIL (clock power), --record
     - +0.205
     - 0
     - +0.133
     - 0
     - 0
     - 257,112
     - -40 to 100 °C grade
   * - W5
     - top
     - flat, ECO delay cells at roots
     - +0.241
     - 0
     - +0.133
     - 0
     -
     -
     - -40 to 100 °C grade
   * - W6
     - lane
     - sign-off PASS, --record
     - +0.273
     - 0
     - +0.137
     - 0
     - 0
     - 51,277
     - -40 to 100 °C grade
   * - W6
     - top
     - sign-off PASS, --record
     - +0.237
     - 0
     - +0.133
     - 0
     - 0
     - 254,684
     - -40 to 100 °C grade
   * - W7
     - lane
     - sign-off and release run, release commit
     - +0.273
     - 0
     - +0.137
     - 0
     - 0
     - 51,277
     - -40 to 100 °C grade
   * - W7
     - top
     - sign-off and release run, release commit
     - +0.237
     - 0
     - +0.133
     - 0
     - 0
     - 254,684
     - -40 to 100 °C grade
   * - W8
     - lane
     - sign-off PASS from main, release 3.1
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - -40 to 100 °C grade
   * - W8
     - top
     - sign-off PASS from main, release 3.1
     - +0.582
     - 0
     - +0.104
     - 0
     - 0
     - 245,352
     - -40 to 100 °C grade
   * - W9
     - lane
     - sign-off PASS from main, release 4.1
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - -40 to 100 °C grade
   * - W9
     - top
     - sign-off PASS from main, release 4.1
     - +0.222
     - 0
     - +0.094
     - 0
     - 0
     - 247,858
     - -40 to 100 °C grade
   * - K3
     - lane
     - sign-off PASS, release 3.1
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - memory collision stop
   * - K3
     - top
     - sign-off FAIL (macros: model read alone)
     - +0.582
     - 0
     - +0.104
     - 0
     - 0
     - 245,352
     - memory collision stop
   * - K4
     - lane
     - sign-off FAIL (gate-level runs from all ones)
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - memory collision stop
   * - K4
     - top
     - sign-off FAIL (levels, on the lane)
     - +0.582
     - 0
     - +0.104
     - 0
     - 0
     - 245,352
     - memory collision stop
   * - K5
     - lane
     - sign-off PASS, release 3.1
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - memory collision stop
   * - K5
     - top
     - sign-off PASS, release 3.1
     - +0.582
     - 0
     - +0.104
     - 0
     - 0
     - 245,352
     - memory collision stop
   * - K6
     - lane
     - sign-off PASS, release 5.0
     - +0.273
     - 0
     - +0.137
     - 0
     - 0
     - 51,277
     - memory collision stop
   * - K6
     - top
     - sign-off PASS, release 5.0
     - +0.237
     - 0
     - +0.133
     - 0
     - 0
     - 254,684
     - memory collision stop
   * - K7
     - lane
     - sign-off PASS, release 4.1
     - +0.114
     - 0
     - +0.141
     - 0
     - 0
     - 51,063
     - memory collision stop
   * - K7
     - top
     - sign-off PASS, release 4.1
     - +0.222
     - 0
     - +0.094
     - 0
     - 0
     - 247,858
     - memory collision stop
