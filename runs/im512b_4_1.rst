.. ==============================================================================
.. im512b_4_1.rst: record of the derivative's sign-off runs
.. ==============================================================================

==========================================
512-instruction derivative signed off
==========================================

These runs built release 4.1, the variant ``im512b``: release 4.0's function,
RTL, lane, outline and pins with a top layout of its own that meets the
derivative's power caps (specification, section 17). Run Q1 signed off
release 4.0 again under the new lock. Trials T1 to T9 were built on eight
threads, each in a clone of its own from release 4.0's build, through GDS, and
judged after routing and the ECO stage by sign-off's power step on the routed
top, the flat timing and clock tree checks and ``make clock-parts``. Layouts
H1 to H3 aimed at the repair buffers in the same way. Run Q2 recorded the
release's figures and run Q3 signed off the release commit. Every power
figure below is sign-off's ``power_mw`` of the routed top with the lanes'
own runs (4 x 2.0999 mW) counted, as the full sign-off run counts them.

1 Run Q1: release 4.0 under the new lock
========================================

The lock now holds the top's limits with the 2 kbyte part alone stated. Its
file was copied into the project, and ``im512``'s top configuration moved to
``signoff/im512/vsu-im512.toml``, whose stem asks for that file alone. Run Q1
was ``make VARIANT=im512 signoff --record`` from a clean checkout of commit
3544231 (39 min 2 s). Its layout equals run M8's record, and sign-off's
power and drop steps ran:

::

    SIGNOFF PASS vsu_lane-im512: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    OPEN  goals        5 of 7 items passed, 0 s
            fail power_mw: 71.032 (at most 70.4)
            fail clock_power_mw: 5.3536 (at most 4.7)
    SIGNOFF OPEN vsu-im512 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
    power_sum: power_mw of sign-off 71.0322: equal to the sum (-0.0000 mW)
    power_sum: clock_power_mw of sign-off 5.3536: equal to the sum (+0.0000 mW)
    im512-rebuild: pass, build/im512 is release 4.0's layout, as run M8 built it

The top's drop was 0.062% by sign-off's figure. The record gained the top's
``power_mw`` row, and both power goals stand in the pending list as misses
with these figures. Every project check passed. ``make im512-record`` had
written the checksums and GDS digests from run M8's clean-checkout build of
commit 227c9ba, which equal those of run M7's folder.

2 Where the power goes
======================

``make clock-parts`` breaks a routed top's clock network down by tree level
and by region, and traces the repair buffers east of 1,500 um to the nets
they carry (``runs/clock_parts_p9.txt`` and ``runs/clock_parts_m7.txt``).
The levels of both releases are listed below.

=====================  ==================  ==================
Level                  Release 3.1 (P9)    Release 4.0 (M7)
=====================  ==================  ==================
Trunk                  0.138 mW, 2 cells   0.084 mW, 1 cell
Upper branches         1.354 mW, 101       1.868 mW, 142
Clock gates            0.195 mW, 46        0.194 mW, 46
Leaf drivers           1.634 mW, 219       1.534 mW, 321
Skew step              0.984 mW, 286       1.451 mW, 328
``hclk``               0.206 mW            0.223 mW
Clock network          4.511 mW            5.354 mW
Routed ``clk`` wire    91.6 mm             104.6 mm
=====================  ==================  ==================

All 1,130 clock pins of the output buffer hang from ``clkbuf_2_2_0_clk`` at
(1,717, 243) um in M7, a branch of 195 cells, 0.718 mW and 31.0 mm of wire
(182 cells, 0.497 mW and 27.5 mm in P9). Before the skew step the latest
sinks were the src c operand registers ``u_operand.op_c[117]``, ``[118]`` and
``[127]`` at (1,866, 578) um (4.997 ns at ss). Their clock runs north to the
gate ``u_operand.g_c_gate[3]`` at (1,474, 1,195) um and back south on a net
of 2,067 um, because that gate's 32 registers spread over x = 763 to 1,863 um
and y = 576 to 1,509 um. The earliest were the clock pins of lanes 0 and 1
(2.289 ns at the pin and 1.615 ns inside the lane, six cells), so the tree
parted by 1.093 ns.

