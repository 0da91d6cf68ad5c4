.. ==============================================================================
.. interface.rst: ports, registers and results of the VSU
.. ==============================================================================

==============================
Chongqing-VSU interface
==============================

Chongqing-VSU executes vec4 FP32 shader instructions for up to ``THREADS``
interleaved vertex threads (6 to 8, set to 8). Vertex attributes enter on the
west edge, results leave to the clipper on the east edge, and the host loads the
program, the constants and the control registers over AHB-Lite on the south
edge. This document states what is seen at the ports and registers. It is
written so that a testbench and a reference model can be built from it alone.

1 Ports
=======

1.1 Top level
-------------

The top level ``vsu`` has the ports below. Every output is driven from a flop,
except ``scan_out``.

=================  =====  ====  ===============================================
Port               Width  Dir   Meaning
=================  =====  ====  ===============================================
``clk``            1      in    core clock, 83.3 MHz (90.9 MHz in releases 3.0, 3.1 and 4.0)
``rst_n``          1      in    core reset, active low (section 2)
``hclk``           1      in    fabric clock, 50 MHz, asynchronous to ``clk``
``hresetn``        1      in    fabric reset, active low, released on ``hclk``
``scan_en``        1      in    scan shift enable, 0 in functional mode
``test_mode``      1      in    test mode, 0 in functional mode
``scan_in``        8      in    scan chain inputs
``scan_out``       8      out   scan chain outputs
``in_attr``        128    in    attribute, component k in bits 32k+31:32k
``in_index``       4      in    input register written by the attribute
``in_thread``      4      in    thread of the attribute
``in_last``        1      in    last attribute of the vertex
``in_valid``       1      in    attribute offered
``in_ready``       1      out   attribute accepted when high with ``in_valid``
``out_vec``        128    out   result vector, component k in bits 32k+31:32k
``out_mask``       4      out   components written, bit k for component k
``out_slot``       4      out   output slot (``dst`` of the instruction)
``out_thread``     4      out   thread of the result
``out_valid``      1      out   result offered
``out_ready``      1      in    result taken when high with ``out_valid``
``ahb_hsel``       1      in    AHB-Lite slave select
``ahb_haddr``      32     in    AHB-Lite address
``ahb_htrans``     2      in    AHB-Lite transfer type
``ahb_hwrite``     1      in    AHB-Lite write
``ahb_hsize``      3      in    AHB-Lite size
``ahb_hburst``     3      in    AHB-Lite burst (not used)
``ahb_hprot``      4      in    AHB-Lite protection (not used)
``ahb_hwdata``     32     in    AHB-Lite write data
``ahb_hready``     1      in    AHB-Lite bus ready
``ahb_hreadyout``  1      out   AHB-Lite slave ready
``ahb_hresp``      1      out   AHB-Lite response, 1 for ERROR
``ahb_hrdata``     32     out   AHB-Lite read data
=================  =====  ====  ===============================================

Both handshakes on ``in_*`` and ``out_*`` are valid/ready handshakes sampled at
the rising edge of ``clk``. A transfer happens at an edge where valid and ready
are both 1. ``in_valid`` may fall again before a transfer; nothing is then
taken. ``in_ready`` is a flop output and never depends on ``in_valid`` or
``in_thread`` in the same cycle. ``out_valid`` is a flop output, and the
``out_*`` payload is stable while ``out_valid`` is 1 and ``out_ready`` is 0.
Bits of a component whose ``out_mask`` bit is 0 are 0.

1.2 Lane partition
------------------

The lane ``vsu_lane`` is instantiated four times (``u_lane0`` to ``u_lane3``
for components x, y, z and w). Its ports are listed below.

