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
