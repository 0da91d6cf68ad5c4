.. ==============================================================================
.. synthesis.rst: record of the first synthesis, run S1
.. ==============================================================================

=======================
Run S1: first synthesis
=======================

Both levels were synthesized at ss_100C_1v60 with the memory views last and the
technology LEF for wire values, keeping the unit boundaries so that each unit
could be counted. The top was built at each value of ``THREADS``. The counts
exclude the six memories, and the top's count excludes the lanes.

=========  ==================  ===============  ============  ========
THREADS    Top's own logic     One lane         Four lanes    Total
=========  ==================  ===============  ============  ========
6          15,212              4,846            19,384        34,596
7          15,316              4,846            19,384        34,700
8          15,384              4,846            19,384        34,768
=========  ==================  ===============  ============  ========

At eight threads the top's logic splits into the DP tree (4,280), the scalar
slot (4,226), the sequencer (1,142), the AHB units (635) and the operand,
write-back and buffer units. Each thread costs about 85 cells, so ``THREADS`` is
set to 8, the value nearest the estimate of 70,000, and the plan carries the
measured size. The lane's datapath maps to 4,846 cells, of which 510 are full
adders, against the estimate of 13,000, and nothing was added to it.

Synthesis met 12.0 ns by its own estimate at both levels. Its per-stage report
with ideal clocks read about -1 ns in the lane's product and adder stages and
in the DP tree, which placement with timing repair later removed (run P4).