East of x = 1,500 um, M7 holds 1,732 repair, 311 slew and 202 long-wire
buffers, against 1,291, 301 and 163 in P9. Most of the growth lies on the DP
tree's nets: the lanes' products into ``u_dptree.carry_a`` carry 289 repair
buffers (174 in P9), and ``u_dptree.sum_a`` into ``u_dptree.result_b`` 166
(58). The fetch bus from ``u_imem_hi`` carries 21 repair and 14 slew buffers.

3 The repair buffers east of 1,500 um
=====================================

Layouts H1 to H3 traced the buffers by stage. Placement and the clock tree
stage leave nearly the same count east of the line in both releases (878
and 1,282 in M7, 824 and 1,271 in P9), and the routing stage's repair on
global routes adds the difference: it began with 182 failing ends in M7
(132 in P9) and inserted 873 buffers (586). After the tree, M7's repair
worked on the reset broadcast from ``test_mode`` to the ``rst_n`` pins of
lanes 2 and 3 (-0.040 ns), which runs through 17 buffers to (1,890, 552) um
and back to the lane pins, and could not close it. The DP tree was left 0.00
to 0.09 ns over the margin, where release 3.1's repair lifted every end to
0.469 ns, and global routing costs the tree about 0.9 ns in both releases.
Crowding (28.6% against 28.0% of the area east of the line) and detours
(1.08 against 1.09 times the half perimeter) are not the cause, and the read
buses carry few of the buffers.

4 The grid piece
================

Release 2.0's met5 VDD piece at y = 1,514.7 um, from x = 1,479.32 to
1,880.92 um, is no strap of the grid's settings. With a pitch of 60 um and an
offset of 15 um, the last met5 VDD strap lies at y = 1,494.28 to 1,497.48 um,
inside the 5 um halo of the upper memory row, whose edge is at 1,491.2 um.
The met4 straps of the strip above stop at the halo's edge, 1.28 um into that
strap, less than the 1.6 um via, so a via is made only where the layout tool
can reach into the halo past the memory's pins. Over release 3.1's 1 kbyte
part, the pins ``dout0[2]`` and ``dout0[18]`` lie under the met4 VDD straps at
x = 1,679.32 and 1,779.32 um, both vias fail, and the tool draws its own met5
piece in the strip, with five vias, to feed those straps. The 2 kbyte part
has no pins there, both vias fit (one of two cuts, one of one), and no piece
is drawn. The wider column is not the cause. The piece over ``u_rf3`` comes
from the same mechanism and is drawn in both.

With met4 blockages in the halo under those two straps during the grid stage,
the tool drew exactly the recorded piece and the pin check passed on all 571
shapes without the record. The strap cannot move, as it is one of release
2.0's pins, so ``im512b`` keeps release 4.0's grid, which draws the recorded
piece. The blockage version served as the small input change of the second
layouts (T1h, T4h and T7h) and is not kept in the flow. Trial B0, ``im512b``
with ``im512``'s settings, rebuilt run M7's layout byte for byte.

5 Attempt 1: skew at the branch
===============================

The ECO stage's new option ``eco(subtree_delays)`` gives the highest tree
cell of each branch whose earliest sink is early, and whose latest sink comes
0.25 ns at ss and 0.10 ns at ff before the latest of all, one delay cell at
its clock input, the weakest of the list that brings the branch past the
threshold. The leaf nets that stay early are then delayed as before.

In trial T1 four cells took 3,421 sinks past the threshold, and 19 leaf nets
stayed early:

