.. ==============================================================================
.. compact_2_0.rst: record of the compact variant's runs C1 to C14
.. ==============================================================================

======================================
Compact variant runs C1 to C14
======================================

These runs laid out the compact variant (specification, section 12): the
same RTL, testbench, macros and constraints by mode in a 2,348.76 x 1,565.84
um outline with the lanes reshaped to 514.28 x 220.32 um. C1 to C3 were trial
layouts that judged the outline at global route. C4 was the first whole
sign-off. C5 to C12 changed the extraction, the ECO stage's skew step and the
leaf drivers, and were judged by the project's own clock tree and flat timing
checks and by sign-off's power check alone, each on the finished layout.

Figures are at ss for setup, insertion and skew, at ff for hold and for the
second skew figure, and at tt for power (workload) and for the clock-pin slew
of the registers. Unless named otherwise, they come from the project's own
checks on the finished layout. The sign-off power check was run on its own
(``signoff run signoff/compact/vsu.toml --only power``), which leaves the
lanes' own power out of its total, so the totals below add the lane's
sign-off figure (1.845 mW) four times.

B1 to B4
========

``make base-rebuild`` from a clean checkout, with the variants in place but
before any compact change to a shared script (B1, commit e71add2), after the
extraction, ECO, tree and floorplan options were added (B2, commit 7bdc2ff),
after the memory pin options (B3, commit c3c8c6d), and on the release 2.0
commit (B4, commit 01ee7e9). Each rebuilt the synthesized and routed
netlists and the routed DEFs of both levels to layout R9's checksums::

    base-rebuild: vsu/final.def: OK
    base-rebuild: pass, build/base is layout R9

C1 to C3: trial layouts
=======================

*C1.* The derived outline with release 1.0's settings. The lane's global
route left one met2 edge near its centre a track over after repair
(capacity 15, usage 16), so the compact lane keeps a quarter of met2 in
reserve, which cleared it. The top's first global route had no overflow, but
setup at global route read -1.260 ns against +0.595 ns after the tree, the DP
tree's nets detoured through a spine 360 um tall ("163% of what detailed
routing can fill" at the mouth of the column channel between the register
columns, 13.0% of the die above 100%). Repair sized 8,020 cells and added
1,629 buffers, and three horizontal edges were then one track over: in the
channel between lanes 0 and 1 at the lanes' edge, and under the south-east
corners of ``u_rf0`` and ``u_rf2``. The placement picture showed the placer
filling the column channels.

