.. ==============================================================================
.. signoff.rst: record of the whole sign-off runs SO1 to SO5
.. ==============================================================================

================================
Runs SO1 to SO5: whole sign-off
================================

The sign-off command was run whole on the layouts that ``make gds views``
built, the lane first and then the top, each from a copy of the build folder
so that no later build could change its inputs.

The lane (SO1, on the layout of commit f8253ac, which the later commits leave
unchanged byte for byte) ended with SIGNOFF PASS: 27 checks passed and six had
nothing to judge. Its figures are recorded in ``runs/signoff.csv``. Some lines
of its report::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          9 of 9 items passed
    figures: synth_cells=4820 cell_area_um2=49654 power_mw=1.8716
             setup_slack_ns=0.74371 hold_slack_ns=0.087178
    SIGNOFF PASS vsu_lane

The top's first runs failed on the configuration and the scan stitch, and once
on timing. SO2 (commit 3f8a7ec) missed setup by 41 ps on the broadcast from
``u_operand.op_c[119]`` into ``u_lane3``, because the sign-off extraction read
that 2.4 mm route about 0.2 ns slower than the flow's own. The route repair now
keeps 0.25 ns in hand. It also failed ``structure`` on the unread AHB address,
burst and protection inputs, which are now listed with their reason, and
``equiv`` and ``rtl`` on the lanes' scan inputs, which the stitch had moved
behind the top's flops. Listing those pins as inserted ports was refused, as
they are no ports of the top, so each lane's chain now comes first, and a
lane's scan input keeps the port that the RTL gives it. SO3 (commit bc43a9f)
then found that the
lane's old scan output net kept the port's name and was read as a second
driver of ``scan_out[0]``. The net is now renamed.

SO4 (commit 5e7e38d) failed two checks. The clock slew at the typical corner
was 151.13 ps against 150 ps at 18 sequencer flops on one ``clkbuf_8`` leaf. A
leaf diameter of 100 um in place of 120 um (run T15) raised the skew across top
and lanes to 0.811 ns, over its 0.7 ns limit, so the diameter went back to
120 um and every leaf of the top now takes a ``clkbuf_16``. The DRC deck also
found two met4 holes below the 0.2 um2 of rule m4.7, of 0.187 and 0.192 um2,
at (1452.17, 315.39) and (1497.68, 193.00), which the router's checker does not
flag. The GDS step now fills such holes with metal of the net around them. It
filled exactly those two in layout F1 and finds none in layout F2.

SO5 (commit 72fc4a4, layout F2) ended with SIGNOFF PASS: 30 checks passed and
four had nothing to judge. Some lines of its report::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    figures: synth_cells=15675 cell_area_um2=2.3953e+05 power_mw=77.151
             setup_slack_ns=0.43958 hold_slack_ns=0.10996
    SIGNOFF PASS vsu

The top's results are listed below.

======  ===========  ==========  ===========  ========  ======================
Run     Setup (ns)   Hold (ns)   Clock slew   DRC       Other failures
======  ===========  ==========  ===========  ========  ======================
SO2     -0.041       pass        not reached  not run   structure, equiv, rtl
SO3     pass         pass        151.13 ps    not run   structure (drivers)
SO4     pass         pass        151.13 ps    2 (m4.7)  none
SO5     +0.440       +0.110      111.9 ps     0         none
======  ===========  ==========  ===========  ========  ======================

The same layout passed the project's own checks: flat setup +0.285 ns at ss
and hold +0.113 ns at ff in both modes, insertion 4.789 ns and skew 0.570 ns
across top and lanes, every scan chain shifted without a wrong bit, and no
control output unknown after either reset.