::

    subtree  clkbuf_3_4_0_clk, 1139 sinks, delayed by sky130_fd_sc_hd__clkbuf_1 to 4.539 to 4.796 ns
    subtree  clkbuf_1_0_0_clk, 1862 sinks, delayed by sky130_fd_sc_hd__clkbuf_1 to 4.139 to 4.861 ns
    subtree  clkbuf_2_3_0_clk, 416 sinks, delayed by sky130_fd_sc_hd__clkdlybuf4s15_1 to 4.435 to 4.937 ns
    eco: 4 early subtrees delayed at their root
    eco: clock arrivals 4.139 to 4.973 ns, 19 leaf nets with pins before 4.373 ns, ...
    eco: clock nets changed by the skew step: 37

The clock network fell to 4.655 mW, but u_between_gate's net of 13 pins,
whose early pins the skew step's buffers had taken in M7, read 161 ps at tt,
over the 150 ps limit. The split step serves only nets that a buffer drives,
so ``eco(gated_slew_buffer)`` gives a clock gate's net over the split slew a
buffer at the centre of its pins. Trial T1b added it: one net, 127 ps at tt.
The skew step's cells drew 0.247 mW (40 cells), under the aim of 0.3 mW.

6 Attempt 2: the upper levels
=============================

Trial T2 put every logic clock gate at the median of its registers. The tree
parted by 0.80 ns before the skew step and the output buffer's branch fell
to 104 cells and 0.249 mW, but the flat setup at ss failed at -0.423 ns, on
the operands into lane 3 (``u_lane3`` ``c3[16]``), as the lanes' clocks moved
against the operand registers'. Trial T3 (T2 with the subtree delays) failed
it at -0.233 ns. Trial T4 moved only the output buffer's eight gates, on top
of T1b: 70.275 mW and 4.577 mW, but flat setup kept 24 ps, the ECO stage
added 2,187 cells and resized 1,451, and its second layout T4h read 70.514
mW and 5.161 mW. Trial T6 built the upper levels of ``clkbuf_4`` and
``clkbuf_8`` alone: the tree reached 6.705 ns before the skew step, over the
6.0 ns insertion cap, and was not taken further. Trial T7 took leaf clusters
of 80 sinks over 200 um (64 over 160 before) on T1b: 70.203 mW and 4.646 mW,
with 10.641 mW in the other top cells and 1,466 repair buffers east of 1,500
um, but flat setup of 79 ps on the AHB read from ``u_imem_lo``, and its
second layout T7h stopped at global routing with 51 gcell edges over after
repair, near the instruction channel at (1,518, 718) um. Trial T9 (100 over
240 um) reached 4.511 mW and failed flat setup by 1.287 ns on the same read.

7 Attempt 3: the repair buffers
===============================

Layout H1 raised the tree stage's setup margin to 0.5 ns, and its repair
stopped on the reset broadcast again, at -0.273 ns. Layout H2 had the
layout tool's repair close every reachable end after the tree (a hook since
removed) at a margin of 0.45 ns: the broadcast closed and the routing stage
inserted 535 buffers, but the tree stage added them instead, and the power
rose to 71.162 mW. Layout H3, the same at 0.1 ns, failed flat setup by 1.484
ns. Trial T5 gave the lanes' ``rst_n`` pins a buffer of their own before the
placement's repair (an option not kept): the repair after the tree closed
with 0.523 ns, yet the routing stage still inserted 845 buffers and flat
setup failed by 0.094 ns. In release 4.0's placement the DP tree needs these
buffers, after the tree or on global routes, and no setting of ``im512b``
removed them.

8 The chosen layout
===================

Trial T1b is the release layout. Its figures, those of M7 and those of the
other trials judged through the power step are listed below (power in mW,
timing in ns, slew in ps at tt).

