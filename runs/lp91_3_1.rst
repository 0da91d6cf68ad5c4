.. ==============================================================================
.. lp91_3_1.rst: record of the power recovery's trials for release 3.1
.. ==============================================================================

==================================
Power recovery of the speed bin
==================================

These trials took power out of release 3.0, the speed bin ``bin91`` at
11.0 ns (specification, section 15). Trial P1 reads where release 3.0's power
goes, and trials P2 to P8 build the variant ``lp91`` from its patched RTL.
Each layout trial ran on eight threads, in the variant's build folder or a
scratch copy of it. Clock figures are at ss with the 5% derates, and power is
sign-off's ``power_mw`` at tt over the workload run, 0 to 140,510 ns, unless
a row says otherwise.

1 Trial B5 traced
=================

Before the tree was touched, trial B5 of the speed bin (the lane three sites
narrower than B7, the top's tree 0.5 ns later and a first detailed route of
615 s) was built again from commit 45acf2c with the lane at 1,111 sites and no
other change. It repeated the trial. The lane lay at 48.14%, the top's first
detailed route took 551 s beside another run, the ECO stage first read the
routed tree at 4.641 to 5.736 ns, and the flat setup failed by 0.456 ns at
``u_lane3/c3[13]``.

The narrower lane changes only the abstract that the top is placed against.
Every lane clock pin lies within 1.4 um of its place in B7, and the channels
are 34.76 um wide instead of 32.92 um. From there the top's global placement
took another course. B5's placement finished at iteration 695 with 2.39 m of
placed wire, B7's at 1,011 with 2.64 m, and B5's cells covered 31% of the area
over lane 1's port edge (x 800 to 1,000 um, y 233 to 400 um) against 9%. The
tightest global routing area lay there at 149% (B7 122%). The first detailed
route began with 25,786 violations and ran to iteration 23, where B7's began
with 8,148 and ended at iteration 8, and from iteration 6 on 69 to 92% of the
remaining violations lay in the 200 um square above lane 1.

The later tree already stands at the clock tree stage, on placement
estimates. B5's trunk runs from the root through two buffers of one load each
to a first branch beside the register memories, which it leaves at 1.54 ns,
where B7's root drives one net to a pair of buffers left at 1.00 ns. The path
from ``clk`` to a register runs through 5.1 mm of nets on average, against
3.6 mm, although the registers lie as far from the port. The clock tree stage
alone was run again with each trial's placed top against each trial's routed
lane views. The insertions at ss are listed below.

===========  =================  ==================
Placed top   Routed lane views  Insertion (ns)
===========  =================  ==================
B7           B7                 3.425 to 3.838
B7           B5                 3.703 to 4.009
B5           B7                 3.609 to 4.076
B5           B5                 4.115 to 4.564
===========  =================  ==================

Neither B5's placement nor its lane views alone make B5's tree, and together
they make it about 0.5 ns later. The tree builder thereby follows small
changes of both inputs. Routing then added 0.79 ns at the latest pin, against
0.52 ns in B7, and the latest pin became ``u_operand.op_c[31]``, behind the
single clock gate of the operand registers of src c, whose clock net was
routed over 2,145 um for a pin box of 1,089 um. The ECO stage's skew step
delayed 194 leaf nets (B7 62) and changed 303 clock nets (B7 93)::

    eco: clock arrivals 4.641 to 5.736 ns, 194 leaf nets with pins before 5.136 ns, or before 1.671 ns of 1.549 to 1.841 ns early at the fast corner
    check_clock_tree: insertion 5.738 ns at u_operand.op_c[31]$_DFF_P_/CLK, limit 6.00

The setup miss did not come from the clock. On the failing path the launch
comes 0.523 ns after the capture, against 0.528 ns on B7's worst path into
lane 3. The data path is 1.01 ns longer, through one repair buffer whose net
the ECO stage's route took over 568 um through the crowded port edge, at a
slew of 2.57 ns. B5 thereby failed through its top placement, and its later
tree is a second effect of the same width through the clock tree stage.

The figures of B5 and B7 are listed below.

