.. ==============================================================================
.. routing.rst: record of the first routed runs L1, L2, T1 to T3
.. ==============================================================================

=============================
Runs L1, L2, T1 to T3: routing
=============================

The lane (L1, L2) routed at once. Layer adjustments of 0.3, 0.3, 0.15 and 0.15
on met1 to met4 left no overflow, the router found no violation, and the
extracted timing read +0.498 ns of setup at ss and +0.092 ns of hold at ff.

The first global route of the top (T1) overflowed on 1,982 edges by 3,570
tracks, almost all in the two 64 um column channels of the register block and
worst at the mouth of the east channel. About 205 nets cross each channel,
against about 139 met2 and 65 met4 tracks. The cells in the channels are few,
so the load is through-nets: the flipped upper row's port 0 faces north, and
its nets run the length of the channel to the sequencer and the AHB logic.
Adjustments of zero inside the channels only cut their capacity and did
nothing. Opening met2 and met4 fully over the die (T3, with 0.1 on met1) left
no overflow, and detailed routing then found no violation.

Sixteen antenna violations remained after the first detailed route, all on
via4 into memory inputs on the west side, reached over the macro on met5. The
memory input nets are now kept below met5, and a round of diode repair after
routing leaves none.

The results are listed below.

======  ===============  ===========  ========  ========  ========
Run     Overflow         Setup (ss)   Hold      DRC       Antennas
======  ===============  ===========  ========  ========  ========
T1      3,570 tracks     -            -         -         16
T3      0                +0.264       +0.096    0         0
======  ===============  ===========  ========  ========  ========
