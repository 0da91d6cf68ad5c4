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
sky130_sram_macros) at 83.3 MHz. What is seen at the ports and registers, and
every result, is given in the interface document (Chongqing-VSU interface).
This document gives the implementation: levels, pipeline, memories, floorplan,
clocking, timing budgets, power and test.

1 Levels
========

The design has two levels, listed below.

==============  ==========  =========================  ======================
Level           Module      Instances                  Planned cells
==============  ==========  =========================  ======================
Top             ``vsu``     one                        18,000 (own logic)
Lane partition  ``vsu_lane``  ``u_lane0`` to ``u_lane3``  13,000 each
==============  ==========  =========================  ======================

The lane is hardened once and placed four times, one lane for each component
(x, y, z, w). The top holds the operand read and broadcast stage, the DP tree,
the scalar slot, the thread sequencer, the write-back with the output buffer,
the input buffer, the AHB-Lite slave with its crossing, and the six memories.
``THREADS`` (6 to 8) sizes the sequencer's thread tables and nothing else.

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
appears after the falling edge. The macros are listed below.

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

5 Floorplan
===========

5.1 Outline
-----------

The first outline is 2,700 x 1,800 um, a 3:2 rectangle with the long side
east-west. It is fixed at RTL freeze from the synthesized areas and the 48% lane
utilization.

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
held to the SDC's limit.

5.4 Lane
--------

All lane ports lie on its north edge, in one order that is valid in all four
placements, with ``clk`` at the west end. The lane routes on met1 to met4, with
met1 rails and met4 straps that are also its supply pins.

6 Clock tree
============

The clock enters at the southwest corner. A trunk on met5 and met4 runs north
along the west edge and east along the spine and the north band, and each
lane's ``clk`` pin sits at the west end of its port edge. Insertion delay is at
most 6.0 ns to every flop and macro clock pin, lanes included, and skew is at
most 0.7 ns across the top and the lanes. The top's tree is built to the lanes'
measured internal insertion, so that the lane pins are reached earlier by that
amount. The register macros' clock pins are on the register tree.

7 Timing budgets
================

7.1 Lane ports
--------------

The lane's budgets are one constraint set for all four placed contexts. The
broadcast registers sit at the west end of the spine, up to about 2.4 mm from
the far lane's port edge, and the products return to the DP tree at the centre
and the results to the register macros to the north. The first budgets are
listed below.

==========================  ====================  ============================
Lane port                   Budget                Top's share of the cycle
==========================  ====================  ============================
``op_*``                    input delay 5.5 ns    broadcast register, spine
                                                  route and repeaters
``prod``                    output delay 9.0 ns   route to the DP tree, stage A
``res``, ``res_wmask``      output delay 9.0 ns   route to the north band,
                                                  result select, macro setup
==========================  ====================  ============================

7.2 Half-cycle register read
----------------------------

Register read data leaves the macro after the falling edge at 6.0 ns. The
macro's 0.529 ns (0.58 ns with the 10% derate), 0.36 ns of uncertainty, about
0.3 ns of setup, up to 0.7 ns of skew and about 0.2 ns of OCV leave about
3.8 ns. The read data is therefore captured directly into the broadcast
registers with no logic in between, and each read route stays under about
3 mm.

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