===============================================  =================  =================
Figure                                           B5                 B7
===============================================  =================  =================
lane width (sites)                               1,111              1,114
lane utilization (%)                             48.14              47.97
last iteration of the top's global placement     695                1,011
placed wire of the top (m)                       2.39               2.64
insertion at the tree stage (ns)                 4.115 to 4.564     3.425 to 3.838
tightest global routing area (%)                 149                122
violations after iteration 0 of the route        25,786             8,148
first detailed route (s)                         551                31
routed arrivals before the ECO stage (ns)        4.641 to 5.736     3.940 to 4.655
leaf nets early, clock nets changed (skew step)  194, 303           62, 93
flat ``clk`` setup (ns)                          -0.456             +0.275
insertion, flat check (ns)                       5.738              4.656
skew at ss, ff (ns)                              0.592, 0.187       0.444, 0.189
===============================================  =================  =================

Which property of the lane views moves the tree was not found, nor whether
the lane's width or its met1 reserve brings it. Sign-off was not run on B5.

2 Trial P1: where the power goes
================================

``scripts/power_parts.py`` breaks run B9's sign-off power of the top down by
part, from sign-off's own instance powers and activity, and checks that the
parts add up to its figures (``runs/power_p1_b9.txt``). The parts are listed
below.

===============================  ========  ==================================================
Part                             mW        Basis
===============================  ========  ==================================================
memories, Liberty                27.16     12 clock pins at 13.808 pJ (2 kbyte) or 9.589 pJ
                                           (1 kbyte) an edge, at every edge
memories, stated                 30.00     the locked ``[power.macro_mw]``
lanes                            8.40      four times the lane's own run, 2.0999 mW
top: clock network               4.574     599 clock buffers (59 of them the skew step's on
                                           54 leaf nets, 0.274 mW) and 31 clock gates
top: registers                   2.910     of which about 2.476 mW at their clock pins
top: other cells                 7.342
sum, ``power_mw``                80.389    equal to sign-off's figure within 1e-6 mW
===============================  ========  ==================================================

Every condition of a memory clock pin's Liberty power has the same energy, so
the split by port is exact: 2.5106 mW for each port of a 2 kbyte memory and
1.7435 mW for each port of a 1 kbyte memory. The 888 buffers of release 3.0's
tree are those of its flat hand-off clock report, over the top and the four
lanes. The top alone holds 599, of which 540 come from the tree stage and 59
from the skew step, which found 62 early leaf nets and changed 93 clock nets
in B9. The 9 leaf nets of the plan are trial B3's.

The testbench counts each port's selected cycles (``make port-shares``, in
``runs/port_shares_3_1.txt``). The counts, equal on release 3.0's RTL and on
lp91's, are listed below with the share over the whole run and over the
steady window of 208 vertices, which the program's counts give.

===================  =============  =============  ==========
Port                 Whole run      Steady window  Per vertex
===================  =============  =============  ==========
register, port 1     63.9%          77.3%          34 of 44
register 0, port 0   26.4%          31.8%          14 of 44
register 1, port 0   24.5%          29.5%          13 of 44
register 2, port 0   20.8%          25.0%          11 of 44
register 3, port 0   15.1%          18.2%          8 of 44
instruction, port 1  35.7%          43.2%          19 of 44
instruction, port 0  0.1%           0.0%           0 of 44
===================  =============  =============  ==========

The estimates of each change, made before it, are listed below. The whole
run holds 12,774 cycles, of which 9,152 are steady. In the other 3,622 the
ports are idler, as 32 vertices are loaded and drained there, so the saving
over sign-off's window exceeds the plan's 15.2 mW.

=======================================  ==========  ===============================================
Change                                   Estimate    Arithmetic
=======================================  ==========  ===============================================
gate on register port 1 (four)           3.63 mW     4 x 2.5106 x 0.361
gates on register port 0 (four)          7.86 mW     2.5106 x (0.736 + 0.755 + 0.792 + 0.849)
gates on instruction port 1 (two)        2.24 mW     2 x 1.7435 x 0.643
gates on instruction port 0 (two)        3.48 mW     2 x 1.7435 x 0.999
the twelve gates' own power              -0.055 mW   clock pins 12 x 1.7 uW, open gates and nets
sum, ``power_mw`` after the gates        about 63.2  80.39 - 17.16
clock network after the gates            about 4.62  4.574 + the gates' clock pins
lane multiplier held on 26.5% of         0.84 mW     4 x 0.265 x 0.831 mW
operations that do not multiply
gate on the AHB core's 90 data flops     0.48 mW     (0.349 + 0.148) x 0.98, less two gates
=======================================  ==========  ===============================================

