.. ==============================================================================
.. hand_off_5_0.rst: excerpts of the hand-off of release 5.0, run W6
.. ==============================================================================

==============================
Hand-off of release 5.0 (W6)
==============================

``make signoff`` with ``VARIANT=wide83`` wrote the views of both levels of
run W6 into ``build/wide83/views/`` with their reports, one session a corner
for each timing view, at the five corners of the grade. The views themselves
are build products and are not committed. The excerpts below are from the
summary that the hand-off check writes
(``build/wide83/views/reports/summary.rpt``), which passed with 32 views and
42 reports. The cold and hot SPEF equal the slow and fast ones, as the kit's
extraction rules carry no temperature.

1 Views
=======

The files and their sizes are listed below.

::

    level     view                               size (bytes)
    vsu_lane  vsu_lane.gds                            8075650
    vsu_lane  vsu_lane.lef                             207831
    vsu_lane  vsu_lane.v                               649680
    vsu_lane  vsu_lane_power.v                         998472
    vsu_lane  vsu_lane_ss_100C_1v60.lib               1194369
    vsu_lane  vsu_lane_ss_100C_1v60.spef              6751951
    vsu_lane  vsu_lane_ss_n40C_1v60.lib               1188375
    vsu_lane  vsu_lane_ss_n40C_1v60.spef              6751951
    vsu_lane  vsu_lane_tt_025C_1v80.lib               1404676
    vsu_lane  vsu_lane_tt_025C_1v80.spef              6703843
    vsu_lane  vsu_lane_ff_n40C_1v95.lib               1403876
    vsu_lane  vsu_lane_ff_n40C_1v95.spef              6670601
    vsu_lane  vsu_lane_ff_100C_1v95.lib               1398306
    vsu_lane  vsu_lane_ff_100C_1v95.spef              6670601
    vsu_lane  vsu_lane_func.sdc                        191597
    vsu_lane  vsu_lane_shift.sdc                       192068
    vsu       vsu.gds                                91162498
    vsu       vsu.lef                                  163337
    vsu       vsu.v                                   3580862
    vsu       vsu_power.v                             5339920
    vsu       vsu_ss_100C_1v60.lib                     984514
    vsu       vsu_ss_100C_1v60.spef                  54405907
    vsu       vsu_ss_n40C_1v60.lib                     980720
    vsu       vsu_ss_n40C_1v60.spef                  54405907
    vsu       vsu_tt_025C_1v80.lib                    1141524
    vsu       vsu_tt_025C_1v80.spef                  53155216
    vsu       vsu_ff_n40C_1v95.lib                    1142235
    vsu       vsu_ff_n40C_1v95.spef                  52184235
    vsu       vsu_ff_100C_1v95.lib                    1132485
    vsu       vsu_ff_100C_1v95.spef                  52184235
    vsu       vsu_func.sdc                             177617
    vsu       vsu_shift.sdc                            178049

2 Timing
========

Slack in ns by scope, corner and mode, from each level's own views and flat
across the top and its lanes.

