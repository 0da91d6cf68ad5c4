.. ==============================================================================
.. bin91_3_0.rst: record of the speed bin's trials for release 3.0
.. ==============================================================================

=================================
Speed bin trials for release 3.0
=================================

These trials built the speed bin ``bin91`` (specification, section 14) at a
core period of 11.0 ns in release 2.0's outline, each from the RTL. Each ran
in the working build folder or a scratch copy, on eight threads. Figures are
at ss with the 5% derates and the uncertainty of the constraints for setup,
insertion and skew, and at ff for hold and the second skew figure. Rows
marked flat are the project's flat timing and clock tree checks across both
levels, and the stage slacks are those of ``make chain-slack``.

B1: the trial at 11.0 ns
========================

Both levels were synthesized at 11.0 ns and placed in release 2.0's
floorplan, with release 2.0's lane budgets, scan flops, clock gates, OCV and
uncertainty in, and the top's pins still placed by region. At placement, with
ideal clocks, the lane's worst path was +0.16 ns (the ``prod`` ports against
9.5 ns) and the top's +1.04 ns, and no endpoint failed. The stage slacks at
placement summed +4.602 ns over the operand chain and +4.423 ns over the
product chain. The lane placed at 47.46% of release 2.0's core.

The trial was taken on through routing, as the whole flow takes about two
minutes at this size. The flat setup came to +0.027 ns, inside the lane::

    flat_timing: clock clk  setup    0.027 ns at u_lane3/sum6[17]$_DFF_P_/D
    chain_slack: chain operand  sum    1.109 ns over operand_broadcast, lane_operands, lane_product
    chain_slack: chain product  sum    2.956 ns over dp_stage_a, dp_stage_b, writeback

The specification's chain sums of -0.86 and -0.60 ns were those of release
2.1's netlist timed at 11.0 ns. Synthesized and repaired at 11.0 ns, every
stage met. Two faults remained. The routed lane held 53,660 um2 of cells,
49.08% of a core of 79 rows, outside half a row of 48%, and 230 of the 418
top pins had moved from release 2.0's places. The lane alone read +0.068 ns
at its ``prod`` ports against 9.5 ns, while DP tree stage A kept +0.895 ns
flat. The spine kept release 2.0's 360.46 um.

B2: pins and lane budgets
=========================

The top's signal pins were placed from the record of release 2.0's routed
DEF, and the lane's products budget became 9.2 ns, the lane sized from B1's
area (81 rows, 47.81%). All 571 pin shapes then matched the record. The top's
routed tree reached its sinks in 4.33 to 5.24 ns before the ECO stage, whose
skew step delayed 232 leaf nets and added 2,291 cells, and the flat setup
failed in DP tree stage B::

    eco: clock arrivals 4.332 to 5.241 ns, 232 leaf nets with pins before 4.641 ns
    flat_timing: clock clk  setup   -0.439 ns at u_dptree.result_b[0]$_DFF_P_/D

The launching stage A registers were clocked 0.47 ns after the capturing
ones, behind the skew step's buffers, over a stage B path of 10.3 ns.

B3: synthesis for delay
=======================

B3 is B2 with both levels synthesized for delay at high effort. The tree was
better balanced before the ECO stage (4.21 to 4.84 ns, 9 early leaf nets),
and every stage met flat. The lane, still sized for B1's area, held
53,091 um2 at 47.36%.

B4: the lane sized again
========================

Sized from B3's area, the lane had 80 rows at release 2.0's width. Every
project check passed but the utilization, 47.69% against the band of 47.70
to 48.30%. The lane's sign-off passed every check but the record, and the
top's failed its antenna check on three nets into lane pins, which the
layout session's check had passed::

    fail nets: 3 nets break an antenna rule: net10608 on met2 at u_lane2/op_c[66] (ratio 461.47, at most 400.00),
    net10609 on met2 at u_lane3/op_c[66] (ratio 448.52, at most 400.00), net5718 on met2 at u_lane3/op_b[120]
    (ratio 624.44, at most 400.00)

