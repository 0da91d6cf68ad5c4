.. ==============================================================================
.. closure.rst: record of the closure runs and the release
.. ==============================================================================

=====================================================
Closure runs: spare cells, lane size, skew, sign-off
=====================================================

Spare cell groups went into both levels (72 cells in the lane, 234 at the
top), and the lane's core was sized from its routed cell area. These runs
rebuilt both levels from placement and closed what the change broke.

1 Lane size
===========

The utilization check now allows half a row of the core's height, 0.36 point
at 48%, instead of two points. On the routed lane of layout F2 it fails, as it
must:

::

    check_utilization: build/vsu_lane/final.def, 6889 cells, 51388 um2 of 102979 um2 core
    check_utilization: utilization 49.90%, target 48% within 0.38 points
    check_utilization: FAIL utilization outside 47.62% to 48.37%

The first lane with spare cells (R1) kept the 597 um width, and its height
came from F2's routed area plus the spares, 68 rows. Its first global route
overflowed on one met3 edge and the route after repair on two, both one track
over under the operand pins, so met3 keeps a reserve of 0.1 in place of 0.15.
It then routed clean at 52,125 um2, 47.64%, just under the band. At 597 um
that area lies half a row from both 67 and 68 rows, so the lane was widened
to 1,307 sites (601.2 um), where it fills 67 rows at 48.0%. The lane routed at
that size (R2) holds 52,487 um2 and reads 48.35%, inside the band by 0.01
point, as its repair took other buffers.

======  ========  =====  ============  =============  ==========
Run     Width     Rows   Cell area     Utilization    Check
======  ========  =====  ============  =============  ==========
F2      597.08    64     51,388 um2    49.90%         fail
R1      597.08    68     52,125 um2    47.64%         fail
R2      601.22    67     52,487 um2    48.35%         pass
======  ========  =====  ============  =============  ==========

2 Top clock skew
================

With the wider lanes and the spare cells, the top's tree came out slower and
wider spread once routed (R2): the flat check read 0.869 ns of skew at ss
against the 0.7 ns limit, with the macros' clock pins latest (5.588 ns) and
the input buffer's flops earliest (4.719 ns). The builder's own estimate was
0.35 ns for the tree and 0.21 ns for routing, as in F2, but routing added
0.69 to 1.01 ns to the insertion where it had added 0.39 to 0.61 ns in F2.

::

    check_clock_tree: macros       12      4.831      5.588
    check_clock_tree: top        3426      4.719      5.474
    check_clock_tree: u_lane1     553      4.724      4.845
    check_clock_tree: skew      0.869 ns over 5650 pins, limit 0.70

Four changes were tried on the top alone, each from the same placement:

* R3: a skew bound of 0.15 ns in place of 0.25 ns. The builder reported
  that its reserve for routing already took up the bound, and built the same
  tree.
* R4: copies of the clock gates next to their registers, as the latest
  registers sit behind gates of the DP tree and the operand stage. Skew rose
  to 0.894 ns and insertion to 5.717 ns, so the copies were dropped.
* R5: the wider routing rule on the upper half of the tree's levels. Insertion
  fell by 0.43 ns to 5.161 ns, but the trunk sped up more than the leaves and
  skew rose to 0.957 ns. The rule stays for its insertion.
* R6 to R8: a skew step in the ECO stage on the extracted routed database,
  which delays every leaf net whose pins arrive more than 0.62 ns before the
  latest one. In R6 a clkbuf_4 in front of each early net, the four lane
  clock pins included, brought skew to 0.610 ns but delayed the lanes by
  0.5 ns, which took the lanes' products into the DP tree to 0.000 ns of
  setup. In R7 a net of up to eight pins first takes a weaker leaf driver,
  which delays a lane pin by about 0.2 ns, and setup came back to +0.032 ns
  with hold at +0.016 ns. In R8 the ECO's timing repair keeps the routing
  stage's margins (0.25 ns setup, 0.05 ns hold). Sign-off's clock check then
  found 55 clock pins at up to 260 ps at the typical corner, over its 150 ps
  limit, behind the clkbuf_4 buffers in front of 10 to 18 registers. In R9
  the buffers are clkbuf_16, and only nets of up to four pins take a weaker
  driver, where their pins stay within 0.20 ns at ss.

The results are listed below. Setup is flat at ss and hold flat at ff, in ns.

