.. ==============================================================================
.. im512_4_0.rst: record of the 512-instruction derivative's runs
.. ==============================================================================

==================================
512-instruction derivative
==================================

These runs built release 4.0, the variant ``im512``: release 3.1 with both
instruction macros on the 2 kbyte part (specification, section 16). Run M1
recorded release 3.1 first. Trials M2 to M6 chose the floorplan and the
clock settings, each on eight threads in the variant's build folder or in a
clone of its own. Run M5 was the first ``make VARIANT=im512 signoff`` from a
clean checkout, run M7 recorded the release's sign-off figures and run M8
signed off the release commit from a clean checkout.

1 Run M1: release 3.1 recorded
==============================

Commit 3959312 was built from a clean checkout and signed off with
``--record`` (``make signoff``, 38 min on eight threads). Both levels
passed, and the 33 ``lp91`` rows it wrote equal those of ``runs/signoff.csv``
line for line, so the build is release 3.1's layout of run P9. ``make
lp91-record`` wrote the checksums of both levels' synthesized and routed
netlists and routed DEFs and the GDS digests from that build
(``variants/lp91/layout_m1.sha256``, ``variants/lp91/gds_m1.digest``).

The floorplan script and check then learnt to take the memories by instance
name (section 3). ``make lp91-rebuild`` rebuilt both levels with the changed
scripts and matched the record:

::

    lp91-rebuild: vsu_lane/synth/netlist.v: OK
    lp91-rebuild: vsu/final.def: OK
    lp91-rebuild: vsu/final.gds: OK, 52 layers and the hierarchy
    lp91-rebuild: pass, build/lp91 is release 3.1's layout, as run M1 built it

2 Function
==========

The RTL patch widens the program counters, the candidate and fetch address,
the AHB port-0 address and both program registers to 9 bits, puts both
instruction macros on the 2 kbyte part and maps the store to 0x0FFC. It
changes 36 lines in six files, and every lane file stays release 3.1's. The
testbench patch changes only the top testbench. Release 3.1's testbench on
the new RTL failed exactly where the review's finding 36 expects: ``ahb``
read 0x1FF where it expected 0xFF and OKAY where it expected ERROR at 0x0800,
``latency`` (the ``hazard`` case) and ``random`` (``random2``) ran into
unloaded words, and ``user_mode`` failed on its 8-bit register model. The
patched testbench on release 3.1's RTL fails ``store``, ``random``, ``ahb``,
``latency``, ``race``, ``reset_fabric``, ``reset_both`` and ``user_mode``.

``make im512-function`` passed lock, design, bench (16 of 16) and mutants (2
of 2). Sign-off's mutants left two survivors, ``command_addr`` never reset
and ``launch`` stuck at 1 in the slave's ``payload_addr``, within its bar.
``make im512-mutants`` caught 24 of 24 mutants of the changed lines in 26 s,
22 by the store run and the two read-back mutants by ``ahb``, and all 24 again
from random two-state memory contents. The whole bench simulates in 9.3 s of
signoff's 40 s.

3 Trials M2, M2a and M2b: the output buffer
===========================================

Trial M2 built the top with release 3.1's settings and the memory roles named.
Its first placement failed the floorplan check's scan step with chain 0
inverted after six flip-flops: the chain ran through a ``bufinv_8`` and an
``inv_2``, and the check took the ``bufinv`` for a buffer. The check now counts
``bufinv`` cells as inverters. The placer put the output buffer in the strip
east of the instruction column, and the top routed without overflow.

M2a and M2b held the output buffer in a placement region. Over the whole of
the spine's east end (1,540 to 2,330 um by 240 to 585 um) the region kept
every other cell out, the rest packed west of it, and 34 pins of
``u_imem_hi`` stayed over their slew or load limit after placement repair.
Over its east end alone (from 2,000 um) global routing found 11% of the die
asking for more than detailed routing can fill, up to 369% of the tracks near
(2,180.4, 593.4) um, and ended with 109 edges over after repair:

