.. ==============================================================================
.. signoff.rst: record of the first whole sign-off runs SO1 to SO4
.. ==============================================================================

================================
Runs SO1 to SO4: whole sign-off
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

SO4 (commit 5e7e38d) is the current top. Its verdict and open items are in
``signoff/pending`` and in the README. Its one timing miss is the clock slew at
the typical corner: 151.13 ps against 150 ps at 18 sequencer flops on one
``clkbuf_8`` leaf. A leaf diameter of 100 um in place of 120 um (run T15)
raised the skew across top and lanes to 0.811 ns, over its 0.7 ns limit, so
the diameter went back to 120 um. The fix still open is a post-route change of
that leaf's buffer.

The top's figures before and after are listed below.

======  ===========  ==========  ===========  ====================
Run     Setup (ns)   Hold (ns)   Clock slew   Other failures
======  ===========  ==========  ===========  ====================
SO2     -0.041       pass        not reached  structure, equiv, rtl
SO3     pass         pass        151.13 ps    structure (drivers)
SO4     pass         pass        151.13 ps    see signoff/pending
======  ===========  ==========  ===========  ====================