=================  =====  ====  ===============================================
Port               Width  Dir   Meaning
=================  =====  ====  ===============================================
``clk``            1      in    core clock
``rst_n``          1      in    synchronized core reset, active low
``scan_en``        1      in    scan shift enable
``test_mode``      1      in    test mode
``scan_in``        1      in    scan chain input
``scan_out``       1      out   scan chain output
``op_valid``       1      in    an operation enters
``op_code``        4      in    lane operation (table 11.1)
``op_a``           128    in    source a, all four components
``op_b``           128    in    source b, all four components
``op_c``           128    in    source c, all four components
``op_sel_a``       2      in    component of ``op_a`` that this lane uses
``op_sel_b``       2      in    component of ``op_b`` that this lane uses
``op_sel_c``       2      in    component of ``op_c`` that this lane uses
``op_neg``         3      in    negate source a, b, c (bits 0, 1, 2)
``op_abs``         3      in    absolute value of source a, b, c (bits 0, 1, 2)
``op_sat``         1      in    saturate the result
``op_wmask``       1      in    this lane's write-mask bit
``prod``           32     out   rounded product a * b
``res``            32     out   result
``res_wmask``      1      out   ``op_valid`` and ``op_wmask``, delayed with ``res``
=================  =====  ====  ===============================================

The lane's timing is given in section 11.

2 Clocks and resets
===================

2.1 Clocks
----------

``clk`` runs at 83.3 MHz (12.0 ns) and ``hclk`` at 50 MHz (20.0 ns). They are
asynchronous. Every register of the core, the six memories and the lanes is on
``clk``, and the AHB-Lite slave is on ``hclk``. ``hclk`` may stop between
AHB transfers outside a reset; the core runs on. In scan shift both clocks run at
20 MHz with ``scan_en`` and ``test_mode`` at 1.

Release 3.0 is a speed bin of release 2.1 with ``clk`` at 90.9 MHz (11.0 ns).
``hclk`` and the scan shift keep their rates. The function, the user-mode
rule of section 4.1 and the cycle counts of sections 9 and 10 are release
2.1's. The timing budgets at the ports keep their values in ns (Chongqing-VSU
integration notes, section 13), so the block's own share of each ``clk``
cycle is 1.0 ns smaller.

Release 3.1 is release 3.0 with the clock of each of the six memories' 12
ports gated inside the block, so that a port's clock runs only in the cycles
that select it (Chongqing-VSU specification, section 15). Every port, register,
result and cycle count is release 3.0's. With its clock stopped a memory keeps
its last read word on its read data output, exactly as after a cycle in which
its select is off, and nothing inside the block reads that output in a cycle
after no read. In scan shift every gate is open, so the memories are clocked
in every shift cycle as in release 3.0.

Release 4.0 is release 3.1 with an instruction store of 512 instructions in
place of 256 (Chongqing-VSU integration notes, section 15). Its clocks, memory
clock gates, ports, results, user-mode rule and cycle counts are release
3.1's. The map and the program registers differ as sections 4.1 and 4.2
state.

2.2 Core reset
--------------

``rst_n`` is sampled by a two-stage synchronizer on ``clk``, so both its
assertion and its release take effect at a ``clk`` edge, two edges after the
pin changes. The minimum length of ``rst_n`` is 16 ``clk`` cycles, with both
clocks running. This covers the synchronizer, one cycle in reset, and the time
the fabric side needs to see the core reset through its own synchronizer and
abandon a transfer (section 4.4). A core reset does the following:

* ``in_ready`` and ``out_valid`` fall at the same edge as the internal reset
  and stay 0 until it is released. Attributes already accepted, threads,
  vertices in flight and results not yet taken are discarded.
* ``PROG_START``, ``PROG_END`` and ``STATUS`` return to their reset values.
* The instruction store, the constants and the thread registers keep their
  contents. The core reset is synchronous to ``clk``, so no memory is written
  or corrupted by its assertion.
* The AHB port answers every access to the core's resources with an ERROR
  response while the fabric side sees the core in reset, and ends a transfer
  that was waiting for the core with an ERROR response (section 4.4).

The internal reset ends at the second rising edge of ``clk`` after ``rst_n``
rises (the third if ``rst_n`` rises close to an edge), and ``in_ready`` rises
at the next edge. The first rising edge at which ``in_ready`` is sampled high
is called E0 in sections 9 and 10.

2.3 Fabric reset
----------------

