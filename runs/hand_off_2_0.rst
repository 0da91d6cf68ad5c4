.. ==============================================================================
.. hand_off_2_0.rst: excerpts of the hand-off reports of run RS6
.. ==============================================================================

===========================
Hand-off reports of run RS6
===========================

``make signoff`` in run RS6 (commit 01ee7e9, the compact layout of release
2.0) wrote 24 views and 26 reports into ``build/compact/views/`` with ``make
views``, and its check passed. The excerpts below are taken from the summary
of those reports. The reports themselves are build products and are not
committed.

1 Timing
========

The slack summary of every scope, corner and mode is listed below, in ns.
Each level is timed from its own hand-off views, the top with the lane's
Liberty views, and the flat scope links the top with the four lanes'
netlists and parasitics under the project's own constraints.

::

    scope     corner        mode    setup WNS  setup TNS  count   hold WNS   hold TNS  count
    vsu_lane  ss_100C_1v60  func        0.680      0.000      0      0.426      0.000      0
    vsu_lane  tt_025C_1v80  func        1.567      0.000      0      0.225      0.000      0
    vsu_lane  ff_n40C_1v95  func        1.782      0.000      0      0.126      0.000      0
    vsu       ss_100C_1v60  func        0.402      0.000      0      0.301      0.000      0
    vsu       tt_025C_1v80  func        3.032      0.000      0      0.141      0.000      0
    vsu       ff_n40C_1v95  func        3.871      0.000      0      0.080      0.000      0
    flat      ss_100C_1v60  func        0.407      0.000      0      0.297      0.000      0
    flat      ss_100C_1v60  shift       4.580      0.000      0      0.297      0.000      0
    flat      tt_025C_1v80  func        3.032      0.000      0      0.141      0.000      0
    flat      ff_n40C_1v95  func        3.871      0.000      0      0.082      0.000      0
    flat      ff_n40C_1v95  shift       9.404      0.000      0      0.082      0.000      0

2 Clock trees
=============

The clock trees of the flat scope in ``func`` are listed below (``shift`` gives
the same figures). Times are in ns.

::

    corner        mode   clock  sinks  buffers  gates      min      max     skew     slew
    ss_100C_1v60  func   clk     5650      911     63    4.365    4.958    0.593    0.497
    ss_100C_1v60  func   hclk     104       20      0    1.116    1.302    0.186    0.265
    tt_025C_1v80  func   clk     5650      911     63    2.415    2.726    0.312    0.302
    ff_n40C_1v95  func   clk     5650      911     63    1.586    1.778    0.192    0.215

3 Static drop
=============

The drop reports feed the top at the ends of its met5 straps only and take the
cells' power at the timer's default activity, which is why the top's power is
higher here than in sign-off's workload.

::

    level       power (mW) net   worst (mV)  worst (%)  average (mV)  average (%)  limit (%)
    vsu_lane        15.984 VDD        0.375      0.021         0.065        0.004        1.0
    vsu_lane        15.984 VSS        0.401      0.022         0.067        0.004        1.0
    vsu            117.079 VDD       20.100      1.117         3.820        0.212        2.0
    vsu            117.079 VSS       20.900      1.161         2.820        0.157        2.0
