.. ==============================================================================
.. spec.rst: specification of the VSU, floorplan and clocking
.. ==============================================================================

===============================
Chongqing-VSU specification
===============================

Chongqing-VSU is the vertex shader unit of an instrument-cluster display GPU.
It executes vec4 FP32 shader instructions for up to eight interleaved vertex
threads, and runs fixed-function transform and lighting as microcode from the
same instruction store. It is built in sky130 (sky130_fd_sc_hd and
sky130_sram_macros) at 83.3 MHz, and at 90.9 MHz in the speed bin of
section 14, its power recovery of section 15 and the 512-instruction
derivative of sections 16 and 17. What is seen at the ports and registers, and every result, is
given in the interface document (Chongqing-VSU interface).
This document gives the implementation: levels, pipeline, memories, floorplan,
clocking, timing budgets, power and test.

1 Levels
========

The design has two levels, listed below with the plan's estimates and the
first synthesis at the slow corner with ``THREADS`` = 8 (run S1).

==============  ============  ==========================  =========  ==========
Level           Module        Instances                   Estimate   Synthesis
==============  ============  ==========================  =========  ==========
Top             ``vsu``       one                         18,000     15,384
Lane partition  ``vsu_lane``  ``u_lane0`` to ``u_lane3``  13,000     4,846 each
==============  ============  ==========================  =========  ==========

The lane is hardened once and placed four times, one lane for each component
(x, y, z, w). The top holds the operand read and broadcast stage, the DP tree,
the scalar slot, the thread sequencer, the write-back with the output buffer,
the input buffer, the AHB-Lite slave with its crossing, and the six memories.

``THREADS`` (6 to 8) sizes the sequencer's thread tables and nothing else,
about 85 cells a thread. The first synthesis gave 34,596, 34,700 and 34,768
cells in all at 6, 7 and 8 threads, so ``THREADS`` is 8, the value nearest the
estimate of 70,000. The whole design is about half the estimate, mostly because
each lane's floating-point datapath maps to about 4,850 cells (510 of them full
adders) rather than 13,000. The planned size is therefore corrected to about
15,400 cells for the top's own logic and 4,850 for each lane, 34,800 in all,
and no logic is added to reach the estimate.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The core clock ``clk`` (12.0 ns) clocks every core register, every macro pin
and the lanes. The fabric clock ``hclk`` (20.0 ns) clocks the AHB-Lite slave
only. The two are asynchronous and meet only in the crossing of section 2.3.

=========  ===============  ==========================  =======================
Clock      Period           Setup / hold uncertainty    Source
=========  ===============  ==========================  =======================
``clk``    12.0 ns (func)   0.36 / 0.05 ns              port, southwest corner
           50.0 ns (shift)
``hclk``   20.0 ns (func)   0.60 / 0.05 ns              port, southwest corner
           50.0 ns (shift)
=========  ===============  ==========================  =======================

The speed bin runs ``clk`` at 11.0 ns in ``func`` (section 14.2).

2.2 Resets
----------

``rst_n`` passes a two-stage synchronizer on ``clk`` for both assertion and
release, and the synchronized reset clears the core and the lanes (lane port
``rst_n``). Because assertion is clocked too, every path from the reset to a
macro pin or a port flop is an ordinary timed path, and no macro write can be
cut inside its setup window. The clock must run during a core reset, which the
minimum length of 16 cycles allows for. ``hresetn`` is released synchronously
to ``hclk`` by the fabric, so the AHB slave's flops take it directly and its
release is timed as an input on ``hclk``. Each domain sees the other's reset
only through a two-stage synchronizer. In ``test_mode`` the core reset
synchronizer is bypassed by the pin.

2.3 Crossing
------------

Every AHB transfer to a core resource crosses as a four-phase handshake of two
levels, request and acknowledge, each through a two-stage synchronizer. Address,
direction and write data are held in fabric-side flops without reset, which
change only when a new request starts, and the core copies them after it has
seen the request. Read data is held in core flops while the acknowledge is
high. Nothing else crosses.

2.4 Modes
---------

In ``func`` both clocks run at speed with ``scan_en`` and ``test_mode`` at 0.
In ``shift`` both run at 50 ns with both at 1. Scan chains never mix the two
clock domains.

3 Pipeline
==========

3.1 Slots
---------

An issue slot is two cycles long and starts at an even edge. Every operation
class reads the register memories at edge 0 and writes at edge 8, so writes
never collide and no class needs a write-port reservation. The edges of one
slot are listed below.

====  =========================================  ==============================
Edge  Top                                        Lane
====  =========================================  ==============================
-2    sequencer choice, instruction store read
-1    instruction register, decode, holds
0     ``src0`` read (port 1), write of the slot
      issued four slots earlier (port 0)
1     ``src1`` read (port 1), ``src2`` read
      (port 0), ``src0`` captured, scalar
      operand selected
2     ``src1`` and ``src2`` captured, operands
      broadcast to the lanes, scalar operand
      registered
3                                                modifiers, operand registers
4                                                partial products, carry-save
5                                                ``prod``, compare, min, max,
                                                 floor
6     DP tree stage A                            addend aligned and added
7     DP tree stage B, scalar result             ``res``, ``res_wmask``
8     result select, write into ``din0`` or the
      output buffer
====  =========================================  ==============================

A MAD and a DP4 therefore complete in 8 cycles from register read to
write-back, inside the required 8 and 10.

3.2 Throughput
--------------

A thread's write at edge 8 must come before its next read, and a macro read
and write of one address at one edge are undefined, so a thread issues at most
once in five slots. Five ready threads keep every slot used, which gives one
vec4 instruction every two cycles. With eight threads and the transform and
lighting program, every thread is ready most of the time, and throughput does
not change between six and eight threads. A transform of one attribute load
and four DP4 takes five slots, ten cycles.

4 Memories
==========

The six macros are sky130_sram_macros 1rw1r parts behind wrapper modules,
clocked by ``clk``. Port 0 reads or writes, port 1 only reads, and read data
appears after the falling edge. A write and a read of one address at one edge
are undefined; in simulation the memory models stop the run at such an access
once the core reset has acted, and ``make check-collision`` shows that stop in
each model, none before the reset, and on a copy of the RTL with a four-slot
thread spacing. The macros are listed below.

==============================  ==================================  ============
Instance                        Macro                               Size (um)
==============================  ==================================  ============
``u_rf0`` to ``u_rf3``          sky130_sram_2kbyte_1rw1r_32x512_8   683.1 x 416.5
``u_imem_lo``, ``u_imem_hi``    sky130_sram_1kbyte_1rw1r_32x256_8   479.8 x 397.5
==============================  ==================================  ============

Register macro k holds component k: constants at 0 to 255, then 32 registers
for each thread at 256 + 32t + r. The two instruction macros hold bits 31:0 and
63:32 of the 256 instructions. Port 1 of the instruction macros serves the
fetch at choice edges and port 0 serves the AHB port at the other edges, so the
two never meet. The macros have typical Liberty views only. Every timing figure
at a macro pin is therefore an estimate, with a 10% derate on the macro.

In release 3.1 each port's clock pin is driven by a clock gate enabled by the
port's select (section 15.3). With its clock stopped a macro keeps its last
read word on ``dout``, exactly as after a cycle with ``csb`` high, and no read
path relies on a clocked idle cycle.

5 Floorplan
===========

5.1 Outline
-----------

The outline is 2,700 x 1,800 um, a 3:2 rectangle with the long side
east-west. The north band takes the 2 x 2 register block with its channels,
about 960 um, and the instruction macros beside it. The south band takes the
four lanes, three channels and a 180 um column for the southwest corner logic
across the core's 2,680 um. The lane's size is derived in section 5.4. The
outline was fixed at RTL freeze from the synthesized areas (section 10).

5.2 Bands
---------

The die is divided into three bands, listed below from south to north.

===========  ==================================================================
Band         Content
===========  ==================================================================
South        the four lanes in a row, lane 0 in the west, channels of at most
             40 um, port edges facing north
Spine        input buffer and operand registers at the west end, broadcast
             running east over the lanes' port edges, DP tree at the centre,
             output buffer at the east end
North        the four register macros as a 2 x 2 block, the two instruction
             macros, the sequencer and the scalar slot
===========  ==================================================================

The southwest corner holds the clock, reset and scan pins, the AHB pins along
the south edge, the AHB slave and the reset synchronizers. The vertex input
pins are on the west edge and the result pins on the east edge.

5.3 Register macro block
------------------------

A register macro has port 0 (``din0``, ``dout0``, ``wmask0``, 68 pins) on its
south edge, port 1 read data on its north edge and the addresses on its sides,
so no orientation turns every read bus toward the spine. The lower row is
placed N, with port 0 facing the spine, and the upper row FS, so that the four
``dout1`` buses meet in the channel between the rows and leave through the
side channels. Each side channel carries about 156 to 193 nets past the lower
macro. A 40 um channel holds about 87 met2 and 43 met4 tracks, less the met4
power, so the channels are 60 to 70 um wide. Every ``dout`` pin drives a buffer
placed at the pin, because the macro allows only 27.6 fF on it. The address,
mask and select pins carry a 0.04 ns slew limit that no cell meets at the slow
corner, so each is driven by a dedicated driver in the channel beside it and
held to the SDC's limit. The west column's address pins face the core edge,
so a 24 um channel on the west side leaves room for their drivers, and the
upper row's port 0 gets a 60 um channel under the north core edge for its
buffers.

5.4 Lane
--------

All lane ports lie on its north edge, in one order that is valid in all four
placements, with ``clk`` at the west end. The lane routes on met1 to met4, with
met1 rails and met4 straps that are also its supply pins.

The lane's utilization is the routed cell area over the core area. The cell
area counts every cell of the routed lane but the fillers and decaps: logic,
scan flops, taps, spare cells, the clock tree and the repair buffers. Fillers
and decaps only fill what is left. The core is sized from the routed cell
area, not the synthesized one, because the tree, the repair buffers and the
taps added about 6,000 um2 to the first layouts. The routed lane with spare
cells (layout R1) held 52,125 um2, which at the earlier width of 597 um lay
half a row from either row count. A core width of 595.7 um (1,307 sites and
two 2.76 um margins, 601.2 um in all) puts that area at 48.0% over 67 rows of
2.72 um, a core height of 182.24 um and a lane of 601.2 x 187.7 um. The lane
routed at that size (layout R2) holds 52,487 um2, 48.35%, as its repair took
other buffers.

The routed lane must be within half a row of 48%, that is within
48% x 1.36 / 182.24 = 0.36 point. A lane that misses it is resized, never
filled. The four lanes and the southwest column leave three channels of
(2,680 - 180 - 4 x 601.2) / 3 = 31.7 um, within the 40 um limit. Each lane's
origin is rounded down to the site grid, which makes the channels of the
placed top 31.3 um.

5.5 Spare cells
---------------

Both levels keep spare cells for metal-only changes after tape-out. A group
holds the cells below and one tie cell (``conb_1``), whose low output holds
every input of the group. Outputs are left open. The mix covers an inversion,
both two-input functions that build any gate, a select, a strong buffer for a
repaired net and both of the design's flip-flop types.

====================  =====  =============================================
Cell                  Count  Use
====================  =====  =============================================
``inv_2``             2      inversion, polarity fix
``nand2_2``           1      any gate, with the inverters
``nor2_2``            1      any gate, with the inverters
``mux2_2``            1      select, hold of a register
``buf_4``             1      repeater on a reworked net
``sdfxtp_1``          1      added register
``sdfrtp_1``          1      added register with the core reset
====================  =====  =============================================

The lane has 8 groups on a 4 x 2 grid over its core, 72 cells, 1.5% of its
4,846 synthesized cells. The top has 26 groups, 24 on an 8 x 3 grid over the
spine and two in the southwest column, 234 cells, 1.5% of its 15,384. The
placement stage puts them after its last legalization, each group around a
point of the grid and each cell on the free run of sites nearest that point,
with a free site on either side. They are locked in place and marked
untouchable for the later repairs.

The spare flip-flops are scan flops that join no chain. Their clock, data and
scan inputs are tied low, so they add no clock load and the chains, their
lengths and the shift test stay as they are. An ECO that uses one connects
its clock to the nearest leaf of the tree and may link it into a chain by
metal. The flow's register check lists their clock pins as the only
unclocked ones and passes them by name.

6 Clock tree
============

The clock enters at the southwest corner. Insertion delay is at most 6.0 ns
to every flop and macro clock pin, lanes included, and skew is at most 0.7 ns
across the top and the lanes. The top's tree is built to the lanes' measured
internal insertion, so that the lane pins are reached earlier by that amount.
The register macros' clock pins are on the register tree, and each lane's
``clk`` pin sits at the west end of its port edge.

6.1 Tree as built
-----------------

The tree is the tree builder's, from the ``clk`` pin, not a trunk drawn by
hand. Its root is a ``clkbuf_16`` beside the pin, and it reaches the 3,442
sinks of the top (3,426 flops and clock gates, 12 macro clock pins and the
four lane pins) in up to 12 levels of ``clkbuf_4``, ``clkbuf_8`` and
``clkbuf_16``, with sink clusters of up to 40 over at most 120 um. Every leaf
buffer is a ``clkbuf_16`` (402 leaves), and the upper half of the levels is
routed with the wider rule on met4 and met5. The 63 clock gates drive
subtrees of their own. Inside the lane, a tree of 5 levels reaches its 553
flops from the pin, 1.59 to 1.71 ns at ss and 0.55 to 0.59 ns at ff, as its
routed view tells the top's builder.

Once routed, the gated branches came out later than the free ones. The ECO
stage therefore delays each leaf net whose pins arrive more than 0.62 ns
before the latest pin at ss: 2 nets of up to four pins take a weaker leaf
driver, and the others get a ``clkbuf_16`` in front of their early pins, 28
nets in all over three rounds. The figures below are those of the flat check
on layout R9, which sign-off run RS2 rebuilt from a clean checkout.

=========  ============  ============  ============  ============  =========
Corner     Top flops     Macros        Lanes         Insertion     Skew
=========  ============  ============  ============  ============  =========
ss         4.551-5.068   4.653-5.161   4.536-4.858   5.161 ns      0.625 ns
ff         1.603-1.764   1.647-1.817   1.609-1.735   1.817 ns      0.214 ns
=========  ============  ============  ============  ============  =========

The latest pin is ``u_rf3.u_macro/clk0`` at both corners. ``hclk`` has a tree
of its own, 26 buffers in 5 levels for its 104 flops in the southwest column.

6.2 Planned core tree
---------------------

This section plans a core clock tree to replace the one above, for a release
1.1 with these aims, measured flat across the top and the four lanes on
extracted parasitics in both modes: skew at most 0.45 ns at ss and 0.25 ns at
ff from the routed tree, with no clock net changed by the ECO stage; insertion
at most 4.0 ns at ss; clock slew at most 0.24 ns at every sink and 0.40 ns at
every inner tree pin at ss; clock power 20% under release 1.0 with no rise in
sequential power; and no slack lost. The specification's limits above (6.0
ns, 0.7 ns) stay the limits that sign-off and the project's checks hold; the
aims are compared by a separate target (section 6.3). The lane stays as
released, with its internal insertion of 1.59 to 1.71 ns at ss.

**Stage figures.** The trunk is derived from a chain of one clock buffer
repeated at a fixed spacing, timed at ss with the flow's wire values on met4
and met5 (the run's output is kept as "clock buffer chain at ss", generated
by the clock chain target). A ``clkbuf_16`` stage takes 0.34 ns over 500 um
(0.15 ns of slew at the next input), 0.47 ns over 1,000 um (0.26 ns) and 0.60
ns over 1,500 um (0.36 ns); a ``clkbuf_8`` stage 0.43, 0.65 and 0.87 ns. The
two layers give the same figures within 0.01 ns, as the wire's capacitance,
not its resistance, sets the stage. So the trunk is repeated at most every
1,000 um in the estimate, which keeps every inner pin under 0.40 ns. At the
typical corner the same stages take 0.20, 0.31 and 0.44 ns, about 0.65 times
the slow figures (slew 0.6 to 0.9 times).

**Parts.** From the ``clk`` pin at the foot of the west edge, a root
``clkbuf_16`` drives four branch buffers beside it:

- *Lanes*: an H of equal arms, 2,100 um from the root to each lane pin, on
  met4 and met5: one repeater at 580 um, a pair at the middle of the lane
  row, one repeater over the middle of each lane pair, and a ``clkbuf_16``
  beside each lane's ``clk`` pin, which keeps that pin at 0.15 ns of slew at
  ss as in release 1.0. Expected at ss: 2.2 ns to the lane pins, and with the
  lanes' own 1.59 to 1.71 ns, 3.8 to 3.9 ns at the lane flops.
- *Spine*: repeaters out to eight gate taps and two tap points at the
  register clusters. A gate tap is a ``clkbuf_16`` that drives the clock pins
  of the clock gates of one group (input buffer, operand, scalar, sequencer,
  writeback, output buffer); a tap point drives the registers that no gate
  clocks, and the builder builds below it. The spine's gates are fed in two
  tiers, one stage apart, since the branches behind them take 1.0 to 1.75 ns
  at ss by the register spread of their group: the sequencer's and the input
  buffer's gates early, the compact groups one stage later. Expected at ss:
  1.5 to 2.5 ns to the gate taps' outputs, 3.2 to 3.7 ns at the registers.
- *Macros*: a branch up the channel between the register macro columns to
  the channel between the macro rows, with two taps there, one for the
  register macro block and one for the instruction macros; the builder gives
  each macro pin a driver. Expected at ss: 2.3 ns at the taps, 3.2 to 3.5 ns
  at the macro pins.
- *Southwest column*: its few core-clock registers are free registers of the
  western tap point.

**Behind the gates.** Each clock gate moves to the middle of its registers,
kept within the spine's rows, so that the gated branch is no longer than a
free one. A gate drives one buffer beside it, sized by the number of its
register groups, and that buffer drives a leaf driver in the middle of each
group of at most 32 registers within 200 um. A leaf driver is sized by its
group (``clkbuf_4`` to 8 registers, ``clkbuf_8`` to 20, ``clkbuf_16`` above,
one size up for a group wider than 100 um), which leaves room for a spare
flip-flop's clock pin (section 5.5) on any leaf near a spare group. Every
gated register is so two cells behind its gate, and every free register
behind the builder's leaves of the same depth from its tap.