``hresetn`` is asserted asynchronously and released synchronously to ``hclk``
by the fabric. The AHB slave's flops take it directly, so a transfer whose
address phase falls in the first ``hclk`` cycle after release is served. The
minimum length of ``hresetn`` is 8 ``hclk`` cycles, with ``clk`` running, so
that the core sees it through its synchronizer. A fabric reset does the
following:

* ``ahb_hreadyout`` is 1, ``ahb_hresp`` 0 and ``ahb_hrdata`` 0 during the reset.
* A transfer in progress is abandoned with no response. A write whose issue
  slot the core has already taken is completed intact, and one that the core
  has not yet taken is dropped. It never happens in part.
* A read result that returns after the fabric reset is discarded, and never
  answers a later transfer.
* The core keeps running vertices.

2.4 Both resets
---------------

Both resets may be asserted together, in any order and at any time. Each then
acts as described above, and after both are released the unit behaves as after
power-up, with the memory contents kept.

3 Instruction word
==================

3.1 Fields
----------

An instruction is 64 bits. Its fields are listed below.

=========  =======  ===========================================================
Field      Bits     Meaning
=========  =======  ===========================================================
``op``     63:58    operation pair (section 3.2)
``wmask``  57:54    vector write mask, bit 54 for x to bit 57 for w
``sat``    53       saturate both results to [0, 1]
``dst``    52:48    0 to 15: output slot; 16 to 31: temporary register
``a_reg``  47:39    source a address (section 3.3)
``a_swz``  38:31    source a swizzle
``a_neg``  30       negate source a
``a_abs``  29       absolute value of source a
``b_reg``  28:24    source b register, 0 to 31
``b_swz``  23:16    source b swizzle
``b_neg``  15       negate source b
``b_abs``  14       absolute value of source b
``c_reg``  13:10    source c temporary, register 16 + ``c_reg``
``c_swz``  9:2      source c swizzle
``c_neg``  1        negate source c
``c_abs``  0        absolute value of source c
=========  =======  ===========================================================

A swizzle holds four 2-bit component selectors. Bits 1:0 select the source
component that feeds x, bits 3:2 feed y, 5:4 feed z and 7:6 feed w. The
identity swizzle is 0xE4.

3.2 Operation pairs
-------------------

``op`` encodes a vector operation V (0 to 12) and a scalar operation S (0 to 4)
as ``op = 5 * V + S - 1``. The pair V = 0, S = 0 has no code.

=====  ===========  ==========================================================
V      Vector op    Result of each component
=====  ===========  ==========================================================
0      NOP          none; writes no component, whatever ``wmask`` holds
1      MOV          a
2      ADD          a + b
3      MUL          a * b
4      MAD          (a * b) + c, with the product rounded first
5      DP3          a.x * b.x + a.y * b.y + a.z * b.z, in every component
6      DP4          a.x * b.x + a.y * b.y + a.z * b.z + a.w * b.w
7      MIN          the smaller of a and b
8      MAX          the larger of a and b
9      SLT          1.0 if a < b, else 0.0
10     SGE          1.0 if a >= b, else 0.0
11     FLR          floor(a)
12     FRC          a - floor(a)
=====  ===========  ==========================================================

=====  ===========  ==========================================================
S      Scalar op    Result
=====  ===========  ==========================================================
0      none         none
1      RCP          1 / s
2      RSQ          1 / sqrt(s)
3      EX2          2 to the power s
4      LG2          log2(s)
=====  ===========  ==========================================================

The sources a, b and c are the instruction's source a, b and c after swizzle,
flush, absolute value and negation (section 5.3). The scalar operand s is
component x of the modified source a, that is the component that ``a_swz``
selects for x. The vector operation writes the components whose ``wmask`` bit
is 1. The scalar operation, when S is not 0, writes the components whose
``wmask`` bit is 0. With ``sat`` set, both results are saturated.

3.3 Operand addresses
---------------------

Each thread t has 32 registers: inputs 0 to 15, written only by attribute
loads, and temporaries 16 to 31. There are 256 constants, shared by all
threads.

