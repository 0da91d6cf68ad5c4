.. ==============================================================================
.. wide83_5_0.rst: record of the -40 to 100 °C grade's runs
.. ==============================================================================

==========================================
The -40 to 100 °C grade at 83.3 MHz
==========================================

These runs built release 5.0, the variant ``wide83``: release 3.1's function,
outline and pins, closed at 12.0 ns at five corners (specification, section
18). Run W0 timed release 3.1's routed layout at 12.0 ns before any change.
The figures at a memory pin rest on the memories' typical view, which
sign-off derates by 10% at every corner, so they are estimates at both
temperatures.

1 Run W0: release 3.1 at 12.0 ns and five corners
==================================================

``make VARIANT=wide83 wide83-measure`` links release 3.1's routed levels
(``build/lp91``, equal to run M1's record) into a build folder of the grade,
with the cold and hot corners on the slow and fast extraction, writes the
lane's views at each of the five corners in a session of that corner alone,
and runs sign-off's timing group at each level (``--only timing``, each with
an ``--out`` of its own) and the project's flat timing, clock tree and gate
hazard checks with the grade's constraints at 12.0 ns. No file of release
3.1 is written. The verdicts:

::

    SIGNOFF FAIL vsu_lane-wide83 (not signed off): 7 passed; failed: slack
    SIGNOFF FAIL vsu-wide83 (not signed off): 6 passed; failed: slack, electrical
    flat_timing: FAIL func ss_n40C_1v60
    check_clock_tree: FAIL skew 0.860 ns over 0.7

Every other item and corner passed. The slack of both levels and the flat
design is listed below, in ns, with the worst of the modes func and shift.

==========================  ============  ============  ============  ============
Figure                      ss_100C_1v60  ss_n40C_1v60  ff_n40C_1v95  ff_100C_1v95
==========================  ============  ============  ============  ============
Lane setup (sign-off)       +1.114        -0.302        +4.659        +4.655
Lane hold (sign-off)        +0.586        +0.573        +0.141        +0.150
Top setup (sign-off)        +1.582        -0.388        +4.134        +4.152
Top lane period (sign-off)  +1.290        -0.305        +8.511        +8.441
Top hold (sign-off)         +0.426        +0.415        +0.104        +0.115
Flat setup, ``clk``         +1.296        -0.392        +4.134        +4.152
Flat hold, ``clk``          +0.296        +0.208        +0.104        +0.115
Flat hold, ``hclk`` ports   +0.426        +0.415        +0.104        +0.115
Insertion, every sink       4.774         5.784         1.734         1.740
Skew, every sink            0.502         0.860         0.189         0.201
Half-cycle read (``dout``)  +1.809        +1.445        +4.134        +4.152
==========================  ============  ============  ============  ============

The lane's worst path at ss_n40C_1v60 runs from ``a3[22]`` to ``sum4[37]``
in the multiplier's last carry-save stage (-0.302 ns, 26 of 1,114 endpoints
missing by 2.691 ns in all). It holds a 1.20 ns clock-to-output, a repair
buffer, a ``nand2_1`` and seven ``fa_1`` sums and carries of 1.03 to 1.38 ns
each, on falling edges, where the cold corner slows the kit's adders most.
The top's worst is the operand broadcast from ``u_operand.op_c[55]`` to
``u_lane3/op_c[55]`` (-0.388 ns). Its launch comes at 5.597 ns through the
``op_c`` clock gate's subtree, then nine repair buffers and inverters carry it
6.98 ns across the spine, against the lane's clock pin at 2.90 ns. Sign-off's
lane period item (-0.305 ns) is the lane view's own worst internal path.
The flat check's worst is inside lane 3 (``c3[9]``, -0.392 ns).