**Builder.** The tree builder works below the taps alone, with clusters of
up to 40 sinks over 120 um, and builds the fabric clock's tree whole, as in
release 1.0.

**Slew limit.** The planned tree is built with a limit of 0.40 ns on every
pin of the ``clk`` network in the top's constraints, which repair sees. It
comes from the trunk's stage figures above, and from sign-off's 150 ps check
of the clock pins at tt: the tree's slews at ss are about 1.6 times those at
tt, so a sink at 0.40 ns at ss would fail that check, and the sinks are held
to 0.24 ns by the leaf sizes rather than by the constraint. ``hclk`` stays
outside the limit (0.39 ns at its sinks at ss).

**ECO skew step.** With the planned tree the ECO stage's skew step is left
out: a tree that misses its skew once routed is a tree to plan again, and a
delay buffer on a leaf net is what the plan replaces. The released tree keeps
the step at 0.62 ns.

**Outcome.** Three attempts were built and routed (the clock tree runs CT1 to
CT3 in the run records). None met the aims: routed, the trunk's long nets
came out 1.5 to 2 times slower than the placement estimates that the tiers
were balanced on, the branches behind the widely spread gate groups spread
by 0.3 to 0.5 ns once routed, and the lanes' 2.1 mm arms cost 2.5 ns before
the lanes' own 1.6 ns. The best skew was 0.81 ns (CT1) and the best
insertion 4.6 ns (CT1, CT3) at ss, by the routed top-level estimate. Release
1.0's tree therefore stays in the flow; the trunk's code and the attempts'
settings stay in the flow beside it, chosen by a make variable.

6.3 Release targets
-------------------

The release target comparison prints each aim of section 6.2 beside the
figure of a build: skew at ss and ff, insertion and both slews at ss from the
clock tree check in both modes, the ECO stage's count of changed clock nets,
sign-off's ``clock_power_mw`` (at most 4.57 mW), ``sequential_power_mw`` (at
most 2.70 mW) and ``power_mw`` (at most 77.2 mW), ``clk`` setup flat at ss (at
least +0.256 ns), ``clk`` hold at ff flat (+0.076 ns) and in the top's
sign-off (+0.084 ns), the ``hclk`` port hold from ``ahb_haddr`` flat (+0.067
ns) and in sign-off (+0.059 ns), the lane's sign-off figures against the
recorded ones, and both sign-off verdicts. A figure that cannot be read is a
miss. It is not part of the sign-off target, and the power aims become
bounded goals of the top's sign-off only in a commit that makes release 1.1.

7 Timing budgets
================

Both levels are timed at the slow corner (ss, 1.60 V, 100 C) with 5% derates
early and late on cells and nets, and hold also at the fast corner. The
memories have a typical view only, so their delays take 10% each way and every
figure at a memory pin is an estimate. Port delays count from the mean clock
arrival at the registers of their clock. The estimates below come from a
repeater chain timed at the slow corner with the maximum wire RC and from the
first placement of both levels, with ideal clocks and placement parasitics.

7.1 Constraint sets
-------------------

Each level has one constraint set per mode, and the flow reads a third set that
leaves ``scan_en`` and ``test_mode`` free, so that placement and repair also see
the shift paths. The sets are listed below.

=================  =================================  ==============================
Level and mode     Read by                            Files
=================  =================================  ==============================
top, ``func``      sign-off                           ``vsu_func.sdc``
top, ``shift``     sign-off                           ``vsu_shift.sdc``
top                synthesis and layout               ``vsu.sdc``
lane, ``func``     sign-off                           ``vsu_lane_func.sdc``
lane, ``shift``    sign-off                           ``vsu_lane_shift.sdc``
lane               synthesis and layout               ``vsu_lane.sdc``
=================  =================================  ==============================

The clocks of each mode and their uncertainties are listed below. ``clk`` and
``hclk`` are asynchronous in both modes, and neither is cut from the other.

=========  ==========  ===========  ==============  =============
Clock      ``func``    ``shift``    Setup           Hold
=========  ==========  ===========  ==============  =============
``clk``    12.0 ns     50.0 ns      0.36 ns         0.05 ns
``hclk``   20.0 ns     50.0 ns      0.60 ns         0.05 ns
=========  ==========  ===========  ==============  =============

7.2 Lane ports
--------------

The broadcast registers sit at the west end of the spine. Lane 3 spans 2,082 to
2,679 um, so its farthest operand pin lies about 2.4 mm from them. A met3 route
with a ``buf_8`` every 400 um takes 0.41 ns a stage at the slow corner, about
1.0 ns/mm, so the broadcast needs 0.5 ns of clock to output, 2.4 ns of route
and 0.2 ns for the taps into lanes 0 to 2, about 3.3 ns with OCV. The first
placement, before timing repair, needed 5.0 ns. The clock trunk runs east
along the spine, which clocks lane 3 after the west end, so skew helps this
path and costs only hold. The products return about 1.2 mm
from lane 3 to the DP tree at the centre, and here the skew counts against the
path, because lane 3 is clocked after the centre. The results go north to the
register macros and east to the output buffer.

The budgets and the times that the first placement needed are listed below.
The lane's share is the period less the budget and the setup uncertainty.

================================  ==========  =================  ============  ==================
Lane port                         Budget      Top at placement   Lane share    Lane at placement
================================  ==========  =================  ============  ==================
``op_*`` (input)                  5.5 ns      5.0 ns (lane 3)    6.14 ns       5.7 ns
``prod`` (output)                 9.5 ns      8.7 ns and skew    2.14 ns       2.0 ns
``res``, ``res_wmask`` (output)   9.0 ns      4.8 ns             2.64 ns       1.5 ns
``rst_n`` (input)                 6.0 ns      4.4 ns (lane 3)    5.64 ns       0.9 ns
``scan_in`` (input)               5.5 ns      as ``op_*``        6.14 ns
``scan_out`` (output)             9.0 ns      as ``res``         2.64 ns
================================  ==========  =================  ============  ==================

The first budgets were 5.5 ns on the operands and 9.0 ns on every output. The
operand budget stands, with about 0.5 ns left on each side, most of the lane's
share going to the operation decode and the component select. The products
move to 9.5 ns, because the path from lane 3's product pin through DP tree
stage A (largest exponent, alignment and compression) took 8.7 ns, and the
lane needs only its register and pin buffer. Note that this path had 0.4 ns of
slack in total at the first placement, before skew, so stage A is where the
cycle must be won back. The results keep 9.0 ns, with ample time on both sides.
The scan pins reach the lane over the same spine as the operands and results,
so they take the same budgets. The minimum delay of every lane input is 0, and
the lane repairs its own hold against it.

In ``shift`` every lane port takes 20 ns, two fifths of the period, because the
top's own route lies between a lane pin and the tester's fifth at the top pins.

7.3 Half-cycle register read
----------------------------

Register read data leaves the macro after the falling edge and is captured at
the next rising edge. The timer follows the macro's falling-edge arc, so the
path needs no exception. The budget for the route and the source select is
derived below (plan review, finding 7).

======================================================  ==========
Item                                                    Time
======================================================  ==========
half period after the falling edge                      6.00 ns
macro read delay, 0.529 ns with the 10% derate          -0.58 ns
setup uncertainty                                       -0.36 ns
setup of the operand register                           -0.30 ns
skew                                                    -0.70 ns
OCV on the route                                        -0.20 ns
left for the route and the source select                3.86 ns
======================================================  ==========

The budget is 3.8 ns, which keeps each read route under about 3 mm. At the
first placement the worst read took 2.4 ns after the macro's output, an
estimate on the typical view.

7.4 Top ports
-------------

The budgets of the top's ports are listed below. Those marked as chosen are
left open by the specification.

=====================================  =======  ==================  =================  ========
Ports                                  Clock    ``func`` max / min  ``shift`` max/min  Basis
=====================================  =======  ==================  =================  ========
``in_*`` inputs                        clk      4.8 / 0 ns          10 / 0 ns          spec
``in_ready``                           clk      6.0 / 0 ns          10 / 0 ns          chosen
``out_*`` outputs                      clk      6.0 / 0 ns          10 / 0 ns          spec
``out_ready``                          clk      4.8 / 0 ns          10 / 0 ns          chosen
``ahb_*`` inputs and outputs           hclk     11 / 0 ns           10 / 0 ns          spec
``hresetn``                            hclk     11 / 0 ns           10 / 0 ns          chosen
``rst_n``                              clk      asynchronous        10 / 0 ns          chosen
``scan_in[6:0]``, ``scan_out[6:0]``    clk      2.4 / 0 ns          10 / 0 ns          chosen
``scan_in[7]``, ``scan_out[7]``        hclk     4.0 / 0 ns          10 / 0 ns          chosen
=====================================  =======  ==================  =================  ========

``in_ready`` is a flop output that the fetch unit folds into its own next
state before its edge, as the clipper does with ``out_valid``, so it takes the
east edge's output budget. The input buffer then has 5.6 ns from a flop beside
the west pins. ``out_ready`` comes from the clipper's flops as the fetch unit's
signals do, so it takes the west edge's input budget, which leaves the output
buffer 6.8 ns for its pop.

The fabric releases ``hresetn`` on ``hclk`` from the same logic that drives the
bus, so it takes the AHB-Lite budget. Its recovery path to the slave's flops
then has 8.4 ns.

``rst_n`` is asynchronous and enters the two-stage synchronizer beside its pin.
A zero input delay on ``clk`` starts its paths, and a maximum delay bounds them
(section 7.5). In ``shift`` the test mode takes it past the synchronizer to
the clear pins, so it is timed as a tester input like every other port.

The scan ports take a fifth of their clock's period in both modes. In ``func``
the chains carry no data, but the timer still sees the paths into the first
scan input and out of the last flop, so these keep a budget and a hold check.
Chains 0 to 6 are on ``clk`` and chain 7 on ``hclk``. In ``shift`` every data
port of the top takes 10 ns, a fifth of the period, for the tester. For the
flow, where ``scan_en`` and ``test_mode`` are free, both take a fifth of each
clock's period at the top and 6.0 ns at the lane, as ``rst_n`` does.

Every port is driven by ``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF at
both levels.

7.5 Exceptions
--------------

The exceptions and their reasons are listed below. There are no clock groups
and no false paths that cut setup between the clocks.

==============================================  ==================  =======================================
Exception                                       Modes               Reason
==============================================  ==================  =======================================
``scan_en`` and ``test_mode`` held at 0         ``func``, both      functional operation
                                                levels
``scan_en`` and ``test_mode`` held at 1         ``shift``, both     every flop shifts and every clock
                                                levels              gate is open
maximum delay 12.0 ns, ``hclk`` to ``clk``,     all                 request and ``hresetn`` enter
clock latency ignored, hold cut                                     synchronizers, and the address,
                                                                    direction and write data are held
                                                                    until the acknowledge falls
maximum delay 12.0 ns, ``clk`` to ``hclk``,     all                 acknowledge and synchronized core reset
clock latency ignored, hold cut                                     enter synchronizers, and the read data
                                                                    is held while the acknowledge is high
maximum delay 23.0 ns, ``hresetn`` to ``clk``   ``func``, flow      the fabric's 11 ns and one core period
maximum delay 22.0 ns, ``hresetn`` to ``clk``   ``shift``           the tester's 10 ns and one core period
and ``rst_n`` to ``hclk``
maximum delay 12.0 ns from ``rst_n``, hold cut  ``func``, flow      asynchronous pin into its synchronizer
==============================================  ==================  =======================================

One core period bounds every crossing. The address, direction and write data
leave the fabric at the edge that raises the request, and the core copies them
no earlier than two ``clk`` edges after the request reaches its first stage,
24 ns at least. The read data stands for two ``hclk`` edges, 40 ns, before the
fabric copies it. A 12 ns bound keeps both stable for a full period before the
copy. The sign-off configuration lists every crossing with its scheme. The
request, the acknowledge, ``hresetn``, the synchronized core reset and
``rst_n`` enter synchronizers, the address, direction, write data and read data
are qualified by them, and ``rst_n`` in ``shift`` is a reset bypass.

7.6 Memory pins
---------------

The memory views give the 128 address and mask pins (``addr0``, ``addr1`` and
``wmask0`` of the six macros) a limit of 0.04 ns, the edge of their own tables,
which no cell meets at the slow corner. The select pins carry only the view's
default of 0.5 ns. The timer takes a slew limit on the design, its ports and
clocks only, so the SDC sets 1.5 ns, the cell library's own limit, on the
design, and sign-off holds the listed pins to it. The flow's run-time copy of
the view must give the pins 0.10 ns, which the dedicated driver beside each pin
meets. A ``buf_8`` gives 0.04 to 0.05 ns into 7 to 18 fF at the slow corner,
which leaves room for a stub of about 100 um.

8 Power
=======

The lanes route met1 to met4, with met1 rails and met4 straps that are also
their supply pins. The top routes met1 to met5, with power on met4 and met5.
Its met5 straps run over the lanes and macros and join their met4 pins. The
top's supply pins are the met5 strap ends on the west and east edges, which
are the sources for the drop analysis. The 3% static drop is shared as 2.0% for
the top and 1.0% for the lane, with 6 mW for each register macro and 3 mW for
each instruction macro.

9 Test
======

Every flop is a scan flop, and clock gates at both levels take ``scan_en`` as
their test enable. The lane has one chain. The top has eight chains
(``scan_in[7:0]`` to ``scan_out[7:0]``). Chains 0 to 3 run through lanes 0 to
3, no chain mixes ``clk`` and ``hclk``, and none ends on a synchronizer's first
stage. The chains are stitched by location after the first global placement.

10 RTL freeze
=============

The RTL is frozen at commit 32c87f1, the last commit that changed ``rtl/``.
The first synthesis of that RTL (run S1) gives 15,384 cells of the top's own
logic and 4,846 cells for each lane, and the outline is fixed at
2,700 x 1,800 um (section 5.1). The lane row sets the width: four lanes of
597 um at 48% utilization, three channels of 37 um and the 180 um southwest
column fill the 2,680 um core, and the 3:2 ratio sets the height, of which the
north band's register block and its channels take about 960 um. The east part
of the north band, beside the instruction macros, holds no macro. A later RTL
change needs a reason from a report, a review or a failing test.

The lane was later resized inside the fixed outline to its routed cell area
(section 5.4), which widened it to 601.2 um and narrowed the channels to
31.3 um. The outline is unchanged.

11 ECO
======

11.1 ECO stage
--------------

The flow's ECO stage runs in every build between routing and the final
database, at both levels. It extracts the routed database at the slow and
fast corners in a session of its own, because extraction drops the router's
patches from the database that it reads, and judges the routed database on
that extraction. Where setup or hold slack is negative at either corner, or a
slew, capacitance, fanout or antenna limit is broken, it removes the fillers,
sizes and buffers with incremental global routing, legalizes only the new and
resized cells, routes the nets of those cells again, repairs antennas with
diodes and places the fillers again. Its report lists what it found and every
cell that it added, resized or removed, or states that it made no change. The
finish stage and the GDS take its database.

11.2 Change requests
--------------------

A change after release is made as an ECO on the released database, and the
released design stays as it is. The rules are the following:

* The RTL, constraints and flow scripts of the release are not edited, so that
  make still rebuilds the released database.
* An RTL or testbench change is a patch in ``eco/``, which make applies to a
  copy of the tree. Synthesis of the patched copy gives the netlist that the
  change is proved against.
* The change's script reads the released routed database and makes the
  change there, with the spare cells (section 5.5) wherever the change can be
  made in metal alone, and routes it incrementally as the ECO stage does.
* The change has its own sign-off configuration and make targets. The
  configuration includes the same locked limits, names the patched copy's
  files in a design file of its own, takes the synthesis of the patched RTL
  as the netlist for equivalence, and holds a ``[frozen]`` table whose start
  is the released routed DEF. The table names what must stay unchanged. It
  keeps the ports, pins, pin order and outline, and for a metal-only change
  also the placement, the base layers and the clock tree. Its layers are
  every metal and via layer, all held, and its exceptions are exactly the
  nets that the change routes again (the changed nets and the tie nets of
  the used spare groups), each with its reason. A used spare cell is no
  exception, since a metal-only change moves no cell.

Change request 1 (section 13) is the first change made this way.

12 Compact derivative
=====================

The compact derivative is the same design, with the frozen RTL, the testbench,
the macros, the constraints by mode and every limit of this specification,
laid out in a smaller 3:2 outline of at most 3,700,000 um2 for release 2.0.
Release 1.0's outline (2,700 x 1,800 um) holds about 2.2 mm2 of content,
leaves the north band east of the instruction macros empty and gives the
spine about 630 um for 242,018 um2 of the top's routed cells. The derivative
is the layout variant ``compact``, and release 1.0's layout is the variant
``base`` (section 12.7).

12.1 Outline
------------

The outline is derived from three stacks measured on layout R9 and from the
row and memory grids. The figures are listed below from south to north.

==========================  ===========  =========================================================
Item                        Height       Source
==========================  ===========  =========================================================
South margin and row grid   10.88 um     rows start on the first 2.72 um row line past 10 um
Lane row                    220.32 um    79 rows of the reshaped lane (section 12.3)
Spine                       360.46 um    the largest spine under the area cap (section 12.2)
North band                  964.18 um    two register rows of 416.54 um, the 66.46 um row channel
                                         and a north channel of 64.64 um to the core edge
North margin                10.00 um     as release 1.0
Die                         1,565.84 um
==========================  ===========  =========================================================

The north band keeps R9's register block: rows 416.54 um tall, a row channel
of 66.46 um, and the upper row's top edge 0.8 um above a multiple of 6.9 um.
The core's top edge lies on the 2.72 um row grid, so the two grids meet only
at certain heights. R9's north channel is 63.96 um, and the nearest heights at
which the compact north channel is at least as wide give 64.64 um (spine 360.46
um) or 66.10 um (spine 353.56 um). The taller spine is taken.

