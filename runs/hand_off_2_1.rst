.. ==============================================================================
.. hand_off_2_1.rst: excerpts of the hand-off of release 2.1, run E3
.. ==============================================================================

============================
Hand-off of release 2.1 (E3)
============================

``make signoff`` in run E3 (commit add8566) wrote the views of the changed
top and copied release 2.0's lane views beside them into ``build/cr1/views/``
with ``make cr1-views``, and wrote the mask list with ``make cr1-masks``. The
views themselves are build products and are not committed. The changed
top's final DEF and routed netlist were byte for byte those of run E2.

1 Views
=======

The files are listed below, made as the integration notes' section 2.1
describes, the lane's being those of release 2.0.

========================================  ==================  =====================
File                                      Size (bytes)        Level
========================================  ==================  =====================
``vsu/vsu.gds``                           90,137,802          changed top
``vsu/vsu.lef``                           187,419             changed top
``vsu/vsu.v``                             3,418,881           changed top
``vsu/vsu_power.v``                       5,078,429           changed top
``vsu/vsu_CORNER.lib``, 3 corners         955,465 to          changed top
                                          1,116,530
``vsu/vsu_CORNER.spef``, 3 corners        50,746,978 to       changed top
                                          52,999,230
``vsu/vsu_MODE.sdc``, 2 modes             173,944 and         changed top
                                          174,369
``vsu_lane/...``, the same 12 files       as release 2.0      lane of release 2.0
========================================  ==================  =====================

2 Masks
=======

The summary of the mask list (``make cr1-masks``) and its differing rows are
given below. The full list of E2's build is committed with the run records,
and E3's was the same.

::

    67/20   li1       NET,SPNET,VIA             interconnect  yes
    67/44   mcon      LEFOBS,VIA,LEFPIN,PIN     interconnect  yes
    68/20   met1      LEFPIN,NET,SPNET,PIN,VIA  interconnect  yes
    68/44   via       VIA,LEFPIN,PIN            interconnect  yes
    69/20   met2      LEFPIN,NET,SPNET,PIN,VIA  interconnect  yes
    69/44   via2      VIA,LEFPIN,PIN            interconnect  yes
    70/20   met3      LEFPIN,NET,SPNET,PIN,VIA  interconnect  yes
    summary: 7 layers differ (li1 67/20, mcon 67/44, met1 68/20, via 68/44, met2 69/20, via2 69/44, met3 70/20), pass

3 Timing
========

The project's flat timing of the changed top with the four lanes' netlists
is listed below, in ns, with the worst paths from ``ahb_hprot[1]``.

::

    corner        mode   setup WNS  hold WNS  hclk port hold  ahb_hprot[1] setup  ahb_hprot[1] hold
    ss_100C_1v60  func       0.406     0.297           0.638               2.194              1.727
    ss_100C_1v60  shift      4.580     0.297           0.638              33.194              1.727
    ff_n40C_1v95  func       3.871     0.082           0.144               6.533              0.481
    ff_n40C_1v95  shift      9.404     0.082           0.144              37.533              0.481

The ``ahb_hprot[1]`` paths end at ``u_ahb_slave.hrdata_q[24]`` for setup and
``u_ahb_slave.state[1]`` for hold.

4 Clock tree
============

The own clock tree check of ``clk`` across the changed top and the lanes in
``func`` is listed below, in ns (``shift`` gives the same).

::

    corner        insertion  earliest  skew
    ss_100C_1v60      4.961     4.367  0.593
    tt_025C_1v80      2.728     2.417  0.312
    ff_n40C_1v95      1.779     1.587  0.192
