.. ==============================================================================
.. cr1_2_1.rst: record of change request 1's runs for release 2.1
.. ==============================================================================

=====================================
Change request 1 runs for release 2.1
=====================================

These runs made change request 1 (specification, section 13) in metal on
release 2.0's routed top and signed it off. Every run started from a clean
checkout in a folder of its own. Figures are at ss for setup, insertion and
skew, at ff for hold and for the second skew figure, and at tt for power.

E1: the start rebuilt
=====================

Before the change's stage was written, ``make compact-rebuild`` from a clean
checkout of commit 4c5e370 built the compact variant from the RTL and compared
the synthesized and routed netlists and the routed DEFs of both levels with
the checksums of run RS6's build, which ``make compact-record`` had written
once from that build folder. It took 3 min 39 s::

    compact-rebuild: vsu/final.def: OK
    compact-rebuild: pass, build/compact is release 2.0's layout, as run RS6 built it

E2: first sign-off of the change
================================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of commit
f5f7ad6 built both released levels, the patched tree, its synthesis and the
change's stage, and ran the sign-off command on the lane, the released top
and the changed top, then the project's own checks on both tops. It took 39
min.

The change's stage found the structure it expects in the released database,
read the hold need at the cut pin (specification, section 13.3) and joined
the cells::

    hold at fast through _13681_/B: slack 0.301 ns, ahb_haddr[0] to the pin 0.046 ns, so the new path needs at least -0.255 ns from ahb_hprot[1] to the pin
    join spare_24_5/X           to   cr1_haddr0         address bit 0 as the word check sees it
    join _13681_/B              to   cr1_haddr0         the word check, which decides only the refusal

The scratch session held 27,433 routed nets as 635,524 special shapes and
routed the eight changed nets in 390 um of wire (14 um of met1, 246 um of
met2, 130 um of met3) and 67 vias, with no router violation and no antenna.
The final DEF differs from release 2.0's in those eight nets and the net
count alone (198 lines of ``diff``). Sign-off's lines::

    SIGNOFF PASS vsu_lane-compact: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vsu-compact: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS vsu-cr1: 31 passed; not applicable: rebuilt, faults, record
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

Every own check passed on the changed layout. The lines of the
``ahb_hprot[1]`` paths in the flat timing were::

    flat_timing: port ahb_hprot[1] setup    2.194 ns at u_ahb_slave.hrdata_q[24]$_DFFE_PN0P_/D
    flat_timing: port ahb_hprot[1] hold     1.727 ns at u_ahb_slave.state[1]$_DFFE_PN0P_/D
    flat_timing: port ahb_hprot[1] hold     0.481 ns at u_ahb_slave.state[1]$_DFFE_PN0P_/D
    cr1-user-mode: pass on the changed routed netlist, run user_mode seed 9 clk period 12.00 ns
    cr1-mutants: 13 of 13 caught
    summary: 7 layers differ (li1 67/20, mcon 67/44, met1 68/20, via 68/44, met2 69/20, via2 69/44, met3 70/20), pass

The two hold lines are at ss and ff in ``func``, the ``shift`` mode giving
the same. Sign-off's own mutant draw on the patched copy caught 29 of 30 and
19 of 20 (the two survivors of release 2.0 again) and drew no mutant from
the two changed lines of the slave, which the project's mutant check of the
changed logic covers. ``make cr1-release-2-targets`` on E2's build met all 12
targets of release 2.0. The figures before and after the change are listed
below.

==========================================  ==================  ==================
Figure                                      Release 2.0 (RS6)   Change (E2)
==========================================  ==================  ==================
``clk`` setup, flat                         +0.407 ns           +0.406 ns
``clk`` hold, flat                          +0.082 ns           +0.082 ns
``hclk`` port hold, flat                    +0.141 ns           +0.144 ns
``ahb_hprot[1]`` hold at ff, flat           none                +0.481 ns
``ahb_hprot[1]`` setup at ss, flat          none                +2.194 ns
Setup in sign-off, top                      +0.387213 ns        +0.386944 ns
Hold in sign-off, top                       +0.082861 ns        +0.082738 ns
Core clock insertion                        4.958 ns            4.961 ns
Core clock skew                             0.593 / 0.192 ns    0.593 / 0.192 ns
Register clock-pin slew at tt               146.2 ps            146.2 ps
Power in the workload                       76.3650 mW          76.3655 mW
Clock power                                 4.4647 mW           4.4652 mW
Synthesized cells of the top                15,554              15,696
==========================================  ==================  ==================

