.. ==============================================================================
.. integration.rst: integration datasheet of the VSU hard block
.. ==============================================================================

===============================
Chongqing-VSU integration notes
===============================

Chongqing-VSU is delivered as one hard block, ``vsu``, in sky130
(sky130_fd_sc_hd and sky130_sram_macros): 2,348.76 x 1,565.84 um in releases
2.0 to 4.1 (sections 11 to 16) and 2,700 x 1,800 um in release 1.0,
which the sections before section 11 describe. Its core runs on ``clk`` at
83.3 MHz, or 90.9 MHz in releases 3.0 to 4.1, and its AHB-Lite port on
``hclk`` at 50 MHz. The block contains six
SRAM macros and four placements of the hardened lane partition ``vsu_lane``,
routes on met1 to met5 and is supplied at the ends of its met5 straps on the
west and east edges. Its ports, registers and results are given in the
Chongqing-VSU interface, and its implementation in the Chongqing-VSU
specification.

Design facts (pins, layers, sequences and budgets) are taken from the
constraints, the layout settings and the routed layouts. Every measured figure
names the layout or run that made it.

1 Layouts and runs
==================

The figures of this document come from the layout and runs listed below.
Layout R9 is the top with its four lanes. Both levels were rebuilt from
placement with spare cells, the lane at its new size of 601.22 x 187.68 um,
and the top's clock skew is balanced in the ECO stage (Closure runs: spare cells,
lane size, skew, sign-off). No later commit changes a file of the layout or
of the views.

==================================  ====================================  ========
Name                                Content                               Commit
==================================  ====================================  ========
layout R9                           final layouts of ``vsu`` and          4695a1d
                                    ``vsu_lane``
own checks                          flat timing, clock tree and           4695a1d
                                    utilization on layout R9
hand-off reports                    timing, clock and drop reports of     4695a1d
                                    the views of layout R9 (section 2.2)
RS1                                 first ``make signoff`` from a clean   48e85f9
                                    checkout, on layout R2
RS4                                 ``make signoff`` from a clean         dee68aa
                                    checkout, which rebuilt layout R9
                                    exactly, and the release runs
==================================  ====================================  ========

The results of these runs are listed below. Slack is in ns, setup at
ss_100C_1v60 and hold at ff_n40C_1v95, and the sign-off figures are those
that the sign-off command recorded.

=================================  ==================================  ==================
Figure                             Value                               Run
=================================  ==================================  ==================
sign-off slack, top                setup +0.435, hold +0.059           RS4
sign-off slack, lane               setup +0.778, hold +0.081           RS4
flat timing, ``func``              setup +0.256, hold +0.067           own checks
flat timing, ``shift``             setup +4.990, hold +0.067           hand-off reports
final timing of the layout, top    setup +0.250, hold +0.067           layout R9
final timing of the layout, lane   setup +0.586, hold +0.088           layout R9
standard-cell area, top            242,018 um2 (lanes, memories, taps  RS4
                                   and fillers not included)
standard-cell area, lane           52,487 um2, 48.35% of the core,     own checks
                                   within 0.36 point of 48%
sign-off cell area, lane           50,631 um2 (taps not included)      RS4
power                              77.18 mW top (estimate), 1.858 mW   RS4
                                   lane
cells after synthesis              4,820 (lane), 15,559 (top)          RS4
=================================  ==================================  ==================

Run RS4 gave SIGNOFF PASS at both levels and passed every own check, and the
release runs of the sign-off command on its build passed at both levels.
Flat timing links the top and lane netlists with their extracted parasitics
and propagated clocks. The sign-off of the top times each lane by its Liberty
view, so its slack leaves out the paths inside the lanes.

Run RS1, the first ``make signoff`` from a clean checkout, ran at commit
48e85f9 and failed on the lane's record check and the top's antenna and
levels checks, as recorded in Closure runs: spare cells, lane size, skew, sign-off,
section 3.

2 Views
=======

2.1 Hand-off set
----------------

``make views`` builds the views of each level and copies them into
``build/views/vsu/`` and ``build/views/vsu_lane/``. The files are listed
below, with LEVEL for ``vsu`` or ``vsu_lane``, CORNER for ``ss_100C_1v60``,
``tt_025C_1v80`` or ``ff_n40C_1v95`` and MODE for ``func`` or ``shift``. The
set now in
``build/views/`` was written from layout R9.

========================  ===================  ================================
File                      Content              How it is made
========================  ===================  ================================
``LEVEL.gds``             full layout          KLayout reads the routed DEF
                                               with the kit's standard-cell
                                               GDS, the SRAM GDS and, at the
                                               top, the lane's GDS, one copy
                                               of each cell. Pin shapes are
                                               copied onto the drawing
                                               datatype, and met4 holes below
                                               0.2 um2 (rule m4.7) are filled
                                               with metal of the net around
                                               them. Neither level of layout
                                               R9 had such a hole.
``LEVEL.lef``             abstract             ``write_abstract_lef`` with the
                                               occupied layers bloated to the
                                               outline, in the session of the
                                               slow corner
``LEVEL_CORNER.lib``      timing model         ``write_timing_model``, one
                                               session per corner, each with
                                               only that corner's cells, its
                                               own SPEF and clocks propagated
                                               through the routed tree
``LEVEL.v``               netlist              ``write_verilog`` of the final
                                               database without supply pins,
                                               taps and fillers left out
``LEVEL_power.v``         netlist with         ``write_verilog`` with supply
                          supply pins          pins in the session of the slow
                                               corner, with the same cells as
                                               ``LEVEL.v``
``LEVEL_CORNER.spef``     parasitics           ``extract_parasitics`` at the
                                               finish stage, from the kit's
                                               OpenRCX rules of the max, nom
                                               and min RC corners for ss, tt
                                               and ff
``LEVEL_MODE.sdc``        constraints of each  ``write_sdc`` of the mode's
                          mode                 constraints, read on the routed
                                               level with propagated clocks
                                               and the slow SPEF, so that every
                                               port budget keeps its reference
                                               pin and the file stands alone
========================  ===================  ================================

2.2 Reports
-----------

``make views`` also writes the reports listed below into
``build/views/reports/``. Each timing report reads the netlists and SPEF of
the views, and a name in the constraints that matches nothing, or a loaded
net without parasitics, fails it.

================================  =============================================
File                              Content
================================  =============================================
``timing_LEVEL_CORNER_MODE.rpt``  slack summary and worst paths of one level
                                  from its own netlist, SPEF and SDC view,
                                  with the lane's Liberty view in place of the
                                  lanes at the top
``timing_flat_CORNER_MODE.rpt``   the same for the top with the four lanes'
                                  netlists and SPEF, under the project's own
                                  constraints of the mode
``clock_CORNER_MODE.rpt``         from the same flat session, the early and
                                  late insertion with derates, the slew, and
                                  the sinks and skew below every pin of the
                                  ``clk`` and ``hclk`` trees, with a summary
                                  by clock and by sink group
``ir_LEVEL.rpt``                  static drop of ``VDD`` and ``VSS`` at
                                  tt_025C_1v80 and 1.80 V on the final
                                  database, worst and average per net and
                                  the worst instance pins (section 4.2)
``summary.rpt``                   sizes of the views and the figures of every
                                  report, written only when the hand-off check
                                  finds every view and report whole
================================  =============================================

The ``func`` slack of the timing reports of layout R9 is listed below, setup
and then hold, in ns. In ``shift`` the setup slack is at least +4.971 ns and
the hold slack is that of ``func``. No report has a violating endpoint.

==============  ================  ================  ================
Scope           ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
==============  ================  ================  ================
``vsu_lane``    +0.589 / +0.415   +1.470 / +0.177   +1.729 / +0.084
``vsu``         +0.252 / +0.274   +3.151 / +0.161   +3.934 / +0.067
flat            +0.256 / +0.285   +3.151 / +0.163   +3.934 / +0.067
==============  ================  ================  ================

2.3 Use of the views
--------------------

The top's GDS holds the lane layout and every cell it uses, so it needs no
other GDS. The top netlist instantiates ``vsu_lane`` as a module, which the
lane netlist defines. The top's SPEF holds the top's own nets only, so a flat
analysis reads the lane's SPEF once for each of ``u_lane0`` to ``u_lane3``.
The netlists with supply pins connect every cell's ``VPWR``, ``VPB``,
``VGND`` and ``VNB``, the memories' ``vccd1`` and ``vssd1`` and the lanes'
``VDD`` and ``VSS`` to the level's ``VDD`` and ``VSS`` ports. They leave out
the taps and fillers, as the plain netlists do.

At the top, each corner's Liberty view is made with the memories' typical view
(section 10) and the lane's routed view of the same corner. The memory views
are the flow's run-time copies, whose address and mask pins carry a slew limit
of 0.10 ns in place of the kit's 0.04 ns. The memory LEF used in the layout is
the kit's with a gate area of 0.06 um2 added to every input, so that antenna
repair protects the nets into the macro. The GDS of the memories is the kit's.

The Liberty views are written from the constraint set of the flow, which leaves
``scan_en`` and ``test_mode`` free (section 6.2). The lane's views leave out
the constraints' driving cells, because the top times its own driver at each
lane pin. The top's views were written with the ``sky130_fd_sc_hd__buf_4``
driving cell on every input, ``clk`` and ``hclk`` included, and its effect on
their arcs was not measured. The SDC views of both levels carry the driving
cells. The lane's Liberty views hold no power, so an analysis of the top's
power must add each lane's own.