The 3:2 ratio then sets the width, 1.5 x 1,565.84 = 2,348.76 um, and the die
is 2,348.76 x 1,565.84 um, 3,677,782 um2. Its slack against 3,700,000 um2 is
22,218 um2 (0.6%). The next height on both grids (1,572.30 um) would give
3,708,191 um2, over the cap. The width holds the lane row (section 12.3), the
north band's 2,008.1 um from the core edge to the instruction macros' east
edge, and an east strip of 325.5 um beside them.

The outline was judged by trial layouts at global route before it was fixed
(runs C1 to C3). The first two left one to three gcell edges a track over
after repair, at the mouths of the register block's column channels and of
the channel between lanes 0 and 1. C3, with the column channels under soft
blockages and met1 taken whole by global routing, routed with no overflow
and +0.471 ns of setup slack at ss after repair at global route. The outline
is now fixed. A later miss of a target is recorded as a miss, and the die is
not enlarged to meet it.

12.2 Spine
----------

The spine's height comes from the horizontal tracks needed at its worst
vertical cut. The long routes that cross a cut are the 384-bit broadcast and
its 19 control signals, the products of the lanes on their way to the DP tree,
the results and the write-back buses, the register read data on its way to
the operand registers, control and scan, about 800 to 900 signals at the
worst cut. The horizontal layers give the tracks per micron of height listed
below, after the power that runs along them.

=======  ========  ===============================================  ===========
Layer    Pitch     Power along it                                   Tracks/um
=======  ========  ===============================================  ===========
met1     0.34 um   a 0.48 um rail every row, about 2 of 8 tracks    2.21
met3     0.68 um   none                                             1.47
met5     3.40 um   two 3.2 um straps per 60 um, about 4 of 17.6     0.23
=======  ========  ===============================================  ===========

At no more than 70% of these 3.91 tracks/um, 900 signals need 330 um. The
area cap leaves at most 365 um (section 12.1), and the grids give 360.46 um,
984 usable tracks. Local nets of the logic placed across a cut come on top
of the long routes. On layout R9 the worst routed cut of the spine held 1,010
nets (spine_cuts record of R9), and on the routed compact layout 1,153 nets
with 1,180 wires on met1, met3 and met5 at x = 700 um, 3.3 tracks/um or 85%
of the tracks left by power (run C4). It routes without overflow, but the
spine has no room to spare, which is why the column channels carry soft
blockages (section 12.5).

12.3 Lane
---------

The lane is reshaped, not changed: the same netlist of synthesis, the same
ports and the same settings of every stage but global routing's met2 reserve.
The lane row sets its width. The core is 2,328.52 um wide, and the 180 um
southwest column, four lanes and three channels of at most 40 um must fill it.
A lane of 1,118 sites (514.28 um with two 2.76 um margins) leaves channels of
30.4 um. Its height follows from release 1.0's routed cell area, 52,487 um2,
at 48% over a core 508.76 um wide: 214.88 um, or 79 rows, and a lane of
514.28 x 220.32 um. That area lies at 48.01% of the core, and half a row is
48 x 1.36 / 214.88 = 0.30 point, so the routed lane must lie between 47.70%
and 48.30%.

The 474 ports stay on the north edge on met2, 1.07 um apart against a track
pitch of 0.46 um, in the base lane's order with ``clk`` at the west end. Every
lane takes the whole broadcast and returns its own products and results, so
the same order serves a lane whether it is placed unmirrored (R0) or mirrored
east to west (MY). Lanes 0 and 2 are mirrored. Their clock pins then face the
clock pins of lanes 1 and 3 across the channels between lanes 0 and 1 and
between lanes 2 and 3, 30 um apart, so the top's tree reaches the four lane
pins at two points, about 0.7 mm and 1.8 mm east of the clock pin, instead of
four points spread over 1.6 mm. A clock pin at the middle of the edge would
keep four points, and any other end leaves a lane pin at the die's east edge.
The mirrored lanes' control pins also meet at those channels, which made the
channel between lanes 0 and 1 one of the spots that overflowed in trials C1
and C2 (section 12.1).

The narrower lane packs its logic more tightly. One met2 edge near its centre
was a track over after repair in trial C1, so the compact lane keeps a
quarter of met2 in reserve for global routing instead of 0.3.

12.4 Lane port budgets
----------------------

The budgets are derived again from the compact floorplan, with the repeater
figures of section 7.2 (about 1.0 ns/mm on met3 at ss). Each must hold for
the lane in all four places, mirrored or not, so each is taken at the lane
pin that lies farthest from the top's logic at the other end.

* Operands: the broadcast registers lie at the spine's west end, about 0.5 mm
  from the core edge in the placed top (run C4), and the farthest operand pin
  is lane 3's, about 1.8 mm from them, against 2.4 mm in release 1.0. The
  broadcast needs 0.5 ns of clock to output, 1.8 ns of route and 0.2 ns for
  the taps, about 2.7 ns with OCV. The budget of 5.5 ns stands, with more
  margin on the top's side.
* Products: the placer puts the DP tree's first stage east of the centre,
  over lane 3 at about x = 1.85 mm (run C4). The farthest product pins are
  then lane 0's, mirrored to its west end, about 1.6 mm west of it, against
  1.25 mm from lane 3 in release 1.0. The extra 0.35 mm costs about 0.35 ns
  of the 9.5 ns budget's share of the top, which had 0.4 ns in hand at the
  first placement of release 1.0 before skew. The budget stands, and the flat
  timing check judges the path across both levels.
* Results, reset and scan: the results go north to the write-back and the
  register macros over the same or shorter distances, and the reset and scan
  pins reach the lanes over the spine from the southwest column. Their
  budgets stand.

The values are therefore those of release 1.0. They stand in the compact
variant's own file, which the lane's constraints read, and the sign-off of the
compact lane holds the same budgets.

12.5 Top
--------

The north band keeps release 1.0's register block, its orientations and its
channels, with the instruction macros east of it. The output buffer sits in
the east strip beside the instruction macros, and the result pins (``out_*``)
are on the east edge between 600 and 1,100 um, beside it. The vertex input
pins stay on the west edge, at the spine's height (240 to 580 um). The spine
keeps its order from west to east: input buffer and operand registers,
broadcast, and the DP tree, which the placer puts east of the centre, over
lane 3 (section 12.4). The southwest column keeps the clock,
reset, scan and AHB pins, the AHB slave and the synchronizers.

The placer filled the register block's column channels, whose mouths onto the
short spine then overflowed after repair (trial C1). The two column channels,
between the register columns and between the register block and the
instruction macros, carry soft blockages from the lower register row to the
upper row's top edge, which keep the placer out and leave room for the
drivers placed beside the macro pins. Global routing takes every layer whole,
met1 included, because the last two edges over capacity in trial C2 were
horizontal and one track over.

The buffers at the memories' read data pins and the drivers at their address
and mask pins are locked where placement left them before the clock tree is
built, because the tree stage's legalization carried one of them 110 um from
its pin in run C12, over the pin's 27.6 fF load limit. Each chip select and
write enable whose net also reaches another memory gets a driver of its own
beside the pin in the ECO stage, because a repair buffer that drove two write
enables 750 um apart broke the antenna rule at the pin in run C12, which the
layout session's own antenna check did not report.

Spare cells keep their groups at both levels: 24 groups over the spine and
two in the southwest column at the top, eight in the lane, about 1.5% of the
cells. The power grid keeps its layers, widths and pitches, with the supply
pins at the met5 strap ends on the west and east edges, and the 3% static
drop is shared as before (2.0% top, 1.0% lane).

12.6 Clock tree
---------------

The compact top keeps the tree builder's tree from the southwest pin, with
the ECO stage's skew step, as in release 1.0. The planned trunk of section
6.2 missed its aims in three attempts, because its routed nets were slower
than the tree stage's estimates that it was balanced on and because its gate
drivers reached leaves up to 1,100 um apart. The compact floorplan shortens
the lanes' arms from about 2.1 mm to 0.7 and 1.8 mm (section 12.3), which the
builder's tree takes without a trunk of its own.

With release 1.0's leaf clusters of 40 sinks over 120 um, the builder made a
tree of 14 levels in the compact outline, and the routed tree reached 5.389 ns
at ss (run C3), over release 1.0's 5.161 ns. Clusters of 64 sinks over 160 um
take 11 levels. Each leaf driver then takes the weakest of ``clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16`` that keeps its sinks at 0.18 ns at ss by the
placement estimate, because a ``clkbuf_16`` at every leaf spent 4.5 of the
top's 5.2 mW of clock power (run C4).

The compact variant extracts its routed DEF in OpenROAD for the ECO and finish
stages, as sign-off does. The layout session's own extraction agreed with
sign-off's within 1% over all nets but gave some clock nets 30 to 46% less
capacitance, which hid a hold miss at ff (run C4). On sign-off's extraction
the routed tree parts by about 0.78 ns at ss. The ECO stage's skew step then
delays each leaf net whose pins come more than 0.60 ns before the latest pin
at ss or 0.17 ns before the latest early arrival at ff, because the skew at
ff binds the release: the branches part by other amounts at the two corners.
A leaf net first takes a weaker driver, as long as its pins see at most 0.20
ns at ss, and otherwise gets the weakest buffer within that slew in front of
its early pins, over up to six rounds. A ``clkbuf_8`` for every net left up
to 498 register clock pins over the 150 ps limit at tt (run C9), and a
``clkbuf_16`` for every net took the power over release 1.0's (run C10).
Hold is repaired to 0.08 ns at the top and 0.13 ns in the lane, so that the
flat and sign-off hold at ff stay above release 1.0's. The lane needs the
larger margin because the flow's session times both corners at once against
one reference register for the port budgets and read its worst hold paths,
operand inputs into clock-gated registers, about 0.04 ns better than
sign-off (runs C4 and C12). Run C14 gave 4.958 ns of insertion at ss, skew of
0.593 ns at ss and 0.192 ns at ff, and 4.46 mW of clock power.

12.7 Variants
-------------

The make variable ``VARIANT`` chooses the layout, ``base``, ``compact``,
``bin91`` (section 14) or ``lp91`` (section 15), and each variant builds in a
folder of its own (``build/base``, ``build/compact``, ``build/bin91``,
``build/lp91``). Everything that the
floorplan decides is in the variant's own files under ``variants/``: the core
period (section 14.2), the die and lane outlines, the lane's pin order and
``clk`` position, the lanes' orientations, the macros' channels, the pin
regions or pin record, the values of the lane's port budgets (which the
lane's constraints read by the variant's name), the sign-off modes of both
levels and the lane's port budgets, the floorplan check's targets, and every
stage setting that differs from the shared ones. The RTL, the testbench, the
constraints by mode, the flow scripts and the checks are shared. ``bin91``
builds release 2.1's patched copy of the RTL and testbench (section 13) with
a testbench patch of its own, and ``lp91`` adds its own RTL and testbench
patches on top (section 15). The variant's settings file sources the shared
settings first, and ``lp91``'s sources the bin's.

``base`` rebuilds layout R9 exactly. ``make base-rebuild`` builds it and
compares the synthesized and routed netlists and the routed DEFs of both
levels with R9's checksums, which ``make base-record`` wrote once from R9's
build. In the same way ``make compact-rebuild`` compares ``compact`` with
the checksums of release 2.0's build in run RS6, which ``make
compact-record`` wrote once from that build. ``make cr1-rebuild`` runs
``compact-rebuild`` first, makes change request 1 on the rebuilt top, and
compares the patched synthesis and the changed top's routed DEF and netlist
with the checksums that ``make cr1-record`` wrote once from run E3's build
(``eco/cr1/release_2_1.sha256``).

A GDS holds the date of its writing, so two streams of one layout never have
the same checksum. Every rebuild target therefore also compares the GDS of
both levels by a digest of their shapes, one for each layer and one for the
hierarchy, against digests recorded from the same builds (for release 2.1
``eco/cr1/gds_2_1.digest``). The three targets passed from an empty build
folder in 1 min 56 s, 4 min 17 s and 5 min 33 s, after the core period had
moved into the variants, as the run record "Rebuilds of releases 1.0, 2.0 and
2.1" describes. ``make bin91-rebuild`` compares ``bin91`` in the same way
with the record of release 3.0 that ``make bin91-record`` wrote once from
run B9's clean-checkout build (``variants/bin91/layout_b9.sha256`` and
``variants/bin91/gds_b9.digest``).

Every variant's sign-off configurations include the same locked limits. The
compact ones add the goals ``die_area_um2`` at most 3,677,782.36 um2,
``power_mw`` at most 77.2 and ``clock_power_mw`` at most 5.711 (release 1.0's
figures), the bin's add those of section 14.8, and ``lp91``'s those of
section 15.7. ``base`` was the default
until release 2.0 was made, and the commit that made it made ``compact`` the
default. The commit that made release 3.0 made ``bin91`` the default, and
the commit that made release 3.1 made ``lp91`` the default. ``make
VARIANT=bin91 signoff`` still signs off release 3.0, and ``make
VARIANT=compact signoff`` release 2.0 and change request 1.

12.8 Release 2.0 targets
------------------------

Release 2.0 must meet every limit of this specification, with SIGNOFF PASS at
both levels and every own check passing in one ``make signoff`` from a clean
checkout, and with margins no smaller than release 1.0's. The targets are
listed below, each compared with release 1.0's figure at the precision that
run RS4 recorded.

==========================================  ==========================  ================
Figure                                      Release 1.0 (RS4)           Release 2.0
==========================================  ==========================  ================
``clk`` setup at ss, flat                   +0.256 ns                   at least that
``clk`` hold at ff, flat                    +0.076 ns                   at least that
``hclk`` port hold at ff, flat              +0.067 ns                   at least that
Hold at ff in sign-off, top                 +0.058504 ns                at least that
Hold at ff in sign-off, lane                +0.081346 ns                at least that
Core clock insertion at ss                  5.161 ns                    at most that
Core clock skew at ss                       0.625 ns                    at most that
Core clock skew at ff                       0.214 ns                    at most that
Power at tt in the workload                 77.1847 mW                  at most that
Clock power                                 5.71119 mW                  at most that
Die area                                    4,860,000 um2               at most 3,700,000
==========================================  ==========================  ================

``make release-2-targets`` compares a build with this table, prints each
figure beside its target, and fails on a miss or on a figure that it cannot
read. It is kept apart from ``make signoff``, whose bars stay this
specification's. On layout R9 it fails on the die area alone.

13 Change request 1
===================

13.1 Rule
---------

Change request 1 makes the AHB-Lite slave refuse every write made in user
mode, because the instrument cluster's safety concept lets only privileged
software change the shader program, the constants and the control registers.
A write that the slave takes with ``ahb_hprot[1]`` at 0 ends with the
two-cycle ERROR response and has no effect, whatever its address and size.
Reads are served as before, and ``ahb_hprot[0]``, ``[2]`` and ``[3]`` stay
unread. The refusal is decided in the address phase with the slave's other
refusals, so a refused write keeps their response timing and no register is
added. The interface specification gives the rule for release 2.1 (sections
4.1 and 4.3).

The change is made after release 2.0 by the rules of section 11.2. The RTL
patch changes the slave alone. The testbench patch makes the existing traffic
privileged (``ahb_hprot[1]`` at 1, the other bits still random), changes no
existing check or case, and adds the run ``user_mode``. The released tree is
not edited, so ``make compact-rebuild`` and ``make base-rebuild`` still
rebuild releases 2.0 and 1.0, and ``make cr1-rebuild`` rebuilds release 2.1
on release 2.0 (section 12.7).

13.2 Netlist change
-------------------

Release 2.0's slave decides the word check in one gate. The buffered
``ahb_haddr[0]`` (net ``net4966``, from ``input4965``) feeds only the B input
of ``_13681_`` (``nor4_1``, with ``ahb_hsize[0]``, ``ahb_hsize[2]`` and
``ahb_haddr[1]``), whose output leads only to the refusal. A user write is
made to look misaligned at that pin, which changes the refusal and nothing
else. ``ahb_hwrite`` is only tapped, after its input buffer, because a gate
ahead of it would change ``pending_write``, which captures it. The change
uses three cells and the tie cell of spare group 24, the lower group of the
southwest column, about 70 um from the ``ahb_hprot[1]`` pin and 50 um from
``_13681_``. The connections are listed below.

==================  ===========  ==========================================  =============================
Cell                Master       Inputs                                      Output
==================  ===========  ==========================================  =============================
``spare_24_1``      ``inv_2``    ``ahb_hprot[1]``                            ``cr1_hprot_n``
``spare_24_3``      ``nand2_2``  ``net5020`` (buffered ``ahb_hwrite``),      ``cr1_write_allowed``
                                 ``cr1_hprot_n``
``spare_24_5``      ``mux2_2``   A0 ``spare_24_high``, A1 ``net4966``,       ``cr1_haddr0``, to
                                 S ``cr1_write_allowed``                     ``_13681_`` B
``spare_24_tie``    ``conb_1``   none                                        HI to ``spare_24_high``
==================  ===========  ==========================================  =============================

``cr1_write_allowed`` is 0 only for a write with ``ahb_hprot[1]`` at 0, and
the mux then gives the word check a 1 in place of address bit 0. The port
enters through the spare inverter, as every switching port has a driver. No
spare flip-flop is used, so the clock tree is untouched. Group 24 keeps one
``inv_2``, the ``nor2_2``, the ``buf_4`` and both flip-flops, group 25 is
untouched, and the top keeps 231 of its 234 spare cells. The proof is
sign-off's equivalence of the changed netlist with the synthesis of the
patched RTL, and its RTL check against the patched Verilog.

13.3 Hold
---------

The AHB input delays are set against the mean ``hclk`` register arrival, so
the insertion cancels out of a port path's hold, and the need is read at the
cut pin of the released database with that reference. The worst hold path
through ``_13681_`` B has +1.167 ns at ss and +0.301 ns at ff, of which the
path from ``ahb_haddr[0]`` to the pin takes 0.131 and 0.046 ns. The new path
from ``ahb_hprot[1]`` therefore needs more than -1.036 ns at ss and -0.255 ns
at ff from the port to the pin, so it needs no delay. No route is lengthened
as delay. In run E3 the flat hold of the ``ahb_hprot[1]`` paths was +1.727
ns at ss and +0.481 ns at ff, at ``u_ahb_slave.state[1]``, so the inverter,
the nand, the mux's select and their wires take about 0.23 ns at ff from the
port to the pin.