::

    route: repaired global route overflows on 109 gcell edges

The congestion lay under ``u_imem_hi``'s south-east corner, where its pins
meet the buffer's cells, so the release places the output buffer freely.

M2 met every timing target once routed, flat ``clk`` setup +0.243 ns at ss
and hold +0.141 ns at ff, but its tree spread over 1.19 ns at ss and its
power missed both caps:

::

    eco: clock arrivals 4.288 to 5.481 ns, 276 leaf nets with pins before 4.881 ns,
        or before 1.597 ns of 1.445 to 1.767 ns early at the fast corner
    eco: clock nets changed by the skew step: 446
    power_sum: power_mw 72.2875, cap 70.4: FAIL over the cap
    power_sum: clock_power_mw 6.0235, cap 4.7: FAIL over the cap

4 Trials M3 to M6: the tree and the power
=========================================

M2's latest register, ``u_sequencer.instruction[43]``, sat under a clock gate
450 um away in the register block's row channel. Its subtree went down the
column channel to the spine and back up, with 0.80 ns into a leaf driver at
ss. The skew step also judged ff against release 2.0's 0.17 ns, although the
tree parted by only 0.32 ns there and release 3.1's targets allow 0.7 ns.

=======  =========================================  ================  =========  ==========  ==========
Trial    Change                                     Arrivals, ss      Nets       Power       Clock
                                                    (ns)              changed    (mW)        (mW)
=======  =========================================  ================  =========  ==========  ==========
M2       release 3.1's settings                     4.288 to 5.481    446        72.288      6.024
M3       gate at its registers, ff bound 0.40 ns    4.146 to 4.905    6          71.007      4.949
M3b      gate at its registers alone                4.146 to 4.905    73         not run     not run
M4       M3 and leaves sized for 0.20 ns at ss      4.135 to 4.943    58         70.763      4.923
M4b      M3 and clusters of 80 over 200 um          3.998 to 5.087    498        not run     not run
M6       M4 and the output buffer low in the        3.754 to 4.496    8          not run     not run
         spine's east end
M7       M4 and release 2.0's supply piece drawn    3.904 to 4.997    312        71.032      5.354
         by the grid stage (release)
=======  =========================================  ================  =========  ==========  ==========