3 Pins
======

3.1 Top level
-------------

The 416 signal pins of ``vsu`` lie on the west, east and south edges, and the
north edge has none. Each pin is a rectangle at the outline, 0.8 x 0.3 um on
met3 and 0.14 x 0.485 um on met2. The pins of each edge are listed below from
layout R9, with their span along the edge measured from the southwest corner.
The pin placer orders the bits within a span freely, so the exact location of
each pin is read from the abstract.

============  =====  ==============================================  ===============
Edge          Layer  Pins                                            Span (um)
============  =====  ==============================================  ===============
west          met3   clock, reset and scan pins (section 3.2)        15.30 to 149.94
west          met3   ``in_attr``, ``in_index``, ``in_thread``,       200.26 to 549.78
                     ``in_last``, ``in_valid``, ``in_ready``
east          met3   ``out_vec``, ``out_mask``, ``out_slot``,        487.22 to 695.30
                     ``out_thread``, ``out_valid``, ``out_ready``
south         met2   every ``ahb_*`` pin                             15.41 to 184.69
============  =====  ==============================================  ===============

Neighbouring pins are 1.36 um apart on the west and east edges and 0.92 um
apart on the south edge, with a few wider gaps. The south edge has a gap of
67 um between ``ahb_htrans[0]`` at 36.57 um and ``ahb_hwrite`` at 103.73 um.

3.2 Southwest corner
--------------------

The clock, reset and scan pins are at the foot of the west edge, listed below
from south to north (layout R9).

==================  ===============================================
Height (um)         Pin
==================  ===============================================
15.30 to 19.38      ``scan_in[7]`` to ``scan_in[4]``, 1.36 um apart
126.82              ``test_mode``
128.18 to 137.70    ``scan_out[7]`` to ``scan_out[0]``
139.06 to 143.14    ``scan_in[3]`` to ``scan_in[0]``
144.50              ``scan_en``
145.86              ``rst_n``
147.22              ``hresetn``
148.58              ``hclk``
149.94              ``clk``
==================  ===============================================

3.3 Lane
--------

The 474 signal pins of ``vsu_lane`` lie on its north edge on met2, each
0.28 x 1.0 um at the outline. They are placed in one fixed order from west to
east, so that the four placements see the same pins at the same offsets. The
first pin is 4 um from the west end and the pins are spread evenly to 4 um
from the east end, then moved onto the met2 tracks, which leaves them 0.92 or
1.38 um apart. The order comes from the lane's layout settings and the
positions from layout R9, as listed below.

=====  ================================================================  ===================
Order  Pins                                                              x (um)
=====  ================================================================  ===================
1      ``clk``                                                           3.91
2      ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``                5.29 to 8.97
3      ``op_valid``, ``op_wmask``, ``op_code[3:0]``, ``op_sat``,         10.35 to 32.89
       ``op_sel_a``, ``op_sel_b``, ``op_sel_c``, ``op_neg[2:0]``,
       ``op_abs[2:0]``, each bus from bit 0 up
4      ``op_a`` by bit and then component: ``op_a[0]``, ``op_a[32]``,    34.27 to 193.43
       ``op_a[64]``, ``op_a[96]``, ``op_a[1]`` and so on to
       ``op_a[127]``
5      ``op_b`` in the same order                                        194.81 to 353.97
6      ``op_c`` in the same order                                        355.35 to 514.51
7      ``prod[0]`` to ``prod[31]``                                       515.89 to 554.53
8      ``res_wmask``                                                     555.91
9      ``res[0]`` to ``res[31]``                                         557.29 to 595.93
10     ``scan_out``                                                      597.31
=====  ================================================================  ===================

The operands are ordered by bit and then component because the lane's select
multiplexer takes one bit from each component.

The lanes are placed in the top's south band with their port edges facing
north. Their origins in layout R9 are listed below. The lanes are 601.22 x
187.68 um, a core of 67 rows, and the channels between them are 31.28 um
wide.

==============  ========================  ===========
Instance        Origin (um)               Orientation
==============  ========================  ===========
``u_lane0``     (189.98, 10.88)           N
``u_lane1``     (822.48, 10.88)           N
``u_lane2``     (1454.98, 10.88)          N
``u_lane3``     (2087.48, 10.88)          N
==============  ========================  ===========

4 Supply
========

4.1 Supply pins
---------------

Each level has one supply net ``VDD`` and one ground net ``VSS``. Their pins
are listed below, in the coordinates of each level (layout R9).

=====  =====  =====  ========  ===============================  ======
Level  Net    Layer  Straps    Centres (um)                     Width
=====  =====  =====  ========  ===============================  ======
top    VDD    met5   29, E-W   y = 55.88 + 60 k, k = 0 to 28    3.2 um
top    VSS    met5   30, E-W   y = 25.88 + 60 k, k = 0 to 29    3.2 um
lane   VDD    met4   12, N-S   x = 37.76 + 50 k, k = 0 to 11    1.6 um
lane   VSS    met4   12, N-S   x = 12.76 + 50 k, k = 0 to 11    1.6 um
=====  =====  =====  ========  ===============================  ======

The top's met5 straps run the full width of the outline. The pin of each strap
is drawn as its two end pieces of 1.6 x 3.2 um, at x = 0 and x = 2,698.4 um,
and as the whole strap. The strap ends are the block's supply pins and the
sources of the specification's drop budget, and the abstract obstructs met5
over the whole outline, so the SoC grid must join every strap at its west and
east ends.

Inside the top, met1 rails of 0.48 um follow the rows and met4 straps of 1.6 um
run north-south every 100 um over the standard-cell area. The met5 straps
cross the memories and the lanes and join their met4 supply pins. Each lane is
crossed by three ``VDD`` and three ``VSS`` straps. The lane's met4 straps run
from 2.48 to 185.20 um and are its supply pins.

4.2 Static drop
---------------

The specification allows a static drop of 3% of the supply on each supply net,
shared as 2.0% for the top and 1.0% for the lane, and both shares are locked
sign-off limits (Chongqing-VSU specification, section 8). The drop of layout
R9 in the hand-off reports, at tt_025C_1v80 and 1.80 V, is listed below with
the power at which it was computed.

=====  =====  =====  ===================  ===================  ==========
Level  Net    Limit  Worst                Average              Power
=====  =====  =====  ===================  ===================  ==========
lane   VDD    1.0%   0.030% (0.538 mV)    0.004% (0.065 mV)    16.28 mW
lane   VSS    1.0%   0.034% (0.603 mV)    0.004% (0.067 mV)    16.28 mW
top    VDD    2.0%   1.550% (27.9 mV)     0.168% (3.02 mV)     118.9 mW
top    VSS    2.0%   1.200% (21.6 mV)     0.181% (3.26 mV)     118.9 mW
=====  =====  =====  ===================  ===================  ==========

The lane is fed over every shape of its met4 strap pins, where the top's met5
straps cross them. The top is fed only at the west and east ends of its met5
straps, so its figures include the drop along the straps from the die edges
inward. Its worst pins are the supply pins of ``u_lane1`` and ``u_lane2``, near
the middle of the die and farthest from both edges (27.9 mV on ``VDD`` at
``u_lane1``). With the lane's own worst drop added, a lane cell sees less
than 1.6% of the supply, within the 3% of the specification.

The cells draw the timer's power at the clocks of the constraints and the
timer's default switching activity. At the top, each register macro draws its
stated 6 mW, each instruction macro 3 mW and each lane the 16.28 mW of the
lane's report, so the 118.9 mW is an estimate. It lies above the workload power
of run RS4 (77.18 mW for the top, each lane counted with the 1.858 mW of its
own run). The sign-off command's own drop check, which feeds each net over all
its top-layer pin shapes, read 0.077% at the top and 0.007% in the lane in
run RS4.

5 Clocks
========

5.1 Clock entry
---------------

``clk`` enters on met3 at the west edge, 149.94 um above the southwest corner,
and ``hclk`` 1.36 um below it (section 3.2). From there the core clock's trunk
runs on met5 and met4 north along the west edge and east along the spine and
the north band. Each lane's ``clk`` pin sits at the west end of its port edge.
The top's tree is built to the lanes' internal insertion, so that the lane pins
are reached earlier by that amount. As released (release 1.0, run RS4), the
SoC spine sees the core clock's insertion of 5.161 ns at ss and 1.817 ns at
ff to the latest sink, with 0.625 and 0.214 ns of skew inside the block, and
the top's clock power is 5.711 mW (about 7.5 mW with the four lanes' trees)
on the sign-off workload at tt. A planned tree for a release 1.1 was tried and
not released (Chongqing-VSU specification, section 6.2). The periods of each
mode and the setup and hold uncertainties are listed below. The clocks are asynchronous in both
modes.

=========  ===========  ===========  ===========  ===========
Clock      ``func``     ``shift``    Setup        Hold
=========  ===========  ===========  ===========  ===========
``clk``    12.0 ns      50.0 ns      0.36 ns      0.05 ns
``hclk``   20.0 ns      50.0 ns      0.60 ns      0.05 ns
=========  ===========  ===========  ===========  ===========

The capacitance of the clock pins in the Liberty views is listed below
(layout R9).