13.4 Routing and masks
----------------------

The change's stage reads the released routed database, joins the cells and
removes the wiring of the eight nets whose pins changed: the three new nets,
``ahb_hprot[1]``, ``net4966``, ``net5020`` and the group's two tie nets
(``spare_24_low``, which loses the six used inputs, and ``spare_24_high``).
The router also moves neighbouring nets and clock trunks on a routed
database, so the eight nets are routed in a scratch session read from the
changed DEF, in which every other routed net is held as special wiring, on
met1 to met3 only. Their wiring is then spliced into the changed DEF, the
database is read back from it, and the released finish stage and extraction
from the DEF make the final database, netlist and parasitics. The stage
fails on an antenna violation of the changed nets, which is then to be
mended by moving the wire up a layer next to its gate, never by a diode,
which is a base-layer cell. The scratch session found none.

A sky130 cell's pins are on li1, so every new connection adds an mcon and a
li1 landing. The masks that differ are li1, mcon, met1, via, met2, via2 and
met3. met4, via3, via4, met5 and every base layer stay as released, and the
mask list of the hand-off report fails if a base layer differs.

13.5 Sign-off and targets
-------------------------

The change has its own sign-off configuration of the top (name ``vsu-cr1``)
with the same locked limits and compact's goals, a design file that names
the patched copy, the patched synthesis as the netlist for equivalence, the
unread-input list narrowed to ``ahb_hprot[0]``, ``[2]`` and ``[3]``, and a
``[frozen]`` table (section 11.2) whose start is the released routed DEF. The
lane keeps release 2.0's layout, views and configuration. ``make signoff``
builds and signs off the change after the released levels, and runs the
project's own checks on the changed layout: flat timing at every corner and
mode with the ``ahb_hprot[1]`` paths listed, the clock tree, scan shift, the
reset simulation, the run ``user_mode`` on the changed routed netlist in
gate-level simulation, the mutants of the changed logic and the mask list.
The targets of release 2.1 are listed below.

==========================  =================================================================
Figure                      Release 2.1
==========================  =================================================================
Sign-off                    SIGNOFF PASS for the lane and the changed top, ``[frozen]`` and
                            equivalence included
Cells                       ``cells_added``, ``cells_removed``, ``cells_resized`` and
                            ``cells_moved`` all 0
Nets                        only the changed nets and the used group's tie nets routed
                            again, no clock net
Masks                       metal and via layers only, each listed
Release 2.0 targets         ``make release-2-targets`` met on the changed build
``hclk`` paths              setup and hold met at every corner, flat, with the
                            ``ahb_hprot[1]`` paths listed, port hold at least +0.067 ns
Function                    the new tests pass on the patched RTL and on the changed routed
                            netlist, and no mutant of the changed logic survives
==========================  =================================================================

A target that three different, well-founded attempts miss stays in the
pending list with its best figure and cause, and release 2.1 then goes on
from the best routed database with the README saying that it is not signed
off.

14 Speed bin of 90.9 MHz
========================

The speed bin ``bin91`` is release 2.1 at a core clock of 11.0 ns (90.9 MHz),
made as release 3.0. Both levels are synthesized, placed and
routed again at that period in release 2.0's outline, with every top pin where
release 2.0 has it, so that the bin can take the place of release 2.1 in the
SoC with no change to the SoC's floorplan or routing. Its function and cycle
counts are release 2.1's. A transform still takes 10 cycles, which at 11.0 ns
gives 9% more vertices per second. The bin is the layout variant ``bin91``
(section 12.7), and its trial layouts are named B1 to B7. Run B9 signed off
release 3.0, commit 493f160, from a clean checkout with B7's layout.

14.1 Scope
----------

What the bin keeps from release 2.1 and what it changes are listed below.

============================  =======================================  =======================================
Item                          Release 2.1                              Release 3.0
============================  =======================================  =======================================
Function                      RTL and testbench with change request    the same, and one testbench patch of
                              1's patches                              the bin's own
Cycle counts                  MAD 8, DP4 8 (of 10), ``slot_cycles``    unchanged
                              2.0, ``vertex_cycles`` 10
``clk``                       12.0 ns (``func``), 50 ns (``shift``)    11.0 ns (``func``), 50 ns (``shift``)
``hclk``                      20 ns (``func``), 50 ns (``shift``)      unchanged
Uncertainty and derates       ``clk`` 0.36 / 0.05 ns, 5% OCV           unchanged
Top port budgets              ``in_*`` 4.8 ns, ``out_*`` 6.0 ns,       unchanged in ns
                              ``ahb_*`` 11 ns
Lane ``prod`` budget          9.5 ns                                   9.2 ns (section 14.5)
Other lane budgets            section 12.4                             unchanged in ns
Outline and top pins          2,348.76 x 1,565.84 um, release 2.0's    release 2.0's, every pin shape held
                              pins                                     (section 14.3)
Lane                          514.28 x 220.32 um, 1,118 sites,         512.44 x 223.04 um, 1,114 sites,
                              79 rows                                  80 rows (section 14.6)
Spine                         360.46 um                                357.74 um
Channels between lanes        30.4 um                                  32.7 um
Half-cycle register read      6.0 ns, 3.86 ns for the route            5.5 ns, 3.36 ns for the route
Synthesis                     default mapping                          for delay at high effort
Clock tree limits             insertion 6.0 ns, skew 0.7 ns,           unchanged
                              clock-pin slew 150 ps at tt
Static drop                   2.0% top, 1.0% lane                      unchanged
Memories, spares and ECO      six macros, 1.5% spares at both          unchanged
                              levels, ECO stage, sections 11.1 and
                              11.2
Power goals                   77.2 mW, clock 5.711 mW                  83.3 mW, clock 5.711 mW (section 14.7)
============================  =======================================  =======================================

The bin builds release 2.1's patched copy of the RTL and testbench. Its own
testbench patch lets the reset testbench take the period as ``+period_ns`` and
print it, as the top's testbench already does. The bin makes no RTL change of
its own (section 14.5).

At 11.0 ns the half-cycle register read of section 7.3 starts 5.50 ns before
the capturing edge. With the other items of that budget unchanged, 3.36 ns are
left for the route and the source select.

14.2 Period
-----------

The core period is a value of the layout variant. Each variant's
``clock_period.sdc`` sets ``core_period``, 12.0 ns for ``base`` and
``compact`` and 11.0 ns for ``bin91``. The shared constraints read it through
one file, which takes the variant that ``VSU_VARIANT`` names and stops with an
error if the variable is unset or the variant gives no period, so no
constraint can fall back to a default. The build sets ``VSU_VARIANT``, and so
does every sign-off mode of both levels. The top's modes now name the variant
in the variant's own files, as the lane's did. The constraints that read the
period are listed below.

========================================  ==============  =============  =======
Constraint                                Modes           base, compact  bin91
========================================  ==============  =============  =======
``clk`` period at both levels             ``func``, flow  12.0 ns        11.0 ns
maximum delay ``hclk`` to ``clk``         all             12.0 ns        11.0 ns
maximum delay ``clk`` to ``hclk``         all             12.0 ns        11.0 ns
maximum delay from ``rst_n``              ``func``, flow  12.0 ns        11.0 ns
maximum delay ``hresetn`` to ``clk``      ``func``, flow  23.0 ns        22.0 ns
maximum delay ``hresetn`` to ``clk``      ``shift``       22.0 ns        21.0 ns
maximum delay ``rst_n`` to ``hclk``       ``shift``       22.0 ns        21.0 ns
========================================  ==============  =============  =======

The crossing bounds and the ``rst_n`` bound are one core period. The
``hresetn`` bound in ``func`` adds one core period to the fabric's 11.0 ns,
and the bounds in ``shift`` add one to the tester's 10.0 ns. ``hclk`` and both
clocks in ``shift`` keep their periods.

At 11.0 ns against the 20 ns of ``hclk``, a ratio of 20:11, the crossing of
section 7.5 stays safe. The core copies the address, direction and write data
no earlier than two ``clk`` edges after the request reaches its first stage,
22 ns at least, and the read data stands for two ``hclk`` edges, 40 ns, before
the fabric copies it. A bound of one core period still keeps both stable for a
full period before the copy.

The project's own checks (flat timing, clock tree, reset, scan, six threads,
utilization and floorplan) take the variant's constraints and period, and in
the bin its patched copy of the RTL and testbench. The flat timing prints the
periods that it timed at. In the bin the reset and six-thread checks fail on a
run that does not print the bin's period.

14.3 Pins
---------

Release 2.0's top has 418 pins, the 416 signal pins and the two supply nets,
drawn as 571 shapes. ``make bin91-pins`` records every shape with its layer
and box, and the outline, into ``variants/bin91/top_pins.txt``. The record is
written once from release 2.0's routed DEF, after a check that the DEF has run
RS6's checksum. The bin's floorplan places every signal pin from the record
at its layer and box. The supply pins are the ends of the met5 straps, whose
pitch and offset are unchanged, on the west and east edges.

Two checks hold the pins to the record. ``make check-pins``, one of the
variant's own checks, compares the placed or routed top with the record in
both directions and fails on any difference in a shape or in the outline. It
was seen to fail on a pin moved by 0.28 um, a pin on another layer, a changed
outline and a truncated DEF. The ``[frozen]`` table of the bin's top sign-off
configuration also holds the ports, pins, pin order and outline against
release 2.0's routed DEF. In trial B1, where the pins were still placed by
region, 230 of the 418 pins moved. From trial B2 on, all 571 shapes match.

14.4 Chain budgets
------------------

A period 1.0 ns shorter takes 1.0 ns from every pipeline stage. Slack can move
between the stages of one chain only by skew or by moving logic across a
register, so the loss adds up along a chain. The chain report (``make
chain-slack``) gives the worst setup slack of each stage, flat across the top
and the lanes at ss in ``func``, and the sum along the two chains that pass the
lanes: the operand chain (broadcast, lane operand registers, lane product) and
the product chain (DP tree stage A, stage B, write-back). A chain whose sum is
positive can be met in the layout. A negative sum calls for an RTL change.

The plan predicted chain sums of -0.86 and -0.60 ns at 11.0 ns. Those were
the slacks of release 2.1's netlist, synthesized at 12.0 ns, timed at 11.0 ns.
Synthesized at 11.0 ns (trial B1), the operand and product chains summed
+4.602 and +4.423 ns at placement with ideal clocks, and +1.109 and +2.956 ns
once routed. Resynthesis at the new period, not the old netlist, therefore
decides whether the RTL must change.

The stage slacks of trials B1 and B4 are listed below in ns. B1 was taken
through routing on release 2.0's floorplan, with release 2.0's lane budgets
and the pins placed by region. B4 has every change of section 14.5 but the
lane width.

=====================  ======  =======  =======  =======
Stage                  Edges   Chain    B1       B4
=====================  ======  =======  =======  =======
operand broadcast      2 to 3  operand  +0.530   +0.501
lane operands          3 to 4  operand  +0.260   +0.209
lane product           4 to 5  operand  +0.319   +0.570
operand chain sum                       +1.109   +1.280
DP tree stage A        5 to 6  product  +0.895   +0.602
DP tree stage B        6 to 7  product  +0.778   +0.364
write-back             7 to 8  product  +1.283   +1.371
product chain sum                       +2.956   +2.336
lane addend            5 to 6           +0.027   +0.596
lane result            6 to 7                    +1.010
scalar table                            +0.920   +0.604
input gate                              +0.274   +0.942
=====================  ======  =======  =======  =======

B1's worst flat path, +0.027 ns at ``u_lane3/sum6[17]``, is the lane's own
addend stage. Its lane result stage was not kept. B4's worst flat path is
+0.209 ns at ``u_lane2/sum4[27]``, in the lane's operand stage.

14.5 Changes
------------

Six changes were made to reach 11.0 ns, each on the report of a trial. They
are listed below, and the paragraphs that follow give the reports.

==================================  ============================================  ==================================
Change                              Report                                        Result
==================================  ============================================  ==================================
top pins from release 2.0's record  B1: 230 of 418 pins moved by region           from B2 on, all 571 shapes as
                                                                                  recorded
lane ``prod`` budget 9.2 ns         B1: lane output path +0.068 ns at 9.5 ns,     B4: stage A +0.602 ns, flat setup
                                    DP tree stage A +0.895 ns                     +0.209 ns
synthesis for delay at high effort  B2: flat setup -0.439 ns after the skew       B3: +0.309 ns, 9 leaf nets
                                    step delayed 232 leaf nets                    delayed
lane width of 1,114 sites           B4: lane at 47.69%, 0.01 point below the      B7: 47.97%
                                    band; B5 at 1,111 sites: top route 615 s,
                                    tree 0.5 ns later, setup -0.456 ns
lane met1 kept a quarter in hand    B6: one horizontal edge 15 of 14 tracks       B7: no overflow
lane pins' gate area on their own   B4 sign-off: 3 top nets into lane pins over   B7: none in sign-off's check
layer                               the met2 side-area ratio (up to 624 of 400)
==================================  ============================================  ==================================

**Pins.** Section 14.3 describes the record and its checks.

**Lane budgets.** At B1's placement, with ideal clocks and release 2.0's lane
budgets, the lane's worst path was +0.16 ns, at the product ports, and the
top's +1.04 ns. Once routed, the lane's own output path read +0.068 ns at
9.5 ns, while DP tree stage A kept +0.895 ns flat. The products budget
therefore gives the lane 0.3 ns of stage A and is 9.2 ns. The other budgets
keep their values in ns. Each is counted, as before, from the mean clock
arrival at the lane's registers. The budgets are listed below with the lane's
share at 11.0 ns, which is the period less the budget and the setup
uncertainty.

==================================  ===========  ===========  ==========
Lane port                           Release 2.1  Release 3.0  Lane share
==================================  ===========  ===========  ==========
``op_*`` (input)                    5.5 ns       5.5 ns       5.14 ns
``prod`` (output)                   9.5 ns       9.2 ns       1.44 ns
``res``, ``res_wmask`` (output)     9.0 ns       9.0 ns       1.64 ns
``rst_n`` (input)                   6.0 ns       6.0 ns       4.64 ns
``scan_in`` (input)                 5.5 ns       5.5 ns       5.14 ns
``scan_out`` (output)               9.0 ns       9.0 ns       1.64 ns
``scan_en``, ``test_mode`` (flow)   6.0 ns       6.0 ns       4.64 ns
==================================  ===========  ===========  ==========

In ``shift`` every lane port keeps 20 ns. The budgets stand in the bin's own
budget file, which the lane's constraints read, and the lane's sign-off holds
the same values.

**Synthesis.** In trial B2 (pins from the record, products at 9.2 ns) the
top's routed tree reached its sinks in 4.33 to 5.24 ns before the ECO stage.
The stage's skew step then delayed 232 leaf nets and added 2,291 cells, and
the flat setup came to -0.439 ns at ``u_dptree.result_b[0]``, in DP tree stage
B. The launching stage A registers were clocked 0.47 ns after the capturing
ones, and stage A read -0.179 ns, although the product chain still summed
+1.354 ns. Trial B3 is B2 with both levels synthesized for delay at high
effort. Before the ECO stage the tree's arrivals spanned 4.21 to 4.84 ns, the
skew step found 9 early leaf nets, and the flat setup came to +0.309 ns, in
the scalar table stage. B3 also gave a flat hold at ff of +0.139 ns on ``clk``
and +0.104 ns at the ``hclk`` ports, 4.839 ns of insertion at ss, and skew of
0.565 ns at ss and 0.185 ns at ff. The bin is synthesized this way at both
levels, by a setting of the synthesis step for ``bin91`` alone. ``base`` and
``compact`` keep the default mapping and their checksums.

**Lane width.** Section 14.6 derives the lane's size.

**Antennas.** The top's sign-off on trial B4 failed its antenna check on three
nets into lane input pins (``u_lane2/op_c[66]`` at 461, ``u_lane3/op_b[120]``
at 624 of the 400 side-area ratio on met2), which the layout session's own
check had passed. The lane abstract gives the gate area of those pins on met3,
where the lane reaches its gates, and sign-off's check counts it against the
top's met2 wire into the pin. The bin's clock tree stage therefore gives each
such lane pin the same gate area on its own layer as well, so that the
layout's antenna repair sees these wires as sign-off does. The same layout
then read 4 violations in the layout session, and B7's routed top has none in
sign-off's check.

**RTL.** No RTL change was made. Every path of every operation class met
11.0 ns flat at ss in trials B3 and B4, with worst slacks of +0.309 and
+0.209 ns, and both chains kept more than 1.2 ns in B4. A stage cut would buy
nothing that the layout did not already give, and the cycle counts stay
release 2.1's.

14.6 Lane size
--------------

The lane keeps its ports, pin order and stage settings, and is sized again by
the rule of section 5.4 from its routed cell area at 11.0 ns. Its utilization
must lie within half a row of 48%.

In trial B1 the routed lane held 53,660 um2 of cells, 49.08% of release 2.0's
core of 79 rows, outside the band. Sized from that area, the lane of B3, the
first synthesized for delay at high effort, held 53,091 um2, 47.36%. Sized
from B3's area, the lane of B4 had 80 rows at release 2.0's width of 514.28 um
(1,118 sites) and held 52,801 um2, 47.69%, 0.01 point below the band of 47.70
to 48.30%. At that width 79 rows would have put the same area at 48.30%, on
the band's upper edge.

The lane is therefore made 1,114 sites wide, 512.44 um with its two 2.76 um
margins. Over a core of 506.92 x 217.60 um (80 rows) the 52,801 um2 of B4 lie
at 47.9%, and half a row is 48% x 1.36 / 217.60 = 0.30 point. The lane is
512.44 x 223.04 um. The four lanes and the 180 um southwest column leave three
channels of 32.7 um, 2.3 um wider than release 2.0's and within the 40 um
limit. The lane row is one row taller than release 2.0's, which leaves the
spine 357.74 um, still above the 330 um that section 12.2 derives for the
long routes. B4 had the same spine.