=======  =======  =======  ===========  =======  =======  =========  ======  ====
Trial    Power    Clock    Skew step    Setup    Hold     Insertion  Skew    Slew
=======  =======  =======  ===========  =======  =======  =========  ======  ====
M7       71.032   5.354    1.451 (328)  +0.131   +0.130   4.994      0.604   134
T1       70.320   4.655    0.247 (40)   +0.227   +0.121   4.978      0.593   161
T1b      70.326   4.661    0.247 (40)   +0.231   +0.121   4.978      0.593   127
T1h      70.495   4.941    0.004 (2)    +0.270   +0.136   4.796      0.596   140
T2       70.819   4.897    0.589 (46)   -0.423   +0.141   not run    -       -
T3       70.565   4.635    0.002 (1)    -0.233   +0.141   not run    -       -
T4       70.275   4.577    0.144 (4)    +0.024   +0.141   5.397      0.567   121
T4h      70.514   5.161    0.560 (66)   +0.147   +0.137   5.184      0.579   126
T5       70.394   4.676    0.203 (15)   -0.094   +0.141   not run    -       -
T7       70.203   4.646    0.154 (13)   +0.079   +0.132   4.958      0.598   138
T9       70.306   4.511    0.163 (13)   -1.287   +0.140   not run    -       -
=======  =======  =======  ===========  =======  =======  =========  ======  ====

Setup is the flat ``clk`` setup at ss, hold the flat ``clk`` hold at ff,
insertion and skew the flat clock tree check's at ss. The clock tree check
was not run where the flat setup failed first. The parts of T1b's clock network against M7's are listed below.

=====================  ==================  ==================
Level                  Release 4.0 (M7)    Release 4.1 (T1b)
=====================  ==================  ==================
Trunk                  0.084 mW, 1 cell    0.082 mW, 1 cell
Upper branches         1.868 mW, 142       1.883 mW, 146
Clock gates            0.194 mW, 46        0.195 mW, 46
Leaf drivers           1.534 mW, 321       2.031 mW, 321
Skew step              1.451 mW, 328       0.247 mW, 40
``hclk``               0.223 mW            0.223 mW
Clock network          5.354 mW            4.661 mW
Routed ``clk`` wire    104.6 mm            100.0 mm
=====================  ==================  ==================

The leaf drivers draw more because they again drive their registers, which
M7's skew buffers had taken over. The top's other cells draw 10.748 mW
(10.761 mW in M7), so the whole saving lies in the clock network.

The second layout, T1h, is T1b with the grid piece drawn by the tool
(section 4). Its tree took 37 more upper cells and read 70.495 mW and 4.941
mW, over both caps, with every timing figure met. The release therefore rests
on one draw of the tree that meets the caps by 0.074 mW and 0.039 mW, and the
plan's aims of 4.50 mW and 10.70 mW are missed. T4 and T7 read lower but were
not chosen, for their thin setup and for second layouts that missed the caps
or did not route.

9 Runs Q2 and Q3
================