==================  =========  =========  =========
Pin                 ss         tt         ff
==================  =========  =========  =========
``vsu/clk``         35.5 fF    33.2 fF    31.6 fF
``vsu/hclk``        15.0 fF    14.5 fF    14.1 fF
``vsu_lane/clk``    78.5 fF    71.4 fF    65.5 fF
==================  =========  =========  =========

5.2 Insertion and skew
----------------------

The port budgets count from the mean clock arrival at the top's own flops
(section 6.1), so that mean is the insertion delay that the SoC's clock spine
must match at its own registers. The insertion of ``clk`` from its pin is
listed below for layout R9. The flow's final report takes each arrival midway
between its early and late value and adds each lane's internal insertion from
the lane's own routed run. The project's own clock tree check and the
hand-off clock reports link the lanes flat and apply the late derate to every
arrival, and give the same figures.

===========================================  ===============  ===============  ======================
Figure                                       ss_100C_1v60     ff_n40C_1v95     Source
===========================================  ===============  ===============  ======================
mean at the top's 3,426 flops                4.354 ns         1.534 ns         flow's report
flops, memory clock pins and lane sinks      4.208 to         1.477 to         flow's report
                                             4.788 ns         1.681 ns
every sink, lanes flat, late derate          4.536 to         1.603 to         own clock tree check
                                             5.161 ns         1.817 ns
skew across top and lanes                    0.625 ns         0.214 ns         own clock tree check
Liberty clock tree path, zero input slew     3.831 to         1.400 to         Liberty views
                                             4.713 ns         1.662 ns
===========================================  ===============  ===============  ======================

The latest sink at both corners is the clock pin of ``u_rf3.u_macro``. At the
typical corner the hand-off clock report gives 2.454 to 2.789 ns (skew
0.335 ns), and the Liberty view 2.097 to 2.549 ns.

The specification limits the insertion to 6.0 ns and the skew to 0.7 ns across
the top's flops, the memory clock pins and the lanes (Chongqing-VSU
specification, section 6). The block thus adds at most 0.7 ns of skew among
its own sinks. The constraints carry 0.36 ns of setup and 0.05 ns of hold
uncertainty on ``clk``, and the specification gives no separate allowance for
skew between the SoC's registers and the block's mean arrival.

The ``hclk`` tree drives 104 flops. Its insertion in layout R9 is listed below.

=========================================  ===============  ===============  ======================
Figure                                     ss_100C_1v60     ff_n40C_1v95     Source
=========================================  ===============  ===============  ======================
mean                                       1.885 ns         0.681 ns         flow's report
range                                      1.859 to         0.667 to         flow's report
                                           1.924 ns         0.690 ns
range, late derate                         2.015 to         0.726 to         hand-off clock reports
                                           2.083 ns         0.750 ns
skew                                       0.064 ns         0.023 ns         flow's report
Liberty clock tree path, zero input slew   1.784 to         0.655 to         Liberty views
                                           1.885 ns         0.681 ns
=========================================  ===============  ===============  ======================

Inside the lane of layout R9, ``clk`` reaches the lane's 553 flops in 1.592 to
1.707 ns at ss (mean 1.639 ns, skew 0.115 ns) and in 0.548 to 0.593 ns at ff.

5.3 Skew balancing
------------------

The ECO stage of the top delays every leaf net of ``clk`` whose pins arrive
more than 0.62 ns before the latest sink at ss. A net of up to four pins first
takes a weaker leaf driver, as long as its pins see at most 0.20 ns of slew at
ss, and any other net gets a ``clkbuf_16`` in front of its early pins. In
layout R9 the stage found 28 such nets, of which two took a ``clkbuf_4``
driver, and delayed five more in a second round. With its timing repair it
added 32 cells and resized 18. The lane's ECO stage found no violation and
made no change.

5.4 Clock slew
--------------

The hand-off clock reports give the slew at every pin of both trees. At the
typical corner the worst sink is the clock pin of ``u_rf0.u_macro`` at
0.150 ns, the worst flop 0.139 ns (in ``u_lane0``) and the worst ``hclk`` flop
0.055 ns. Sign-off's clock check holds the clock pins of the flops to 150 ps
at the typical corner, and read 106.1 ps at the top and 133.3 ps in the lane
in run RS4.

6 Port budgets
==============

6.1 Assumptions
---------------

Every input of both levels is driven by ``sky130_fd_sc_hd__buf_4`` (pin X) and
every output is loaded with 10 fF. A budget is the time that lies outside the
block. An input budget is the time the SoC may take before the pin, and an
output budget the time the SoC needs after it, both counted from the mean
clock arrival at the registers of the port's clock. The SDC views name the
register nearest that mean as the reference pin of every budget, which in
layout R9 is ``u_input_buffer.g_entry[1].attr[106]$_DFF_P_/CLK`` for ``clk``
and ``u_ahb_slave.hrdata_q[3]$_DFFE_PN0P_/CLK`` for ``hclk`` at the top, and
``res_wmask$_DFF_PN0_/CLK`` in the lane. Every minimum delay is 0.

Both levels are timed at ss_100C_1v60, and hold also at ff_n40C_1v95. Cells
and nets take 5% derates early and late, the memories 10% each way, and the
design's slew limit is 1.5 ns.

6.2 Top level
-------------

The budgets of the top's ports are listed below, as maximum and minimum delay.

=============================================  ====  ======  ============  =============
Ports                                          Dir   Clock   ``func``      ``shift``
=============================================  ====  ======  ============  =============
``in_attr``, ``in_index``, ``in_thread``,      in    clk     4.8 / 0 ns    10 / 0 ns
``in_last``, ``in_valid``
``in_ready``                                   out   clk     6.0 / 0 ns    10 / 0 ns
``out_vec``, ``out_mask``, ``out_slot``,       out   clk     6.0 / 0 ns    10 / 0 ns
``out_thread``, ``out_valid``
``out_ready``                                  in    clk     4.8 / 0 ns    10 / 0 ns
``ahb_*`` inputs and ``hresetn``               in    hclk    11.0 / 0 ns   10 / 0 ns
``ahb_hreadyout``, ``ahb_hresp``,              out   hclk    11.0 / 0 ns   10 / 0 ns
``ahb_hrdata``
``rst_n``                                      in    clk     section 6.3   10 / 0 ns
``scan_in[6:0]``                               in    clk     2.4 / 0 ns    10 / 0 ns
``scan_out[6:0]``                              out   clk     2.4 / 0 ns    10 / 0 ns
``scan_in[7]``                                 in    hclk    4.0 / 0 ns    10 / 0 ns
``scan_out[7]``                                out   hclk    4.0 / 0 ns    10 / 0 ns
``scan_en``, ``test_mode``                     in            held at 0     held at 1
=============================================  ====  ======  ============  =============

The constraint set of the flow, which synthesis and the layout read and from
which the Liberty views are written, has the ``func`` budgets and leaves
``scan_en`` and ``test_mode`` free, with 2.4 ns on ``clk`` and 4.0 ns on
``hclk``, so that timing repair also sees the shift paths.

6.3 Exceptions
--------------

The exceptions of the top are listed below. There are no clock groups, and no
false path cuts setup between the clocks. The schemes of the crossing are given
in the Chongqing-VSU specification, section 7.5.

==================================  ==========================================  =============
Paths                               Bound                                       Modes
==================================  ==========================================  =============
``hclk`` to ``clk``                 12.0 ns maximum, clock latency ignored,     all
                                    hold cut
``clk`` to ``hclk``                 12.0 ns maximum, clock latency ignored,     all
                                    hold cut
``hresetn`` to ``clk``              23.0 ns maximum                             ``func``, flow
``hresetn`` to ``clk``,             22.0 ns maximum                             ``shift``
``rst_n`` to ``hclk``
``rst_n``                           zero input delay on ``clk``, 12.0 ns        ``func``, flow
                                    maximum, hold cut
==================================  ==========================================  =============

6.4 Lane
--------

The budgets of the lane's ports are listed below. They apply inside the top,
and layout R9 meets them with the lane's sign-off slack of section 1. The
lane's outputs drive the top's spine wires (about 50 fF) rather than the
constraints' 10 fF, so their port buffers are ``buf_4`` cells that timing
repair may not shrink.

=================================  ====  ============  =============
Ports                              Dir   ``func``      ``shift``
=================================  ====  ============  =============
``op_*``, ``scan_in``              in    5.5 / 0 ns    20 / 0 ns
``rst_n``                          in    6.0 / 0 ns    20 / 0 ns
``prod``                           out   9.5 / 0 ns    20 / 0 ns
``res``, ``res_wmask``,            out   9.0 / 0 ns    20 / 0 ns
``scan_out``
``scan_en``, ``test_mode``         in    held at 0     held at 1
=================================  ====  ============  =============

In the flow's constraint set ``scan_en`` and ``test_mode`` take 6.0 ns, as
``rst_n`` does.

7 Resets
========

7.1 Reset rules
---------------

The block has a core reset ``rst_n`` and a fabric reset ``hresetn``, both
active low. Their rules are listed below (Chongqing-VSU interface, sections
2.2 to 2.4).

==============  =======================  ======================  ====================
Reset           Assertion and release    Minimum length          Clocks
==============  =======================  ======================  ====================
``rst_n``       both through a           16 ``clk`` cycles       ``clk`` and ``hclk``
                two-stage synchronizer                           running
                on ``clk``