The lane abstract gives these pins' gate area on met3 alone. With the same
area also on each pin's own layer, the layout session's check found 4 such
nets on B4's database. The top's sign-off on B4 gave 80.02 mW, setup
+0.364 ns and hold +0.080 ns against the lane's views, and met every goal.

B5 and B6: the lane's width
===========================

B5 made the lane 1,111 sites wide, which put its area at 48.14%. The top's
first detailed route then took 615 s instead of about 30 s, its routed tree
reached the sinks in 4.64 to 5.74 ns, and the flat setup failed by 0.456 ns
at ``u_lane3/c3[13]``. The cause was not traced. B6 made the lane 1,114
sites wide, and its global route stayed one track over on one horizontal
edge after repair (15 of 14), which stopped the route stage.

B7: the layout of the bin
=========================

B7 is B6 with the lane's met1 keeping a quarter of its tracks in hand, and
with the lane pins' gate area on their own layer in the top's clock tree
stage. Both levels routed with no overflow, the top's detailed route took
31 s, and every project check passed.

The figures of B2 to B7 are listed below.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                         B2          B3          B4          B5          B7          Bound
=============================  ==========  ==========  ==========  ==========  ==========  ==========
flat ``clk`` setup (ns)        -0.439      +0.309      +0.209      -0.456      +0.275      >= 0
flat ``clk`` hold (ns)         +0.117      +0.139      +0.080      +0.133      +0.128      >= 0
flat ``hclk`` port hold (ns)   +0.118      +0.104      +0.089      +0.133      +0.089      >= 0
insertion at ss (ns)           5.243       4.839       4.704       -           4.656       <= 6.0
skew at ss, ff (ns)            0.545,      0.565,      0.541,      -           0.444,      <= 0.7
                               0.197       0.185       0.201                   0.189
lane utilization (%)           47.81       47.36       47.69       48.14       47.97       47.70 to 48.30
top pin shapes off the record  0           0           0           0           0           0
=============================  ==========  ==========  ==========  ==========  ==========  ==========

The stage slacks of B7 were::

    chain_slack: stage operand_broadcast  operand     0.275 ns  u_operand.op_c[125]$_DFF_P_/Q to u_lane0/c3[11]$_DFF_P_/D
    chain_slack: stage lane_operands      operand     0.296 ns  u_lane1/a3[22]$_DFF_P_/Q to u_lane1/sum4[37]$_DFF_P_/D
    chain_slack: stage lane_product       operand     0.432 ns  u_lane1/carry4[21]$_DFF_P_/Q to u_lane1/prod[14]$_DFF_P_/D
    chain_slack: stage dp_stage_a         product     0.803 ns  u_lane0/prod[25]$_DFF_P_/Q to u_dptree.carry_a[16]$_DFF_P_/D
    chain_slack: stage dp_stage_b         product     0.402 ns  u_dptree.carry_a[27]$_DFF_P_/Q to u_dptree.result_b[29]$_DFF_P_/D
    chain_slack: stage writeback          product     1.208 ns  u_writeback.record_6[29]$_DFF_PP0_/Q to u_rf1.u_macro/din0[3]
    chain_slack: stage scalar_table       -           0.591 ns  u_scalar.step_2[11]$_DFF_P_/Q to u_scalar.sum_3[11]$_DFF_P_/D

B8 and CI10: the compact build inherited the bin's effort
=========================================================

B8 ran ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit f3e4f96, which made ``bin91`` the default. The lane and every figure
of the bin were B7's (``--record`` wrote ``runs/signoff.csv`` with the same
bytes), but the top's sign-off failed its ``[frozen]`` check against the
compact top that the same make had built::

    FAIL  frozen       2 of 4 items passed
        fail pins: 216 changes: ahb_haddr[0] (was met2 107.34 0.0 107.48 0.485, is met2 106.42 0.0 106.56 0.485), ...
        fail pin_order: 147 changes: ...