The synthesized count rose because the patched RTL was synthesized afresh,
for equivalence alone. The routed top has the same cells as release 2.0. The
``hclk`` port hold rose because ``net5020`` is longer, which delays
``ahb_hwrite`` into ``pending_write``. The 3 ps of extra insertion and the
0.5 uW of clock power were not traced to a net; the new met2 and met3 wires
near the southwest corner add coupling to their neighbours in the
extraction, which is the likely cause.

Unchecked: the flat timing of the change lists the ``ahb_hprot[1]`` paths
from the port, not the paths from ``ahb_hwrite`` and ``ahb_haddr[0]``
through the new gates on their own, which the flat and sign-off totals
cover. The views of the changed top got no timing, clock or drop reports of
their own.

Checks of the change on bad inputs
==================================

Each of the change's own checks and scripts was seen to fail once on a bad
input, on the build of E2's layout:

* ``make cr1-user-mode`` failed before the testbench patch existed (``BENCH
  FAIL ... unknown test user_mode``), and the run ``user_mode`` on release
  2.0's routed netlist fails (``user write of 00000000 with size 2 answered
  OKAY, ERROR expected``).
* ``make cr1-mutants`` sees each of its 13 mutants fail the run and fails on
  a mutant whose expression changes nothing or that survives.
* The change's stage, pointed at the changed database as its start, stops
  at its first structure check (``the loads of ahb_hprot[1] is
  {spare_24_1/A}, not {}: the database is not release 2.0's``).
* ``scripts/splice_nets.py`` with the unrouted DEF as the routes fails
  (``net ahb_hprot[1] has no route``).
* The flat timing with an unread port listed (``CHECK_PORTS=ahb_hprot[0]``)
  fails every session (``FAIL no setup path from ahb_hprot[0]``).
* ``scripts/mask_layers.py`` fails on a copy of release 2.0's GDS with a
  poly shape added or a cell moved by one site, and on a truncated file,
  and lists met1 and via alone for a copy with one rectangle added on each.

CI7: CI of the change
=====================

``.ci/run`` on a clean checkout of commit f5f7ad6 with an empty HOME ran the
eight steps of ``make test``, the new ones being the change's function
checks (lock, design, bench, coverage and mutants of the patched copy), its
mutants, and its stage on the rebuilt released layout with sign-off's
``[frozen]`` and equivalence checks. All passed in 13 min 39 s, beside run
E2 on the same machine::

    PASS  frozen       19 of 19 items passed, 44 s
    test: cr1-frozen passed
    8 passed, 0 failed

E3: release 2.1
===============

``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of commit
add8566, which holds the change, its documents and E2's records, ran as E2
did and took 39 min 24 s. It gave SIGNOFF PASS for the lane (27 checks),
the released top (30) and the changed top (31), and every own check passed
on both tops. Its ``--record`` rewrote ``runs/signoff.csv`` with the same
bytes as E2's, and the changed top's final DEF, routed netlist and patched
synthesis were byte for byte E2's. ``make cr1-release-2-targets`` on its
build met all 12 targets of release 2.0 with the figures of E2. The release
runs of the sign-off command on the same build, one at a time, gave::

    SIGNOFF PASS vsu_lane-compact: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS vsu-cr1: 32 passed; not applicable: rebuilt, faults

with the recorded figures compared at both levels.

E4: releases 1.0 and 2.0 rebuilt
================================

``make base-rebuild compact-rebuild`` from a clean checkout of commit add8566
rebuilt layout R9 and release 2.0's layout to their checksums in 5 min 15 s,
beside run E3::

    base-rebuild: pass, build/base is layout R9 (release 1.0)
    compact-rebuild: pass, build/compact is release 2.0's layout, as run RS6 built it

CI8 on the records of release 2.1 (commit 998fea2), alone on the machine,
passed the same eight steps in 12 min 43 s.