``hresetn``     asserted asynchronously  8 ``hclk`` cycles       ``clk`` running
                and released on
                ``hclk`` by the fabric
==============  =======================  ======================  ====================

The internal core reset follows ``rst_n`` at the second rising edge of ``clk``
after the pin changes. It ends at the second rising edge after ``rst_n``
rises, or the third if ``rst_n`` rises close to an edge, and ``in_ready``
rises at the next edge. The AHB slave's flops take ``hresetn`` directly, so a
transfer whose address phase falls in the first ``hclk`` cycle after release
is served. Each domain sees the other's reset only through a two-stage
synchronizer.

Both resets may be asserted together, in any order and at any time. After both
are released the block behaves as after power-up, with the contents of the
instruction store, the constants and the thread registers kept.

7.2 Behaviour during reset
--------------------------

During a core reset ``in_ready`` and ``out_valid`` are 0, and the AHB port
answers every access to the core's resources with an ERROR response.
``THREADS`` is answered during a core reset too. During a fabric reset
``ahb_hreadyout`` is 1, ``ahb_hresp`` 0 and ``ahb_hrdata`` 0, and the core keeps
running vertices. The full outcomes are given in the Chongqing-VSU interface,
sections 2.2 and 2.3.

In ``test_mode`` the core reset synchronizer is bypassed and ``rst_n`` reaches
the clear pins directly, so the tester must hold ``rst_n`` high while the
chains shift.

The project's reset check runs both resets from an unknown state, and each
reset alone from random start states, on the RTL and on the final netlists.
It passed in run RS4 on layout R9 (10 runs) with no control output unknown
after reset, as it had in run RS1 on layout R2.

8 Scan
======

Every flop is a scan flop, and the clock gates of both levels take ``scan_en``
as their test enable. In ``shift`` both clocks run at 50.0 ns (20 MHz) with
``scan_en`` and ``test_mode`` at 1, so every flop takes its scan input and
every clock gate is open. In ``func`` both must be held at 0. The lane does not
read ``test_mode``, and its port keeps the lane's pin list in step with the
top's test signals.

The top has eight chains, and the lane has one. The chains of layout R9 are
listed below, with the lengths from the scan reports of its placement. The
spare flip-flops (section 9) are in no chain.

=======  ======  ==================  ===================  ======  =====================================
Level    Chain   Input               Output               Clock   Length and content
=======  ======  ==================  ===================  ======  =====================================
top      0       ``scan_in[0]``      ``scan_out[0]``      clk     805, the chain of ``u_lane0`` (553)
                                                                  and then 252 top flops
top      1       ``scan_in[1]``      ``scan_out[1]``      clk     805, ``u_lane1`` and 252 top flops
top      2       ``scan_in[2]``      ``scan_out[2]``      clk     805, ``u_lane2`` and 252 top flops
top      3       ``scan_in[3]``      ``scan_out[3]``      clk     805, ``u_lane3`` and 252 top flops
top      4       ``scan_in[4]``      ``scan_out[4]``      clk     805 top flops
top      5       ``scan_in[5]``      ``scan_out[5]``      clk     805 top flops
top      6       ``scan_in[6]``      ``scan_out[6]``      clk     808 top flops
top      7       ``scan_in[7]``      ``scan_out[7]``      hclk    104 top flops
lane     0       ``scan_in``         ``scan_out``         clk     553
=======  ======  ==================  ===================  ======  =====================================

No chain mixes ``clk`` and ``hclk``, and none ends on the first stage of a
synchronizer. The chains are stitched by location after the first global
placement, so their content and lengths can change with each layout.

The project's scan check shifts every chain of the top and the lane's chain
at a 50 ns period with the lengths of the scan reports. It found no wrong bit
in run RS4 on layout R9.

Only the ``func`` and ``shift`` modes are constrained. Capture with
``scan_en`` at 0 and ``test_mode`` at 1 is not timed, and no test patterns
are part of the hand-off.

9 Keep-outs, layers and spare cells
===================================

The abstract of the top obstructs nwell, pwell, li1 and met1 to met5 over the
whole outline, so nothing of the SoC can be placed or routed over the block.
The lane's abstract obstructs the same layers up to met4 and leaves met5 free
for the top. The pins sit at the outline, and the top keeps a core margin of
10 um inside it. The project's files set no halo around the block. Both
abstracts carry the antenna areas of their signal pins.

Inside the top, rows are cut 5 um around every memory and lane, and the power
grid keeps a halo of 5 um around them. The lane has no halo and a core margin
of 2.76 um east-west and 2.72 um north-south.

The use of each layer over the area of each level is listed below.

=====  =================================================  ===============================
Layer  Top                                                Lane
=====  =================================================  ===============================
met1   signals, 0.48 um rails                             signals, 0.48 um rails
met2   signals, south-edge pins                           signals, every signal pin
met3   signals, west- and east-edge pins                  signals, clock
met4   signals, clock, 1.6 um straps every 100 um         signals, clock, supply straps
                                                          and pins
met5   signals, clock, 3.2 um straps every 60 um and      not used, crossed by the top's
       supply pins                                        straps and signals
=====  =================================================  ===============================

Nets into the memory inputs are kept to met1 to met4, because a via4 on such a
net breaks the antenna ratio of its small gate area. The detailed-route wire
length of each layer is listed below, from the router's report of layout R9
before the ECO stage.

=====  ======================  ======================
Layer  Top                     Lane
=====  ======================  ======================
met1   990,113 um (28%)        62,647 um (35%)
met2   832,806 um (23%)        62,882 um (35%)
met3   948,654 um (27%)        37,475 um (21%)
met4   598,104 um (17%)        12,365 um (7%)
met5   108,128 um (3%)         not used
=====  ======================  ======================

Both levels hold spare cells for metal-only changes, in groups of the cells
below and one tie cell (``conb_1``). The counts of layout R9 are listed below.

=========================  =========  =========
Cell                       Lane       Top
=========================  =========  =========
``inv_2``                  16         52
``nand2_2``                8          26
``nor2_2``                 8          26
``mux2_2``                 8          26
``buf_4``                  8          26
``sdfxtp_1``               8          26
``sdfrtp_1``               8          26
``conb_1``                 8          26
all cells                  72         234
groups                     8          26
=========================  =========  =========

The lane's groups lie on a 4 x 2 grid over its core. The top's lie on an
8 x 3 grid over the spine, with two more in the southwest column. Every spare
cell is locked in place and kept out of the later repairs. The low output of
each group's tie cell holds every input of the group, the clock, data, scan
and reset inputs of the flip-flops included, and the outputs are left open.
The spare flip-flops join no chain and add no clock load. A change that uses
them is made as an ECO on the released database (Chongqing-VSU specification,
section 11), and the spare cell report of each level gives every cell's
position.

10 Estimates
============

The SRAM macros have a typical timing view only (TT, 1.8 V, 25 C), which every
corner's analysis uses with the 10% derate. The figures of this document that
rest on it are listed below and are estimates.

======================  ================================  ==================
Figure                  Value                             Run
======================  ================================  ==================
memory paths            setup and hold of every path to   every timing run
                        or from a memory pin, and the
                        arcs of the top's Liberty views
                        that pass a memory
memory clock insertion  4.303 to 4.788 ns at ss in the    layout R9, own
                        flow's report, up to 5.161 ns     checks
                        flat
flat setup at ff        +3.934 ns, from a read of         hand-off reports
                        ``u_rf0``
top power               77.18 mW                          RS4
top static drop         1.550% on ``VDD``, 1.200% on      hand-off reports
                        ``VSS``
======================  ================================  ==================

