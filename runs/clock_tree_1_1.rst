.. ==============================================================================
.. clock_tree_1_1.rst: record of the planned clock tree attempts CT1 to CT3
.. ==============================================================================

=========================================
Clock tree runs CT1 to CT3: planned trunk
=========================================

Three attempts built and routed the top with the planned core clock tree of
the specification (section 6.2, planned core tree), on release 1.0's
placement, with the lane as released. Each was built with the settings of the
planned trunk (``TOP_LATE_SETTINGS="flow/vsu_trunk.cfg.tcl variants/base/vsu.cfg.tcl flow/vsu.cfg.tcl"``,
whose file holds CT3's settings) and with a limit of 0.40 ns on the ``clk``
network in the top's common constraints. Every attempt rebuilt the lane to
the same routed DEF, netlist and Liberty as release 1.0. None met the release
1.1 aims, so release 1.0 stands; the reasons are at the end.

Figures are at ss unless named. "Routed" figures of CT1 and CT2 come from the
top's routed database and the ECO stage's own extraction, with each lane's pin
plus the lane's mean internal insertion (1.639 ns); those of CT3 come from the
project's flat clock tree check on the finished layout (lanes linked flat,
extracted parasitics, both modes give the same figures). Release 1.0's row is
the flat check on layout R9. No whole sign-off run was made of any attempt,
and only CT3's power was read by sign-off's power check (see below).

CT1
===

*Change.* The trunk of the plan, balanced on the clock tree stage's
estimates: a root ``clkbuf_16`` at the pin; the lanes' H with one buffer pair
at the middle of the lane row driving the four lane drivers; seven gate taps
in two tiers, two tap points for the free registers and two macro taps; each
clock gate moved to its registers' middle and driving one buffer and a leaf
driver for every group of at most 32 registers within 200 um. The trunk's
nets on met4 and met5 at twice the width and spacing.

*Why.* The release 1.0 tree takes 12 levels and 5.16 ns, and its skew rests
on ECO delay buffers; gated branches behind widely spread register groups
took 1.5 to 2.5 ns under the builder, against 0.6 to 1.2 ns for compact ones.

*Result.* At the clock tree stage the estimate read 3.10 to 3.53 ns (0.43 ns
of skew). Routed, the sinks arrived at 3.81 to 4.62 ns (0.81 ns), the lanes
at 4.40 to 4.44 ns, and the long trunk nets at up to 0.78 ns of slew (the
lane pair's inputs): the routed wide-rule nets were about twice as slow as
their estimates. Global routing left one edge over after repair (in the
channel where the operand gate had moved), so this and the later attempts
were routed with overflow allowed. The ECO stage found 182 pins over the
0.40 ns limit, and stopped when its skew step (kept at 0.70 ns as a guard)
tried to resize a leaf driver that the trunk holds fixed.

CT2
===

*Change.* Repeaters every 600 um or less on the trunk, the wider rule's
spacing only (normal width), gates kept within the spine's rows, and one more
stage ahead of the spine and macro branches to meet the lanes.

*Why.* CT1's routed trunk nets were too slow and too heavy for 0.40 ns, and
its operand gate had moved into a macro channel.

*Result.* Routed: 3.62 to 5.12 ns (1.50 ns of skew). The spine and macros
came to 3.62 to 4.47 ns, but the lanes to 5.05 to 5.12 ns: the lane H's
middle buffer drove both 632 um arms (0.87 ns, 0.71 ns of slew). The ECO stage
stopped as in CT1.

CT3
===

*Change.* The lane H's middle buffer split into a pair, one for each arm; the
nets behind the gate drivers on met4 and met5 with the wider spacing; the
ECO stage's skew step left out. Nets renamed apart from their cells (CT3's
first build gave a cell and a net the same name, which sign-off's netlist
reader and the extraction refused; the layout is otherwise the same).

*Result.* The ECO stage added 23 cells and resized 10, and changed no clock
net. The flat clock tree check, both modes:

=========  ============  ============  ============  ===========  ========  ===========  ===========
Corner     Top flops     Macros        Lanes         Insertion    Skew      Sink slew    Tree slew
=========  ============  ============  ============  ===========  ========  ===========  ===========
ss         3.584-4.400   3.795-4.016   4.575-4.733   4.733 ns     1.148 ns  0.424 ns     1.533 ns
tt         1.920-2.352   2.095-2.221   2.424-2.510   2.510 ns     0.590 ns  0.244 ns     0.970 ns
ff         1.272-1.551   1.404-1.488   1.585-1.638   1.638 ns     0.366 ns  0.173 ns     0.704 ns
=========  ============  ============  ============  ===========  ========  ===========  ===========