* ``a_reg`` below 256 names constant ``a_reg``. From 256 up it names register
  ``a_reg[4:0]`` of the thread, and ``a_reg[7:5]`` are ignored.
* ``b_reg`` names register ``b_reg`` of the thread.
* ``c_reg`` names temporary 16 + ``c_reg`` of the thread.

``dst`` from 16 to 31 writes temporary ``dst`` of the thread. ``dst`` from 0 to
15 writes no register, and sends one result to the east port with
``out_slot = dst``, ``out_thread`` = the thread and ``out_mask`` = the
components written, even when no component is written. The value of a
temporary that a vertex reads before it writes it is undefined.

4 Registers and memory map
==========================

4.1 Map
-------

The AHB-Lite slave decodes ``ahb_haddr[15:0]`` and ignores bits 31:16. Only
aligned word transfers (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) to the ranges
below are served. Any other size or address gets an ERROR response with no
effect. Bursts are served as
single transfers, and ``ahb_hburst`` is ignored. Releases 1.0 and 2.0 ignore
``ahb_hprot``.

Releases 2.1 and 3.0 also read ``ahb_hprot[1]``. A write that the slave takes
with ``ahb_hprot[1]`` at 0 (user mode) gets an ERROR response and has no
effect, whatever its address and size. This holds for every range below,
``THREADS`` included, and for addresses that are refused anyway. Reads are
served whatever ``ahb_hprot`` holds, and ``ahb_hprot[0]``, ``[2]`` and
``[3]`` stay unread. The outcomes in releases 2.1 and 3.0 are listed below.

===========================================  ==================================
Transfer                                     Outcome in releases 2.1 and 3.0
===========================================  ==================================
read, any ``ahb_hprot``                      as in release 2.0
write, ``ahb_hprot[1]`` = 1                  as in release 2.0
write, ``ahb_hprot[1]`` = 0                  ERROR, no effect
===========================================  ==================================

=================  ======  ====================================================
Address            Access  Content
=================  ======  ====================================================
0x0000 to 0x07FC   RW      instruction store: instruction n is at 0x8n (bits
                           31:0) and 0x8n + 4 (bits 63:32)
0x0800 to 0x0FFC   RW      release 4.0 only: instructions 256 to 511 of the
                           instruction store, placed as above
0x1000 to 0x1FFC   RW      constants: component k of constant c at
                           0x1000 + 16c + 4k
0x2000             RW      ``PROG_START``
0x2004             RW      ``PROG_END``
0x2008             RW      ``STATUS``
0x200C             RO      ``THREADS``
=================  ======  ====================================================

In releases 1.0 to 3.1 the range 0x0800 to 0x0FFC is unmapped and gets an
ERROR response. In release 4.0 the instruction store holds 512 instructions
and spans 0x0000 to 0x0FFC, so an aligned word transfer to that range is
served like one to the rest of the store and ends with OKAY. The constants
stay at 0x1000, and nothing else in the map moves.

The instruction store, the constants, ``PROG_START``, ``PROG_END`` and
``STATUS`` are the core's resources. ``THREADS`` is held on the fabric side and
is answered during a core reset too.

4.2 Control and status registers
--------------------------------

The registers are listed below. Unused bits read 0 and ignore writes.

===============  ====  =====  ====================================================
Register         Bits  Reset  Meaning
===============  ====  =====  ====================================================
``PROG_START``   7:0   0      address of a vertex's first instruction
``PROG_END``     7:0   0      address of a vertex's last instruction
``PROG_START``   8:0   0      release 4.0: address of a vertex's first
                              instruction
``PROG_END``     8:0   0      release 4.0: address of a vertex's last
                              instruction
``STATUS``       0     1      IDLE (read only): input buffer empty, every thread
                              FREE and no issue slot in flight
``STATUS``       1     0      BAD_THREAD: an attribute with ``in_thread`` >=
                              ``THREADS`` was dropped; write 1 to clear
``THREADS``      3:0   8      number of threads, the build parameter
===============  ====  =====  ====================================================