A width of 1,111 sites was tried first (trial B5). Its lane met 48.14%, but
the top's first detailed route took 615 s instead of about 30 s, its routed
tree reached the sinks in 4.64 to 5.74 ns before the ECO stage, and the flat
setup failed by 0.456 ns at ``u_lane3/c3[13]``. The cause was not traced. At
1,114 sites one horizontal edge of the lane stayed one track over after
repair (trial B6, 15 of 14), so the lane's met1 keeps a quarter of its tracks
in hand, as met2 already did. Trial B7 routed both levels with no overflow,
its lane holds 52,909 um2 of cells at 47.97%, and its top's detailed route
took 31 s.

14.7 Power
----------

The caps are derived from release 2.1's figures in run E3. Frequency alone
raises the power that switches with the clock by 12 / 11. Release 2.1 drew
76.37 mW on the workload at tt, of which the stated memory power of 30 mW is
a fixed addition that does not scale. The other 46.37 mW become 50.59 mW, and
the total about 80.6 mW. The clock network's 4.465 mW become 4.871 mW. The
caps add an allowance to each, as listed below.

=====================  ============  =========  ================================================
Goal of the top        At 11.0 ns    Cap        Allowance
=====================  ============  =========  ================================================
``power_mw``           80.6 mW       83.3 mW    about 2.7 mW for faster cells
``clock_power_mw``     4.871 mW      5.711 mW   about 0.84 mW for clock gates and buffers that
                                                the tree may add
=====================  ============  =========  ================================================

The clock cap is release 1.0's figure, the bar of every release since. A cap
of release 2.1's 4.465 mW, the figure of the unchanged tree at 12.0 ns, would
fail the bin with that same tree.

Sign-off's ``power_mw`` of the top holds the parts listed below for the
memories and the lanes, with their figures in run E3.

===============================  =============  ====================================================
Part                             Power          Basis
===============================  =============  ====================================================
memories' Liberty power          about 24.9 mW  typical view, drawn at every clock edge whatever
                                                the select
stated memory power              30 mW          locked limits, 6.0 mW for each 2 kbyte and 3.0 mW
                                                for each 1 kbyte memory, added on top of the view
lanes                            7.4 mW         the lanes' own runs
``macro_power_mw``               62.29 mW       of the top's 76.37 mW
===============================  =============  ====================================================

The memories therefore count twice, once by their view and once by the stated
figure, and releases must be compared in the same accounting.

14.8 Sign-off and targets
-------------------------

Each level has a sign-off configuration of its own, ``vsu_lane-bin91`` and
``vsu-bin91``, with the same locked limits and a design file that names the
patched copy at 11.0 ns. Both add the goal ``period_ns`` at most 11.0, under
the locked 12.0 ns. The top's adds ``die_area_um2`` at most 3,677,782.36 um2,
``power_mw`` at most 83.3 and ``clock_power_mw`` at most 5.711, and a
``[frozen]`` table whose start is release 2.0's routed DEF and which keeps the
ports, pins, pin order and outline. Besides the shared checks, the bin runs
the pin check and change request 1's run ``user_mode`` on its netlists in
gate-level simulation at its period.

The targets of release 3.0 are listed below with release 2.1's figures from
run E3. The drop figures are those of the strap-end reports.

================================================  ===========================================  ============================
Figure                                            Release 3.0 target                           Release 2.1 (E3)
================================================  ===========================================  ============================
Sign-off of ``vsu_lane-bin91`` and ``vsu-bin91``  SIGNOFF PASS with ``period_ns`` 11.0         PASS at 12.0 ns
``clk`` setup at ss with OCV, flat, both modes    at least 0 ns                                +0.406 ns
Hold at ff, flat, each clock                      at least 0 ns                                +0.082 ns ``clk``, +0.144 ns
                                                                                               ``hclk`` port
Core clock insertion at ss                        at most 6.0 ns                               4.961 ns
Core clock skew at ss and ff                      at most 0.7 ns                               0.593 ns, 0.192 ns
Register clock-pin slew at tt                     at most 150 ps                               146 ps
Static drop of the top and the lane               at most 2.0% and 1.0%                        1.16%, 0.02%
Lane utilization                                  48% within half a row                        47.85%
Channels between lanes                            at most 40 um                                30.4 um
Power at tt in the workload                       at most 83.3 mW                              76.37 mW
Clock power                                       at most 5.711 mW                             4.465 mW
Die area                                          release 2.0's outline                        3,677,782 um2
Top pins                                          layer and box of every pin as release 2.0's  release 2.0's
Throughput                                        ``slot_cycles`` 2.0, ``vertex_cycles`` 10    2.0, 10
================================================  ===========================================  ============================

``make release-3-targets`` compares a build with this table, prints each
figure beside its target, and fails on a miss or on a figure that it cannot
read. Its period rows require ``period_ns`` 11.0 in both sign-off reports and
a ``clk`` period of 11.0 ns in every flat timing report, so a build timed at
another period fails. It is kept apart from ``make signoff``, whose bars stay
this specification's.

Releases 1.0, 2.0 and 2.1 each have a rebuild target that compares the
netlists, the routed DEFs and the GDS of both levels with their records
(section 12.7).

15 Power recovery of the speed bin
==================================

Release 3.1 is the speed bin of release 3.0 with the clocks of its memory
ports gated. Its function at every port and in every cycle, the 11.0 ns
clock, release 2.0's outline and top pins and every target of release 3.0 are
kept. Both levels are built again from a patched copy of the RTL, the layout
variant ``lp91``, whose trials are named P1 to P9. The record "Power recovery
of the speed bin" gives the trials.

15.1 Scope
----------

What release 3.1 keeps from release 3.0 and what it changes are listed below.

============================  =======================================  =======================================
Item                          Release 3.0                              Release 3.1
============================  =======================================  =======================================
Function and cycle counts     release 2.1's                            unchanged at every port and in every
                                                                       cycle
RTL                           change request 1's patch                 the same, and the patch of section 15.3
Testbench                     change request 1's and the bin's         the same, and memory models that check
                              patches                                  their clock pins (section 15.6)
Memory port clocks            ``clk`` at every pin, every cycle        one gate for each of the 12 ports
Operand registers of src c    one clock gate                           one gate for each word (section 15.4)
Clock tree                    skew limit 0.25 ns in the tree builder   no skew on purpose (section 15.5)
Outline, pins, lane, period   section 14                               unchanged
Power goals                   83.3 mW, clock 5.711 mW                  66.0 mW, clock 4.70 mW (section 15.2)
============================  =======================================  =======================================

15.2 Where the power goes
-------------------------

The memories' Liberty charges a fixed energy on each edge of each port's
clock pin, whatever ``csb`` and ``web`` are: 13.808 pJ for the 2 kbyte macro
and 9.589 pJ for the 1 kbyte macro at tt, 2.511 mW and 1.744 mW for a port
clocked in every 11.0 ns cycle. Release 3.0 clocked all 12 ports in every
cycle. The testbench counts the cycles in which each port is selected in the
workload (trial P1), over sign-off's whole run of 12,774 cycles and over the
steady window of 208 vertices, as listed below.

===================================  =============  =============  ==========
Port                                 Whole run      Steady window  Per vertex
===================================  =============  =============  ==========
register memories, port 1 (each)     63.9%          77.3%          34 of 44
register memory 0 (x), port 0        26.4%          31.8%          14 of 44
register memory 1 (y), port 0        24.5%          29.5%          13 of 44
register memory 2 (z), port 0        20.8%          25.0%          11 of 44
register memory 3 (w), port 0        15.1%          18.2%          8 of 44
instruction store, port 1 (each)     35.7%          43.2%          19 of 44
instruction store, port 0 (each)     0.1%           0.0%           0 of 44
===================================  =============  =============  ==========

AHB accesses to the instruction store use its port 0. AHB accesses to the
constants take an issue slot, as any instruction does, and read on register
port 1 at edge 0 and write on port 0 at edge 8. Gating each port by its own
select saves 15.2 mW in the steady window and 17.2 mW over the whole run,
in which 32 vertices are loaded and drained at lower use. The caps are
derived from the steady window. Release 3.0's 80.39 mW less 15.2 mW gives
65.2 mW, and 0.8 mW for the estimate and the gates' own logic gives the cap
of 66.0 mW. A gate left open on a register port 0 or on either instruction
store port costs 1.0 to 2.1 mW and fails it. The clock network cap is release
3.0's 4.574 mW with about 0.06 mW for the 12 gates' clock pins and gated nets
and 0.06 mW for further gates, 4.70 mW.

Sign-off's power of the top by part, from ``scripts/power_parts.py`` on both
releases' sign-off runs, is listed below.

==============================  ============  ============  ================================================
Part                            Release 3.0   Release 3.1   Change
                                (B9), mW      (P7), mW
==============================  ============  ============  ================================================
memories, Liberty               27.16         9.95          each port clocked only when selected
memories, stated                30.00         30.00         fixed by the locked limits
lanes                           8.40          8.40          four times the lane's own run, unchanged
top: clock network              4.574         4.511         12 port gates, four gates of src c, new tree
top: registers                  2.910         2.896
top: other cells                7.342         7.228
``power_mw``                    80.39         62.98         cap 66.0
==============================  ============  ============  ================================================

The memories' Liberty power by port in release 3.1 is 0.66, 0.62, 0.52 and
0.38 mW at port 0 of register memories 0 to 3, 1.60 mW at port 1 of each, and
0.003 and 0.62 mW at ports 0 and 1 of each instruction store half, against
2.51 and 1.74 mW at every port in release 3.0.

15.3 Memory port clock gates
----------------------------

Each memory wrapper holds two clock gates, one for each port, and the memory's
``clk0`` and ``clk1`` pins take their gated clocks. A gate's enable is the
port's select, the same signal whose inverse drives ``csb``, so a port's clock
rises in exactly the cycles that select it. Its scan enable is ``scan_en``, so
in ``shift`` every gate is open and the memories are clocked in every cycle as
in release 3.0. The gate is the kit's latch-based gate with scan enable
(``sdlclkp_4``), which samples its enable while ``clk`` is low.

With its clock stopped a memory keeps its last read word on ``dout``, exactly
as after a cycle with ``csb`` high in release 3.0, and no write takes place.
The read data is only taken in the cycle after a read, so no read path relies
on a clocked idle cycle. Reset and the first cycle after it, collisions,
back-to-back accesses and scan shift behave as in release 3.0.

The gate stands beside its memory's clock pin at its drive from the RTL, and
the flow keeps it there and at that size through the clock tree stage, so the
gated net is a few microns long and the gate's own clock pin comes only a gate
delay ahead of the memory's. Without that (trial P2), repair sized most gates
down to ``sdlclkp_1`` and one drove 0.42 ns of wire to its pin.

15.4 Operand registers of src c
-------------------------------

The 128 registers of ``op_c`` take the port 0 read data of all four register
memories on the half-cycle path of section 7.3, so they stand beside four
memories about 1 mm apart. Under one clock gate their subtree spanned them
all, and after routing it came last in the tree of trials P2 to P5, as in
trial B5 of release 3.0, up to 0.45 ns after the other registers. The ECO
stage's skew step then delayed 150 to 270 leaf nets to within 0.60 ns of it,
which took the clock network to 5.5 mW in P2. Each 32-bit word of ``op_c`` now
has its own gate with the same enable, placed among its registers.

15.5 Clock tree
---------------

The tree builder keeps back part of its skew limit for what routing may add,
350 to 431 ps in every trial of both releases, which is more than the shared
limit of 0.25 ns. On trial P3's placement it then built a tree of 16 levels at
5.05 to 5.25 ns at the registers before routing. With no skew on purpose it
built 13 levels at 3.83 to 4.17 ns (P5), so ``lp91`` builds its tree with no
skew on purpose. The trees of release 3.0 and release 3.1 are listed below.

================================================  ==================  ==================
Figure                                            Release 3.0 (B9)    Release 3.1 (P7)
================================================  ==================  ==================
tree levels and buffers at the tree stage         12, 516             11, 400
insertion at the tree stage, ss (ns)              3.425 to 3.838      3.546 to 3.958
routed arrivals before the ECO stage, ss (ns)     3.940 to 4.655      3.863 to 4.772
leaf nets early, clock nets changed (skew step)   62, 93              183, 280
clock nets split by the ECO stage                 none                3
top's clock buffers, of them the skew step's      599, 59             624, 204
clock gates of the top                            31                  46
insertion at ss, flat (ns)                        4.656               4.774
skew at ss and ff, flat (ns)                      0.444, 0.189        0.502, 0.189
register clock-pin slew at tt (ps)                127                 130
clock network power (mW)                          4.574               4.511
================================================  ==================  ==================

The tree itself draws less than release 3.0's (3.22 mW against 3.87 mW for
the buffers of the tree stage), as its leaf nets no longer switch the
memories' clock pins in every cycle, and the skew step's 204 buffers draw
0.90 mW. In trial P6, 137 register clock pins saw up to 168 ps at tt, on one
subtree net of 55 pins and two skew buffers of 40 and 42 pins, each driven by
a ``clkbuf_16``. The ECO stage therefore gives a clock net whose pins see
more than 0.22 ns at ss (about 143 ps at tt) a copy of its driver for half its
pins, and each skew buffer at most 24 pins.

Release 3.0's flat tree held 888 buffers and 63 gates over both levels. The
top's 599 buffers came 540 from the tree stage and 59 from the skew step,
which found 62 early leaf nets and changed 93 clock nets.

Trial B5 of release 3.0 (the lane three sites narrower) was traced before the
tree was touched. Its top placement took another course and packed logic onto
lane 1's port edge, which made its detailed route slow and its setup fail.
Its tree was already 0.7 ns later at the clock tree stage, and neither its
placement nor its lane views alone made that tree. The tree builder follows
small changes of its inputs, and the gates move every memory's clock arrival,
so each hazard below was measured on the routed layout.

The hazards of the port gates are listed below at ss and ff, from ``make
gate-hazards`` on the flat design of trial P8, the layout of the release.

================================================  ==========  ==========  =============================
Hazard                                            ss (ns)     ff (ns)     Worst port at ss, ff
================================================  ==========  ==========  =============================
select setup at the gate's enable                 +2.343      +8.065      register memory 2, port 1
select setup at the memory's ``csb``              +2.708      +8.107      instruction store, port 1
half-cycle read from ``dout`` into a register     +1.309      +3.634      instruction store lo, port 0
hold at the gate's enable                         +2.662      +0.842      register memory 0, port 1;
                                                                          register memory 2, port 0
hold at the memory's inputs                       +1.541      +0.476      register memory 2, port 0
memory clock pins through their gates             4.301 to    1.549 to
                                                  4.705       1.675
================================================  ==========  ==========  =============================

The selects keep at least 2.3 ns of setup at the gates at ss, against about
0.7 ns that the gate's own delay and setup take from them, so no select had to
move to a register. Every memory clock pin lies within the tree's spread of
4.27 to 4.77 ns at ss, and the insertion limit of 6.0 ns holds at every pin.
The skew over every register and memory pin is 0.502 ns at ss and 0.189 ns at
ff, against 0.7 ns.

The spine of the bin is 357.74 um tall, one lane row less than release
2.0's 360.46 um. Its routed cuts were measured again on both releases' tops,
at every 100 um from 300 to 2,200 um (spine cut record of release 3.1). The
worst cut lies at x = 700 um in both, with 1,197 nets in release 3.0 and
1,159 in release 3.1, against 1,153 on the compact layout of release 2.0
(section 12.2). Both routed without overflow.

15.6 Verification
-----------------

The patches of section 15.3 and 15.4 are RTL changes after the freeze. They
live beside the tree as a patch applied after change request 1's, and are
shown as follows.

* The locked testbench runs on the patched RTL through its patched copy, whose
  memory models check that each clock pin rises in exactly the ``clk`` edges
  at which its ``csb`` is low. A model takes the period from ``+period_ns``
  and the phase from the first rise on either of its pins, and samples both
  selects 1 ps before every edge. An unknown select is never taken as one. A
  gate that stays open or shut fails the run, and the memory's function alone
  would not show an open gate. ``make lp91-pin-cases`` shows the check failing
  on release 3.0's ungated RTL and on a register port gate's enable tied to 1
  or to 0.
* The reference model and the throughput figures are release 3.0's, as no
  cycle count changes.
* Sign-off runs the testbench on the RTL and on the synthesized and routed
  netlists, with the checking models, and proves each netlist equal to the
  patched RTL.
* ``make lp91-mutants`` runs 38 mutants of the patched lines, among them each
  gate's enable stuck at 0 and 1, scan enable tied to 1, swapped and ungated
  clock pins and the words of src c, and every one must fail a short run.
  A gate of src c left open or opened without its full enable only adds loads
  of ``op_c`` that no lane result reads, so such mutants change no port and
  are not in the list.

15.7 Variant, sign-off and targets
----------------------------------

``lp91`` has its own design files for the top and the lane, which name the
patched copy in ``build/lp91/tree``, its own period and lane budget files with
the bin's values, and sign-off modes that set ``VSU_VARIANT=lp91``. Its
floorplan and stage settings are read from the bin's files, with the
settings of sections 15.3 and 15.5 on top. Its sign-off configurations
``vsu_lane-lp91`` and ``vsu-lp91`` include the locked limits, constraints at
11.0 ns and a ``[frozen]`` table against release 2.0's routed top, with the
goals ``period_ns`` at most 11.0, ``die_area_um2`` at most 3,677,782.36 um2,
``power_mw`` at most 66.0, ``clock_power_mw`` at most 4.70,
``bench_slot_cycles`` at most 2.0 and ``bench_vertex_cycles`` at most 10.

The targets of release 3.1 are release 3.0's (section 14.8) with the power
caps of section 15.2, and ``make release-31-targets`` compares a build with
them as ``make release-3-targets`` does. Release 3.0 is rebuilt by ``make
bin91-rebuild``, which compares both levels' netlists, routed DEFs and GDS
with the record written from run B9's clean-checkout build
(``variants/bin91/layout_b9.sha256``, ``variants/bin91/gds_b9.digest``).

16 Derivative with a 512-instruction store
==========================================