The worst inner pin is the input of a leaf driver behind the sequencer's
choice gate: its gate driver drives 45 leaf drivers over about 1,100 um, 1.5
ns of slew at ss; 167 pins lie over the 0.40 ns limit at ss, and the check
fails on them and on the skew. The routed trunk's own pins stayed at or under
0.41 ns.

Comparison
==========

===========  ======  ===========================================  =========  ========  ===========
Run          Levels  Clock cells on clk (by size)                 Insertion  Skew      Tree slew
===========  ======  ===========================================  =========  ========  ===========
1.0 (R9)     12      ``clkbuf_16`` 533, ``clkbuf_8`` 45,           5.161      0.625     0.503
                     ``clkbuf_4`` 63, 28 ECO delay nets
CT1          9       trunk 32 ``clkbuf_8``/``16``, 253 leaf        4.62       0.81      0.78
                     drivers behind gates, builder below taps       (routed)  (routed)  (routed)
CT2          10      as CT1 with 37 trunk cells                   5.12       1.50      0.71
                                                                   (routed)  (routed)  (routed)
CT3          10      ``clkbuf_16`` 230, ``clkbuf_8`` 84,           4.733      1.148     1.533
                     ``clkbuf_4`` 101 (trunk, gate branches and
                     builder), 0 ECO delay nets
===========  ======  ===========================================  =========  ========  ===========

Levels are the most cells from the pin to a top register. Clock and
sequential power: release 1.0 read 5.711 and 2.662 mW in sign-off run RS4
(workload at tt), and the whole network about 7.5 mW with the four lanes'
trees (0.449 mW each). CT3's finished layout was read by sign-off's power
check alone (``signoff run signoff/vsu.toml --only power``, same workload):
``clock_power_mw`` 4.468 mW, ``sequential_power_mw`` 2.667 mW and
``power_mw`` 68.8 mW, so about 6.3 mW for the whole network with the lanes'
trees. CT3 met the three power aims and missed the skew, insertion and slew
aims. CT1 and CT2 were not read, as their ECO stage did not finish.

What limits the tree
====================

- The balance was set on the clock tree stage's estimates, and the routed
  trunk nets came out 1.5 to 2 times slower, so each tier moved by a
  different amount once routed.
- Behind the widely spread gate groups (input buffer, operand c, the
  sequencer's gates, writeback), one gate driver reaches leaf drivers up to
  1,100 um apart. Routed, those nets spread their leaves by 0.3 to 0.5 ns and
  reach 1.5 ns of slew; they need their own repeated trunk, or copies of the
  gate by each register group, which the equivalence and structure checks
  would have to accept.
- The lanes' pins are 2.1 mm of balanced arm from the clock pin, which cost
  about 2.5 ns routed at ss ahead of the lanes' own 1.6 ns, so the lanes alone
  set the insertion above 4.0 ns in this floorplan.

Release 1.0 (commit dee68aa) stays the release. The planned trunk's code and
CT3's settings stay in the flow, chosen by a make variable, for a fourth
attempt.

Release target comparison
=========================

``make release-targets`` was run on release 1.0's layout R9, with this
commit's own checks on that build and the sign-off reports of run RS4. It
fails, as it should there, on 8 of its 16 items: skew at ss (0.625 ns),
insertion (5.161 ns), sink slew (0.245 ns) and inner-pin slew (0.503 ns) at
ss, the ECO stage's 33 clock net changes, clock power (5.711 mW), and the two
sign-off holds, which equal release 1.0's own figures (+0.0837 and +0.0585 ns)
but lie under the aims as rounded (+0.084 and +0.059 ns). Its output is kept
as "release targets on layout R9" (generated by that target). It was not run
on the attempts, as none of them had a sign-off run.

The picture below shows CT3's routed clock nets alone over the floorplan
(``scripts/picture_clock.tcl``): the trunk from the pin at the foot of the
west edge, the lanes' H along the lane row, the gate taps and tap points over
the spine, the macro branch, and the leaf nets at the register groups.

.. image:: ../doc/images/vsu_clock_ct3.png
   :width: 100%