A vertex runs the instructions from ``PROG_START`` up to ``PROG_END``. The
address wraps from 255 to 0, so a program always has between 1 and 256
instructions. Writes to the read-only bits are ignored and answered OKAY.

In release 4.0 both registers hold bits 8:0, and bits 31:9 read 0. The
address wraps from 511 to 0, so a program has between 1 and 512
instructions. A program that wraps from 255 to 0 in an earlier release must
therefore be moved, because release 4.0 would run instructions 256 to 511 as
well. For example, ``PROG_START`` = 248 and ``PROG_END`` = 5 run 14
instructions in release 3.1 and 270 in release 4.0. For release 4.0 that
program is loaded as one block at 248 to 261, with ``PROG_END`` = 261. A
program that does not wrap runs the same instructions in both releases.

4.3 Transfers
-------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are 1. A served transfer holds ``ahb_hreadyout`` low in its data
phase until the core has done it, and then ends with OKAY. Writes are not
posted: a write's OKAY means that it has taken effect. An ERROR response takes
two cycles, the first with ``ahb_hreadyout`` 0 and the second with 1, both with
``ahb_hresp`` 1. In releases 2.1 and 3.0 a user-mode write is refused in its
address phase, like a transfer to an unmapped address, so its ERROR has the
same two cycles, also during a core reset. A read of ``THREADS`` ends with
OKAY in its first data-phase cycle. ``ahb_hrdata`` is 0 after a fabric reset
and then holds the data of the last read that ended with OKAY until the next
such read ends.

Accesses to the instruction store and to the control registers take no issue
slot. A constant access takes one issue slot, like an instruction, and its data
passes the lanes unchanged. An access to the instruction store or a control
register takes about 7 to 12 ``hclk`` cycles and a constant access about 13 or
more, depending on the wait for a slot, so the crossing carries at most about
one access in ten core cycles. When an acknowledge and a core reset are seen in
the same cycle, the transfer ends with OKAY, because the access was done.

4.4 Crossing
------------

The fabric side and the core exchange each transfer by a four-phase handshake
of two level signals, request and acknowledge, each seen by the other side
through a two-stage synchronizer. The address, direction and write data are
held in flops that have no reset and change only when a new request starts,
which happens only once the acknowledge of the previous one has fallen. The
core copies them when it accepts the request. The outcomes are listed below.

=========================================  ====================================
Case                                       Outcome
=========================================  ====================================
core reset seen while a transfer waits     ERROR response, request withdrawn;
                                           a write may already have taken
                                           effect
fabric reset during a transfer             no response; the core completes a
                                           write whose slot it has taken, drops
                                           one it has not, and discards a read
                                           result
access to a core resource in core reset    ERROR response, no effect
first access after a fabric reset          served normally
=========================================  ====================================

4.5 Ordering on shared resources
--------------------------------

The outcomes where requests meet on one address or resource are listed below.

===============================================  ==============================
Case                                             Outcome
===============================================  ==============================
constant write and an instruction reading it     The write of constant c in the
                                                 slot starting at edge S takes
                                                 effect at edge S + 8. An
                                                 instruction whose src a read
                                                 falls before S + 8 sees the
                                                 old value, and one after sees
                                                 the new value. An instruction
                                                 whose read would fall at
                                                 S + 8 is held and issued in a
                                                 later slot.
constant read and write over AHB                 in AHB order, one at a time
instruction write and a fetch of that address    the fetch sees either the old
                                                 or the new 32-bit word, never
                                                 a mix; the order is free
change of program, bounds or constants           A change that a running vertex
                                                 must see whole (both words of
                                                 an instruction, a program,
                                                 ``PROG_START`` with
                                                 ``PROG_END``, the constants
                                                 that one vertex reads
                                                 together) is defined only
                                                 while STATUS.IDLE is 1; the
                                                 host stops the fetch unit and
                                                 waits for IDLE first. Single
                                                 words may be written at any
                                                 time, with the outcomes above
                                                 where a running vertex reads
                                                 them.
