.. ==============================================================================
.. hand_off.rst: excerpts of the hand-off reports of run RS2
.. ==============================================================================

===========================
Hand-off reports of run RS2
===========================

``make views`` in run RS2 (commit e624e96, layout R9) wrote 24 views and 26
reports into ``build/views/``, and its check passed. The excerpts below are
taken from those reports. The reports themselves are build products and are
not committed.

1 Timing
========

The slack summary of every scope, corner and mode is listed below, in ns.
Each level is timed from its own hand-off views, the top with the lane's
Liberty views, and the flat scope links the top with the four lanes'
netlists and parasitics under the project's own constraints.

::

    scope     corner        mode    setup WNS  setup TNS  count   hold WNS   hold TNS  count
    vsu_lane  ss_100C_1v60  func        0.589      0.000      0      0.415      0.000      0
    vsu_lane  ss_100C_1v60  shift      24.503      0.000      0      0.415      0.000      0
    vsu_lane  tt_025C_1v80  func        1.470      0.000      0      0.177      0.000      0
    vsu_lane  tt_025C_1v80  shift      27.155      0.000      0      0.177      0.000      0
    vsu_lane  ff_n40C_1v95  func        1.729      0.000      0      0.084      0.000      0
    vsu_lane  ff_n40C_1v95  shift      28.187      0.000      0      0.084      0.000      0
    vsu       ss_100C_1v60  func        0.252      0.000      0      0.274      0.000      0
    vsu       ss_100C_1v60  shift       4.971      0.000      0      0.274      0.000      0
    vsu       tt_025C_1v80  func        3.151      0.000      0      0.161      0.000      0
    vsu       tt_025C_1v80  shift       8.292      0.000      0      0.161      0.000      0
    vsu       ff_n40C_1v95  func        3.934      0.000      0      0.067      0.000      0
    vsu       ff_n40C_1v95  shift       9.619      0.000      0      0.067      0.000      0
    flat      ss_100C_1v60  func        0.256      0.000      0      0.285      0.000      0
    flat      ss_100C_1v60  shift       4.990      0.000      0      0.285      0.000      0
    flat      tt_025C_1v80  func        3.151      0.000      0      0.163      0.000      0
    flat      tt_025C_1v80  shift       8.293      0.000      0      0.163      0.000      0
    flat      ff_n40C_1v95  func        3.934      0.000      0      0.067      0.000      0
    flat      ff_n40C_1v95  shift       9.621      0.000      0      0.067      0.000      0

2 Clock trees
=============

The summary of the flat clock report at ss in ``func`` is listed below. Each
report also lists every pin of the tree with its early and late insertion,
slew and the skew of the sinks below it.

::

    clock  flops macros  buffers  gates  other   min (ns)   max (ns) skew (ns)  slew (ns)
    clk     5638     12      888     63     11      4.536      5.161     0.625      0.503
    hclk     104      0       26      0      0      2.015      2.083     0.067      0.390
    
    clk   earliest sink 4.536 ns at u_lane0/a4[2]$_DFF_P_/CLK
    clk   latest sink   5.161 ns at u_rf3.u_macro/clk0
    clk   worst slew    0.503 ns at clkbuf_leaf_13__00648_/A
    hclk  earliest sink 2.015 ns at u_ahb_slave.payload_wdata[27]$_DFFE_PP_/CLK

::

    clock  flops macros  buffers  gates  other   min (ns)   max (ns) skew (ns)  slew (ns)
    clk     5638     12      888     63     11      1.603      1.817     0.214      0.223
    
    clk   earliest sink 1.603 ns at u_reset_sync.stage1$_DFF_P_/CLK
    clk   latest sink   1.817 ns at u_rf3.u_macro/clk0
    clk   worst slew    0.223 ns at clkbuf_leaf_13__00648_/A

No clock-path slew limit is set in the constraints. Sign-off's clock check
holds the clock pins of the registers to 150 ps at the typical corner, and
read 106.1 ps at the top and 133.3 ps in the lane in run RS2.

3 Static drop
=============

The drop of each level at the typical corner is listed below. The memories
draw their stated 6 mW and 3 mW, cells the timer's default activity (a
higher power than the workload's), the top is fed only at the west and east
ends of its met5 straps and the lane along its met4 strap pins.

::

    level     net   worst (mV)  worst (%)  average (mV)  average (%)  limit (%)
    vsu       VDD       27.900      1.550         3.020        0.168        2.0
    vsu       VSS       21.600      1.200         3.260        0.181        2.0
    vsu_lane  VDD        0.538      0.030         0.065        0.004        1.0
    vsu_lane  VSS        0.603      0.034         0.067        0.004        1.0