CI10 on the same commit failed in change request 1's stage, which found no
``net4966`` in the compact top. Both came from one cause. The bin's
synthesis effort was a default that make exported, so a compact build made
from the bin's make (``VARIANT=compact`` on a sub-make) kept the bin's high
effort and was no longer release 2.0's layout. The setting now follows each
make's own variant. The bin's own pins were right throughout (``make
check-pins`` passed on B8's top), and the ``[frozen]`` check thereby failed
once on a wrong start layout.

B9: the release run
===================

B9 ran ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit 493f160, the release commit of release 3.0, in 28 min 31 s. It built
release 2.0's top and both levels of the bin, and gave::

    SIGNOFF PASS vsu_lane-bin91: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vsu-bin91: 31 passed; not applicable: rebuilt, faults, record

Every own check passed (flat timing, clock tree, scan, reset, six threads,
utilization, floorplan, pins and ``user_mode`` on the routed netlists), and
``--record`` wrote ``runs/signoff.csv`` with the bytes that B7 had written.
The synthesized netlists, the routed DEFs and the top's routed netlist equal
B7's byte for byte, so every figure of B7 above is B9's too. On the same
build the release runs of the sign-off command passed at both levels (29
and 32 checks), ``make release-3-targets`` met all 21 targets
(``runs/release_targets_3_0_b9.txt``), and ``make base-rebuild
compact-rebuild cr1-rebuild`` rebuilt releases 1.0, 2.0 and 2.1 to their
checksums and GDS digests in 4 min 47 s, the compact levels being already
built.

CI11 on the same commit, from a clean clone with an empty HOME and beside
B9 on the machine, passed its eleven steps in 16 min 56 s.

CI9: the test command
=====================

``make test`` ran from a clean clone of commit 391a47f with an empty HOME, the
bin's placement, checks and function sign-off included, and passed its
eleven steps in 15 min 32 s::

    test: ci-bin91 passed
    test: place-checks-bin91 passed
    test: bin91-function passed
    11 passed, 0 failed

Checks seen failing
===================

Each check that the bin added was run once on a bad input. ``make
check-pins`` failed on copies of B2's placed top with one pin moved by
0.28 um, one pin on another layer, a changed outline and a truncated DEF::

    top_pins: FAIL recorded shape missing: in_valid SIGNAL met3 0 487070 800 487370
    top_pins: FAIL shape not recorded: in_valid SIGNAL met3 0 487350 800 487650
    top_pins: FAIL recorded shape missing: clk SIGNAL met3 0 149790 800 150090
    top_pins: FAIL outline (0, 0, 2348760, 1566000) at 1000 units, recorded (0, 0, 2348760, 1565840) at 1000
    top_pins: FAIL /tmp/bad/cut.def: no units, die area or PINS section

``make release-3-targets`` on B7's build with the flat timing run at 12.0 ns
(``VSU_VARIANT=compact``) failed on the period row alone, while the setup
row passed at +1.275 ns::

    period_flat                       12.000       == 11.0  MISSED  clk period of the flat timing in func, ss and ff (ns)
    release targets: FAIL, 1 of 21 missed

``make bin91-user-mode`` on release 2.0's routed netlists, which take user
writes, failed::

    BENCH FAIL  388265.2 ns user write alone: user write of 00000000 with size 2 answered OKAY, ERROR expected

The reset check with the locked reset testbench, which keeps 12.0 ns, failed
on the printed period::

    check-reset: FAIL rtl_both did not run at 11.00 ns

The ``[frozen]`` check of the bin's top failed once in B8, on a start layout
that was not release 2.0's (above).

Not checked
===========

B2 to B6 were judged by the project's checks alone, and only B4 and B7 by
the sign-off command. B5's clock tree check was not run. The slower route of
B5 and its later tree were not traced to a cause. Trial B1's figures at
placement were not kept beyond those quoted here.