results of different threads at the east port    order is free
results of one thread at the east port           program order
attributes of one vertex                         load in arrival order
===============================================  ==============================

5 Number format
===============

5.1 Encoding
------------

Values are IEEE 754 single precision. Rounding is to nearest, ties to even.
Denormals are not supported. A denormal operand (exponent field 0, fraction not
0) is read as a zero of the same sign. A result whose magnitude, after rounding
to 24 significant bits with an unbounded exponent, is below 2^-126 is written as
a zero of the result's sign. A result whose rounded magnitude is 2^128 or more
is written as an infinity of its sign.

Every NaN result is the canonical NaN 0x7FC00000. An operation with a NaN
operand returns the canonical NaN, except PASS (section 11) and where stated.

5.2 Zeros and infinities
------------------------

* x + (-x) is +0 for finite x. (-0) + (-0) is -0, and (+0) + (-0) is +0.
* A zero result of a multiplication has the sign of the product.
* A result flushed from below 2^-126 keeps its sign.
* inf - inf and 0 * inf give NaN. Other operations with infinities follow IEEE
  754.

5.3 Source modifiers
--------------------

Each source component passes through the following steps, in order: swizzle,
flush of a denormal to zero, absolute value (sign cleared) and negation (sign
inverted). A NaN keeps its bits through these steps and is made canonical by
the operation that reads it.

5.4 Saturate
------------

With ``sat`` set, a result r is replaced as follows: NaN by +0; r <= 0 (both
zeros included) by +0; r >= 1.0 by 1.0 (0x3F800000); other values are kept.

6 Vector operations
===================

The results of each operation, on the modified sources a, b and c, are listed
below.

======  ========================================================================
Op      Exact result
======  ========================================================================
MOV     a, with a NaN made canonical
ADD     round(a + b)
MUL     round(a * b)
MAD     round(round(a * b) + c); the product follows the rules of MUL,
        including the flush and overflow to infinity
MIN     NaN if either is NaN; else the smaller, with -0 below +0
MAX     NaN if either is NaN; else the larger, with -0 below +0
SLT     1.0 if a < b, else +0; -0 equals +0, and any NaN gives +0
SGE     1.0 if a >= b, else +0; -0 equals +0, and any NaN gives +0
FLR     NaN for NaN; a for an infinity, a zero or abs(a) >= 2^23; else the
        largest integer not above a (+0 for 0 < a < 1, -1.0 for -1 < a < 0)
FRC     round(a + (-FLR(a))), which is NaN for an infinity, +0 for an integer,
        and may round to 1.0 for a small negative a
======  ========================================================================

7 Dot products
==============

DP3 and DP4 add the rounded lane products p0 to p3 (p0 to p2 for DP3), each
formed as by MUL, with one final rounding. The special cases come first: any
NaN product gives NaN; products of +inf and -inf together give NaN; otherwise
an infinite product gives that infinity.

Otherwise each product is split into its sign s_i, biased exponent e_i and
24-bit significand m_i with the hidden bit (m_i = 0 and e_i = 0 for a zero).
With E the largest e_i, each term is aligned into a fixed-point window of 50
bits:

    A_i = floor(m_i * 2^26 / 2^(E - e_i))

so bits shifted below the window are dropped, and a term with E - e_i >= 50 is
0. The exact integer sum S = sum of (-1)^s_i * A_i is then rounded to 24
significant bits, to nearest with ties to even, and scaled by
2^(E - 127 - 23 - 26). The flush and overflow rules of section 5.1 apply. A sum
S of 0 gives +0. With ``sat`` the result is then saturated.

8 Scalar operations
===================

8.1 Method
----------

Each scalar operation reads the scalar operand s, handles the special cases of
table 8.2, and otherwise evaluates its function on a reduced argument by linear
interpolation in a table of 65 entries of 24 bits (1,560 bits, under the limit
of 2,000). For a table T, a 6-bit index i and a k-bit fraction t, the
interpolated value is

    r = T[i] + ((T[i + 1] - T[i]) * t) >>> k