*C2.* Soft blockages over the two column channels. The tightest spot fell to
123% and 8.5% of the die, repair sized 1,531 cells and added no setup buffer,
and two edges stayed one track over (the lane channel and ``u_rf0``'s corner).

*C3.* Global routing takes met1 whole (the other layers already were). No
overflow before or after repair, +0.471 ns at ss after repair at global
route, no DRC after detailed routing. The outline was fixed here. The routed
layout gave flat ``clk`` setup +0.525 ns and hold +0.115 ns, and the clock
tree, built from release 1.0's clusters of 40 over 120 um, had 14 levels and
5.389 ns of insertion, over release 1.0's 5.161 ns.

========  ========================  =====================  =============
Run       Overflow after repair     Setup at global route  Tightest spot
========  ========================  =====================  =============
C1 top    3 edges                   -1.260 ns              163%, 13.0%
C2 top    2 edges                   -1.260 ns              123%, 8.5%
C3 top    0                         -1.149 ns              124%, 8.6%
========  ========================  =====================  =============

C4: first sign-off
==================

*Change.* Leaf clusters of 64 over 160 um (11 levels; clusters of 80 over
200 um gave 0.478 ns of skew at the tree stage against 0.295 ns), the ECO
skew step at 0.50 ns, and hold repaired to 0.1 ns at the top. One ``make
signoff`` from a clean checkout of cafd953.

*Result.* The own checks all passed within release 1.0's margins: insertion
4.978 ns, skew 0.437 and 0.176 ns, flat setup +0.525 ns, hold +0.103 ns.
Sign-off did not: the lane failed only on its record (no recorded figures
yet), with a hold of +0.076 ns, under release 1.0's +0.081 ns, on operand
inputs into clock-gated registers; the top failed on hold at ff::

    fail hold/func/ff_n40C_1v95: -0.019021 ns (at least 0),
    u_input_buffer.g_entry[1].attr[80]$_DFF_P_/Q to u_ahb_core.command_wdata[2]$_DFFE_PP_/SCD

on levels (the lane's run), on the die area goal (the exact area,
3,677,782.36 um2, over a bound written as 3,677,782) and on its record.
Power was 76.98 mW and clock power 5.155 mW.

*Cause.* The flat check read the same hold path at +0.110 ns. The capture
clock reached its leaf over ``clknet_5_2_0_clk``, which the layout session's
extraction gave 0.0770 pF and sign-off's 0.1125 pF. OpenROAD's extraction of
the same DEF with the same rules gave 0.1125 pF too. Over all nets the two
agree within 1%, but clock nets part by up to 46% either way, so the flow and
the own checks judged a different clock tree from sign-off's.

C5 to C7: sign-off's extraction
===============================

*C5.* The compact variant extracts its routed DEF in OpenROAD for the ECO and
finish stages, and the lane repairs hold to 0.1 ns. On that extraction the
routed tree parted by 0.777 ns at ss (4.130 to 4.907 ns), and the ECO stage's
skew step changed 117 clock nets, with 2,703 cells added in all. Insertion
4.908 ns, skew 0.499 ns at ss but 0.220 ns at ff, flat hold +0.141 ns. Clock
power 6.267 mW and about 78.3 mW in all, both over release 1.0's.

*C6.* The skew step also judges the fast corner (0.18 ns of early arrival),
with a ``clkbuf_8`` per early net and hold repaired to 0.08 ns: skew 0.215 ns
at ff, clock power 6.02 mW.

*C7.* Leaf drivers of up to 24 pins first take a weaker size within 0.20 ns
of slew, over six rounds: skew 0.202 ns at ff and 0.514 ns at ss, insertion
4.912 ns, but clock power 5.98 mW, and 336 register clock pins over 150 ps at
tt.

C8 to C12: a tree sized for power
=================================

*C8.* Each leaf driver sized at the tree stage to the weakest of ``clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16`` that keeps its sinks at 0.18 ns at ss (153, 89
and 138 of them): clock power 5.03 mW, skew 0.219 ns at ff, 463 register
clock pins over 150 ps at tt.

*C9.* Leaves at 0.12 ns and the fast-corner target at 0.17 ns: skew 0.210 ns
at ff, clock power 5.23 mW, 498 pins over 150 ps. All of C7's to C9's slow
pins sat behind the ECO stage's ``clkbuf_8`` skew buffers, none behind a
sized leaf.

*C10.* Leaves at 0.18 ns again and a ``clkbuf_16`` for every skew buffer: no
register clock pin over 129 ps, skew 0.509 and 0.211 ns, insertion 4.937 ns,
clock power 5.425 mW, about 77.40 mW in all, over release 1.0's 77.18 mW.
C11 allowed weaker drivers on leaf nets of up to 64 pins and changed nothing.

*C12.* Each skew buffer takes the weakest of ``clkbuf_4``, ``clkbuf_8`` and
``clkbuf_16`` that keeps its pins within 0.20 ns at ss (76, 121 and 27 of
them). Every figure met its release 2.0 target:

================================  ============  ===========  ===========  ===========
Figure                            Release 1.0   C4           C10          C12
================================  ============  ===========  ===========  ===========
``clk`` setup, flat, ss           +0.256 ns     +0.525 ns    \-           +0.685 ns
``clk`` hold, flat, ff            +0.076 ns     +0.103 ns    \-           +0.139 ns
``hclk`` port hold, flat, ff      +0.067 ns     +0.139 ns    \-           +0.142 ns
Insertion at ss                   5.161 ns      4.978 ns     4.937 ns     4.938 ns
Skew at ss                        0.625 ns      0.437 ns     0.509 ns     0.448 ns
Skew at ff                        0.214 ns      0.176 ns     0.211 ns     0.193 ns
Register clock slew at tt         106.1 ps      149.6 ps     129 ps       129 ps
Clock power                       5.711 mW      5.155 mW     5.425 mW     5.049 mW
Power                             77.18 mW      76.98 mW     77.40 mW     77.02 mW
================================  ============  ===========  ===========  ===========

C4's own-check figures rest on the layout session's extraction, and its
slew and power figures are sign-off's. Release 1.0's slew is sign-off's on
layout R9 of the base variant.

*C12 sign-off.* One ``make signoff`` of C12 from a clean checkout of 7bdc2ff
(with ``--record``) gave SIGNOFF PASS for the lane and confirmed the top's
figures (hold +0.139 ns at ff, setup +0.729 ns, 77.02 mW, clock power 5.049
mW, register clock slew 128.6 ps), but the top failed on two items and the
lane's hold missed its target::

    fail nets: 1 nets break an antenna rule: net11288 on met3 at u_rf1.u_macro/web0 (ratio 2195.20, at most 400.00)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_imem_lo.u_macro/dout1[0] 28.72 fF (at most 27.56)
    lane hold_slack_ns 0.074184 (release 1.0: 0.081346)

The write enables of ``u_rf1`` and ``u_rf3`` shared one repair buffer, 750
um of met3 apart, which the layout session's antenna check passed. The
buffer at ``u_imem_lo``'s ``dout1[0]`` had been carried 110 um from its pin
by the clock tree stage's legalization. In the lane, the worst hold paths run
from operand inputs into clock-gated registers, where the flow's own session,
which times both corners at once against one reference register for the port
budgets, read about 0.04 ns more than sign-off.

C13 and C14: memory pins
========================

*C13.* The chip selects and write enables took drivers beside their pins at
placement, every buffer and driver beside a memory pin was locked after
placement, and the lane repaired hold to 0.13 ns. The lane's sign-off hold
rose to +0.088 ns (slack check alone), at 47.85%, but the new placement gave
a tree of 13 levels, 1.11 ns apart on the routed layout, and 5.346 ns of
insertion, over release 1.0's 5.161 ns.

*C14.* Placement as in C12. The buffers and drivers beside the memory pins
are locked at the start of the clock tree stage instead, and the ECO stage
gives each chip select and write enable that shares its net with another
memory a driver beside the pin (ten pins). Own checks: insertion 4.958 ns,
skew 0.593 ns at ss and 0.192 ns at ff, flat ``clk`` setup +0.407 ns and hold
+0.082 ns, ``hclk`` port hold +0.141 ns, register clock slew 146 ps at tt,
lane at 47.85%; sign-off's power check gave 4.46 mW of clock power.

Not checked
===========

C5 to C12 had no whole sign-off run. The clock-pin slew of C5 to C12 is the
project's own reading of the register clock pins on the OpenROAD extraction,
which matched sign-off's on C4 (149.57 ps at ``u_operand.injected[60]``).

RS5 and RS6: release 2.0
========================

*RS5.* One ``make signoff`` of C14 from a clean checkout of c3c8c6d with
``VARIANT=compact SIGNOFF_OPTIONS=--record``: SIGNOFF PASS for
``vsu_lane-compact`` (27 checks, record written) and ``vsu-compact`` (30
checks, record written), and every own check passed. Its recorded figures
went into ``runs/signoff.csv`` with the commit that made ``compact`` the
default (01ee7e9).

*RS6.* One ``make signoff`` from a clean checkout of 01ee7e9, the release
commit: the same routed DEFs and netlist as RS5, SIGNOFF PASS for the lane
(28 checks) and the top (31 checks) with their records compared, and every
own check passed (clock tree and flat timing at every corner and mode, lane
utilization 47.85%, scan shift through every chain, the reset simulation,
six threads and the hand-off check). ``make release-2-targets`` on that build
met all 12 targets (release 2.0 comparison record of RS6)::

    insertion_ss                             4.958             <= 5.161  met
    skew_ff                                  0.192             <= 0.214  met
    release targets: pass, all 12 met

RS6 took 23 minutes on eight threads. On that build, ``signoff run
signoff/compact/vsu_lane.toml --release`` and ``signoff run
signoff/compact/vsu.toml --release`` gave SIGNOFF PASS (28 and 31 checks), and
``make base-rebuild`` on the same commit (run B4) rebuilt layout R9 exactly.

RS7: the base variant on main
=============================

One ``make VARIANT=base signoff`` from a clean checkout of f5f92ba, with the
base variant's sign-off configurations as they now read (lane modes and
budgets from the variant's file, files under ``build/base``): it rebuilt
layout R9 (the six checksums equal), gave SIGNOFF PASS for ``vsu_lane`` (28
checks) and ``vsu`` (31 checks) with their records compared, and every own
check passed. It took 25 minutes on eight threads.