Release 4.0 is release 3.1 with an instruction store of 512 instructions, the
layout variant ``im512``. Both instruction macros become the register
memories' 2 kbyte part. The lane, the 11.0 ns clock, the port clock gates,
release 2.0's outline and top pins and every target of release 3.1 but the
power cap are kept. Release 3.1 stays the 90.9 MHz part of record. The trials
are named M2 to M6 (record "512-instruction derivative"), run M1 is the
clean-checkout build of release 3.1 from which its layout was recorded, and
run M7 recorded the release layout.

16.1 Scope
----------

What release 4.0 keeps from release 3.1 and what it changes are listed below.

============================  =======================================  =======================================
Item                          Release 3.1                              Release 4.0
============================  =======================================  =======================================
Instruction macros            ``sky130_sram_1kbyte_1rw1r_32x256_8``,   ``sky130_sram_2kbyte_1rw1r_32x512_8``,
                              479.78 x 397.5 um                        683.1 x 416.54 um
Instructions, program         256, 8 bits                              512, 9 bits
counter, fetch and AHB
port-0 address
Instruction store on AHB      0x0000 to 0x07FC, ERROR at 0x0800 to     0x0000 to 0x0FFC
                              0x0FFC
``PROG_START``, ``PROG_END``  bits 7:0, wrap from 255 to 0             bits 8:0, wrap from 511 to 0
Lane                          section 15                               release 3.1's layout, unchanged
Outline, pins, period, gates  section 15                               unchanged
Power goals                   66.0 mW, clock 4.70 mW                   70.4 mW, clock 4.70 mW (section 16.5)
============================  =======================================  =======================================

16.2 Memories and map
---------------------

Instruction n lies at word n of both macros, bits 31:0 in ``u_imem_lo`` at
0x8n and bits 63:32 in ``u_imem_hi`` at 0x8n + 4. The crossing's 10-bit word
address already spans 1,024 words, with bit 0 choosing the macro, so the map
grows to 0x0FFC and the constants stay at 0x1000. The RTL change is a patch
applied after change request 1's and the power recovery's. It widens the
program counters, the candidate and fetch address, the AHB port-0 address
and both program registers to 9 bits, and leaves the instruction word, the
issue rate, the latencies and each port's clock gate as they are. Synthesis of
the top gives 16,770 cells against 16,728 for release 3.1, 11 more registers.

A program that wraps from 255 to 0 on release 3.1 runs 256 instructions more
here (``PROG_START`` 248 and ``PROG_END`` 5 give 14 instructions on release
3.1 and 270 on release 4.0), so such a program must be moved. The interface
document (section 4.2) and the integration notes (section 15) say so.

16.3 Floorplan
--------------

The instruction column keeps its west edge at 1,528.32 um and takes the
register rows (591.66 to 1,008.2 um and 1,074.66 to 1,491.2 um), so the north
band holds three equal columns of 2 kbyte macros. The strip east of it
narrows to 127.22 um. The floorplan script found the register macros by their
master's name, which the instruction macros now share, so the variant names
each role's instances (``u_rf0.u_macro`` to ``u_rf3.u_macro`` and
``u_imem_hi.u_macro``, ``u_imem_lo.u_macro``, lower row first). Without such
names the script queries by master as before, and release 3.1 rebuilt to its
record with the changed scripts. The floorplan check counts four register
and two instruction memories, and fails with the names left out ("6 register
memories, wanted 4").

The output buffer (1,138 cells, about 40,000 um2 with its read multiplexer)
was placed three ways, as listed below. The ``out_*`` pins lie at 599.95 to
791.71 um on the east edge.

=============================  ==============  =============  ==========================================
Trial                          Placed WNS      HPWL (um)      Global and detailed route
=============================  ==============  =============  ==========================================
M2, placed freely              +0.946          2,973,868      no overflow, routed clean
M2a, region over the spine's   +1.030          2,748,660      not routed: the region kept every other
east end (1,540 to 2,330 um)                                  cell out, and 34 pins of ``u_imem_hi``
                                                              over slew or load after repair
M2b, region over its east end  +0.698          2,871,109      109 edges over after repair, demand
(2,000 to 2,330 um)                                           369% at (2,180, 593) under ``u_imem_hi``
M6, region low in its east     +0.921          2,947,999      no overflow, demand 165% at (1,228, 262);
end (240 to 480 um), on M4                                    shorts left by detailed routing, setup
                                                              -0.277 ns from ``u_lane3`` to the DP tree
=============================  ==============  =============  ==========================================

Placed freely, the output buffer fills the strip beside the ``out_*`` pins,
from about 500 to 1,050 um, and the spine's east end stays free for the
routes of the instruction macros' pins. Every held region crowded either the
pins of ``u_imem_hi`` or the spine's middle, so the release places the
output buffer freely. The sequencer stays beside the macros' fetch pins.

Release 2.0's top has two VDD pieces on met5 at 1,514.7 um, from 779.32 to
1,080.92 um and from 1,479.32 to 1,880.92 um, both part of the VDD pin. Over
the wider instruction column the grid draws the first alone, so one of the
571 recorded pin shapes went missing (run M5). The variant names release
2.0's pin record (``pdn(pin_record)``), and the power grid stage draws each
top-layer piece of it that the grid lacks, joined to each VDD strap that it
crosses by the grid's own via, as part of the pin.

16.4 Clock tree
---------------

Trial M2 kept release 3.1's settings. The instruction register's clock gate
stood in the register block's row channel, 450 um north of 58 of its 64
registers at the spine's top edge, and its subtree ran down and back up the
column channel (0.80 ns into a leaf at ss). Routed, the tree reached 4.288 to
5.481 ns at ss, and the ECO stage's skew step changed 446 clock nets for
release 2.0's skew bound of 0.17 ns at ff, which release 3.1's targets replace
by 0.7 ns. The gate now moves to the median of its registers after placement,
and the skew step judges ff skew against 0.40 ns (M3). Trial M4 also sizes
the leaf drivers for 0.20 ns at ss, as M3's register clock pins saw 128 ps at
tt against 150 ps. The release layout (M7) is M4's with the supply piece of
section 16.3, which changed the placement and the tree again. The trees are
listed below.

================================================  ================  ================  ================  ================
Figure                                            Release 3.1 (P7)  M2                M4                M7 (release)
================================================  ================  ================  ================  ================
buffers at the tree stage                         400               not kept          574               483
routed arrivals before the ECO stage, ss (ns)     3.863 to 4.772    4.288 to 5.481    4.135 to 4.943    3.904 to 4.997
leaf nets early, clock nets changed (skew step)   183, 280          276, 446          41, 58            225, 312
insertion at ss, flat (ns)                        4.774             5.486             4.936             4.994
skew at ss and ff, flat (ns)                      0.502, 0.189      0.610, 0.186      0.595, 0.213      0.604, 0.226
register clock-pin slew at tt (ps)                130               not kept          137               134
clock network power (mW)                          4.511             6.024             4.923             5.354
================================================  ================  ================  ================  ================

Larger leaf clusters (80 registers over 200 um, trial M4b) spread the routed
tree to 3.998 to 5.087 ns and made the skew step change 498 nets, so the
clusters stay release 3.1's. The tree of M4 is still 174 buffers larger than
release 3.1's, as the output buffer's registers spread over the strip's
550 um and the register block's row channels hold registers of the fetch and
AHB paths. M7's tree stage built fewer buffers, but its routed tree parted by
1.09 ns, and the skew step's 320 buffers draw 1.43 mW of its 5.354 mW.

16.5 Power
----------

The locked limits state the memories' power by part, so each instruction
macro counts 6.0 mW instead of 3.0 mW. The 2 kbyte macro charges 13.808 pJ
an edge against 9.589 pJ and leaks 0.0177 mW against 0.0095 mW, so with the
fetch port selected in 35.7% of the workload's cycles each instruction
macro's Liberty power rises by about 0.28 mW. The estimate is therefore
release 3.1's 62.98 mW with 6.0 mW stated and 0.57 mW Liberty power, 69.55 mW,
and the cap adds release 3.1's allowance of 0.8 mW, 70.4 mW. A port clocked in
every cycle draws 2.511 mW, so a gate left open costs 1.61 mW on a fetch port,
2.13 mW on ``u_rf3``'s port 0 and 2.51 mW on an instruction macro's port 0, and
each fails the cap. A register port 1 left open costs about 0.91 mW and is
left to the memory clock pin check. The clock pins' capacitance is the same on
both parts (0.00689 pF), so the clock network cap stays 4.70 mW.

Sign-off's power step stops on this layout, because the locked
``[power.macro_mw]`` names the 1 kbyte part, which the layout no longer holds,
and its drop step stops on the same entry. Section 17.2 gives release 4.0's
sign-off under the limits that the lock now holds, with which both steps run.
``make power-sum`` adds up the instance powers that the power step writes
before it stops, the stated power of the memories in the layout and each
lane's own run. On release 3.1 (run M1) it gives sign-off's own 62.9846 mW and
4.5114 mW. The power by part is listed below (runs M1, M5 and M7). The change
is M7's against release 3.1.

===============================  ===========  ===========  ============  ===========
Part (mW)                        Release 3.1  M4           M7 (release)  Change
===============================  ===========  ===========  ============  ===========
memories, Liberty                9.950        10.517       10.517        +0.567
memories, stated                 30.000       36.000       36.000        +6.000
lanes, 4 own runs                8.400        8.400        8.400         0
top: clock network               4.511        4.923        5.354         +0.843
top: registers                   2.896        2.954        2.930         +0.035
top: slew and load buffers       0.686        1.142        0.691         +0.005
top: repair buffers              4.113        4.430        4.671         +0.558
top: other cells                 2.428        2.399        2.469         +0.041
total                            62.985       70.763       71.032        +8.047
===============================  ===========  ===========  ============  ===========

The release layout misses both caps, the total by 0.63 mW and the clock
network by 0.65 mW. Trial M4, the best of three (M2 to M4), missed them by
0.36 mW and 0.22 mW, and both stay open with their figures. The excess over the estimate lies in the clock network and in the repair
buffers that carry the fetch and AHB read buses of the wider macros. In M4
the tree's upper levels held 77 ``clkbuf_16`` (1.56 mW, against 54 and
1.03 mW in release 3.1), which reach the output buffer's strip, and east of
1,500 um the top held 625 repair buffers and 174 slew buffers more than
release 3.1's. In M7 the skew step's 320 buffers draw 1.43 mW.

16.6 Read paths and gate hazards
--------------------------------

The instruction macros' reads are half-cycle paths from ``dout`` after the
falling edge. The hazards of the port gates on the flat design of run M7
are listed below, from ``make gate-hazards``.

================================================  ==========  ==========  =============================
Hazard                                            ss (ns)     ff (ns)     Worst port at ss
================================================  ==========  ==========  =============================
select setup at the gate's enable                 +0.569      +7.581      register memories 0 and 1, port 1
select setup at the memory's ``csb``              +1.134      +7.648      register memory 1, port 1
half-cycle read from ``dout`` into a register     +0.473      +3.286      instruction store lo, port 0
hold at the gate's enable                         +3.123      +0.918      register memory 2, port 0
hold at the memory's inputs                       +1.281      +0.441      register memory 2, port 0
memory clock pins through their gates             4.407 to    1.549 to
                                                  4.632       1.659
================================================  ==========  ==========  =============================

The AHB read on ``u_imem_lo``'s port 0 is the worst half-cycle read, at
+0.473 ns against +1.309 ns in release 3.1, as its read bus now spreads over
387 um and the macro's read arc is about 0.04 ns later. It came to +0.076 ns
in trial M3 and +0.398 ns in M4. The selects keep at least 0.57 ns of setup
at the gates' enables at ss (+2.343 ns in release 3.1), on register port 1.
Every memory clock pin lies within
the tree's spread at ss, under the 6.0 ns insertion limit.

The spine's routed cuts of run M7 are listed in the spine cut record of
release 4.0. The worst cut lies at x = 700 um with 1,145 nets, against 1,159
in release 3.1, and the cuts east of the spine's middle carry 446 nets at
2,000 um and 251 at 2,200 um.

16.7 Verification
-----------------

The testbench's patched copy keeps every locked test and changes only what
the wider store changes, each change named in the patch: the program
registers read back masked with 0x1FF in the bench and in change request 1's
register model, program lengths and addresses modulo 512, the ``hazard`` and
``random2`` cases loaded as the same contiguous program, and OKAY at 0x0800 to
0x0FFC. The reference model takes a store size, 256 by default, so the
locked cases are written as before. The store run loads programs that cross
from 255 to 256, wrap from 511 to 0 and fill all 512 instructions, with cases
written from the model at 512, and reads and writes every instruction word
over AHB. ``make im512-store`` runs it and reports 512 of 512 instructions
reached by fetch and 1,024 of 1,024 words over AHB. The memory models'
clock pin check runs on the new macros. ``make im512-mutants`` runs 24
mutants of the changed lines, each caught by a short run. Sign-off runs the
testbench on the RTL and on both netlists, and proves each netlist equal to
the patched RTL.

16.8 Variant, sign-off and targets
----------------------------------

``im512`` has its own design files, period and lane budget files with release
3.1's values, the floorplan settings of sections 16.3 and 16.4, and sign-off
modes that set ``VSU_VARIANT=im512``. The lane is rebuilt from release 3.1's
files and ``make im512-lane`` shows its netlists, routed DEF and GDS equal to
run M1's record. Sign-off's levels check needs a lane run on the same GDS
file, and a GDS written again differs in its date, so the lane is signed off
again as ``vsu_lane-im512``, with the top as ``vsu-im512``. The top's
configuration includes the locked limits, constraints at 11.0 ns and a
``[frozen]`` table against release 2.0's routed top, with the goals
``period_ns`` at most 11.0, ``die_area_um2`` at most 3,677,782.36 um2,
``power_mw`` at most 70.4 and ``clock_power_mw`` at most 4.70.

``make release-4-targets`` compares a build with the targets of release 3.1,
with the 70.4 mW cap, the lane's record and the store reached. Its power
figures come from the own power sum and its top clock slew from the flat
clock tree check. Release 3.1 is rebuilt by ``make lp91-rebuild`` against
run M1's record.

17 The derivative signed off (release 4.1)
==========================================

Release 4.1 is release 4.0 with a top layout of its own, the variant
``im512b``, which meets the derivative's power caps. The function, the RTL,
the lane, release 2.0's outline and its 571 top pin shapes are release
4.0's. Release 4.0 stays buildable as ``im512``, and plain ``make`` still
builds release 3.1. The attempts on the top are named T1 to T9 and H1 to H3
in the record "512-instruction derivative signed off". Run Q1 signed off
release 4.0 again under the lock of section 17.2, and run Q3 signs off the
release commit from a clean checkout.

17.1 Scope
----------

What release 4.1 keeps from release 4.0 and what it changes are listed below.

============================  =======================================  =======================================
Item                          Release 4.0                              Release 4.1
============================  =======================================  =======================================
Function, RTL, testbench      section 16                               unchanged
Lane                          release 3.1's layout                     unchanged, equal by checksum and GDS
                                                                       digest
Outline, pins, period         release 2.0's, 11.0 ns                   unchanged, 571 pin shapes
Power grid                    release 2.0's VDD piece drawn from its   unchanged (section 17.5)
                              pin record
ECO stage                     skew step of section 16.4                early branches delayed at their root,
                                                                       a gate's slow net buffered (section
                                                                       17.6)
Layout variant, build folder  ``im512``, ``build/im512``               ``im512b``, ``build/im512b``
Sign-off configurations       ``vsu_lane-im512``, ``vsu-im512``        ``vsu_lane-im512b``, ``vsu-im512b``
Power goals                   70.4 mW, clock 4.70 mW                   unchanged
Power, clock network          71.032 mW, 5.354 mW by sign-off (run     70.326 mW, 4.661 mW by sign-off (trial
                              Q1), both caps missed                    T1b), both caps met
============================  =======================================  =======================================

``im512b`` includes ``im512``'s make settings, so the RTL patch, the
testbench patch and the memories' stated power are release 4.0's. Its
constraints read ``im512``'s core period and lane port budgets, and
``im512``'s design files are copied into ``build/im512b`` with the variant's
own paths. The stage settings are read from ``im512``, ``lp91`` and
``bin91`` in turn, with the top's own settings of section 17.6 on top. Every
setting that is keyed by the variant's name, synthesis effort among them, is
given for ``im512b`` as for ``im512``, because a new name otherwise falls
back to the default effort and the lane would no longer be release 3.1's.
``make im512-lane`` in ``build/im512b`` shows the lane's netlists, routed DEF
and GDS equal to release 3.1's record.

17.2 Locked limits
------------------

The lock now holds ``signoff/vsu-im512.limits.toml``, the top's limits with
the 2 kbyte memory alone stated at 6.0 mW (``power.macro_mw``) and otherwise
equal to ``signoff/vsu.limits.toml``. It was copied into the project unchanged
at commit 3544231. Sign-off's lock check requires a configuration to include
every locked limits file that is named after the configuration's name or its
file's stem. The configurations therefore moved as listed below.

==========  ======================================  =======================================
Variant     Top configuration                       Included limits
==========  ======================================  =======================================
``im512``   ``signoff/im512/vsu-im512.toml``        ``signoff/vsu-im512.limits.toml``
            (was ``signoff/im512/vsu.toml``)
``im512b``  ``signoff/im512b/vsu-im512b.toml``      ``signoff/vsu-im512.limits.toml``
==========  ======================================  =======================================

The make variables ``vsu_SIGNOFF`` and ``vsu_LIMITS``, set in each variant's
make settings, take the top's sign-off, the early run, the own drop
analysis, ``make im512-function`` and ``make power-sum`` to the moved file.
The lock check on main passes for every configuration (``vsu``,
``vsu_lane``, ``compact``, ``cr1``, ``bin91``, ``lp91``, ``im512`` and
``im512b``).

Sign-off's power and drop steps now judge a layout with 2 kbyte memories
alone. The four pending rows of ``vsu-im512`` that marked the power step,
the drop step and both power goals as faults of the tool are gone, and the
power goals of release 4.0 stand in ``signoff/pending`` as ordinary misses
with sign-off's figures. Release 4.0 was signed off again with ``--record``
from a clean checkout of commit 3544231 (run Q1, 39 min 2 s). Its results
are listed below.