The port gates alone bring the estimate under the cap of 66.0 mW, so the
lane's operand isolation and the AHB core's gate were not made. The only
further gates are those of src c, made for the tree (section 3).

3 Trials P2 to P8: the gates and the tree
=========================================

P2 built lp91 with the twelve port gates placed freely. The memories' Liberty
power fell from 27.16 to 9.95 mW, as estimated. The tree builder made a tree of
12 levels, at 3.678 to 4.136 ns before routing, but routing spread it to
4.139 to 5.068 ns, the ECO stage's skew step changed 397 clock nets, and the
clock network drew 5.505 mW, of which 1.498 mW in 346 skew buffers. The
repair had sized most gates down to ``sdlclkp_1``, and the gate of
``u_rf0``'s port 0 drove 0.42 ns of wire to its pin.

P3 placed each port gate beside its memory's clock pin at its RTL drive. On
that placement the tree builder, with the shared 0.25 ns skew limit, built a
tree of 16 levels at 5.047 to 5.254 ns at the registers before routing, and
5.645 to 6.589 ns routed, over the 6.0 ns limit. The builder had kept back
386 ps of the 0.25 ns for what routing may add, as it did in every trial
(350 to 431 ps), so the limit left it no room. Its log reported the tree
balanced with 386 ps kept back, which took up the limit of 250 ps, and named
about 501 ps as a limit that would leave room.

P4 and P5 built the tree again on P3's placement. With a limit of 0.5 ns (P4)
the tree stood at 3.804 to 4.287 ns, and with no skew on purpose (P5) at
3.831 to 4.172 ns, with 13 levels. P5 was routed. Its tree spread to 4.544 to
5.442 ns, and the skew step delayed 248 leaf nets. Of the 170 clock pins later
than 5.0 ns, 123 were ``op_c`` registers, behind the one gate of src c, as in
B5. Without them the latest pin came at 5.25 ns, and 108 pins instead of
3,096 would have been early. Relaxing the skew step's targets on P5's route,
to 0.30 ns at ff and then 0.65 ns at ss, still delayed 215 and 151 leaf nets,
so the targets were kept.

The registers of src c take the read data of all four register memories on a
half-cycle path, so they stand beside four memories about 1 mm apart, and one
gate's subtree spans them all. P6 gives each word its own gate with the same
enable, placed among its 32 registers, and builds the tree with no skew on
purpose. The tree came out at 11 levels and 400 buffers, at 3.546 to
3.958 ns before routing, and sign-off's power check read 4.481 mW of clock
power. The whole sign-off of P6 passed every check but the clocks, the
lane's record and the levels that follow from it: 137 register clock pins saw
up to 168 ps at tt, over the 150 ps bar::

    fail slew/func/tt_025C_1v80: 168.34 ps (at most 150), u_scalar.mantissa_4[1]$_DFF_P_/CLK; 137 of 3530 pins over

They lay on three nets, each driven by a ``clkbuf_16``: one gated subtree's
net of 55 pins (0.256 ns at ss) and two skew buffers of 40 and 42 pins (0.240
and 0.243 ns), which the skew step had sized on placement estimates. Nets of
15 to 19 pins read 0.20 to 0.21 ns at ss and at most 130 ps at tt. P7 lets the
ECO stage give a clock net over 0.22 ns at ss a copy of its driver for half
its pins, and each skew buffer at most 24 pins. It split three nets, and the
worst register clock pin read 129.9 ps. Its sign-off failed the grid and drop
checks on the copies, which ``make_instance`` had left off the supplies::

    fail pins: 12 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_split_0/VGND, ...

P8 joins them by the stored global connections after the split. Its grid,
drop and LVS checks passed, and every project check passed on it. The
figures of P2, P5, P6 and P7 are listed below.