The flat setup at ss (+0.256 ns, from ``u_lane1``'s product into the DP tree)
and the flat hold at ff (+0.067 ns, from ``ahb_haddr`` into the AHB slave)
pass no memory. The memory power in both the sign-off figure and the drop
reports is the specification's stated figure, not a measurement.

11 Compact layout of release 2.0
================================

Release 2.0 is the same block laid out in the compact variant (Chongqing-VSU
specification, section 12). Its ports, pin layers, resets, budgets at the
top's ports, constraint sets and scan chains are those of the sections above.
What differs is listed here, from the compact layout that sign-off run RS6
built and signed off (commit 01ee7e9). The views are written to
``build/compact/views/`` by ``make views``, with the same files and reports
as section 2.

11.1 Outline and pins
---------------------

The block is 2,348.76 x 1,565.84 um (3,677,782 um2), with the core from
(10.12, 10.88) to (2338.64, 1555.84) um. The signal pins are placed as listed
below. The supply pins are the ends of the met5 straps on the west and east
edges, as in section 4.

=========  ======  ==========================================  ===================
Edge       Layer   Pins                                        Span (um)
=========  ======  ==========================================  ===================
west       met3    ``in_*`` (139 pins)                         y 241.06 to 542.98
east       met3    ``out_*`` (142 pins)                        y 600.10 to 791.86
south      met2    ``ahb_*`` (113 pins)                        x 15.41 to 184.69
west       met3    ``clk``, ``hclk``, resets, scan and test    y 15.30 to 149.94
=========  ======  ==========================================  ===================

``clk`` stays at 149.94 um above the southwest corner and ``hclk`` at 148.58
um, as in section 3.2. The result pins moved north to the east strip beside
the instruction macros, where the output buffer lies.

11.2 Lane
---------

The lane's abstract is 514.28 x 220.32 um, with its 474 ports on met2 along
the north edge in the order of section 3.3 and ``clk`` at x = 3.91 um, its
west end. Lanes 0 and 2 are mirrored east to west, so that their clock pins
lie at their east ends, facing those of lanes 1 and 3. The placements are
listed below.

===============  ======================  ===========  ========================
Instance         Origin (um)             Orientation  ``clk`` pin (um)
===============  ======================  ===========  ========================
``u_lane0``      (189.98, 10.88)         MY (FN)      (700.35, 230.70)
``u_lane1``      (734.62, 10.88)         N            (738.53, 230.70)
``u_lane2``      (1279.26, 10.88)        MY (FN)      (1789.63, 230.70)
``u_lane3``      (1823.90, 10.88)        N            (1827.81, 230.70)
===============  ======================  ===========  ========================

The lane's port budgets are those of section 6.4. Inside the lane, ``clk``
reaches the 553 flops in 1.596 to 1.746 ns at ss (mean 1.637 ns).

11.3 Clock
----------

The insertion and skew of ``clk`` that the SoC's clock spine sees are listed
below. The own clock tree check links the lanes flat on sign-off's extraction
and applies the late derate.

===========================================  ===============  ===============  ======================
Figure                                       ss_100C_1v60     ff_n40C_1v95     Source
===========================================  ===============  ===============  ======================
mean at the top's registers                  4.347 ns                          sign-off, RS6
top's 3,426 flops and clock gates            4.365 to         1.586 to         own clock tree check
                                             4.958 ns         1.778 ns
memory clock pins                            4.476 to         1.606 to         own clock tree check
                                             4.691 ns         1.724 ns
lane flops                                   4.461 to         1.609 to         own clock tree check
                                             4.653 ns         1.691 ns
skew across top and lanes                    0.593 ns         0.192 ns         own clock tree check
===========================================  ===============  ===============  ======================

The top's clock network draws 4.46 mW on the sign-off workload at tt, and each
lane's tree 0.44 mW, about 6.2 mW in all. The register clock pins see at most
146 ps of slew at tt. The ECO stage's skew step delays leaf nets against 0.60
ns at ss and 0.17 ns of early arrival at ff (specification, section 12.6).

12 Release 2.1
==============

Release 2.1 is release 2.0's compact layout with change request 1 made in
metal (Chongqing-VSU specification, section 13). The slave refuses every
write made in user mode: a write with ``HPROT[1]`` at 0 gets the two-cycle
ERROR response and has no effect, and reads are served whatever ``HPROT``
holds (Chongqing-VSU interface, sections 4.1 and 4.3). The SoC's privileged
masters must therefore drive ``HPROT[1]`` = 1 on every write to the block. A
master without protection control drives ``HPROT`` = 0b0011, which is
privileged. The outline, pins, pin layers, lane, clock tree, port budgets,
constraint sets and scan chains are those of section 11, and
``ahb_hprot[1]`` keeps the budgets of the other AHB inputs (11.0 ns at most
and 0 ns at least after the mean ``hclk`` register arrival).

The figures below come from the build of run E2 (commit f5f7ad6). ``make
cr1-views`` writes the views into ``build/cr1/views/``: the changed top's
GDS, LEF, Liberty at three corners, netlists with and without supply pins,
SPEF and SDC, made as in section 2.1, beside release 2.0's lane views. The
timing, clock and drop reports of section 2.2 are not written for the
changed top. Its sign-off run and the project's own checks stand in for them.

The masks that differ from release 2.0 are listed below, from ``make
cr1-masks``, which compares the two GDS files cell by cell and fails if a
base layer differs.

=========  ===========  ==============================================
Layer      GDS          Change
=========  ===========  ==============================================
li1        67/20        landings of the new mcon cuts at cell pins
mcon       67/44        new cuts onto the spare cells' and the word
                        check's pins
met1       68/20        new and removed wiring of the eight nets
via        68/44        new and removed cuts
met2       69/20        new and removed wiring
via2       69/44        new and removed cuts
met3       70/20        new and removed wiring
=========  ===========  ==============================================

met4, via3, via4, met5, the pin and label datatypes and every base layer are
as in release 2.0. The new ``ahb_hprot[1]`` net runs on met3 along the south
edge from its pin at x = 33.8 um, below the core, to the spare inverter at
(99.4, 62.6) um. The picture below (``make cr1-picture``, from the build of
run E2) shows the changed area with every other net hidden: the used spare
cells and the word check ``_13681_`` in yellow and the eight rerouted nets
in magenta, the south edge at the bottom.

.. image:: images/vsu_cr1_change.png
   :width: 480

13 Release 3.0
==============

Release 3.0 is the speed bin ``bin91`` of release 2.1. It has release 2.1's
function at a core clock of 11.0 ns (90.9 MHz), and both levels are built
again at that period in release 2.0's outline and with release 2.0's pins
(Chongqing-VSU specification, section 14). The SoC's floorplan and routing for
releases 2.0 and 2.1 therefore stay. Release 3.0 is commit 493f160, signed
off by run B9 from a clean checkout, whose layout equals trial B7's byte for
byte. ``make views`` with ``VARIANT=bin91`` writes the
views into ``build/bin91/views/``, with the files and reports of section 2.

13.1 Clocks and crossing
------------------------

``clk`` runs at 11.0 ns in ``func`` and 50.0 ns in ``shift``, and ``hclk`` at
20.0 ns and 50.0 ns as before. The uncertainties and derates are those of
section 5.1. The crossing keeps its scheme, and its bounds follow the core
period. The exceptions of the top in release 3.0 are listed below.

======================================  ==========================================  ==============
Paths                                   Bound                                       Modes
======================================  ==========================================  ==============
``hclk`` to ``clk``                     11.0 ns maximum, clock latency ignored,     all
                                        hold cut
``clk`` to ``hclk``                     11.0 ns maximum, clock latency ignored,     all
                                        hold cut
``hresetn`` to ``clk``                  22.0 ns maximum                             ``func``, flow
``hresetn`` to ``clk``                  21.0 ns maximum                             ``shift``
``rst_n`` to ``hclk``                   21.0 ns maximum                             ``shift``
``rst_n``                               zero input delay on ``clk``, 11.0 ns        ``func``, flow
                                        maximum, hold cut
======================================  ==========================================  ==============

The clocks stand in a ratio of 20:11, and the crossing stays safe at it. The
core copies the address, direction and write data no earlier than two ``clk``
edges after the request reaches its first stage, 22 ns at least, and the read
data stands for two ``hclk`` edges, 40 ns, before the fabric copies it. Each
is therefore stable for at least one core period before it is copied. The
minimum reset lengths stay 16 ``clk`` cycles, 176 ns at 11.0 ns, and 8
``hclk`` cycles.

13.2 Port budgets
-----------------

Every budget at the top's ports keeps its value in ns (section 6.2) and
counts, as before, from the mean clock arrival at the registers of its clock.
The SoC's side of each budget is unchanged, and the block's own share of a
``clk`` cycle is 1.0 ns smaller. The budgets in ``func`` are listed below
with the block's share, which is the period less the budget and the setup
uncertainty.

========================================  ====  =====  =======  ===========  ===========
Ports                                     Dir   Clock  Budget   Share, 2.1   Share, 3.0
========================================  ====  =====  =======  ===========  ===========
``in_*`` inputs                           in    clk    4.8 ns   6.84 ns      5.84 ns
``in_ready``                              out   clk    6.0 ns   5.64 ns      4.64 ns
``out_*`` outputs                         out   clk    6.0 ns   5.64 ns      4.64 ns
``out_ready``                             in    clk    4.8 ns   6.84 ns      5.84 ns
``scan_in[6:0]``, ``scan_out[6:0]``       both  clk    2.4 ns   9.24 ns      8.24 ns
``ahb_*`` and ``hresetn``                 both  hclk   11.0 ns  8.40 ns      8.40 ns
``scan_in[7]``, ``scan_out[7]``           both  hclk   4.0 ns   15.40 ns     15.40 ns
========================================  ====  =====  =======  ===========  ===========

Every minimum delay stays 0, and every port keeps 10 ns in ``shift``. Inside
the block the lane's ``prod`` budget is 9.2 ns in place of 9.5 ns, and the
lane's other budgets are those of section 6.4.

13.3 Outline and pins
---------------------

The outline of 2,348.76 x 1,565.84 um and all 418 pins, drawn as 571 shapes
with the supply pins, are release 2.0's (section 11.1). The signal pins are
placed from a record of release 2.0's routed DEF, and the project's pin check
and sign-off's ``[frozen]`` table hold the routed top to it, with the layer
and box of every shape and the outline. The met5 straps keep their pitch and
offset, so the supply pins are the same strap ends on the west and east
edges. The SoC's floorplan, supply connections and routing to the block
therefore stay as for releases 2.0 and 2.1, and the abstract obstructs the
whole outline as before.

Inside the block the lanes are 512.44 x 223.04 um (1,114 sites, 80 rows), in
the orientations of section 11.2, with channels of 32.7 um between
them.

13.4 Function
-------------

The function is release 2.1's (section 12). The slave refuses every write
made in user mode, so the SoC must drive ``HPROT[1]`` = 1 on every privileged
write to the block. A master without protection control drives ``HPROT`` =
0b0011, which is privileged. The cycle counts are unchanged. A MAD and a DP4
complete in 8 cycles, an issue slot takes 2, and a transform of one attribute
load and four DP4 takes 10, so the block runs about 9% more vertices per
second than release 2.1.

13.5 Power
----------

The top's power on the sign-off workload at tt is capped at 83.3 mW, and its
clock network's at 5.711 mW, release 1.0's figure. Release 2.1 drew 76.37 mW
and 4.465 mW (run E3). At 11.0 ns frequency alone takes these to about
80.6 mW and 4.871 mW, as the stated memory power of 30 mW does not scale. The
caps leave about 2.7 mW for faster cells and 0.84 mW for clock gates and
buffers that the tree may add (Chongqing-VSU specification, section 14.7).

13.6 What sign-off's power figure holds
---------------------------------------

Sign-off's ``power_mw`` of the top is not the block's power as an SoC budget
would count it. For the memories and the lanes it holds the parts listed
below, with their figures in run E3.

===============================  =============  ====================================================
Part                             Power          Basis
===============================  =============  ====================================================
memories' Liberty power          about 24.9 mW  typical view, drawn at every clock edge whatever
                                                the select
stated memory power              30 mW          locked limits, 6.0 mW for each 2 kbyte and 3.0 mW
                                                for each 1 kbyte memory, added on top of the view
lanes                            7.4 mW         the lanes' own runs
``macro_power_mw``               62.29 mW       of the top's 76.37 mW
===============================  =============  ====================================================

The memories therefore count twice, once by their view and once by the
stated figure. An SoC budget that counts each memory once must take either
the stated 30 mW or the views' 24.9 mW off sign-off's figure. Releases must be
compared in the same accounting, as release 3.0's figure and release 2.1's
76.37 mW are.

13.7 Release figures
--------------------

The figures of run B9 are listed below beside release 2.1's and the
targets of release 3.0 (Chongqing-VSU specification, section 14.8). Slack is
in ns, setup at ss_100C_1v60 with OCV and hold at ff_n40C_1v95, flat across
the top and the lanes unless stated.

===========================================  ==========================  ==================  ================
Figure                                       Target                      Release 2.1 (E3)    Release 3.0 (B9)
===========================================  ==========================  ==================  ================
sign-off, both levels                        PASS, ``period_ns`` 11.0    PASS at 12.0 ns     PASS at 11.0 ns
``clk`` setup, both modes                    at least 0                  +0.406              +0.275
``clk`` hold                                 at least 0                  +0.082              +0.128
``hclk`` port hold                           at least 0                  +0.144              +0.089
mean ``clk`` arrival at top registers, ss    none                        4.347 ns (RS6)      4.116 ns
core clock insertion at ss                   at most 6.0 ns              4.961 ns            4.656 ns
core clock skew at ss and ff                 at most 0.7 ns              0.593, 0.192 ns     0.444, 0.189 ns
register clock-pin slew at tt                at most 150 ps              146 ps              127 ps
static drop, top and lane                    at most 2.0% and 1.0%       1.16%, 0.02%        1.44%, 0.03%
lane utilization                             48% within half a row       47.85%              47.97%
channels between lanes                       at most 40 um               30.4 um             32.7 um
power at tt in the workload                  at most 83.3 mW             76.37 mW            80.39 mW
clock power                                  at most 5.711 mW            4.465 mW            4.574 mW
die area                                     release 2.0's outline       3,677,782 um2       3,677,782 um2
top pins off release 2.0's                   none                        none                none
``slot_cycles``, ``vertex_cycles``           2.0, 10                     2.0, 10             2.0, 10
===========================================  ==========================  ==================  ================

``make release-3-targets`` on the build of run B9 met all 21 targets.

14 Release 3.1
==============

Release 3.1 is the power recovery of release 3.0, the variant ``lp91``. Each
of the block's 12 memory ports has its own clock gate, so a port's clock runs
only in the cycles that select it (Chongqing-VSU specification, section 15).
The function at every port and in every cycle, the clocks, the port budgets,
the outline and every pin are release 3.0's, so the SoC's floorplan, routing,
timing and test for release 3.0 stay. Release 3.1 is commit 3959312, signed off by
run P9 from a clean checkout, whose layout equals trial P8's byte for byte. ``make views`` with
``VARIANT=lp91`` writes the views into ``build/lp91/views/``, with the files
and reports of section 2.

14.1 What changes inside
------------------------

The memory wrappers hold the gates, enabled by each port's select and opened
by ``scan_en``, and the 128 operand registers of src c take four gates in
place of one. No port, register map, reset or cycle count changes. With its
clock stopped a memory keeps its last read word on its read data, exactly as
after a cycle in which its select is off. In ``shift`` every gate is open, so
scan shift, the chains and their lengths are release 3.0's, and ``scan_en``
must be held at 1 through a shift as before. The block's clock tree was built
again, and its insertion and skew figures are those of section 14.3.

14.2 Power
----------

The top's power on the sign-off workload at tt is capped at 66.0 mW and its
clock network's at 4.70 mW. Sign-off's figure holds the same parts as in
release 3.0 (section 13.6), with the memories' Liberty power now charged only
in the cycles that select each port. The parts of both releases are listed
below.

===============================  ============  ============
Part                             Release 3.0   Release 3.1
                                 (B9), mW      (P7), mW
===============================  ============  ============
memories' Liberty power          27.16         9.95
stated memory power              30.00         30.00
lanes                            8.40          8.40
top's clock network              4.574         4.511
top's other cells                10.25         10.12
``power_mw``                     80.39         62.98
===============================  ============  ============

An SoC budget that counts each memory once must still take either the stated
30 mW or the views' share off sign-off's figure.

14.3 Release figures
--------------------

The figures of trial P8, the layout of the release, are listed below beside release 3.0's and the
targets of release 3.1. Slack is in ns, setup at ss_100C_1v60 with OCV and
hold at ff_n40C_1v95, flat across the top and the lanes unless stated.

===========================================  ==========================  ================  ================
Figure                                       Target                      Release 3.0 (B9)  Release 3.1 (P8)
===========================================  ==========================  ================  ================
``clk`` setup, both modes                    at least 0                  +0.275            +0.296
``clk`` hold                                 at least 0                  +0.128            +0.139
``hclk`` port hold                           at least 0                  +0.089            +0.104
core clock insertion at ss                   at most 6.0 ns              4.656 ns          4.774 ns
core clock skew at ss and ff                 at most 0.7 ns              0.444, 0.189 ns   0.502, 0.189 ns
register clock-pin slew at tt                at most 150 ps              127 ps            130 ps
static drop, top and lane                    at most 2.0% and 1.0%       1.44%, 0.03%      1.43%, 0.03%
lane utilization                             48% within half a row       47.97%            47.97%
channels between lanes                       at most 40 um               32.7 um           32.7 um
power at tt in the workload                  at most 66.0 mW             80.39 mW          62.98 mW
clock power                                  at most 4.70 mW             4.574 mW          4.511 mW
die area                                     release 2.0's outline       3,677,782 um2     3,677,782 um2
top pins off release 2.0's                   none                        none              none
``slot_cycles``, ``vertex_cycles``           2.0, 10                     2.0, 10           2.0, 10
===========================================  ==========================  ================  ================

The power figures of release 3.1 are those of trial P7's sign-off, whose
layout P8 repeats with the supply pins of three clock buffers joined.

15 Release 4.0
==============

Release 4.0 is a derivative of release 3.1, the variant ``im512``, whose
instruction store holds 512 instructions in place of 256 (Chongqing-VSU
specification, section 16). The clocks, the port budgets, the
outline, every pin and the function outside the store are release 3.1's, so
the SoC's floorplan, routing, timing and test for release 3.1 stay. Only the
software that loads the store and sets the program bounds may need a change
(section 15.2). Release 3.1
stays the default of ``make`` and the 90.9 MHz part of record. Run M8 built
and checked release 4.0 from a clean checkout of its release commit, and run
Q1 signed it off again against the locked limits of a top with 2 kbyte
memories alone. Its lane passes, and its top is SIGNOFF OPEN on its two power
goals by sign-off's own figures (section 15.3). Release 4.1 (section 16)
replaces its top layout. ``make views`` with ``VARIANT=im512`` writes the
views into ``build/im512/views/``, with the files and reports of section 2.

15.1 What changes inside
------------------------

Both instruction memories take the part of the register memories. The
changes are listed below.

===============================================  =====================================  =====================================
Item                                             Release 3.1                            Release 4.0
===============================================  =====================================  =====================================
part of ``u_imem_lo`` and ``u_imem_hi``          ``sky130_sram_1kbyte_1rw1r_32x256_8``  ``sky130_sram_2kbyte_1rw1r_32x512_8``
size of each                                     479.78 x 397.5 um                      683.1 x 416.54 um
instructions                                     256                                    512
program counter, fetch and AHB port-0 address    8 bits                                 9 bits
===============================================  =====================================  =====================================

``u_imem_lo`` holds bits 31:0 of each instruction and ``u_imem_hi`` bits
63:32, as before.

Everything else inside the block is release 3.1's. ``clk`` runs at 11.0 ns
and ``hclk`` at 20 ns, and the 12 memory port clock gates and the gates of
src c are kept. The instruction word, the issue rate and the latencies do
not change. The lane is release 3.1's hardened lane, built again from the
same files, and ``make im512-lane`` shows its layout equal to release 3.1's
by checksum and GDS digest. The outline of 2,348.76 x 1,565.84 um and its
571 top pin shapes are release 2.0's (section 13.3).

15.2 Store, map and programs
----------------------------

The store is mapped on AHB at 0x0000 to 0x0FFC, with instruction n at 0x8n
(bits 31:0) and 0x8n + 4 (bits 63:32). Transfers to 0x0800 to 0x0FFC, which
release 3.1 answers with ERROR, now reach the store and end with OKAY. The constants stay at
0x1000, and nothing else in the map moves. ``PROG_START`` and ``PROG_END``
hold bits 8:0, bits 31:9 read 0, and a program runs from ``PROG_START`` to
``PROG_END`` and wraps from 511 to 0, so it has 1 to 512 instructions
(Chongqing-VSU interface, sections 4.1 and 4.2).

A program that wraps from 255 to 0 on release 3.1 must be moved before it
runs on release 4.0, because instructions 256 to 511 would run too. For
example, ``PROG_START`` = 248 and ``PROG_END`` = 5 run 14 instructions on
release 3.1 and 270 on release 4.0. A program that does not wrap runs
unchanged.

15.3 Power
----------

The locked limits state memory power by part, so each instruction memory
counts 6.0 mW in place of 3.0 mW. The top's power on the sign-off workload at
tt is capped at 70.4 mW and its clock network's at 4.70 mW, release 3.1's
clock cap. The power cap is
release 3.1's 62.98 mW with 6.0 mW more of stated power and 0.57 mW more of
the larger memories' Liberty power, about 69.55 mW, and release 3.1's
allowance of 0.8 mW. The top's sign-off configuration includes the locked
limits of a top with 2 kbyte memories alone, so sign-off's power step
charges each of the six memories 6.0 mW. ``make power-sum`` adds the
instance powers of that step, the stated power of the six memories and the
lanes' own runs in the same way, and gives sign-off's own figures on release
3.1 (run M1) and on release 4.0 (run Q1). Its parts are listed below.

===============================  ============  =================
Part                             Release 3.1   Release 4.0
                                 (M1), mW      (M7), mW
===============================  ============  =================
memories' Liberty power          9.95          10.52
stated memory power              30.00         36.00
lanes                            8.40          8.40
top's clock network              4.511         5.354
top's other cells                10.12         10.76
``power_mw``                     62.98         71.03
===============================  ============  =================

Release 4.0 misses the power cap by 0.63 mW and the clock network's by
0.65 mW (Chongqing-VSU specification, section 16.5). Sign-off's power step
gives the same 71.032 mW and 5.354 mW (run Q1), so the goals ``power_mw`` and
``clock_power_mw`` stay open and the top's verdict is SIGNOFF OPEN. Sign-off's
drop step passes at 0.062% (run Q1).

An SoC budget that counts each memory once must take either the stated
36 mW or the views' share off sign-off's figure.

15.4 Builds and sign-off
------------------------

Release 4.0 builds in ``build/im512/``, and its sign-off names are
``vsu_lane-im512`` for the lane and ``vsu-im512`` for the top. The lane is
signed off again under its own name on the derivative's build, because
sign-off's levels check needs a lane run on the same GDS file. The commands
are listed below.

==============================  ===================================================
Command                         Result
==============================  ===================================================
``make VARIANT=im512``          both levels in ``build/im512/``
``make VARIANT=im512 signoff``  the build, ``vsu_lane-im512``, ``vsu-im512`` and
                                the project's checks
``make im512-lane``             the lane compared with release 3.1's record
``make im512-store``            the store run, which counts the instructions
                                reached by fetch and the words reached over AHB
``make release-4-targets``      the figures of a build beside section 15.5
``make im512-rebuild``          the build compared with release 4.0's layout as
                                run M8 built it
==============================  ===================================================

15.5 Release figures
--------------------

The figures of run M7 are listed below beside release 3.1's and the
targets of release 4.0. Slack is in ns, setup at ss_100C_1v60 with OCV and
hold at ff_n40C_1v95, flat across the top and the lanes unless stated.

===========================================  ==========================  ================  =========================
Figure                                       Target                      Release 3.1 (P8)  Release 4.0 (M7)
===========================================  ==========================  ================  =========================
sign-off, both levels                        PASS, ``period_ns`` 11.0    PASS (P9)         lane PASS, top OPEN
``clk`` setup, both modes                    at least 0                  +0.296            +0.131
``clk`` hold                                 at least 0                  +0.139            +0.130
``hclk`` port hold                           at least 0                  +0.104            +0.113
core clock insertion at ss                   at most 6.0 ns              4.774 ns          4.994 ns
core clock skew at ss and ff                 at most 0.7 ns              0.502, 0.189 ns   0.604, 0.226 ns
register clock-pin slew at tt                at most 150 ps              130 ps            134 ps
static drop, top and lane                    at most 2.0% and 1.0%       1.43%, 0.03%      1.43%, 0.03%
lane utilization                             48% within half a row       47.97%            47.97%
channels between lanes                       at most 40 um               32.7 um           32.7 um
power at tt in the workload                  at most 70.4 mW             62.98 mW          71.03 mW
clock power                                  at most 4.70 mW             4.511 mW          5.354 mW
die area                                     release 2.0's outline       3,677,782 um2     3,677,782 um2
top pins off release 2.0's                   none                        none              none
instructions reached by the bench            512 by fetch, 1,024         not counted       512, 1,024
                                             words over AHB
lane layout                                  release 3.1's by checksum   as recorded       equal
                                             and GDS digest
``slot_cycles``, ``vertex_cycles``           2.0, 10                     2.0, 10           2.0, 10
===========================================  ==========================  ================  =========================

16 Release 4.1
==============

Release 4.1 is the variant ``im512b``. Its function, RTL, store map, lane,
outline, 571 top pin shapes and interface are release 4.0's, and its top has
a new layout that meets the power caps of section 15.3. Nothing changes for
the SoC against release 4.0: the pins, the port timing budgets, the clocks
and the memory map stay, and the note of section 15.2 on moving a stored
program that wraps at 255 stands. Release 3.1 stays the default of ``make``
and the 90.9 MHz part of record. Release 4.1 is commit 3da074e, signed
off by run Q3 from a clean checkout of that commit. ``make views``
with ``VARIANT=im512b`` writes the views into ``build/im512b/views/``, with
the files and reports of section 2.

16.1 What changes inside
------------------------

The top's floorplan, power grid, placement and clock tree stages are release
4.0's, and the power grid draws release 2.0's supply pins as release 4.0's
does. The ECO stage delays each clock branch whose registers come early with
one delay cell at the branch's root, in place of delay buffers on many leaf
nets, and gives a clock gate whose net is slow a clock buffer of its own. Four
branches took a delay cell, and 38 clock nets changed in all. No port,
register map, reset or cycle count changes. The lane is release 3.1's hardened
lane, and ``make im512-lane`` shows it equal to release 3.1's by checksum and
GDS digest.

16.2 Power
----------

The caps are release 4.0's, 70.4 mW for the top on the sign-off workload at
tt and 4.70 mW for its clock network, and they are now judged by sign-off's
own power step. The figures of release 4.0 (run Q1) and of trial T1b, the
layout of release 4.1, are listed below. The memories and the lanes draw the
same power in both.

===============================  ============  ============
Part                             Release 4.0   Release 4.1
                                 (Q1), mW      (T1b), mW
===============================  ============  ============
memories' Liberty power          10.52         10.52
stated memory power              36.00         36.00
lanes                            8.40          8.40
top's clock network              5.354         4.661
top's other cells                10.76         10.748
``power_mw``                     71.032        70.326
===============================  ============  ============

Release 4.1 meets the power cap by 0.074 mW and the clock network's by
0.039 mW. A second layout of the same settings, made with a small change of
input to the power grid stage (trial T1h), drew 70.495 mW and 4.941 mW, over
both caps. The release run's figures are 70.326 mW and 4.661 mW (run Q3), equal to trial T1b's. An SoC budget that
counts each memory once must take either the stated 36 mW or the views'
share off sign-off's figure, as in section 15.3.

16.3 Clock tree
---------------

The core clock tree figures that the SoC sees are listed below, flat across
the top and the lanes, beside release 4.0's and the targets of section 15.5.

===========================================  ================  ================  ================
Figure                                       Target            Release 4.0 (M7)  Release 4.1 (T1b)
===========================================  ================  ================  ================
core clock insertion at ss                   at most 6.0 ns    4.994 ns          4.978 ns
core clock skew at ss                        at most 0.7 ns    0.604 ns          0.593 ns
core clock skew at ff                        at most 0.7 ns    0.226 ns          0.217 ns
register clock-pin slew at tt                at most 150 ps    134 ps            127 ps
``clk`` setup at ss with OCV                 at least 0        +0.131 ns         +0.231 ns
``clk`` hold at ff                           at least 0        +0.130 ns         +0.121 ns
``hclk`` port hold at ff                     at least 0        +0.113 ns         +0.113 ns
===========================================  ================  ================  ================

The figures of trial T1b come from the flat timing and clock tree checks on
its build. Run Q3 rebuilt the same layout byte for byte, and its flat timing and clock tree checks gave the same figures.

16.4 Builds and sign-off
------------------------

Release 4.1 builds in ``build/im512b/``, and its sign-off names are
``vsu_lane-im512b`` for the lane and ``vsu-im512b`` for the top. The lane is
signed off again under its own name on this build, for the reason of section
15.4. The commands are listed below.

================================  =================================================
Command                           Result
================================  =================================================
``make VARIANT=im512b``           both levels in ``build/im512b/``
``make VARIANT=im512b signoff``   the build, ``vsu_lane-im512b``, ``vsu-im512b``
                                  and the project's checks, the lane's comparison
                                  and the store run included
``make VARIANT=im512b views``     the views in ``build/im512b/views/``
``make release-runs``             both levels' sign-off with ``--release``
``make release-41-targets``       the figures of a build beside release 4.1's
                                  25 targets
================================  =================================================

The release runs gave SIGNOFF PASS for ``vsu_lane-im512b`` (29 checks) and ``vsu-im512b`` (32), and both ``--release`` runs passed, and ``make release-41-targets`` met
all 25 of its 25 targets.

16.5 Release 4.0
----------------

Release 4.0 stays buildable as the variant ``im512`` (section 15.4), and
``make im512-rebuild`` compares a build with its recorded layout. It is not
signed off. Its top stays SIGNOFF OPEN, because it draws 71.032 mW and its clock network 5.354 mW by
sign-off's own figures, over both caps (section 15.3).

17 Release 5.0
==============

Release 5.0 is the variant ``wide83``, the 83.3 MHz grade of release 3.1
for -40 to 100 °C. Its function, interface, memory map, outline and 571 top
pin shapes are release 3.1's, and both levels are laid out again at
12.0 ns. The top's port budgets are those of the shared constraints at the
core period of 12.0 ns, and the lane's are release 2.0's at 12.0 ns. The
lane is two sites wider, 513.36 x 223.04 um, which the SoC does not see.
Release 5.0 is commit ff0a5c3, signed off by run W7 from a clean checkout of
that commit. ``make VARIANT=wide83 views`` writes the views into
``build/wide83/views/``.

17.1 Temperature range of each release
--------------------------------------

Every release is signed off in the corners listed below, and only there.
Setup at -40 °C and hold at 100 °C are timed for the earlier releases by the
range report (specification, section 18.3), which signs nothing off.

=======  ===========  ==========================================  ==========================================
Release  Period       Signed off at                               At -40 °C (ss_n40C_1v60), flat
=======  ===========  ==========================================  ==========================================
1.0      12.0 ns      ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95    not timed
2.0      12.0 ns      the same                                    not timed (2.1's layout, below)
2.1      12.0 ns      the same                                    setup -2.395 ns, closes at 14.4 ns
3.0      11.0 ns      the same                                    not timed (3.1's floorplan, below)
3.1      11.0 ns      the same                                    setup -1.392 ns, closes at 12.4 ns
4.0      11.0 ns      the same                                    not timed (4.1's lane and floorplan)
4.1      11.0 ns      the same                                    setup -1.429 ns, closes at 12.5 ns
5.0      12.0 ns      the five corners of section 17.2            setup +0.241 ns, signed off
=======  ===========  ==========================================  ==========================================

An SoC that must run at -40 °C takes release 5.0, or clocks an earlier
release no faster than the period of the last column. Hold is met
at ff_100C_1v95 by every release timed there (+0.066 ns in release 2.1,
+0.115 ns and +0.117 ns in releases 3.1 and 4.1).

17.2 Corners and views
----------------------

The grade's views are written at five corners, each in a session with that
corner's cells and extraction alone. The cold and hot corners take the
slow and fast corners' maximum and minimum RC, as the kit's extraction rules
carry no temperature.

==============  ========  ====  ==========================================
CORNER          Role      RC    Views and reports
==============  ========  ====  ==========================================
ss_100C_1v60    slow      max   Liberty, SPEF, timing and clock reports
ss_n40C_1v60    slow      max   Liberty, SPEF, timing and clock reports
tt_025C_1v80    typical   nom   Liberty, SPEF, timing and clock reports,
                                drop
ff_n40C_1v95    fast      min   Liberty, SPEF, timing and clock reports
ff_100C_1v95    fast      min   Liberty, SPEF, timing and clock reports
==============  ========  ====  ==========================================

The files are those of section 2 with CORNER taking the five names, so each
level has five Liberty views and five SPEF files, and the reports cover the
five corners in both modes. A flow that times the block at -40 °C must load
the ``ss_n40C_1v60`` view of each level, never the ``ss_100C_1v60`` view by
its role. The memories' view is typical alone at every corner, with the 10%
derate of section 10, so every figure at a memory pin is an estimate at both
temperatures.

17.3 Figures
------------

The figures of release 5.0 that the SoC sees are listed below, flat across
the top and the lanes, from run W7. Run W6, the sign-off with ``--record``,
gave the same figures on the same layout.

===========================================  ================  ================  ================
Figure                                       Target            ss_100C_1v60      ss_n40C_1v60
===========================================  ================  ================  ================
``clk`` setup with OCV, both modes           at least 0        +1.147 ns         +0.241 ns
core clock insertion, every sink             at most 6.0 ns    4.515 ns          5.289 ns
core clock skew, every sink                  at most 0.7 ns    0.502 ns          0.541 ns
===========================================  ================  ================  ================

===========================================  ================  ================  ================
Figure                                       Target            ff_n40C_1v95      ff_100C_1v95
===========================================  ================  ================  ================
``clk`` hold                                 at least 0        +0.133 ns         +0.152 ns
``hclk`` port hold                           at least 0        +0.133 ns         +0.142 ns
core clock skew, every sink                  at most 0.7 ns    0.173 ns          0.187 ns
===========================================  ================  ================  ================

At tt the register clock pins see 116 ps, and the top draws 60.465 mW on
the sign-off workload at 12.0 ns, with 4.195 mW in its clock group, under
caps of 63.0 mW and 4.31 mW. The caps are release 3.1's scaled to 12.0 ns,
and the power counts the memories twice as in section 15.3. The figures at
a memory pin rest on the memories' typical view.

17.4 Builds and sign-off
------------------------

Release 5.0 builds in ``build/wide83/``, and its sign-off names are
``vsu_lane-wide83`` and ``vsu-wide83``. The commands are listed below.

==========================================  ==============================================
Command                                     Result
==========================================  ==============================================
``make VARIANT=wide83``                     both levels in ``build/wide83/``
``make VARIANT=wide83 signoff``             the build, ``vsu_lane-wide83``, ``vsu-wide83``
                                            and the project's checks at five corners
``make VARIANT=wide83 views``               the views in ``build/wide83/views/``
``make VARIANT=wide83 release-runs``        both levels' sign-off with ``--release``
``make VARIANT=wide83 release-50-targets``  the figures of a build beside release 5.0's
                                            targets
``make range-report``                       the range of releases 2.1, 3.1 and 4.1
==========================================  ==============================================

Run W7 gave SIGNOFF PASS for ``vsu_lane-wide83`` (29 checks) and
``vsu-wide83`` (32), both ``--release`` runs passed, and ``make
VARIANT=wide83 release-50-targets`` met all 25 of its targets.

18 Known limits
===============

The known limits of the hand-off are listed below.

* The top's Liberty views were written with the ``buf_4`` driving cell on every
  input, clock pins included, and from the flow's constraint set with
  ``scan_en`` and ``test_mode`` free (section 2.3).
* The drop reports compute the power at the timer's default switching
  activity, not at the workload's, and count the memories at their stated
  power (section 4.2).
* The memory views limit the slew at the address and mask pins to 0.04 ns,
  which no cell meets at the slow corner. The layout holds those pins to
  0.10 ns with a ``buf_8`` driver beside each, and sign-off holds them to the
  design's 1.5 ns.
* The sign-off extraction read the 2.4 mm broadcast into ``u_lane3`` about
  0.2 ns slower than the flow's own (run SO2), so route repair keeps 0.25 ns of
  setup in hand.
* The memory clock pins reach 0.150 ns of slew at the typical corner, which
  equals the limit that sign-off's clock check holds the flops to and is not
  checked by it (section 5.4).
* Capture in test mode is not timed (section 8).
* ``ahb_haddr[31:16]``, ``ahb_htrans[0]``, ``ahb_hburst`` and ``ahb_hprot`` are
  not read in releases 1.0 and 2.0, as the memory map of the Chongqing-VSU
  interface, section 4.1, states. Releases 2.1 and 3.0 read ``ahb_hprot[1]``
  and leave ``ahb_hprot[0]``, ``[2]`` and ``[3]`` unread. The lane's
  ``test_mode`` is not read.
* Release 2.1's views carry no timing, clock or drop reports of their own
  (section 12).
* Sign-off's power figure of the top counts the memories twice, by their
  typical view and by the stated figure (section 13.6).
* The function's mutant check passes its bar with survivors that no test has
  been found to catch (Chongqing-VSU, section 2).
* Release 4.0's lane is release 3.1's, signed off again as ``vsu_lane-im512``
  on the derivative's build, because sign-off's levels check needs a lane run
  on the same GDS file (section 15.4).
* Release 4.0's figures at every memory pin, the new instruction memories'
  included, rest on the memories' typical-only views (section 10) and are
  estimates. Release 4.1's do as well.
* Release 4.1 meets its power caps by 0.074 mW and 0.039 mW, and a second
  layout of the same settings missed both (section 16.2).