Run Q2 was ``make VARIANT=im512b signoff --record`` from a clean checkout of
commit 37e58d7 (32 min 35 s). It rebuilt trial T1b's layout byte for byte
(both levels' netlists and routed DEFs), and the lane equals release 3.1's
record:

::

    SIGNOFF PASS vsu_lane-im512b: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vsu-im512b: 31 passed; not applicable: rebuilt, faults, record
    im512-lane: pass, build/im512b/vsu_lane is release 3.1's lane as run M1 built it
    im512-store: pass, store: 512 of 512 instructions reached by fetch, 1024 of 1024 instruction words written and read over AHB
    top_pins: pass, 571 shapes of 418 pins and the outline as recorded, in build/im512b/vsu/final.def
    power_sum: power_mw of sign-off 70.3258: equal to the sum (-0.0000 mW)
    power_sum: clock_power_mw of sign-off 4.6609: equal to the sum (+0.0000 mW)

Sign-off's figures of the top were 70.326 mW, 4.661 mW, a drop of 0.062%,
setup +0.222 ns and hold +0.094 ns, and every project check passed: reset
from X (ten runs), scan shift through all nine chains, the clock tree and
flat timing at three corners in both modes, lane utilization, six threads,
``user_mode`` on the routed netlists, both floorplan checks, the gate hazards
and the hand-off check (24 views, 26 reports). Its 33 rows of
``vsu_lane-im512b`` and ``vsu-im512b`` in ``runs/signoff.csv`` are the record
that the release commit 3da074e holds. ``make release-41-targets`` on its
build met 24 of 25 targets, the release runs not yet made.

Run Q3 was ``make VARIANT=im512b signoff`` from a clean checkout of the
release commit 3da074e, without ``--record`` (39 min 28 s). It rebuilt run
Q2's layout byte for byte, and sign-off's record check read the rows that
the release commit holds:

::

    SIGNOFF PASS vsu_lane-im512b: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS vsu-im512b: 32 passed; not applicable: rebuilt, faults

Every project check passed again, with Q2's figures. ``make release-runs``
then ran both levels with ``--release`` on its build, one after the other
(21 min 49 s), and both passed (29 and 32 checks). ``make
release-41-targets`` met all 25 targets (``runs/release_targets_4_1_q3.txt``):

::

    power_mw                          70.326       <= 70.4  met     top sign-off power_mw, tt workload (mW)
    clock_power_mw                     4.661        <= 4.7  met     top sign-off clock_power_mw (mW)
    drop_top_pct                       0.062        <= 2.0  met     top sign-off ir_drop_pct (%)
    drop_lane_pct                      0.007        <= 1.0  met     lane sign-off ir_drop_pct (%)
    release_pass                           0          <= 0  met     release runs of both levels not PASS or not made with --release
    release targets: pass, all 25 met

The rebuild targets of releases 1.0 to 4.0 passed on another clean checkout
of 3da074e, as listed below.

===================  ===========  ====================================================================
Target               Time         Result
===================  ===========  ====================================================================
``base-rebuild``     2 min 39 s   pass, layout R9 (release 1.0)
``compact-rebuild``  5 min 52 s   pass, release 2.0's layout, as run RS6 built it
``cr1-rebuild``      1 min 29 s   pass, release 2.1
``bin91-rebuild``    5 min 10 s   pass, release 3.0's layout, as run B9 built it
``lp91-rebuild``     5 min 36 s   pass, release 3.1's layout, as run M1 built it
``im512-rebuild``    7 min 33 s   pass, release 4.0's layout, as run M8 built it
===================  ===========  ====================================================================

10 Checks seen failing on bad inputs
====================================

Each check that release 4.1 added or changed was seen to fail once on a bad
input, as listed below.

===========================================  ============================  ========================================
Input                                        Check                         Outcome
===========================================  ============================  ========================================
release 4.0's top DEF, die edge moved        ``make im512-rebuild``        FAIL on ``vsu/final.def``
Q1's power run with ``power_mw`` set to      ``make power-sum``            ``FAIL differs from the sum``,
70.9 mW                                                                    0.1322 mW
a truncated ``instances.tsv``                ``make clock-parts``          ``FAIL ... line cut short``, no report
run Q2's build before the release runs       ``make release-41-targets``   ``release_pass`` MISSED, no report of
                                                                           the release runs
===========================================  ============================  ========================================

11 Continuous integration
=========================

CI now takes ``im512b``'s placement, early sign-off and placed-netlist
checks in place of ``im512``'s, which moved to ``make test-im512``, and the
store's function checks run once. The test command passed all 11 steps with
an empty HOME on a clean clone of commit 37e58d7 in 14 min 18 s (CI19),
beside run Q2, and on the release commit 3da074e in 18 min 54 s (CI20),
beside run Q3's release runs. On commit 3796e3a, which adds the documents
and a tidy-up of the power report scripts, it passed all 11 steps alone in
16 min 52 s (CI21).

12 Not checked
==============

The attempts on the upper levels and the repair buffers did not reach their
aims: no layout of equal function has been shown to meet the caps with the
plan's margins, and T1h missed them. The second layouts of T2, T3, T5 and T9
were not built, as those trials failed timing. Trials T6 and H1 were not
taken to the power step. ``make VARIANT=bin91 signoff``, ``make
VARIANT=compact signoff``, ``make VARIANT=base signoff`` and plain ``make
signoff`` were not run again under the new lock; their lock check passed on
main. The memories' figures rest on their typical-only views.