===============================================  ==========  ==========  ==========  ==========
Figure                                           P2          P5          P6          P7
===============================================  ==========  ==========  ==========  ==========
port gates                                       free        beside pin  beside pin  beside pin
gates of src c                                   one         one         four        four
skew limit of the tree builder (ns)              0.25        none        none        none
tree levels, buffers                             12, 443     13, 454     11, 400     11, 400
insertion at the tree stage (ns)                 3.68-4.14   3.83-4.17   3.55-3.96   3.55-3.96
routed arrivals before the ECO stage (ns)        4.14-5.07   4.54-5.44   3.86-4.77   3.86-4.77
leaf nets early, clock nets changed (skew step)  271, 397    248, 291    183, 269    185, 280
clock nets split by the ECO stage                -           -           -           3
worst register clock pin slew at tt (ps)         -           -           168         130
clock network (mW)                               5.505       -           4.481       4.511
``power_mw`` (mW)                                55.80 *     -           62.95       62.98
===============================================  ==========  ==========  ==========  ==========

The power check of P2 (*) ran with the lane's partial report, which sign-off
did not count, so it leaves out the lanes' 8.40 mW. In P7 the latest pins are
still ``op_c`` registers of two words, at 4.6 to 4.77 ns before the ECO stage,
and the skew step's 204 buffers draw 0.90 mW of the 4.511 mW. The project's
checks on P8 gave a flat setup of +0.296 ns at ss, hold of +0.139 ns for
``clk`` and +0.104 ns at the ``hclk`` ports at ff, insertion 4.774 ns and
skew 0.502 and 0.189 ns. ``make release-31-targets`` met 20 of 21 targets on
P8 with P7's sign-off reports, whose verdicts were the one miss.

The port gates' hazards on P8's routed layout (``make gate-hazards``, in
``runs/gate_hazards_p8.txt``) are listed below as the worst over the twelve
ports.

================================================  ============  ============
Hazard                                            ss (ns)       ff (ns)
================================================  ============  ============
select setup at the gate's enable                 +2.343        +8.065
select setup at the memory's ``csb``              +2.708        +8.107
half-cycle read from ``dout``                     +1.309        +3.634
hold at the gate's enable                         +2.662        +0.842
hold at the memory's inputs                       +1.541        +0.476
memory clock pins through their gates             4.301-4.705   1.549-1.675
================================================  ============  ============

Release 3.0's worst half-cycle read was +1.342 ns at ss and its worst hold
into a memory input +1.208 ns at ss, on run B9's layout, so the gates cost the
read nothing, and every memory pin lies within the tree's 4.272 to 4.774 ns
at ss. The skew over every register and memory pin is 0.502 ns at ss and
0.189 ns at ff.

4 Release run P9
================

Release 3.1 is commit 3959312, which makes ``lp91`` the default. Run P9 was
one ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of that commit
with an empty build folder, on eight layout threads. It built release 2.0's
top for the ``[frozen]`` check, both levels of ``lp91`` to GDS and views, ran
sign-off on the lane and on the top and every project check, and took
27 min 13 s. Its routed DEFs and netlists are P8's byte for byte. The
results are listed below::

    SIGNOFF PASS vsu_lane-lp91: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS vsu-lp91: 31 passed; not applicable: rebuilt, faults, record
    figures: ... power_mw=62.985 period_ns=11 setup_slack_ns=0.58163 hold_slack_ns=0.10426 ...
    release targets: pass, all 21 met

``--record`` added the figures of both configurations to the record of
sign-off figures. On the same build the release runs of the sign-off
command gave SIGNOFF PASS for the lane (29 checks) and for the top (32), and
``make release-31-targets`` met all 21 targets (``runs/release_targets_3_1_p9.txt``).
In a second fresh clone of the same commit the rebuild targets passed, one
after another from an empty build folder, beside P9, as listed below.

===================  ===========  ====================================================================
Target               Wall time    Last line
===================  ===========  ====================================================================
``base-rebuild``     1 min 56 s   ``base-rebuild: pass, build/base is layout R9 (release 1.0)``
``compact-rebuild``  4 min 16 s   ``compact-rebuild: pass, build/compact is release 2.0's layout, as
                                  run RS6 built it``
