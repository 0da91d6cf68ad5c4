.. ==============================================================================
.. hand_off_3_1.rst: excerpts of the hand-off of release 3.1, trial P8
.. ==============================================================================

=============================
Hand-off of release 3.1 (P8)
=============================

``make gds views`` with ``VARIANT=lp91`` wrote the views of both levels of
trial P8 into ``build/lp91/views/`` with their reports, one session a corner
for each timing view. The views themselves are build products and are not
committed. The excerpts below are from the summary that the hand-off check
writes (``build/lp91/views/reports/summary.rpt``), which passed with 24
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
    vsu_lane  vsu_lane_ss_100C_1v60.spef              6989297
    vsu_lane  vsu_lane_tt_025C_1v80.lib               1403032
    vsu_lane  vsu_lane_tt_025C_1v80.spef              6936796
    vsu_lane  vsu_lane_ff_n40C_1v95.lib               1403316
    vsu_lane  vsu_lane_ff_n40C_1v95.spef              6899340
    vsu_lane  vsu_lane_func.sdc                        189713
    vsu_lane  vsu_lane_shift.sdc                       190184
    vsu       vsu.gds                                88790122
    vsu       vsu.lef                                  187283
    vsu       vsu.v                                   3414637
    vsu       vsu_power.v                             5062033
    vsu       vsu_ss_100C_1v60.lib                     971939
    vsu       vsu_ss_100C_1v60.spef                  51409928
    vsu       vsu_tt_025C_1v80.lib                    1118307
    vsu       vsu_tt_025C_1v80.spef                  50263719
    vsu       vsu_ff_n40C_1v95.lib                    1124327
    vsu       vsu_ff_n40C_1v95.spef                  49314771
    vsu       vsu_func.sdc                             173121
    vsu       vsu_shift.sdc                            173545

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
    vsu       ss_100C_1v60  func        0.496      0.000      0      0.387      0.000      0
    vsu       ss_100C_1v60  shift       4.275      0.000      0      0.387      0.000      0
    vsu       tt_025C_1v80  func        2.869      0.000      0      0.227      0.000      0
    vsu       tt_025C_1v80  shift       7.414      0.000      0      0.227      0.000      0
    vsu       ff_n40C_1v95  func        3.553      0.000      0      0.117      0.000      0
    vsu       ff_n40C_1v95  shift       8.684      0.000      0      0.117      0.000      0
    flat      ss_100C_1v60  func        0.296      0.000      0      0.296      0.000      0
    flat      ss_100C_1v60  shift       4.382      0.000      0      0.296      0.000      0
    flat      tt_025C_1v80  func        2.820      0.000      0      0.215      0.000      0
    flat      tt_025C_1v80  shift       7.460      0.000      0      0.215      0.000      0
    flat      ff_n40C_1v95  func        3.524      0.000      0      0.104      0.000      0
    flat      ff_n40C_1v95  shift       8.714      0.000      0      0.104      0.000      0

3 Clock trees
=============

Arrivals, skew and the worst tree slew in ns at every register and macro
clock pin, over the top and its four lanes. The gates count the 12 memory
port gates and the four gates of src c with those of release 3.0.

::

    corner        mode   clock  sinks  buffers  gates      min      max     skew     slew
    ss_100C_1v60  func   clk     5650      920     78    4.272    4.774    0.502    0.504
    ss_100C_1v60  func   hclk     104       17      0    1.202    1.355    0.153    0.279
    ss_100C_1v60  shift  clk     5650      920     78    4.272    4.774    0.502    0.504
    ss_100C_1v60  shift  hclk     104       17      0    1.202    1.355    0.153    0.279
    tt_025C_1v80  func   clk     5650      920     78    2.345    2.633    0.289    0.318
    tt_025C_1v80  func   hclk     104       17      0    0.660    0.746    0.086    0.165
    tt_025C_1v80  shift  clk     5650      920     78    2.345    2.633    0.289    0.318
    tt_025C_1v80  shift  hclk     104       17      0    0.660    0.746    0.086    0.165
    ff_n40C_1v95  func   clk     5650      920     78    1.545    1.734    0.189    0.234
    ff_n40C_1v95  func   hclk     104       17      0    0.437    0.499    0.062    0.115
    ff_n40C_1v95  shift  clk     5650      920     78    1.545    1.734    0.189    0.234
    ff_n40C_1v95  shift  hclk     104       17      0    0.437    0.499    0.062    0.115

4 Static drop
=============

The drop of each level at tt, the top fed only at its strap ends. The power
is the timer's at its default activity, so it is not sign-off's workload
figure.

::

    level       power (mW) net   worst (mV)  worst (%)  average (mV)  average (%)  limit (%)
    vsu_lane        17.466 VDD        0.481      0.027         0.070        0.004        1.0
    vsu_lane        17.466 VSS        0.557      0.031         0.073        0.004        1.0
    vsu            127.324 VDD       25.800      1.433         3.520        0.196        2.0
    vsu            127.324 VSS       23.000      1.278         3.200        0.178        2.0