::

    scope     corner        mode    setup WNS  setup TNS  count   hold WNS   hold TNS  count
    vsu_lane  ss_100C_1v60  func        0.809      0.000      0      0.427      0.000      0
    vsu_lane  ss_100C_1v60  shift      24.577      0.000      0      0.427      0.000      0
    vsu_lane  ss_n40C_1v60  func        0.299      0.000      0      0.215      0.000      0
    vsu_lane  ss_n40C_1v60  shift      23.799      0.000      0      0.215      0.000      0
    vsu_lane  tt_025C_1v80  func        1.473      0.000      0      0.237      0.000      0
    vsu_lane  tt_025C_1v80  shift      27.140      0.000      0      0.237      0.000      0
    vsu_lane  ff_n40C_1v95  func        1.723      0.000      0      0.132      0.000      0
    vsu_lane  ff_n40C_1v95  shift      28.157      0.000      0      0.132      0.000      0
    vsu_lane  ff_100C_1v95  func        1.719      0.000      0      0.143      0.000      0
    vsu_lane  ff_100C_1v95  shift      28.154      0.000      0      0.143      0.000      0
    vsu       ss_100C_1v60  func        1.146      0.000      0      0.387      0.000      0
    vsu       ss_100C_1v60  shift       4.824      0.000      0      0.387      0.000      0
    vsu       ss_n40C_1v60  func        0.237      0.000      0      0.416      0.000      0
    vsu       ss_n40C_1v60  shift       3.539      0.000      0      0.416      0.000      0
    vsu       tt_025C_1v80  func        3.269      0.000      0      0.231      0.000      0
    vsu       tt_025C_1v80  shift       8.176      0.000      0      0.231      0.000      0
    vsu       ff_n40C_1v95  func        4.039      0.000      0      0.130      0.000      0
    vsu       ff_n40C_1v95  shift       9.533      0.000      0      0.130      0.000      0
    vsu       ff_100C_1v95  func        4.010      0.000      0      0.138      0.000      0
    vsu       ff_100C_1v95  shift       9.520      0.000      0      0.138      0.000      0
    flat      ss_100C_1v60  func        1.147      0.000      0      0.404      0.000      0
    flat      ss_100C_1v60  shift       4.863      0.000      0      0.404      0.000      0
    flat      ss_n40C_1v60  func        0.241      0.000      0      0.439      0.000      0
    flat      ss_n40C_1v60  shift       3.608      0.000      0      0.439      0.000      0
    flat      tt_025C_1v80  func        3.269      0.000      0      0.237      0.000      0
    flat      tt_025C_1v80  shift       8.170      0.000      0      0.237      0.000      0
    flat      ff_n40C_1v95  func        4.039      0.000      0      0.133      0.000      0
    flat      ff_n40C_1v95  shift       9.520      0.000      0      0.133      0.000      0
    flat      ff_100C_1v95  func        4.010      0.000      0      0.142      0.000      0
    flat      ff_100C_1v95  shift       9.507      0.000      0      0.142      0.000      0

3 Clock trees
=============

Arrivals, skew and the worst tree slew in ns at every register and macro
clock pin, over the top and its four lanes.

::

    corner        mode   clock  sinks  buffers  gates      min      max     skew     slew
    ss_100C_1v60  func   clk     5650      782     78    4.012    4.515    0.502    0.530
    ss_100C_1v60  func   hclk     104       15      0    1.508    1.623    0.116    0.292
    ss_100C_1v60  shift  clk     5650      782     78    4.012    4.515    0.502    0.530
    ss_100C_1v60  shift  hclk     104       15      0    1.508    1.623    0.116    0.292
    ss_n40C_1v60  func   clk     5650      782     78    4.748    5.289    0.541    0.715
    ss_n40C_1v60  func   hclk     104       15      0    1.729    1.890    0.162    0.390
    ss_n40C_1v60  shift  clk     5650      782     78    4.748    5.289    0.541    0.715
    ss_n40C_1v60  shift  hclk     104       15      0    1.729    1.890    0.162    0.390
    tt_025C_1v80  func   clk     5650      782     78    2.209    2.471    0.262    0.306
    tt_025C_1v80  func   hclk     104       15      0    0.846    0.898    0.052    0.173
    tt_025C_1v80  shift  clk     5650      782     78    2.209    2.471    0.262    0.306
    tt_025C_1v80  shift  hclk     104       15      0    0.846    0.898    0.052    0.173
    ff_n40C_1v95  func   clk     5650      782     78    1.452    1.625    0.173    0.214
    ff_n40C_1v95  func   hclk     104       15      0    0.567    0.597    0.031    0.121
    ff_n40C_1v95  shift  clk     5650      782     78    1.452    1.625    0.173    0.214
    ff_n40C_1v95  shift  hclk     104       15      0    0.567    0.597    0.031    0.121
    ff_100C_1v95  func   clk     5650      782     78    1.464    1.652    0.187    0.203
    ff_100C_1v95  func   hclk     104       15      0    0.577    0.605    0.028    0.116
    ff_100C_1v95  shift  clk     5650      782     78    1.464    1.652    0.187    0.203
    ff_100C_1v95  shift  hclk     104       15      0    0.577    0.605    0.028    0.116

4 Static drop
=============

The drop of each level at tt, the top fed only at its strap ends, with the
memories at their stated power. The power is the timer's at its default
activity, so it is not the workload's figure. Sign-off's own drop step,
which feeds the grid over all its top straps, gives 0.061% for the top and
0.007% for the lane.

::

    level       power (mW) net   worst (mV)  worst (%)  average (mV)  average (%)  limit (%)
    vsu_lane        14.700 VDD        0.386      0.021         0.058        0.003        1.0
    vsu_lane        14.700 VSS        0.357      0.020         0.062        0.003        1.0
    vsu            111.578 VDD       21.800      1.211         3.060        0.170        2.0
    vsu            111.578 VSS       19.400      1.078         2.790        0.155        2.0