Release 3.1's tree comes 21% later at the cold corner (4.774 to 5.784 ns),
not the 2 to 3% of the clock buffers' rising edges alone, because the clock
gates and the skew step's delay cells slow like logic. Its skew grows from
0.502 to 0.860 ns. The half-cycle read from the memories' ``dout`` keeps
+1.445 ns at the cold corner (``u_imem_lo`` port 0), against +1.809 ns at
ss_100C_1v60 at 12.0 ns and +1.309 ns in release 3.1 at 11.0 ns.

The pins over the Liberty's and the constraints' limits are counted by
``scripts/limit_pins.py`` from sign-off's reports, by cell and kind, below.
The memories' address and mask pins exceed their view's own 0.04 ns slew
limit at every slow corner and are held to the constraints' 0.10 ns
instead, which they meet, so they are counted apart.

==========================  ==============  ==============
Level and corner            Capacitance     Slew
==========================  ==============  ==============
Lane, every corner          0               0
Top, ss_100C_1v60           0               0 (104 memory pins)
Top, ss_n40C_1v60           39              87 (104 memory pins)
Top, tt, ff corners         0               0 (84 and 2 memory pins)
==========================  ==============  ==============

At ss_n40C_1v60 the top's 39 capacitance misses lie on 25 setup repair
inverters and buffers (19 ``inv_2``), 13 slew and load repair buffers and one
``and4_1``. Of the 87 slew misses, 52 lie on setup repair cells, 26 on slew
and load repair buffers, 5 on antenna cells and 4 in logic. The repair
cells were sized at ss_100C_1v60 to 80% or 90% of the hot limits, which the
cold limits (a median 0.74 of them) leave behind. The lane, whose
nets are short, has none. Release 3.1's layout therefore fails the lane's
setup, the top's setup and capacitance and the cold skew at 12.0 ns. The
lane cannot be mended by an ECO on the top alone, so the grade is a new
implementation of both levels.

2 Trials W1 to W3: both levels at 12.0 ns and four scenes
=========================================================

The grade maps both levels against ss_n40C_1v60 at 12.0 ns, and placement,
the clock tree, routing and the ECO stage load four scenes (slow, cold,
fast and hot) with the cells and macro views of each corner, the cold and
hot scenes on the slow and fast extraction. Each trial was built through
the finish stage.

Trial W1 mapped the lane at the default effort: 5,404 cells and 43,943 um2,
against 4,724 cells and 41,937 um2 for release 3.1's lane at 11.0 ns. It
placed at 48%, reached 50% after the tree and 49.6% after the routing
stage's repair, and global routing ended one edge over, so the stage
stopped. Trial W2 mapped at high effort, as release 3.1 does: 4,616 cells
and 41,972 um2. The lane routed with 0.354 ns of setup in hand at the cold
scene and no violation left for the ECO stage, but at 48.31% of release 3.1's
1,114 sites by 80 rows, 0.01 points over the band. Trial W3 widened the lane
by two sites, which leaves the rows at 80 and the channels between lanes
1.2 um narrower, and the lane routed at 48.07%. The top, laid out against
W3's lane views, kept a cold setup of +0.046 ns in its own session and met
every flat check. The figures of W3 are listed below, in ns.

============================  ============  ============  ============  ============
Figure                        ss_100C_1v60  ss_n40C_1v60  ff_n40C_1v95  ff_100C_1v95
============================  ============  ============  ============  ============
lane setup, flow's session    +0.702        +0.194        +1.692        +1.685
lane hold, flow's session     +0.469        +0.270        +0.133        +0.143
flat ``clk`` setup            +1.114        +0.208        +3.998        +3.972
flat hold                     +0.420        +0.409        +0.133        +0.142
insertion                     4.570         5.289         1.656         1.691
skew                          0.503         0.554         0.177         0.202
============================  ============  ============  ============  ============

3 Run W4: sign-off of trial W3
==============================

Run W4 was ``make VARIANT=wide83 signoff`` with ``--record`` on W3's build
(29 min 31 s), with the prerequisite build of release 2.0's top left out,
as its folder was in use and already held release 2.0's routed DEF. The lane
passed at the five corners, and the top passed every check but one goal:

::

    SIGNOFF PASS vsu_lane-wide83: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    FAIL  goals        6 of 7 items passed, 0 s
            fail clock_power_mw: 4.6381 (at most 4.31)
    SIGNOFF FAIL vsu-wide83 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

The top drew 60.907 mW in all, under the 63.0 mW cap, with cold setup of
+0.205 ns, hold of +0.133 ns and no slew or capacitance miss at any corner.
Every project check passed, the floorplan checks after the lane's target
outline was set to 1,116 sites (CI22 had failed them on release 3.1's).
``make clock-parts`` broke the clock group down (section 4).

4 Attempt 1: the skew step at the cold corner
=============================================

The ECO stage's skew step reads the latest arrival over the scenes, which is
now the cold one. The tree spread from 3.961 to 5.288 ns there, so 68 leaf
nets came before its threshold, and the step put 278 cells on them, against
204 in release 3.1. The clock group by level is listed below (run W4, tt,
workload activity).

=================  ======  ==========  ==========
Level              Cells   Power, mW   Wire, um
=================  ======  ==========  ==========
trunk              1       0.073       965
upper branches     94      1.321       39,230
clock gates        46      0.179       956
leaf drivers       252     1.655       29,031
skew step          278     1.184       34,084
``hclk`` network   15      0.226       3,037
clock group        686     4.638       107,304
=================  ======  ==========  ==========

The skew step's cells were 0.33 mW over what the cap leaves, so the step
was aimed at. Release 4.1's ECO options delay a whole early branch with one
delay cell at its root, where its latest sink has 0.25 ns at the slow scene
and 0.10 ns at the fast one before the latest of all, and give a clock
gate's slow net a buffer of its own. Trial W5 took them on W3's routed top:
eight branches took a delay cell, one gate's net a ``clkbuf_8``, and the
skew step wrote 100 lines in place of 267. Sign-off's power step
(``--only power``, which leaves out the lanes' own runs) read a clock group
of 4.195 mW. The flat checks on W5 gave setup of +1.147 and
+0.241 ns at the slow and cold corners, skew of 0.502 and 0.541 ns there and
0.173 and 0.187 ns at the fast corners, and cold insertion of 5.289 ns. The
second and third attempts were not needed.

5 Run W6: sign-off of trial W5
==============================

The ECO settings of W5 were committed, the top was built again in the
grade's own folder (equal to W5's by its routed DEF) and run W6 was ``make
VARIANT=wide83 signoff`` with ``--record`` on it (34 min 55 s), with release
2.0's top built again as its prerequisite. Every check passed at both
levels:

::

    SIGNOFF PASS vsu_lane-wide83: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vsu-wide83: 31 passed; not applicable: rebuilt, faults, record

The record gained the rows of ``vsu_lane-wide83`` and ``vsu-wide83``. The
figures before and after attempt 1 are listed below.

===============================  ================  ================
Figure                           Run W4 (W3)       Run W6 (W5)
===============================  ================  ================
``power_mw`` (mW)                60.907            60.465
``clock_power_mw`` (mW)          4.638             4.195
top setup, ss_n40C_1v60 (ns)     +0.205            +0.237
top hold, every corner (ns)      +0.133            +0.133
flat ``clk`` setup, ss / cold    +1.114 / +0.208   +1.147 / +0.241
flat ``clk`` hold, ff / hot      +0.140 / +0.153   +0.133 / +0.152
insertion, ss / cold (ns)        4.570 / 5.289     4.515 / 5.289
skew, ss / cold (ns)             0.503 / 0.554     0.502 / 0.541
skew, ff / hot (ns)              0.177 / 0.202     0.173 / 0.187
register clock-pin slew, tt      116 ps            116 ps
static drop, top / lane          0.061% / 0.007%   0.061% / 0.007%
===============================  ================  ================

Every project check passed on W6's build: flat timing at the four slow and
fast corners in both modes, the clock tree check at the five corners, the
reset simulation, scan shift through every chain, lane utilization
(48.07%), six threads, the top's pins against release 2.0's record (none of
571 shapes off), ``user_mode`` on the routed netlists at 12.00 ns, and the
floorplan checks of both levels (channels of at most 31.3 um). The hand-off
check passed with 32 views and 42 reports.

6 Checks seen failing on bad inputs
===================================

Each check or report written for this release was seen to fail once, as
listed below.

==================================  ===============================================================
Check                               Bad input and result
==================================  ===============================================================
``make im512b-rebuild``             a copy of run Q3's build with the top's die edge moved by
                                    10 nm: ``final.def`` FAILED and GDS layer 235/4 differs
floorplan check, scan chains        a copy of release 4.1's placed top with the clock pin of chain
                                    6's first flip-flop cut: ``chain 6 has no clock that the
                                    check can name``
floorplan check, lane outline       CI22 on the grade's 1,116-site lane, with release 3.1's
                                    target: ``die 513.36 x 223.04 um, wanted 512.44``
``make clock-parts``                trial W3 timed at two scenes: ``arrivals 3.499 to 4.402 ns
                                    differ from reports/eco.rpt's 3.961 to 5.288 ns``
``make range-report``               a copy of release 3.1's top without its ff SPEF: ``no such
                                    file``, and a truncated SPEF: every ff session failed
``scripts/limit_pins.py``           a missing report folder, and a report line whose figure was
                                    not a number: ``unparsed line``
``make liberty-corners``            a truncated copy of the ss_n40C_1v60 Liberty: ``file ends
                                    inside library``
``make release-50-targets``         an empty folder (25 of 25 missed), and copies of real reports
                                    with one corner's log or item removed, one failed
                                    capacitance item, a cold log at 11.0 ns, a cold skew of
                                    0.750 ns, a FAIL verdict and a release run without
                                    ``--release``, each of which missed its row
==================================  ===============================================================

7 The range of the releases of record
=====================================

``make range-report`` timed releases 2.1, 3.1 and 4.1 on their builds,
which matched their records, at their own periods and at the cold and hot
corners, and swept the period at ss_n40C_1v60 until ``clk`` setup was met
in both modes (30 timer sessions in 306 s, two at a time). Its table is
listed below, in ns.

=======  =======  ======  =============  =============  =============  =============  ==========
Release  Variant  Period  Setup ss_100C  Hold ff_n40C   Setup ss_n40C  Hold ff_100C   Closes at
=======  =======  ======  =============  =============  =============  =============  ==========
2.1      cr1      12.0    +0.406         +0.082         -2.395         +0.066         14.4
3.1      lp91     11.0    +0.296         +0.104         -1.392         +0.115         12.4
4.1      im512b   11.0    +0.231         +0.094         -1.429         +0.117         12.5
=======  =======  ======  =============  =============  =============  =============  ==========

Each release closed at the first period of its sweep, with +0.005, +0.008
and +0.071 ns. Release 2.1 misses most, by 2.395 ns at its own 12.0 ns,
though release 3.1 misses by only 0.392 ns at that period (run W0). Release
2.1 was mapped at the default effort against the hot corner, and its paths
were not traced further here. Hold is met at the hot fast corner by every
release, with at least +0.066 ns.

8 Continuous integration
========================

CI places three layout variants, ``lp91``, ``im512b`` and ``wide83``, and
``compact``'s placement moved to ``make test-compact``. The grade's CI step
writes the placed lane's views at the five corners and runs both levels'
early sign-off on them (``SIGNOFF PARTIAL vsu-wide83``). CI22 on commit
2c3d476 took 18 min 12 s and failed the grade's floorplan checks on the
lane's target outline (section 6). CI23, on the release commit ff0a5c3
with an empty ``HOME``, passed its 11 steps in 17 min 47 s beside run W7,
the grade's CI step taking 129 s.

9 Run W7: the release run
=========================

Release 5.0 is commit ff0a5c3, which holds run W6's record rows. Run W7 was
``make VARIANT=wide83 signoff`` from a clean checkout of that commit,
without ``--record`` (40 min 49 s), followed by ``make VARIANT=wide83
release-runs`` (18 min 5 s) and ``make VARIANT=wide83 release-50-targets``:

::

    SIGNOFF PASS vsu_lane-wide83: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS vsu-wide83: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS vsu_lane-wide83: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release)
    SIGNOFF PASS vsu-wide83: 32 passed; not applicable: rebuilt, faults                                (--release)
    release targets: pass, all 25 met

