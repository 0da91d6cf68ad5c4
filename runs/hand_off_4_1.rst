.. ==============================================================================
.. hand_off_4_1.rst: excerpts of the hand-off of release 4.1, run Q2
.. ==============================================================================

==============================
Hand-off of release 4.1 (Q2)
==============================

``make signoff`` with ``VARIANT=im512b`` wrote the views of both levels of
run Q2 into ``build/im512b/views/`` with their reports, one session a corner
for each timing view. The views themselves are build products and are not
committed. The excerpts below are from the summary that the hand-off check
writes (``build/im512b/views/reports/summary.rpt``), which passed with 24
views and 26 reports. The lane's views equal release 3.1's and 4.0's.

1 Views
=======

The files and their sizes are listed below.

::

    level     view                               size (bytes)
    vsu_lane  vsu_lane.gds                            8327016
    vsu_lane  vsu_lane.lef                             209996
    vsu_lane  vsu_lane.v                               659001
    vsu_lane  vsu_lane_power.v                        1012505
    vsu_lane  vsu_lane_ss_100C_1v60.lib               1190136
    vsu_lane  vsu_lane_ss_100C_1v60.spef              6989297
    vsu_lane  vsu_lane_tt_025C_1v80.lib               1403032
    vsu_lane  vsu_lane_tt_025C_1v80.spef              6936796
    vsu_lane  vsu_lane_ff_n40C_1v95.lib               1403316
    vsu_lane  vsu_lane_ff_n40C_1v95.spef              6899340
    vsu_lane  vsu_lane_func.sdc                        189713
    vsu_lane  vsu_lane_shift.sdc                       190184
    vsu       vsu.gds                                80397750
    vsu       vsu.lef                                  182046
    vsu       vsu.v                                   3489553
    vsu       vsu_power.v                             5178923
    vsu       vsu_ss_100C_1v60.lib                     949861
    vsu       vsu_ss_100C_1v60.spef                  54604720
    vsu       vsu_tt_025C_1v80.lib                    1105205
    vsu       vsu_tt_025C_1v80.spef                  53224122
    vsu       vsu_ff_n40C_1v95.lib                    1107510
    vsu       vsu_ff_n40C_1v95.spef                  52085680
    vsu       vsu_func.sdc                             182936
    vsu       vsu_shift.sdc                            183377

2 Timing
========

Slack in ns by scope, corner and mode, from each level's own views and flat
across the top and its lanes.

::

    scope     corner        mode    setup WNS  setup TNS  count   hold WNS   hold TNS  count
    vsu_lane  ss_100C_1v60  func        0.103      0.000      0      0.528      0.000      0
    vsu_lane  ss_100C_1v60  shift      24.603      0.000      0      0.528      0.000      0
    vsu_lane  tt_025C_1v80  func        0.820      0.000      0      0.268      0.000      0
    vsu_lane  tt_025C_1v80  shift      27.154      0.000      0      0.268      0.000      0
    vsu_lane  ff_n40C_1v95  func        1.048      0.000      0      0.141      0.000      0
    vsu_lane  ff_n40C_1v95  shift      28.163      0.000      0      0.141      0.000      0
    vsu       ss_100C_1v60  func        0.222      0.000      0      0.357      0.000      0
    vsu       ss_100C_1v60  shift       4.549      0.000      0      0.357      0.000      0
    vsu       tt_025C_1v80  func        2.353      0.000      0      0.180      0.000      0
    vsu       tt_025C_1v80  shift       7.511      0.000      0      0.180      0.000      0
    vsu       ff_n40C_1v95  func        3.232      0.000      0      0.094      0.000      0
    vsu       ff_n40C_1v95  shift       8.741      0.000      0      0.094      0.000      0
    flat      ss_100C_1v60  func        0.231      0.000      0      0.353      0.000      0
    flat      ss_100C_1v60  shift       4.421      0.000      0      0.353      0.000      0
    flat      tt_025C_1v80  func        2.353      0.000      0      0.179      0.000      0
    flat      tt_025C_1v80  shift       7.421      0.000      0      0.179      0.000      0
    flat      ff_n40C_1v95  func        3.232      0.000      0      0.094      0.000      0
    flat      ff_n40C_1v95  shift       8.681      0.000      0      0.094      0.000      0

3 Clock trees
=============

Arrivals, skew and the worst tree slew in ns at every register and macro
clock pin, over the top and its four lanes.

::

    corner        mode   clock  sinks  buffers  gates      min      max     skew     slew
    ss_100C_1v60  func   clk     5661      820     78    4.385    4.978    0.593    0.722
    ss_100C_1v60  func   hclk     104       17      0    1.113    1.271    0.157    0.268
    ss_100C_1v60  shift  clk     5661      820     78    4.385    4.978    0.593    0.722
    ss_100C_1v60  shift  hclk     104       17      0    1.113    1.271    0.157    0.268
    tt_025C_1v80  func   clk     5661      820     78    2.369    2.714    0.345    0.450
    tt_025C_1v80  func   hclk     104       17      0    0.622    0.710    0.088    0.163
    tt_025C_1v80  shift  clk     5661      820     78    2.369    2.714    0.345    0.450
    tt_025C_1v80  shift  hclk     104       17      0    0.622    0.710    0.088    0.163
    ff_n40C_1v95  func   clk     5661      820     78    1.550    1.766    0.217    0.334
    ff_n40C_1v95  func   hclk     104       17      0    0.418    0.480    0.062    0.118
    ff_n40C_1v95  shift  clk     5661      820     78    1.550    1.766    0.217    0.334
    ff_n40C_1v95  shift  hclk     104       17      0    0.418    0.480    0.062    0.118

4 Static drop
=============

The drop of each level at tt, the top fed only at its strap ends, with the
six 2 kbyte memories at their stated 6.0 mW. The power is the timer's at its
default activity, so it is not the workload's figure. Sign-off's own drop
step, which feeds the grid over all its top straps, gives a far smaller
figure for the top.

::

    level       power (mW) net   worst (mV)  worst (%)  average (mV)  average (%)  limit (%)
    vsu_lane        17.466 VDD        0.481      0.027         0.070        0.004        1.0
    vsu_lane        17.466 VSS        0.557      0.031         0.073        0.004        1.0
    vsu            131.793 VDD       25.800      1.433         3.850        0.214        2.0
    vsu            131.793 VSS       22.900      1.272         3.510        0.195        2.0