where >>> is an arithmetic shift (a floor of the signed product). Each table
stores its entries minus an offset, so that every entry fits in 24 bits. The
table modules of the RTL are generated from the formulas below by a script that
is committed beside them, rounding each entry to the nearest integer (halves
away from zero).

8.2 Special cases
-----------------

The results for special operands are listed below. A denormal operand is a
zero (section 5.1).

=====  ==========  =========  =========  =========  ==========================
Op     +0, -0      +inf       -inf       NaN        other
=====  ==========  =========  =========  =========  ==========================
RCP    +inf, -inf  +0         -0         NaN        section 8.3
RSQ    +inf, -inf  +0         NaN        NaN        NaN if s < 0, else 8.3
EX2    1.0, 1.0    +inf       +0         NaN        section 8.3
LG2    -inf, -inf  +inf       NaN        NaN        NaN if s < 0, else 8.3
=====  ==========  =========  =========  =========  ==========================

8.3 Functions
-------------

Here s = (-1)^sign * m * 2^(e - 127) with m = 1 + f / 2^23, f the 23-bit
fraction and e the biased exponent.

**RCP.** T[j] = round(2^24 / (1 + j/64)) for j = 0 to 64, stored minus 2^23.
i = f[22:17], t = f[16:0], k = 17. If r = 2^24 the result is 2^(127 - e) with
the sign of s. Otherwise it is (r / 2^23) * 2^(126 - e), with fraction
r[22:0].

**RSQ.** The nodes are N_j = 1 + j/32 for j = 0 to 32 and
N_j = 2 + (j - 32)/16 for j = 32 to 64, and T[j] = round(2^24 / sqrt(N_j)),
stored minus 2^23. With p = 1 when e - 127 is odd, i = {p, f[22:18]},
t = f[17:0] and k = 18. With q = (e - 127 - p) / 2, the result is 2^-q if
r = 2^24, and otherwise (r / 2^23) * 2^(-q - 1).

**EX2.** The operand is turned into a fixed-point number X = floor(s * 2^23) on
32 bits. Then n = X >>> 23 and g = X[22:0]. T[j] = round(2^23 * 2^(j/64)),
stored minus 2^23. i = g[22:17], t = g[16:0] and k = 17. The result is
(r / 2^23) * 2^n, with r = 2^24 read as 1.0 * 2^(n + 1). A result at or above
2^128 is +inf, and one below 2^-126 is +0, so s >= 128 gives +inf and
s < -126 gives +0.

**LG2.** T[j] = round(2^23 * log2(1 + j/64)), stored as is (0 to 2^23).
i = f[22:17], t = f[16:0] and k = 17. The fixed-point sum
V = (e - 127) * 2^23 + r is exact on 32 bits, and the result is V / 2^23
rounded to nearest even, or +0 if V = 0.

8.4 Accuracy
------------

The largest errors of the table functions against the exact functions, found
by the reference model's accuracy scan over every fraction (both exponent
parities for RSQ), are listed below. The final rounding of the LG2 result and
the truncation of the EX2 operand to 23 fraction bits come on top.

=====  =========================  =================
Op     Largest error              Bound
=====  =========================  =================
RCP    relative, 6.01e-5          below 2^-14
RSQ    relative, 8.88e-5          below 2^-13
EX2    relative, 1.47e-5          below 2^-16
LG2    absolute, 4.35e-5          below 2^-14
=====  =========================  =================

9 Threads and issue
===================

9.1 Thread states
-----------------

Each thread is FREE, LOADING, LOADED or RUNNING, and starts FREE after reset.

=========  ====================================================================
State      Meaning
=========  ====================================================================
FREE       holds no vertex
LOADING    some attributes of a vertex are loaded, the last one is not
LOADED     the attribute with ``in_last`` is issued but not yet written
RUNNING    runs its program, from ``PROG_START`` to ``PROG_END``
=========  ====================================================================

The fetch unit names the thread of each attribute with ``in_thread`` and uses
the IDs 0 to ``THREADS`` - 1 in rotation; any order is served by the rules
below. Attributes wait in an input buffer of
4 entries, in arrival order. ``in_ready`` is 1 when the core is out of reset
and the buffer has room.

