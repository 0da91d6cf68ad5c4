.. ==============================================================================
.. placement.rst: record of placement runs P0 to P4
.. ==============================================================================

==============================
Runs P0 to P4: placed timing
==============================

Both levels were placed with scan flops, clock gates, the 5% derates and the
setup uncertainty in, at ss_100C_1v60 with ideal clocks.

The first placement (P0) met at the lane, whose worst path is the product
register to its port against the 9.5 ns budget. The top missed by 12 ps in the
scalar slot's table stage, and 39 memory address pins were over their 0.10 ns
slew limit, because nothing drove them from beside the pin::

    top   WNS -0.012  TNS -0.012  worst u_scalar.carry_3[3] -> u_scalar.leading_4[0]
          39 max-slew misses at memory addr0/addr1 pins, worst 0.33 ns at u_rf0.u_macro/addr0[7]

Timing repair after placement (P1) took the top to +1.250 ns, but it shrank the
lane's output buffers to 1x cells, because the lane's constraints show only
10 fF on its ports, and it shrank or removed the buffers at the memories' read
pins. P2 kept both kinds at size. P3 put a ``buf_8`` driver beside every
switching address and mask pin, which left 14 misses on the west column, whose
``addr0`` pins face the core edge. P4 added a 24 um channel on that side, so
that those drivers sit within 15 um of their pins.

The results before and after are listed below.

======  ==========  ==========  ==========  ==========  ==============
Level   WNS P0      TNS P0      WNS P4      TNS P4      Slew misses P4
======  ==========  ==========  ==========  ==========  ==============
lane    +0.894      0           +0.894      0           0
top     -0.012      -0.012      +1.315      0           0
======  ==========  ==========  ==========  ==========  ==============

At P4 the worst groups of the top are DP stage A from lane 0 (+1.315 ns), the
scalar table stage (+1.447 ns), DP stage B (+1.481 ns) and the half-cycle read
(+2.436 ns after the macro's estimated delay). Hold and clock skew were not
judged at placement.