M3 put the instruction gate at the median of its registers (1,845.23 um,
568.49 um) and took release 3.1's ff bound. The clock network fell to
4.949 mW, but the flat ``clk`` setup at ss came to +0.076 ns on the AHB read
from ``u_imem_lo``'s port 0. M4 let the leaf drivers see 0.20 ns at ss, as M3's
register clock pins saw 128 ps at tt. Its register pins saw 137 ps, its setup
came to +0.209 ns and the clock network to 4.923 mW. M4b's larger clusters
spread the tree further. M6 brought the tree 0.4 ns earlier, but the spine's
middle then asked for 165% of its tracks, detailed routing left shorts (the
finish stage's extraction found 4,118 faults) and ``u_lane3`` to the DP tree
missed setup by 0.277 ns. M4 was the best layout, and run M5 rebuilt it byte for
byte. The release layout is M4's with release 2.0's supply piece drawn by the
power grid stage (run M7, section 6), which moved its placement and tree.

5 Sign-off's power step
=======================

Sign-off's power step ran on M2 and stopped once its instance powers were
written:

::

    ERROR power        0 of 1 items passed, 200 s
            error run: power.macro_mw: sky130_sram_1kbyte_1rw1r_32x256_8 must be a
            macro of the layout, with a power above zero

The locked limits state both memory parts, and the derivative holds the 2
kbyte part alone. The drop step stops on the same entry, and the goals
``power_mw`` and ``clock_power_mw`` have no figure. These four items stand in
``signoff/pending`` with reasons that begin with 'tool:'. ``make power-sum``
stands in for the figure. It adds up the instance powers that the power step
writes, the stated power of the memories that the layout holds and each lane's
own run, and holds the total and the clock network to the goals' caps. On run
M1's release 3.1 it gives sign-off's own figures:

::

    power_sum: power_mw 62.9846, cap 66.0: met
    power_sum: clock_power_mw 4.5114, cap 4.7: met

The drop is judged by the project's own analysis of the hand-off views, with
the six 2 kbyte macros at their stated 6.0 mW.

6 Runs M5, M7 and M8
====================

Run M5 was ``make VARIANT=im512 signoff --record`` from a clean checkout of
commit 416fe10 (36 min 32 s). It rebuilt trial M4's layout byte for byte.
``vsu_lane-im512`` passed (28 checks), and the top failed two things that
trial M4 had not been run through:

::

    ERROR frozen       0 of 1 items passed, 127 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library
            cell referenced (sky130_sram_1kbyte_1rw1r_32x256_8) for instance (u_imem_hi.u_macro)
    top_pins: FAIL recorded shape missing: VDD POWER met5 1479320 1513100 1880920 1516300

Release 2.0's routed top, which ``[frozen]`` reads, holds the 1 kbyte part,
so its LEF is listed again in ``vsu-im512``. The grid draws a VDD piece on
met5 at 1,514.7 um from 779.32 to 1,080.92 um and from 1,479.32 to
1,880.92 um on release 2.0's top, and only the first over the wider
instruction column. Why the grid leaves out the second was not found. The
power grid stage now draws each piece of release 2.0's pin record that it
lacks, with a via to each VDD strap it crosses (five), as part of the pin,
and the pin check passed on the grid stage.

The missing piece was also drawn at the end of the placement stage instead
(trial M9, in a clone): placement then stayed M4's, but routing moved the
tree (195 early leaf nets), so the grid stage keeps it.

Run M7 was ``make VARIANT=im512 signoff --record`` from a clean checkout of
commit 6171eec (37 min 52 s), the release layout. Its figures are those of the
release (``runs/release_targets_4_0_m7.txt``, ``runs/power_m7_im512.txt``,
``runs/gate_hazards_m7.txt``, ``runs/spine_cuts_4_0.txt`` and the hand-off
excerpts of release 4.0):

::

    SIGNOFF PASS vsu_lane-im512: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF OPEN vsu-im512 (not signed off): 28 passed; open: power, ir, goals; not applicable: rebuilt, faults, record
    top_pins: pass, 571 shapes of 418 pins and the outline as recorded, in build/im512/vsu/final.def
    im512-lane: pass, build/im512/vsu_lane is release 3.1's lane as run M1 built it
    power_sum: power_mw 71.0322, cap 70.4: FAIL over the cap
    power_sum: clock_power_mw 5.3536, cap 4.7: FAIL over the cap
    release targets: FAIL, 3 of 24 missed

Every other own check passed: reset from X (ten runs), scan shift through
all nine chains, the clock tree and flat timing at three corners in both
modes, lane utilization, six threads, ``user_mode`` on the routed netlists,
both floorplan checks, the store run and the gate hazards. Its 32 rows of
``vsu_lane-im512`` and ``vsu-im512`` in ``runs/signoff.csv`` are the record
that the release commit holds. The rebuild targets of releases 1.0 to 3.1
passed on commit 6171eec, as listed below.

===================  ===========  ====================================================================
Target               Time         Result
===================  ===========  ====================================================================
``base-rebuild``     2 min 50 s   pass, layout R9 (release 1.0)
``compact-rebuild``  5 min 36 s   pass, release 2.0's layout, as run RS6 built it
``cr1-rebuild``      1 min 36 s   pass, release 2.1
``bin91-rebuild``    4 min 23 s   pass, release 3.0's layout, as run B9 built it
``lp91-rebuild``     5 min 38 s   pass, release 3.1's layout, as run M1 built it
===================  ===========  ====================================================================

Run M8 was ``make VARIANT=im512 signoff`` from a clean checkout of the
release commit 227c9ba, without ``--record`` (39 min 23 s, beside CI16). It
rebuilt run M7's layout byte for byte, and sign-off's record check read the
rows that the release commit holds:

::

    SIGNOFF PASS vsu_lane-im512: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF OPEN vsu-im512 (not signed off): 29 passed; open: power, ir, goals; not applicable: rebuilt, faults

Every own check passed again but ``make power-sum``, which failed over both
caps with M7's figures, so ``make VARIANT=im512 signoff`` exits with an error.
The lane's ``--release`` run on M8's build passed (29 checks). The top's
``--release`` run was not made, as it allows nothing open.

Run M10 was plain ``make signoff`` (release 3.1) from a clean checkout of
commit a273eaf, which holds release 4.0's shared scripts (32 min 45 s). It
gave SIGNOFF PASS for ``vsu_lane-lp91`` (29 checks) and ``vsu-lp91`` (32) with
their records compared, and every project check passed.
``make VARIANT=bin91 signoff`` and ``make VARIANT=compact signoff`` were not
run again; their layouts rebuilt byte for byte on 6171eec, and their
configurations did not change.

7 Checks seen failing on bad inputs
===================================

Each check that release 4.0 added or changed was seen to fail once on a bad
input, as listed below.

===========================================  ============================  ========================================
Input                                        Check                         Outcome
===========================================  ============================  ========================================
release 3.1's top DEF, die edge moved        ``make lp91-rebuild``         FAIL on ``vsu/final.def`` and on the
                                                                           GDS layer 235/4
release 2.0's lane in place of release       ``make im512-lane``           FAIL on both netlists and the DEF,
3.1's                                                                      and no GDS
im512's settings without instance names      floorplan check               ``FAIL macros: 6 register memories,
                                                                           wanted 4``, ``0 instruction memories,
                                                                           wanted 2``
an SCD moved past one inverter on M2         floorplan check, scan step    ``FAIL scan: chain 0 is inverted
                                                                           after 6``
trials M2, M3 and M4                         ``make power-sum``            FAIL over both caps
a case folder of the wrong store size        the store run                 refused, or "only 80 of the 512"
a changed output digit, a repeated           the store cases' generator    FAIL in its check mode
instruction                                  (``--check``)
a mutant of each changed line                ``make im512-mutants``        24 of 24 caught
no build of the lane's record or its log     ``make release-4-targets``    MISSED for each figure it cannot read
===========================================  ============================  ========================================

8 Continuous integration
========================

The test command ran on a clean clone of commit 416fe10 with an empty HOME
(run CI15), beside runs M5 and M6, and passed 13 of its 14 steps in
26 min 28 s. ``place-checks-im512`` failed on the pin check, the supply
piece that the grid stage now draws. On the release commit 227c9ba it passed
all 14 steps in 29 min 10 s beside run M8 (CI16), and alone on commit eeeb09e
in 25 min 16 s (CI17), over the aim of 20 minutes. Change request 1's three
steps then moved to ``make test-cr1``, and on commit 9f2ee56 the test command
passed its 11 steps in 16 min 4 s (CI18), beside ``make test-cr1``, which
passed in 6 min 1 s. Release 3.0's placement and function
checks moved out of it to ``make test-bin91``, and ``im512``'s placement,
function checks and mutants joined it.

9 Not checked
=============

Sign-off's own power and drop steps did not judge the derivative (section 5);
the power figures are the own sum, and the drop is the own analysis. The
memories' figures rest on their typical-only views. The placement regions
of M2a, M2b and M6 were judged at placement, global route or the ECO stage,
and M3b, M4b and M6 were not taken to the power check. The placement of the
output buffer in the strip was not varied further. Gate-level runs of the
store programs were not made outside sign-off's own gate-level check.