The record check compared every figure with the rows of the release commit.
W7's synthesized and routed netlists and routed DEFs of both levels equal
W6's byte for byte, and the target comparison read the same figures
(``runs/release_targets_5_0_w7.txt``). Every project check passed. On
another clean checkout of the same commit the rebuild targets of releases
1.0 to 4.1 passed, as listed below, so the flow's changed corner handling
leaves every earlier layout as recorded.

=========================  ========  ==================================================
Target                     Time      Result
=========================  ========  ==================================================
``make base-rebuild``      172 s     layout R9 (release 1.0)
``make compact-rebuild``   363 s     release 2.0's layout, as run RS6 built it
``make cr1-rebuild``       99 s      release 2.1
``make bin91-rebuild``     244 s     release 3.0's layout, as run B9 built it
``make lp91-rebuild``      245 s     release 3.1's layout, as run M1 built it
``make im512-rebuild``     406 s     release 4.0's layout, as run M8 built it
``make im512b-rebuild``    350 s     release 4.1's layout, as run Q3 built it
=========================  ========  ==================================================

10 Runs W8 and W9: releases 3.1 and 4.1 from main
=================================================

The cold and hot corners are settings of ``wide83`` and of the range report
alone, so the sign-off of the other variants from main keeps its three
corners. After the change, run W8 was ``make signoff`` (20 min 27 s) and run
W9 ``make VARIANT=im512b signoff`` (30 min 5 s) from main, each on a build
made again under the changed flow scripts:

::

    SIGNOFF PASS vsu_lane-lp91: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS vsu-lp91: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS vsu_lane-im512b: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS vsu-im512b: 32 passed; not applicable: rebuilt, faults

Every project check passed in both, the power sum of ``im512b`` included,
and the record check compared their figures with the rows of releases 3.1
and 4.1. Release 3.1 is thereby signed off in full under the current lock
for the first time. CI24 on commit b938bd0 passed its 11 steps in
17 min 29 s beside run W9.

11 Not checked
==============

The following were not run or remain thin:

* The memories have a typical view alone, derated by 10% at every corner,
  so the half-cycle read (+0.770 ns at ss_n40C_1v60) and every other figure
  at a memory pin are estimates at both temperatures.
* The cold corner takes the maximum RC, which is pessimistic at -40 °C, and
  the hand-off SPEF of the cold and hot corners equal those of the slow and
  fast corners.
* The clock cap is met by 0.115 mW on one layout of the tree. No second
  layout of the same settings was made, and attempts 2 and 3 were not made
  once attempt 1 met the cap.
* Release 2.1's miss of 2.395 ns at -40 °C, four times release 3.1's at the
  same period, was not traced to its paths.
* Releases 1.0, 2.0, 3.0 and 4.0 were not timed at the cold and hot corners,
  and releases 1.0 to 3.0 were not signed off again in full under the
  current lock (only their rebuild targets and the lock check ran).
  Release 2.0's layout is release 2.1's but for the metal-only change, 3.0's
  differs from 3.1's by its port gates, and 4.0's lane is 3.1's.
* The top's own drop analysis reads 1.211% at its strap ends, against
  sign-off's 0.061%, and both are under the 2.0% limit.
* Earlier weaknesses stand: the mutant survivors listed in the README and
  release 2.1's gaps.