======  ===========  ==========  ==========  ========  ========
Run     Insertion    Skew (ss)   Skew (ff)   Setup     Hold
======  ===========  ==========  ==========  ========  ========
F2      4.789        0.570                   +0.285    +0.113
R2      5.588        0.869       0.306
R4      5.717        0.894
R5      5.161        0.957
R6      5.161        0.610
R7      5.161        0.615       0.222       +0.032    +0.016
R8      5.162        0.614       0.218       +0.225    +0.082
R9      5.161        0.625       0.214       +0.256    +0.067
======  ===========  ==========  ==========  ========  ========

The ECO stage of R9 delays 28 leaf nets in three rounds: two take a weaker
driver, the others get clkbuf_16 buffers. With its repair it adds 32 cells and
resizes 18. Sign-off's clocks, slack, antenna and electrical checks pass on
R9, with setup +0.435 ns and hold +0.059 ns as sign-off times the top with
the lanes' views.

3 Run RS1
=========

RS1 was the first ``make signoff`` from a clean checkout, at commit 48e85f9
(layout R2), in 33 minutes on eight threads. The lane passed every check but
``record``, whose recorded die and core areas are those of F1. The top failed
``antenna`` and ``levels``:

::

    FAIL  antenna      0 of 1 items passed, 212 s
            fail nets: 27 nets break an antenna rule: _00171_ on met4 at rebuffer9181/A
            (ratio 527.03, at most 400.00), ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail vsu_lane: build/signoff/vsu_lane/report.json says FAIL

Every failing net is driven by a lane output. The flow's check had allowed
the same ratio up to 2,956, because the flow carries the routed lane's
antenna values, which give each output the diffusion of its driver, while
sign-off read the placed lane's abstract, which has none. Sign-off now reads
the routed lane's abstract. Of the own checks, reset and scan passed and the
clock tree check failed on the skew above. The later checks did not run, as
make stopped at the first failure. They now run with ``-k``.

4 Run RS2
=========

RS2 was ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit e624e96, in 35 minutes on eight threads. It rebuilt layout R9 exactly
(the same ECO report at the top) and passed at both levels:

::

    SIGNOFF PASS vsu_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vsu: 30 passed; not applicable: frozen, rebuilt, faults, record
    check_clock_tree: skew      0.625 ns over 5650 pins, limit 0.70
    flat_timing: setup WNS    0.256 ns  TNS      0.000 ns
    check_utilization: utilization 48.35%, target 48% within 0.36 points
    check_hand_off: passed, 24 views and 26 reports

Every own check passed: reset (10 runs), scan shift on all 9 chains, clock
tree and flat timing in both modes at ss and ff, lane utilization and the
six-thread run. The figures are listed below.

==========================  ============  ============
Figure                      Lane          Top
==========================  ============  ============
setup slack, sign-off       +0.778 ns     +0.435 ns
hold slack, sign-off        +0.081 ns     +0.059 ns
clock slew, sign-off        133.3 ps      106.1 ps
power                       1.86 mW       77.2 mW
static drop                 0.007%        0.077%
mutants, all / control      96.7% / 95%   96.7% / 95%
DRC violations              0             0
==========================  ============  ============

The record check was not applicable, as the run wrote its figures to
``runs/signoff.csv``. The top's power there is 77.2 mW, where the partial run
on layout R9 had read 69.8 mW without the lanes' own runs.

5 Runs RS3 and RS4, and the release runs
========================================

RS3, a ``make signoff`` from a clean checkout of commit c3108ae, passed the
lane's sign-off. It was stopped during the top's, because CI on the same
commit failed: the floorplan check counted the spare flip-flops' scan enable
pins, which their tie cells hold low, as cut off from ``scan_en`` (16 in the
lane and 52 at the top). The check now passes a spare flip-flop whose enable
a tie cell's low output drives, and still fails any other pin off the enable
tree, which a spare renamed in a copy of the DEF showed.

RS4, from a clean checkout of commit dee68aa, gave SIGNOFF PASS at both
levels in 35 minutes, the record check included, and every own check passed
with the figures of RS2:

::

    SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS vsu: 31 passed; not applicable: frozen, rebuilt, faults

CI on dee68aa passed in 6 minutes 42 seconds. The release runs of both
levels (``signoff run signoff/vsu_lane.toml --release`` and
``signoff run signoff/vsu.toml --release``) then ran on the RS4 build:

::

    SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS vsu: 31 passed; not applicable: frozen, rebuilt, faults

Both passed with the release bars, nothing being open, and commit dee68aa is
release 1.0. No check was skipped or waived. The mutant survivors listed in
the README stand, as no behaviour that the interface specification defines
shows them.