The attribute at the head of the buffer is handled as follows:

* ``in_thread`` >= ``THREADS``: the attribute is dropped at a choice edge,
  which then chooses no load but may choose an instruction, with no write and
  no state change, and STATUS.BAD_THREAD is set.
* Its thread is FREE or LOADING: its load is issued. The thread becomes
  LOADING, or LOADED if ``in_last`` is 1.
* Its thread is LOADED or RUNNING: the attribute waits at the head.

A load writes the attribute's 128 bits unchanged into input register
``in_index`` of the thread. A LOADED thread becomes RUNNING once its last load
has been written, and starts at ``PROG_START``. A thread becomes FREE when its
instruction at ``PROG_END`` issues, at the start of that instruction's slot,
so the load of its next vertex is chosen at the following choice edge at the
earliest.

9.2 Issue slots
---------------

The unit issues at most one operation per slot of two ``clk`` cycles. The
sequencer chooses the content of a slot at each choice edge, the rising edges
E0 + 2j for whole j, and the slot then starts two cycles later. Its choice, in
this order of priority:

1. a constant access from the AHB port that is waiting;
2. the load of the head attribute, where section 9.1 allows it;
3. the next instruction of a RUNNING thread whose previous instruction issued
   at least five slots earlier, the threads taken in turn.

A thread therefore issues at most one instruction in five slots, because its
result is written at edge 8 of the slot and its next read must come after it.
Five ready threads keep every slot used. An instruction is held, and its slot
left empty, when its src a read would meet a constant write of the same
address at one edge (section 4.5), or when it writes an output slot and the
output buffer has no free entry for it. Loads and constant accesses need no
spacing.

9.3 Output buffer
-----------------

Results to the east port wait in a buffer of 8 entries. An instruction that
writes an output slot issues only while an entry is free for it, counting the
instructions in flight, so ``out_ready`` at 0 never stalls the pipeline, and
no result is lost.

10 Latency
==========

Every operation class (vector, DP3 and DP4, scalar, attribute load and AHB
constant access) reads the register memories at edge 0 of its slot and writes
its result at edge 8. A MAD thus completes in 8 cycles and a DP4 in 8, against
the required 8 and 10.

At the ports, on an idle unit with ``out_ready`` held at 1, a vertex of one
attribute (with ``in_last``) and a program of one instruction of any class that
writes an output slot is timed as follows. If the attribute is accepted at a
rising edge A, its result is taken at the east port at edge A + 23 when
A - E0 is even, and at A + 22 when it is odd.

11 Lane operations
==================

11.1 Codes
----------

The lane executes the operations below on its own component. a, b and c are
the components selected by ``op_sel_a``, ``op_sel_b`` and ``op_sel_c`` after
flush, ``op_abs`` and ``op_neg`` (section 5.3).

======  =======  ===============================================================
Code    Name     ``res``
======  =======  ===============================================================
0       PASS     the selected component of ``op_a``, bits unchanged; no flush,
                 modifier or saturate
1       MOV      a
2       ADD      a + b
3       MUL      a * b
4       MAD      (a * b) + c
5       MIN      min(a, b)
6       MAX      max(a, b)
7       SLT      a < b
8       SGE      a >= b
9       FLR      floor(a)
10      FRC      a - floor(a)
11-15   none     +0
======  =======  ===============================================================

Every operation except PASS then applies ``op_sat``. ``prod`` is round(a * b)
for every operation, computed whenever ``op_valid`` is 1.

11.2 Timing
-----------

An operation driven on the ``op_*`` ports in the cycle after edge 2 (the
top's broadcast register) is registered by the lane at edge 3. ``prod`` is
registered at edge 5 and ``res`` and ``res_wmask`` at edge 7. The stages up to
``prod`` are clocked only when an operation with ``op_valid`` is in them. The
result stages are clocked only when it also has ``op_wmask``. ``prod`` and
``res`` keep their last values otherwise.