==============================  ==========================================================
Check                           Run Q1
==============================  ==========================================================
``vsu_lane-im512``              SIGNOFF PASS, 28 checks
``vsu-im512``                   SIGNOFF OPEN, 30 passed, open on its goals: ``power_mw``
                                71.032 over 70.4 and ``clock_power_mw`` 5.3536 over 4.7
top static drop                 ``ir_drop_pct`` 0.062%
``make power-sum``              71.0322 and 5.3536 mW, 0.0000 mW from sign-off's figures
``make im512-rebuild``          pass, layout equal to run M8's record
project checks                  all passed
==============================  ==========================================================

The record gained the row ``power_mw`` 71.0322 of ``vsu-im512`` (commit
cee165c). ``make im512-record`` wrote ``variants/im512/layout_m8.sha256`` and
``variants/im512/gds_m8.digest`` from run M8's clean-checkout build of commit
227c9ba, which equals run M7's build. ``make im512-rebuild`` passed on Q1's
build and failed on a copy whose top DEF had a die edge moved. The ECO
stage's refactor and its new options leave release 4.0's layout unchanged.
Its ECO, finish and GDS of both levels were rebuilt and found equal to the
record.

``make power-sum`` is now a report of power by part. It no longer fails over
a cap. It fails on a missing or unreadable input, and when its sum differs
from sign-off's own figure by more than 0.002 mW.

Every commit before 3544231, the release commits of 1.0 to 4.0 included,
fails the lock check against the new lock, because the new limits file is
missing from it (seen on commit 3959312, release 3.1). On commit 227c9ba
(release 4.0) the top's configuration also does not include it. Earlier
releases are therefore rebuilt from main by their rebuild targets and signed
off from main by ``make VARIANT=... signoff``, release 3.1 by plain ``make
signoff``.

17.3 Budget
-----------

The memories and the lanes take a fixed share of the 70.4 mW cap, and the
top's own cells take the rest, as listed below.

==============================  ==========  ==========================================
Part                            mW          Source
==============================  ==========  ==========================================
memories, Liberty               10.517      sign-off's power step
memories, stated                36.000      locked limits, six 2 kbyte parts
lanes                           8.400       four times the lane's own run
memories and lanes              54.917
top's own cells                 15.483      left under the cap of 70.4
==============================  ==========  ==========================================

The power of layouts of equal function varies. Trial M4 and the release layout M7, which
differ only by the supply piece of section 16.3, differed by 0.43 mW in the
clock network and 0.16 mW in the top's other cells (section 16.5). A layout
just under a cap would not hold on such a change, so the attempts aimed at
4.50 mW for the clock network and 10.70 mW for the top's other cells,
70.12 mW in all. The caps stay 70.4 mW and 4.70 mW.

17.4 Where the power went
-------------------------

``make clock-parts`` splits a routed top's clock network by tree level and
by region, lists its ``clk`` sinks before the skew step, and counts the
repair buffers east of x = 1,500 um. Release 3.1 (run P9) and release 4.0
(run M7) are compared below (``runs/clock_parts_p9.txt``,
``runs/clock_parts_m7.txt``). Power is at tt over the workload, in mW, with
the cell count in parentheses.

==================================  ====================  ====================
Level                               Release 3.1 (P9)      Release 4.0 (M7)
==================================  ====================  ====================
trunk                               0.138 (2)             0.084 (1)
upper branches                      1.354 (101)           1.868 (142)
clock gates                         0.195 (46)            0.194 (46)
leaf drivers                        1.634 (219)           1.534 (321)
skew step                           0.984 (286)           1.451 (328)
``clk`` network                     4.305                 5.131
``hclk`` network                    0.206                 0.223
clock group (``clock_power_mw``)    4.511                 5.354
routed ``clk`` wire (mm)            91.6                  104.6
==================================  ====================  ====================

The growth lies in the upper branches (+0.514 mW) and the skew step
(+0.467 mW). By region, the ``clk`` network is listed below.

==============================  ====================  ====================
Region (mW)                     Release 3.1 (P9)      Release 4.0 (M7)
==============================  ====================  ====================
lanes                           0.304                 0.381
register block                  0.176                 0.317
instruction column              0.098                 0.018
sequencer                       0.655                 0.949
output buffer                   0.360                 0.501
rest of the spine               2.712                 2.964
==============================  ====================  ====================

In M7 all 1,130 clock pins of the output buffer (x 2,142 to 2,334 um, y 543
to 1,166 um) hang from ``clkbuf_2_2_0_clk`` at (1,717, 243) um, a branch of
195 cells and 31.0 mm of wire that draws 0.718 mW. In release 3.1 the same
pins lay at y 507 to 834 um and hung from ``clkbuf_leaf_2_clk`` at (1,606,
570) um, 182 cells, 27.5 mm and 0.497 mW. The pins now spread over 623 um
from south to north, against 327 um.

Before the skew step the routed tree of M7 parted by 1.093 ns at ss (3.904
to 4.997 ns, as ``reports/eco.rpt`` gives it), against 0.909 ns in release
3.1. The latest sinks are ``u_operand.op_c[117]``, ``[118]`` and ``[127]`` at
(1,866, 578) um, at 4.997 ns. Their clock goes north from
``clkbuf_3_3_0_clk`` (1,632, 575) um to the clock gate
``u_operand.g_c_gate[3]`` at (1,474, 1,195) um, and comes back south
through a net of 2,067 um to a leaf at (1,809, 581) um. The gate serves 32
registers spread over x 763 to 1,863 um and y 576 to 1,509 um, and stands
about 620 um from these three. The earliest sinks are the clock pins of
``u_lane0`` and ``u_lane1`` (2.289 ns at the pin and 1.615 ns inside the
lane, 3.904 ns, six cells from the port), then ``u_reset_sync`` and
``u_ahb_core.rdata_q`` at 4.09 ns. In release 3.1 the latest were ``op_c``
registers on the north edge at 4.772 ns and the earliest lanes 3 and 2 at
3.862 ns. Whole branches of M7 were early, and the skew step delayed them
leaf net by leaf net.

The repair, slew and long-wire buffers whose centre lies east of x =
1,500 um are counted below.

==============================  ====================  ====================  ==========
Buffers east of 1,500 um        Release 3.1 (P9)      Release 4.0 (M7)      More
==============================  ====================  ====================  ==========
repair (``rebuffer*``)          1,291                 1,732                 441
slew (``load_slew*``)           301                   311                   10
long wire (``wire*``)           163                   202                   39
==============================  ====================  ====================  ==========

Section 16.5 gave 625 repair buffers and 174 slew buffers more, from a first
count made another way. Counted by cell name and centre, the difference is
441, 10 and 39. It lies in the DP tree's nets. The repair buffers on the
lane products into ``u_dptree.carry_a`` rose from 174 to 289, and those on
``u_dptree.sum_a`` into ``u_dptree.result_b`` from 58 to 166.

Placement and the clock tree stage leave nearly the same count east of
1,500 um in both releases (824 and 878 after placement, 1,271 and 1,282
after the tree). The routing stage's repair on global routes adds the
difference (1,290 against 1,732), as trials H1 to H3 of section 17.6
confirmed. In M7 it started from 182 failing ends
(worst -0.858 ns against its margin of 0.25 ns) and inserted 873 buffers,
against 132 ends and 586 buffers in release 3.1. The cause lies in the
repair after the tree. In M7 that repair went by the reset broadcast from
``test_mode`` to the ``rst_n`` pins of lanes 2 and 3, which it could not
close (-0.040 ns). The broadcast runs through 17 buffers along the spine to
(1,890, 552) um and back to the lane pins, 10.13 ns against 7.61 ns in
release 3.1. The DP tree was therefore left 0.00 to 0.09 ns over the margin,
where release 3.1 had lifted every end to 0.469 ns, and global routing costs
the tree about 0.9 ns in both releases. Crowding is not the cause (cell
density east of 1,500 um 28.6% against 28.0%), nor are route detours (1.08
against 1.09 of the half perimeter). Global routing reports 10% of the die
over capacity near the instruction channel at (1,518, 787) um, which costs
``u_ahb_core.rdata_q`` 0.72 ns.

The read data pins of the instruction memories lie at x 1,670 to 2,059 um.
Their heights and the loads of the read data nets that hold buffers east of
1,500 um are listed below.

=============  ============  ==========  =================================================
Memory         ``dout0``     ``dout1``   Loads
               y (um)        y (um)
=============  ============  ==========  =================================================
``u_imem_hi``  592           1,007       33 to ``u_sequencer.instruction`` at x 1,505 to
                                         2,227 um, y 445 to 1,019 um
``u_imem_lo``  1,490, the    1,075       11 to ``u_ahb_core.rdata_q`` at x 773 to
               north edge                1,499 um, 16 to ``u_sequencer.instruction``
                                         at x 1,740 to 1,931 um
=============  ============  ==========  =================================================

The read buses are not the cause. ``u_imem_hi``'s ``dout1`` into the
sequencer's instruction register holds 21 repair buffers and 14 slew
buffers, a small share of the 441 more.

17.5 Supply piece of the grid
-----------------------------

Release 2.0's VDD pin holds a horizontal met5 piece at y = 1,514.7 um
(1,513.1 to 1,516.3 um) from x = 1,479.32 to 1,880.92 um, which the grid of
release 4.0 did not draw (section 16.3). No grid setting asks for it. With
``pdn(top_pitch)`` 60 and ``pdn(top_offset)`` 15 the last met5 VDD strap lies
at y = 1,494.28 to 1,497.48 um, inside the 5 um halo of the upper memory row,
whose edge is at 1,491.2 um. The met4 straps of the strip above the memories
stop at the halo's edge (1,496.2 um) and overlap that strap by 1.28 um, less
than the 1.6 um via. A via is therefore made only where the layout tool can
push the met4 strap down into the halo, and the memory's pins under it
decide where it can.

With release 3.1's 1 kbyte part, the pins ``dout0[2]`` and ``dout0[18]`` lie
under the met4 VDD straps at x = 1,679.32 and 1,779.32 um. Both vias fail, and
the tool draws a met5 VDD piece of its own in the strip at y = 1,514.7 um,
with five vias, to feed the two straps. That piece became one of release
2.0's pins. The 2 kbyte part has no pins there, so both vias fit (two cuts
at (1,679.32, 1,494.28) um and one cut at (1,779.32, 1,495.88) um), and no
piece is drawn. The wider column is not the cause. The piece over ``u_rf3``
(x = 779.32 to 1,080.92 um) comes from the same mechanism and is drawn in
both releases.

A trial with met4 blockages in the halo under those two straps during the
grid stage confirmed the cause. The tool then drew exactly the recorded
piece, and the pin check passed on 571 shapes with no pin record. The strap
cannot move, because it is a pin of release 2.0. ``im512b`` keeps release
4.0's drawn piece (``pdn(pin_record)``), so its grid equals release 4.0's and
every attempt started from it. The blockage version serves only as the small
input change of each attempt's second layout (T1h, T4h and T7h), built in
clones and not kept in the flow.

17.6 Attempts
-------------

Every attempt was built from release 4.0's placement flow in ``im512b`` to
GDS. Each was judged after routing and the ECO stage by sign-off's power
step on the routed top, with the lanes' 8.400 mW from the lane's own run,
its timing by ``make check-flat-timing`` and ``make check-clock-tree``, and
its clock network by ``make clock-parts``. Trial B0 first built ``im512b``
with ``im512``'s settings and gave run M7's layout byte for byte (checksums
and GDS digests of both levels). The attempts went at three measured parts
of M7's excess: the skew step (T1), the upper levels of the tree (T2 to T9)
and the repair buffers (H1 to H3, T5). Each is listed below with the reason
it was kept or rejected.

=======  ================================================  ==============================================
Trial    Change from release 4.0's layout                  Outcome
=======  ================================================  ==============================================
T1       one delay cell at the root of each early branch   four branches delayed, 37 clock nets changed
         (``eco(subtree_delays)``)                         (M7 312), 876 cells added by the ECO stage
                                                           (M7 1,668), rejected on 161 ps of register
                                                           clock-pin slew at tt
T1b      T1, and a clock buffer on a clock gate's slow     38 clock nets changed, 883 cells added,
         net (``eco(gated_slew_buffer)``)                  chosen
T1h      T1b's second layout, with the supply piece        8 branches delayed, 11 clock nets changed,
         drawn by the grid                                 over both caps
T2       every logic clock gate at the median of its       branch into the output buffer 104 cells and
         registers (``place(gates_at_registers)``), the    0.249 mW (M7 195, 0.718), rejected on setup
         skew step of M7                                   -0.423 ns at ``u_lane3`` ``c3[16]``
T3       T2 with the branch delays of T1                   8 branches delayed, 9 clock nets changed,
                                                           rejected on setup -0.233 ns
T4       T1b with the output buffer's eight gates at       5 branches delayed, 9 clock nets changed,
         their registers                                   2,187 cells added and 1,451 resized, not
                                                           chosen on 24 ps of setup and T4h
T4h      T4's second layout                                over both caps
T7       T1b with leaf clusters of 80 sinks over 200 um    1,466 repair buffers east of 1,500 um, not
         (64 over 160 um before)                           chosen, as T7h did not route
T7h      T7's second layout                                stopped at global routing with 51 gcell edges
                                                           over capacity near (1,518, 718) um
T9       leaf clusters of 100 sinks over 240 um            rejected on setup -1.287 ns at
                                                           ``u_ahb_core.rdata_q[0]``
T6, T6h  upper levels on ``clkbuf_4`` and ``clkbuf_8``     arrivals up to 6.705 ns (6.461 ns in T6h)
         alone (``cts(buffers)``)                          before the skew step, over the 6.0 ns
                                                           insertion cap, setup -0.715 ns at the ECO
                                                           stage before repair, rejected there
H1       ``cts(setup_margin)`` 0.5 ns                      repair after the tree stopped on the reset
                                                           broadcast at -0.273 ns, 1,877 repair and 435
                                                           slew buffers east, not measured further
H2       repair after the tree closing every reachable     reset broadcast closed, every end at
         end, margin 0.45 ns (a hook of the tools, since   0.706 ns after the tree, the routing stage's
         removed)                                          535 buffers moved to the tree stage (east
                                                           1,728, 429 and 185), rejected on power
H3       as H2 with a margin of 0.1 ns                     east 1,721, 320 and 0, rejected on setup
                                                           -1.484 ns at ``u_ahb_core.rdata_q[14]``
T5       T1b, and the lanes' ``rst_n`` pins fed by a       repair after the tree closed (worst
         buffer of their own at their centre before        +0.523 ns at ss), the routing stage still
         placement repair (a placement option, not kept)   inserted 845 buffers (east 1,716, 386 and
                                                           220), rejected on setup -0.094 ns
=======  ================================================  ==============================================

The figures of each attempt are listed below. Power and clock are
sign-off's ``power_mw`` and ``clock_power_mw``. Spread is that of the
``clk`` arrivals at ss before the skew step. Setup is the flat ``clk`` setup
at ss and hold the flat ``clk`` hold at ff, with insertion, skew and
register clock-pin slew from the flat clock tree check. "Not kept" marks a
figure that the record does not hold, and "not run" a step that the attempt
did not reach.

=======  ========  ========  ========  ========  ==========  ==========  =========  ==========  ========
Trial    Power     Clock     Skew      Spread    Setup ss    Hold ff     Insertion  Skew ss,    Slew tt
         (mW)      (mW)      step      (ns)      (ns)        (ns)        (ns)       ff (ns)     (ps)
                             cells
=======  ========  ========  ========  ========  ==========  ==========  =========  ==========  ========
M7       71.032    5.354     328       1.093     met         met         4.994      0.604,      134
                                                                                    0.226
T1       70.320    4.655     not kept  not kept  +0.227      +0.121      not kept   not kept    161
T1b      70.326    4.661     40        0.834     +0.231      +0.121      4.978      0.593,      127
                                                                                    0.217
T1h      70.495    4.941     not kept  not kept  +0.270      +0.134      4.796      0.596,      140
                                                                                    not kept
T2       70.819    4.897     not kept  0.798     -0.423      not kept    not kept   not kept    not kept
T3       70.565    4.635     not kept  not kept  -0.233      not kept    not kept   not kept    not kept
T4       70.275    4.577     not kept  0.977     +0.024      not kept    not kept   not kept    not kept
T4h      70.514    5.161     not kept  not kept  not kept    not kept    not kept   not kept    not kept
T7       70.203    4.646     not kept  not kept  +0.079      +0.126      4.958      0.598,      138
                                                                                    0.244
T7h      not run   not run   not run   not run   not run     not run     not run    not run     not run
T9       70.306    4.511     not kept  not kept  -1.287      not kept    not kept   not kept    not kept
T6       not run   not run   not run   not kept  not run     not run     not run    not run     not run
H1       not run   not run   not run   not kept  not run     not run     not run    not run     not run
H2       71.162    5.437     not kept  not kept  +0.202      +0.106      not kept   not kept    not kept
H3       70.901    5.346     not kept  not kept  -1.484      not kept    not kept   not kept    not kept
T5       70.394    4.676     not kept  not kept  -0.094      not kept    not kept   not kept    not kept
=======  ========  ========  ========  ========  ==========  ==========  =========  ==========  ========

The flat timing of M7 met every target of release 4.0. T7 drew the least
power of the layouts that met timing, but its second layout did not route,
and its setup at ss kept 79 ps (at ``u_ahb_core.rdata_q[30]``). The added
repair buffers are needed by the DP tree on global routes in release 4.0's
placement, and no setting of ``im512b`` removed them. Attempt 1 gave the
release layout, and attempts 2 and 3 did not succeed.

