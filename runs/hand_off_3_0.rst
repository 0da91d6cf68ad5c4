.. ==============================================================================
.. hand_off_3_0.rst: excerpts of the hand-off of release 3.0, trial B7
.. ==============================================================================

=============================
Hand-off of release 3.0 (B7)
=============================

``make gds views`` with ``VARIANT=bin91`` wrote the views of both levels of
trial B7 into ``build/bin91/views/`` with their reports, one session a corner
for each timing view. The views themselves are build products and are not
committed. The excerpts below are from the summary that the hand-off check
writes (``build/bin91/views/reports/summary.rpt``), which passed with 24
views and 26 reports.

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
    vsu_lane  vsu_lane_ss_100C_1v60.spef              6989295
    vsu_lane  vsu_lane_tt_025C_1v80.lib               1403032
    vsu_lane  vsu_lane_tt_025C_1v80.spef              6936794
    vsu_lane  vsu_lane_ff_n40C_1v95.lib               1403316
    vsu_lane  vsu_lane_ff_n40C_1v95.spef              6899338
    vsu_lane  vsu_lane_func.sdc                        189713
    vsu_lane  vsu_lane_shift.sdc                       190184
    vsu       vsu.gds                                90059810
    vsu       vsu.lef                                  188248
    vsu       vsu.v                                   3463261
    vsu       vsu_power.v                             5137193
    vsu       vsu_ss_100C_1v60.lib                     960318
    vsu       vsu_ss_100C_1v60.spef                  52669808
    vsu       vsu_tt_025C_1v80.lib                    1115783
    vsu       vsu_tt_025C_1v80.spef                  51456582
    vsu       vsu_ff_n40C_1v95.lib                    1122181
    vsu       vsu_ff_n40C_1v95.spef                  50457587
    vsu       vsu_func.sdc                             174894
    vsu       vsu_shift.sdc                            175321
    Timing
    ======
    scope     corner        mode    setup WNS  setup TNS  count   hold WNS   hold TNS  count
    vsu_lane  ss_100C_1v60  func        0.103      0.000      0      0.528      0.000      0
    vsu_lane  ss_100C_1v60  shift      24.603      0.000      0      0.528      0.000      0
    vsu_lane  tt_025C_1v80  func        0.820      0.000      0      0.268      0.000      0
    vsu_lane  tt_025C_1v80  shift      27.154      0.000      0      0.268      0.000      0
    vsu_lane  ff_n40C_1v95  func        1.048      0.000      0      0.141      0.000      0
    vsu_lane  ff_n40C_1v95  shift      28.163      0.000      0      0.141      0.000      0
    vsu       ss_100C_1v60  func        0.278      0.000      0      0.451      0.000      0
    vsu       ss_100C_1v60  shift       2.281      0.000      0      0.451      0.000      0
    vsu       tt_025C_1v80  func        2.952      0.000      0      0.205      0.000      0
    vsu       tt_025C_1v80  shift       6.223      0.000      0      0.205      0.000      0
    vsu       ff_n40C_1v95  func        3.608      0.000      0      0.100      0.000      0
    vsu       ff_n40C_1v95  shift       7.887      0.000      0      0.100      0.000      0
    flat      ss_100C_1v60  func        0.275      0.000      0      0.278      0.000      0
    flat      ss_100C_1v60  shift       2.256      0.000      0      0.278      0.000      0
    flat      tt_025C_1v80  func        2.952      0.000      0      0.191      0.000      0
    flat      tt_025C_1v80  shift       6.191      0.000      0      0.191      0.000      0
    flat      ff_n40C_1v95  func        3.629      0.000      0      0.089      0.000      0
    flat      ff_n40C_1v95  shift       7.857      0.000      0      0.089      0.000      0
    Clock trees
    ===========
    corner        mode   clock  sinks  buffers  gates      min      max     skew     slew
    ss_100C_1v60  func   clk     5650      888     63    4.212    4.656    0.444    0.485
    ss_100C_1v60  func   hclk     104       25      0    1.547    1.878    0.332    0.364
    ss_100C_1v60  shift  clk     5650      888     63    4.212    4.656    0.444    0.485
    ss_100C_1v60  shift  hclk     104       25      0    1.547    1.878    0.332    0.364
    tt_025C_1v80  func   clk     5650      888     63    2.308    2.586    0.278    0.299
    tt_025C_1v80  func   hclk     104       25      0    0.861    1.036    0.175    0.213
    tt_025C_1v80  shift  clk     5650      888     63    2.308    2.586    0.278    0.299
    tt_025C_1v80  shift  hclk     104       25      0    0.861    1.036    0.175    0.213
    ff_n40C_1v95  func   clk     5650      888     63    1.516    1.705    0.189    0.210
    ff_n40C_1v95  func   hclk     104       25      0    0.575    0.686    0.111    0.149
    ff_n40C_1v95  shift  clk     5650      888     63    1.516    1.705    0.189    0.210
    ff_n40C_1v95  shift  hclk     104       25      0    0.575    0.686    0.111    0.149
    Static drop
    ===========
    level       power (mW) net   worst (mV)  worst (%)  average (mV)  average (%)  limit (%)
    vsu_lane        17.466 VDD        0.481      0.027         0.070        0.004        1.0
    vsu_lane        17.466 VSS        0.557      0.031         0.073        0.004        1.0
    vsu            131.535 VDD       25.900      1.439         3.880        0.216        2.0
    vsu            131.535 VSS       23.100      1.283         3.500        0.194        2.0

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
    vsu       ss_100C_1v60  func        0.278      0.000      0      0.451      0.000      0
    vsu       ss_100C_1v60  shift       2.281      0.000      0      0.451      0.000      0
    vsu       tt_025C_1v80  func        2.952      0.000      0      0.205      0.000      0
    vsu       tt_025C_1v80  shift       6.223      0.000      0      0.205      0.000      0
    vsu       ff_n40C_1v95  func        3.608      0.000      0      0.100      0.000      0
    vsu       ff_n40C_1v95  shift       7.887      0.000      0      0.100      0.000      0
    flat      ss_100C_1v60  func        0.275      0.000      0      0.278      0.000      0
    flat      ss_100C_1v60  shift       2.256      0.000      0      0.278      0.000      0
    flat      tt_025C_1v80  func        2.952      0.000      0      0.191      0.000      0
    flat      tt_025C_1v80  shift       6.191      0.000      0      0.191      0.000      0
    flat      ff_n40C_1v95  func        3.629      0.000      0      0.089      0.000      0
    flat      ff_n40C_1v95  shift       7.857      0.000      0      0.089      0.000      0
    Clock trees
    ===========
    corner        mode   clock  sinks  buffers  gates      min      max     skew     slew
    ss_100C_1v60  func   clk     5650      888     63    4.212    4.656    0.444    0.485
    ss_100C_1v60  func   hclk     104       25      0    1.547    1.878    0.332    0.364
    ss_100C_1v60  shift  clk     5650      888     63    4.212    4.656    0.444    0.485
    ss_100C_1v60  shift  hclk     104       25      0    1.547    1.878    0.332    0.364
    tt_025C_1v80  func   clk     5650      888     63    2.308    2.586    0.278    0.299
    tt_025C_1v80  func   hclk     104       25      0    0.861    1.036    0.175    0.213
    tt_025C_1v80  shift  clk     5650      888     63    2.308    2.586    0.278    0.299
    tt_025C_1v80  shift  hclk     104       25      0    0.861    1.036    0.175    0.213
    ff_n40C_1v95  func   clk     5650      888     63    1.516    1.705    0.189    0.210
    ff_n40C_1v95  func   hclk     104       25      0    0.575    0.686    0.111    0.149
    ff_n40C_1v95  shift  clk     5650      888     63    1.516    1.705    0.189    0.210
    ff_n40C_1v95  shift  hclk     104       25      0    0.575    0.686    0.111    0.149
    Static drop
    ===========
    level       power (mW) net   worst (mV)  worst (%)  average (mV)  average (%)  limit (%)
    vsu_lane        17.466 VDD        0.481      0.027         0.070        0.004        1.0
    vsu_lane        17.466 VSS        0.557      0.031         0.073        0.004        1.0
    vsu            131.535 VDD       25.900      1.439         3.880        0.216        2.0
    vsu            131.535 VSS       23.100      1.283         3.500        0.194        2.0

