.. ==============================================================================
.. hand_off_4_0.rst: excerpts of the hand-off of release 4.0, run M7
.. ==============================================================================

=============================
Hand-off of release 4.0 (M7)
=============================

``make signoff`` with ``VARIANT=im512`` wrote the views of both levels of run
M7 into ``build/im512/views/`` with their reports, one session a corner for
each timing view. The views themselves are build products
and are not committed. The excerpts below are from the summary that the
hand-off check writes (``build/im512/views/reports/summary.rpt``), which
passed with 24 views and 26 reports.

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
    vsu       vsu.gds                                80962554
    vsu       vsu.lef                                  182273
    vsu       vsu.v                                   3543393
    vsu       vsu_power.v                             5281433
    vsu       vsu_ss_100C_1v60.lib                     952831
    vsu       vsu_ss_100C_1v60.spef                  55287536
    vsu       vsu_tt_025C_1v80.lib                    1104263
    vsu       vsu_tt_025C_1v80.spef                  53897909
    vsu       vsu_ff_n40C_1v95.lib                    1107095
    vsu       vsu_ff_n40C_1v95.spef                  52750044
    vsu       vsu_func.sdc                             177617
    vsu       vsu_shift.sdc                            178049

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
    vsu       ss_100C_1v60  func        0.121      0.000      0      0.357      0.000      0
    vsu       ss_100C_1v60  shift       4.370      0.000      0      0.357      0.000      0
    vsu       tt_025C_1v80  func        2.434      0.000      0      0.180      0.000      0
    vsu       tt_025C_1v80  shift       7.403      0.000      0      0.180      0.000      0
    vsu       ff_n40C_1v95  func        3.286      0.000      0      0.094      0.000      0
    vsu       ff_n40C_1v95  shift       8.665      0.000      0      0.094      0.000      0
    flat      ss_100C_1v60  func        0.131      0.000      0      0.353      0.000      0
    flat      ss_100C_1v60  shift       4.297      0.000      0      0.353      0.000      0
    flat      tt_025C_1v80  func        2.434      0.000      0      0.179      0.000      0
    flat      tt_025C_1v80  shift       7.345      0.000      0      0.179      0.000      0
    flat      ff_n40C_1v95  func        3.286      0.000      0      0.094      0.000      0
    flat      ff_n40C_1v95  shift       8.626      0.000      0      0.094      0.000      0

3 Clock trees
=============

Arrivals, skew and the worst tree slew in ns at every register and macro
clock pin, over the top and its four lanes.

::

    corner        mode   clock  sinks  buffers  gates      min      max     skew     slew
    ss_100C_1v60  func   clk     5661     1104     78    4.390    4.994    0.604    0.716
    ss_100C_1v60  func   hclk     104       17      0    1.115    1.270    0.155    0.267
    ss_100C_1v60  shift  clk     5661     1104     78    4.390    4.994    0.604    0.716
    ss_100C_1v60  shift  hclk     104       17      0    1.115    1.270    0.155    0.267
    tt_025C_1v80  func   clk     5661     1104     78    2.377    2.723    0.346    0.445
    tt_025C_1v80  func   hclk     104       17      0    0.623    0.710    0.087    0.162
    tt_025C_1v80  shift  clk     5661     1104     78    2.377    2.723    0.346    0.445
    tt_025C_1v80  shift  hclk     104       17      0    0.623    0.710    0.087    0.162
    ff_n40C_1v95  func   clk     5661     1104     78    1.547    1.772    0.226    0.330
    ff_n40C_1v95  func   hclk     104       17      0    0.418    0.479    0.061    0.118
    ff_n40C_1v95  shift  clk     5661     1104     78    1.547    1.772    0.226    0.330
    ff_n40C_1v95  shift  hclk     104       17      0    0.418    0.479    0.061    0.118

4 Static drop
=============

The drop of each level at tt, the top fed only at its strap ends, with the
six 2 kbyte memories at their stated 6.0 mW. The power is the timer's at its
default activity, so it is not the workload's figure.

::

    level       power (mW) net   worst (mV)  worst (%)  average (mV)  average (%)  limit (%)
    vsu_lane        17.466 VDD        0.481      0.027         0.070        0.004        1.0
    vsu_lane        17.466 VSS        0.557      0.031         0.073        0.004        1.0
    vsu            132.706 VDD       25.800      1.433         3.920        0.218        2.0
    vsu            132.706 VSS       23.000      1.278         3.570        0.198        2.0