Release 4.1's top is trial T1b. Release 4.0's routed tree was early by whole
branches, and the skew step met them leaf net by leaf net, with 320 buffers
on 225 leaf nets (1.43 mW). The ECO stage now first finds the highest tree
cell of each branch whose earliest sink lies before the skew threshold and
whose latest sink still has room before the latest of all (0.25 ns at ss,
0.10 ns at ff, ``eco(subtree_room)``). That cell takes one delay cell at its
clock input, the least delay of ``clkbuf_1``, ``clkdlybuf4s15_1``,
``clkdlybuf4s25_1`` and ``clkdlybuf4s50_1`` that serves. In T1 four branches
took one (``clkbuf_3_4_0_clk`` with 1,139 sinks, ``clkbuf_1_0_0_clk`` with
1,862, ``clkbuf_2_3_0_clk`` with 416 and ``clkbuf_4_3_0_clk`` with 4), three
``clkbuf_1`` and one ``clkdlybuf4s15_1``. They brought 3,421 sinks past the
threshold and left 19 leaf nets to the skew step. The arrivals at ss came to
4.139 to 4.973 ns after the branch delays and 4.373 to 4.973 ns at the end.

The ECO stage's split of section 15.5 handles nets driven by buffers alone.
In T1 the net of ``u_between_gate`` (``sdlclkp_4``, 13 pins) saw 0.269 ns at
ss, and ``u_sequencer.cand_valid`` read 161 ps at tt, as M7's skew buffers had
taken those pins before. A clock gate's net over the split slew of 0.22 ns at
ss now takes a ``clkbuf_8`` at the centre of its pins
(``eco(gated_slew_buffer)``). In T1b one gated net was buffered.

The power of M7 and T1b by part is listed below, from sign-off's power step.

==============================  ============  ============  ============  ============
Part (mW)                       M7 (release   T1b (release  Aim           Cap
                                4.0)          4.1)
==============================  ============  ============  ============  ============
memories, Liberty               10.517        10.517
memories, stated                36.000        36.000
lanes, 4 own runs               8.400         8.400
top: clock network              5.354         4.661         4.50          4.70
top: other cells                10.762        10.748        10.70
``power_mw``                    71.032        70.326        70.12         70.4
==============================  ============  ============  ============  ============

T1b meets both caps, by 0.074 mW and 0.039 mW, and misses all three aims.
Its clock network by tree level is listed below against M7's, with the cell
count in parentheses.

==============================  ====================  ====================
Level (mW)                      M7                    T1b
==============================  ====================  ====================
trunk                           0.084 (1)             0.082
upper branches                  1.868 (142)           1.883 (146)
clock gates                     0.194 (46)            0.195
leaf drivers                    1.534 (321)           2.031 (321)
skew step                       1.451 (328)           0.247 (40)
``clk`` network                 5.131                 4.438
``hclk`` network                0.223                 0.223
clock group                     5.354                 4.661
==============================  ====================  ====================

The skew step fell by 1.204 mW to 40 cells (19 ``clkbuf_8``, 16 ``clkbuf_4``
and 5 ``clkbuf_16``), and the leaf drivers rose by 0.497 mW with the same
count. The top's own cells draw 15.409 mW. The flat ``clk`` setup at ss is
+0.231 ns (``u_dptree.carry_a[46]``), the ``clk`` hold at ff +0.121 ns, the
``hclk`` hold +0.094 ns and the ``hclk`` port hold +0.113 ns.

T1h is T1b's layout built again with the small input change of section 17.5,
the supply piece drawn by the grid itself with halo blockages and no pin
record. The ECO stage then delayed 8 branches and changed 11 clock nets, and
the upper branches held 183 cells at 2.330 mW. Power came to 70.495 mW and the
clock network to 4.941 mW, both over the caps. The flat ``clk`` setup at ss
was +0.270 ns, the hold at ff +0.134 ns, insertion 4.796 ns, skew at ss
0.596 ns and register clock-pin slew 140 ps. The release therefore rests on
one draw that meets the caps by 0.074 mW and 0.039 mW, while a draw of equal
function missed them by 0.095 mW and 0.241 mW. The margin stays open.

17.7 Release targets
--------------------

Release 4.1's targets are release 4.0's (section 16.8), with the power and
drop rows judged by sign-off's own figures and both levels' release runs
added. ``make release-41-targets`` compares a build with them after ``make
VARIANT=im512b signoff`` and ``make release-runs``, prints each figure beside
its target, and fails on a miss or on a figure that it cannot read. The
targets and the figures of run Q3, the sign-off of a clean checkout of the
release commit, are listed below.

===========================================================  ======================  ======================
Target                                                       Limit                   Run Q3
===========================================================  ======================  ======================
sign-off verdict, ``vsu_lane-im512b`` and ``vsu-im512b``     PASS                    PASS, 29 and 32 checks
release runs (``--release``) of both levels                  PASS                    PASS, 29 and 32 checks
``power_mw``, sign-off's figure, tt workload (mW)            at most 70.4            70.326
``clock_power_mw``, sign-off's figure (mW)                   at most 4.70            4.661
static drop of the top, sign-off's ``ir_drop_pct``           at most 2.0%            0.062%
static drop of the lane, sign-off's ``ir_drop_pct``          at most 1.0%            0.007%
``clk`` setup at ss, flat (ns)                               at least 0              +0.231
hold at ff, flat, ``clk``, ``hclk`` and ``hclk`` ports (ns)  at least 0 each         +0.121, +0.094, +0.113
``clk`` insertion at ss, flat (ns)                           at most 6.0             4.978
``clk`` skew at ss and ff, flat (ns)                         at most 0.7 each        0.593, 0.217
register clock-pin slew at tt (ps)                           at most 150             127
lane                                                         release 3.1's by        equal
                                                             checksum and GDS
                                                             digest
die area (um2)                                               at most 3,677,782.36    3,677,782.36
top pins and outline                                         release 2.0's, 571      none of 571 off
                                                             shapes
instruction store                                            512 by fetch, 1,024     512, 1,024
                                                             words over AHB
``bench_slot_cycles`` and ``bench_vertex_cycles``            at most 2.0 and 10      2.0, 10
===========================================================  ======================  ======================

``make release-41-targets`` on run Q3's build gave all 25 met (``runs/release_targets_4_1_q3.txt``). The
period of 11.0 ns, the lane's utilization and the channel between lanes are
judged as in release 4.0. The outline and the power caps do not move to meet a miss.

18 The -40 to 100 °C grade at 83.3 MHz (release 5.0)
=====================================================

Release 5.0 is release 3.1's function at 12.0 ns, signed off from -40 to
100 °C, for an SoC that must start at -40 °C. It is the variant ``wide83``,
with the sign-off names ``vsu_lane-wide83`` and ``vsu-wide83``. Release
2.0's outline and its 571 top pin shapes stay, and both levels are laid out
again. Every earlier release was signed off at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold alone, and at 1.60 V the kit's cells are slower cold
than hot, so none of them was timed at its slowest temperature. The runs are
named W0 and later in the record "The -40 to 100 °C grade at 83.3 MHz", and
run W7 signs off the release commit from a clean checkout.

18.1 Corners
------------

The grade is timed in both modes at the five kit corners listed below.

==============  ========  ====  =============================================
Corner          Role      RC    Checks
==============  ========  ====  =============================================
ss_100C_1v60    slow      max   setup, slew and load, insertion, skew
ss_n40C_1v60    slow      max   setup, slew and load, insertion, skew
tt_025C_1v80    typical   nom   power, drop, clock-pin slew
ff_n40C_1v95    fast      min   hold, skew
ff_100C_1v95    fast      min   hold, skew
==============  ========  ====  =============================================

The extraction rules carry no temperature, so both slow corners take the
maximum RC and both fast ones the minimum. That is pessimistic at -40 °C,
where metal resistance is lower. The corners are settings of ``wide83`` and
of the range report (section 18.3) alone. Releases 3.1 and 4.1 keep their
three corners, and their sign-off from main is unchanged. The grade's
sign-off configurations include the locked limits of the lane and the top
(12.0 ns) and list the five corners, and no locked file is added.

The lane is timed at the top by a view of each corner, written in a session
with that corner's cells and extraction alone, and the top's macro entry
keys the five views by corner name. A view keyed by role would time the
lane at -40 °C with its 100 °C view. The memories have a typical view alone,
which sign-off derates by 10% at every corner, so every figure at a memory
pin stays an estimate at both temperatures.

18.2 Liberty at the cold and hot corners
----------------------------------------

The kit's Liberty is compared at equal input slew and load, at the middle
point of the reference corner's table, by the worst arc of each output edge
(``make liberty-corners``). The figures are listed below.

========================================  =====================  =====================
Figure                                    ss_n40C / ss_100C      ff_100C / ff_n40C
========================================  =====================  =====================
cell delay, median (842 edges)            1.094                  0.991
cell delay, 10th to 90th percentile       0.922 to 1.325         0.849 to 1.115
edges faster at the second corner         175                    451
``xor2_1`` rise, fall                     1.321, 1.177           0.849, 0.907
``fa_2`` carry fall, sum rise             1.208, 1.194           0.997, 0.997
``dfxtp_1`` clock to output rise, fall    1.118, 1.011           1.008, 1.058
``clkbuf_4`` to ``clkbuf_16`` rise        1.055 to 1.058         1.025 to 1.034
``clkbuf_4`` to ``clkbuf_16`` fall        1.146 to 1.190         0.929 to 0.941
``max_capacitance``, median (421 pins)    0.744                  n/a
``max_capacitance``, 10th to 90th         0.702 to 0.786         n/a
========================================  =====================  =====================

The adders and the clock buffers' falling edges slow most at -40 °C, while
the falling edges of inverting cells speed up. The load limits fall by a
quarter (``dfxtp_1`` Q 102.5 to 77.8 fF, ``buf_4`` 353.4 to 259.1 fF,
``clkbuf_16`` 1,017.2 to 746.2 fF), so a net repaired to 80% or 90% of the
hot limit can be over the cold one. At the fast end the hot corner is about
as fast as the cold one, and hold is timed at both.

18.3 Release 3.1 at 12.0 ns
---------------------------

Release 3.1's routed layout was timed at 12.0 ns and the five corners before
any change (run W0, ``make VARIANT=wide83 wide83-measure``). Its figures are
listed below, in ns.

==========================  ============  ============  ============  ============
Figure                      ss_100C_1v60  ss_n40C_1v60  ff_n40C_1v95  ff_100C_1v95
==========================  ============  ============  ============  ============
lane setup (sign-off)       +1.114        -0.302        +4.659        +4.655
top setup (sign-off)        +1.582        -0.388        +4.134        +4.152
flat ``clk`` setup          +1.296        -0.392        +4.134        +4.152
flat hold                   +0.296        +0.208        +0.104        +0.115
insertion                   4.774         5.784         1.734         1.740
skew                        0.502         0.860         0.189         0.201
half-cycle read             +1.809        +1.445        +4.134        +4.152
==========================  ============  ============  ============  ============

The lane misses in its multiplier's last carry-save stage, seven ``fa_1``
cells deep on falling edges, and the top on the operand broadcast into lane
3. The tree's insertion grows 21% cold, as the clock gates and the skew
step's delay cells slow like logic, and its skew exceeds 0.7 ns. The top
holds 39 pins over the cold capacitance limit and 87 over the slew limit,
all but five on repair cells sized to the hot limits, and the lane none.
The lane could not be mended by an ECO on the top, so the grade is a new
implementation of both levels.

Every release of record was timed at its own period in the same way by
``make range-report``, which finds the period at which each closes at
-40 °C. Its figures are listed below, in ns.

=======  =======  ======  =============  =============  =============  =============  ==========
Release  Variant  Period  Setup ss_100C  Hold ff_n40C   Setup ss_n40C  Hold ff_100C   Closes at
=======  =======  ======  =============  =============  =============  =============  ==========
2.1      cr1      12.0    +0.406         +0.082         -2.395         +0.066         14.4
3.1      lp91     11.0    +0.296         +0.104         -1.392         +0.115         12.4
4.1      im512b   11.0    +0.231         +0.094         -1.429         +0.117         12.5
=======  =======  ======  =============  =============  =============  =============  ==========

No release before 5.0 holds its clock at -40 °C. Their hold is met at the
hot fast corner.

18.4 What is built
------------------

The grade keeps release 3.1's RTL, testbench, floorplan and stage settings,
and changes what the table below lists.

==============================  ===================================  ===================================
Item                            Release 3.1                          Release 5.0
==============================  ===================================  ===================================
period, design file             11.0 ns                              12.0 ns, own design files
lane budgets                    products 9.2 ns                      release 2.0's at 12.0 ns, products
                                                                     9.5 ns
synthesis                       ss_100C_1v60, high effort            ss_n40C_1v60, high effort
repair stages                   slow and fast scenes                 slow, cold, fast and hot scenes
lane outline                    1,114 sites by 80 rows               1,116 sites by 80 rows
views and checks                three corners                        five corners
==============================  ===================================  ===================================

Placement, the clock tree, routing and the ECO stage load four scenes (the
slow, cold, fast and hot corners) with the cells and macro views of each,
and repair setup, hold, slew and load against the worst of them, the cold
limits included. The cold and hot scenes take the slow and fast extraction.
At the default effort the lane mapped to 43,943 um2 and its placement
reached 49.6% and overflowed (trial W1). At high effort it mapped to
41,972 um2 and routed at 48.31% of release 3.1's outline (trial W2), so the
lane is two sites wider, 513.36 um, and routed at 48.07% (trial W3). The
channels between lanes narrow by 1.2 um. No RTL change was needed, so none
was made.

18.5 Closure
------------

The grade's first sign-off (run W4, on trial W3) passed every check but the
clock network's cap, 4.638 mW against 4.31 mW. Timed at the cold corner,
the ECO stage's skew step had put 278 cells on 68 early leaf nets (1.184 mW).
With release 4.1's delay cells at the roots of early branches in its place,
and a clock buffer of its own for a clock gate's slow net, the group drew
4.195 mW (trial W5), and that layout was signed off. The figures of the
release layout at every corner are listed below, in ns, from run W6 (its
sign-off with ``--record``) and the project's checks on its build. Setup
and hold are the worst of the modes func and shift.

==========================  ============  ============  ============  ============  ============
Figure                      ss_100C_1v60  ss_n40C_1v60  tt_025C_1v80  ff_n40C_1v95  ff_100C_1v95
==========================  ============  ============  ============  ============  ============
lane setup (sign-off)       +0.827        +0.273        +1.482        +1.729        +1.724
lane hold (sign-off)        +0.444        +0.238        +0.245        +0.137        +0.147
top setup (sign-off)        +1.146        +0.237        +3.269        +4.039        +4.010
top hold (sign-off)         +0.404        +0.439        +0.237        +0.133        +0.142
flat ``clk`` setup          +1.147        +0.241        n/a           +4.039        +4.010
flat ``clk`` hold           +0.549        +0.514        n/a           +0.133        +0.152
flat ``hclk`` port hold     +0.613        +0.683        n/a           +0.133        +0.142
insertion, every sink       4.515         5.289         2.471         1.625         1.652
skew, every sink            0.502         0.541         0.262         0.173         0.187
half-cycle read (``dout``)  +1.463        +0.770        n/a           +4.039        +4.010
==========================  ============  ============  ============  ============  ============

The half-cycle read is ``make gate-hazards`` on the same build, whose worst
is ``u_imem_lo``'s port 0 at both slow corners, as in release 3.1 (section
15). Sign-off's electrical check found no slew, capacitance or fanout miss at
any corner at either level. The register clock pins see 116 ps at tt, the lane
routed at 48.07% with channels of at most 31.3 um, and the top draws
60.465 mW on the workload at 12.0 ns with a clock group of 4.195 mW. The
static drop is 0.061% at the top and 0.007% in the lane by sign-off's
figures.

18.6 Release targets
--------------------

Release 5.0's targets are release 3.1's at 12.0 ns and five corners, with
release 3.1's power caps scaled to 12.0 ns: the memories' stated 30.0 mW
stay, and the rest of 66.0 mW and the 4.70 mW clock network scale by 11/12
to 63.0 mW and 4.31 mW. ``make VARIANT=wide83 release-50-targets`` compares
a build with them after ``make VARIANT=wide83 signoff`` and ``make
VARIANT=wide83 release-runs``, reads every figure at each corner that it
names, and fails on a miss or on a figure that it cannot read. The targets
and the figures of run W7, the sign-off of a clean checkout of the release
commit, are listed below.

===========================================================  ======================  ======================
Target                                                       Limit                   Run W7
===========================================================  ======================  ======================
sign-off verdict, ``vsu_lane-wide83`` and ``vsu-wide83``     PASS, five corners      PASS, 29 and 32 checks
release runs (``--release``) of both levels                  PASS                    PASS, 29 and 32 checks
``clk`` setup, flat, both modes, ss_100C and ss_n40C (ns)    at least 0              +0.241
hold, flat, every clock and the ``hclk`` port (ns)           at least 0              +0.133
slew and capacitance, Liberty and constraints, five corners  no miss                 none
``clk`` insertion at both slow corners (ns)                  at most 6.0             5.289
``clk`` skew at the slow and fast corners (ns)               at most 0.7             0.541
lane skew, sign-off (ns)                                     at most 0.7             0.144
register clock-pin slew at tt (ps)                           at most 150             116
lane utilization                                             48% within 0.30         48.07%
channels between lanes (um)                                  at most 40              31.3
static drop of the top and the lane, sign-off's figures      at most 2.0% and 1.0%   0.061%, 0.007%
``power_mw``, sign-off's figure, tt workload (mW)            at most 63.0            60.465
``clock_power_mw``, sign-off's figure (mW)                   at most 4.31            4.195
die area (um2)                                               at most 3,677,782.36    3,677,782.36
top pins and outline                                         release 2.0's, 571      none off
                                                             shapes
period, sign-off and flat timing (ns)                        12.0                    12.0
``bench_slot_cycles`` and ``bench_vertex_cycles``            at most 2.0 and 10      2.0, 10
===========================================================  ======================  ======================

All 25 rows were met on run W7's build (``runs/release_targets_5_0_w7.txt``),
as on run W6's, whose layout W7 rebuilt byte for byte. Release 5.0 is commit
ff0a5c3, which holds the record rows of run W6, and run W7 was one ``make
VARIANT=wide83 signoff`` from a clean checkout of it, without ``--record``,
with both release runs and the targets. The rebuild targets of releases 1.0
to 4.1 passed on the same commit, and ``make`` builds release 3.1.