3 Clock trees
=============

Arrivals, skew and the worst tree slew in ns at every register and macro
clock pin.

::

    corner        mode   clock  sinks  buffers  gates      min      max     skew     slew
    ss_100C_1v60  func   clk     5650      888     63    4.212    4.656    0.444    0.485
    ss_100C_1v60  func   hclk     104       25      0    1.547    1.878    0.332    0.364
    ss_100C_1v60  shift  clk     5650      888     63    4.212    4.656    0.444    0.485
    ss_100C_1v60  shift  hclk     104       25      0    1.547    1.878    0.332    0.364
    tt_025C_1v80  func   clk     5650      888     63    2.308    2.586    0.278    0.299
    tt_025C_1v80  func   hclk     104       25      0    0.861    1.036    0.175    0.213
    tt_025C_1v80  shift  clk     5650      888     63    2.308    2.586    0.278    0.299
    tt_025C_1v80  shift  hclk     104       25      0    0.861    1.036    0.175    0.213
    ff_n40C_1v95  func   clk     5650      888     63    1.516    1.705    0.189    0.210
    ff_n40C_1v95  func   hclk     104       25      0    0.575    0.686    0.111    0.149
    ff_n40C_1v95  shift  clk     5650      888     63    1.516    1.705    0.189    0.210
    ff_n40C_1v95  shift  hclk     104       25      0    0.575    0.686    0.111    0.149
    Static drop
    ===========
    level       power (mW) net   worst (mV)  worst (%)  average (mV)  average (%)  limit (%)
    vsu_lane        17.466 VDD        0.481      0.027         0.070        0.004        1.0
    vsu_lane        17.466 VSS        0.557      0.031         0.073        0.004        1.0
    vsu            131.535 VDD       25.900      1.439         3.880        0.216        2.0
    vsu            131.535 VSS       23.100      1.283         3.500        0.194        2.0

4 Static drop
=============

The drop of each level at tt, the top fed only at its strap ends. The power
is the timer's at its default activity, so it is not sign-off's workload
figure.

::

    level       power (mW) net   worst (mV)  worst (%)  average (mV)  average (%)  limit (%)
    vsu_lane        17.466 VDD        0.481      0.027         0.070        0.004        1.0
    vsu_lane        17.466 VSS        0.557      0.031         0.073        0.004        1.0
    vsu            131.535 VDD       25.900      1.439         3.880        0.216        2.0
    vsu            131.535 VSS       23.100      1.283         3.500        0.194        2.0