``cr1-rebuild``      1 min 36 s   ``cr1-rebuild: pass, build/cr1 on build/compact is release 2.1``
``bin91-rebuild``    3 min 41 s   ``bin91-rebuild: pass, build/bin91 is release 3.0's layout, as run
                                  B9 built it``
===================  ===========  ====================================================================

``cr1-rebuild`` ran after ``compact-rebuild`` in the same folder, so its
time covers the change alone. ``make VARIANT=bin91 signoff`` was not run
again, as ``bin91-rebuild`` showed release 3.0's layout equal to run B9's,
whose sign-off passed. The power by part of P9 is ``runs/power_p9_lp91.txt``.

4.1 Summary of run P9
---------------------

The sign-off runs and the project's checks of run P9 (commit 3959312),
made under the sign-off command's earlier lock, are listed below.

==============================  ==============================  ===============
Check                           Result                          Run
==============================  ==============================  ===============
sign-off, lane                  SIGNOFF PASS, 28 checks         P9
sign-off, top                   SIGNOFF PASS, 31 checks,        P9
                                ``[frozen]`` pins and outline
release runs, lane and top      SIGNOFF PASS, 29 and 32 checks  P9 build
release 3.1 targets             21 of 21 met                    P9
flat timing, both modes         setup +0.296 ns at ss, hold     P9
                                +0.139 ns at ff
insertion and skew              4.774 ns and 0.502 ns at ss,    P9
                                1.734 ns and 0.189 ns at ff
top pins against release 2.0    571 shapes of 418 pins equal    P9
lane utilization                47.97% (48% within 0.30)        P9
scan shift, every chain         9 chains, no wrong bit          P9
four-state reset simulation     10 runs, no unknown control     P9
                                output
``user_mode`` on the routed     BENCH PASS                      P9
netlists
six threads                     ``slot_cycles`` 2.00            P9
hand-off views and reports      24 views, 26 reports            P9
==============================  ==============================  ===============

5 Checks seen failing on bad inputs
===================================

Each check that the power recovery added was seen to fail once on a bad
input, as listed below.

==========================================  ============================  ========================================
Input                                       Check                         Outcome
==========================================  ============================  ========================================
release 3.0's ungated RTL                   memory clock pin check        ``PORT CLOCK FAIL ... clk0 rose at the
                                                                          clk edge of 17.250 ns with csb0 high``,
                                                                          while the bench passed
a register port gate's enable tied to 1     memory clock pin check        FAIL at 28.250 ns, bench passed
a register port gate's enable tied to 0     memory clock pin check        FAIL at 2,690.250 ns, the bench
                                                                          about 5 us later
no ``+period_ns``                           memory clock pin check        fatal at time 0
a mutant matching nothing, or a comment     ``make lp91-mutants``         FAIL changes nothing, FAIL survives
the locked memory models                    ``make lp91-mutants``         FAIL, the runs never select a port
a window of other length than the bench's   ``make port-shares``          FAIL for the port
release 3.0's netlists (no port gates)      ``make gate-hazards``         FAIL for each port, exit 2
``instances.tsv`` cut or short of a column  ``scripts/power_parts.py``    FAIL, exit 1
release 3.0's top DEF, die edge moved       ``make bin91-rebuild``        FAIL on ``vsu/final.def``, exit 2
trial P8 with trial P7's sign-off reports   ``make release-31-targets``   FAIL, 1 of 21 missed (verdicts)
==========================================  ============================  ========================================

With the files restored, ``make bin91-rebuild`` passed again, and the clock
pin check passed every run of the top testbench on lp91's RTL, in four states
and in Verilator's two states from random starts, and on the routed netlists.

6 Continuous integration
========================

The test command ran on a clean clone of commit b53becf with an empty HOME
(run CI13), beside a layout run of eight threads, and passed all 13 steps in
19 min 27 s. On the release commit 3959312 it passed all 13 steps in
19 min 37 s beside P9's release run of the top (CI14). The base variant's
placement and checks moved out of it to ``make test-base``.

7 Not checked
=============

Per-lane power was not measured, as sign-off counts each lane by the lane's
own run. The estimates of the lane's operand isolation and of a gate on the
AHB core rest on the apportioning of flat logic by its cones, and neither
change was made. The ECO stage's skew step was not changed.
