.. ==============================================================================
.. runs.rst: table of layout runs of both levels
.. ==============================================================================

==============
Run table
==============

Every run that decided something is listed below, with the stage it reached.
Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with the 5%
derates and the uncertainty of the constraints, in ns. Figures at placement
use ideal clocks and placement parasitics. Figures at a memory pin rest on the
typical-only memory view and are estimates. Area is the standard-cell area in
um2 (macros and lanes at the top not included). The records named in the last
column give the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 7 8 12 9 9 9 10 7 10 19

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - both
     - synthesis
     -
     -
     -
     -
     -
     -
     - synthesis
   * - P0
     - lane
     - placement
     - +0.894
     - 0
     -
     -
     -
     -
     - placement
   * - P0
     - top
     - placement
     - -0.012
     - -0.012
     -
     -
     -
     -
     - placement
   * - P4
     - top
     - placement
     - +1.315
     - 0
     -
     -
     -
     -
     - placement
   * - L2
     - lane
     - final
     - +0.498
     - 0
     - +0.092
     - 0
     - 0
     - 50,548
     - routing
   * - T1
     - top
     - global route
     -
     -
     -
     - 3,570
     -
     -
     - routing
   * - T3
     - top
     - final
     - +0.264
     - 0
     - +0.096
     - 0
     - 0
     -
     - routing
   * - T8
     - top
     - final
     - -0.076
     - -0.096
     -
     - 0
     - 0
     -
     - clock tree
   * - T13
     - lane
     - final
     - +0.425
     - 0
     - +0.079
     - 0
     - 0
     -
     - clock tree
   * - T13
     - top
     - final
     - +0.189
     - 0
     - +0.105
     - 0
     - 0
     -
     - clock tree
   * - T15
     - top
     - final
     - +0.242
     - 0
     - +0.083
     - 0
     - 0
     -
     - clock tree
   * - F1
     - lane
     - final
     - +0.517
     - 0
     - +0.106
     - 0
     - 0
     - 51,388
     - sign-off
   * - F1
     - top
     - final
     - +0.308
     - 0
     - +0.104
     - 0
     - 0
     -
     - sign-off
   * - F2
     - top
     - final
     - +0.255
     - 0
     - +0.112
     - 0
     - 0
     - 239,530
     - sign-off
   * - R1
     - lane
     - final
     - +0.515
     - 0
     - +0.063
     - 0
     - 0
     - 52,125
     - closure
   * - R2
     - lane
     - final
     - +0.586
     - 0
     - +0.088
     - 0
     - 0
     - 52,487
     - closure
   * - R2
     - top
     - final
     - +0.048
     - 0
     - +0.078
     - 0
     - 0
     -
     - closure
   * - R5
     - top
     - final
     - +0.368
     - 0
     - +0.067
     - 0
     - 0
     -
     - closure
   * - R9
     - top
     - final
     - +0.250
     - 0
     - +0.067
     - 0
     - 0
     - 242,018
     - closure
   * - RS1
     - top
     - sign-off
     - +0.331
     - 0
     - +0.038
     - 0
     - 0
     -
     - closure
   * - RS2
     - top
     - sign-off
     - +0.435
     - 0
     - +0.059
     - 0
     - 0
     - 242,018
     - closure
   * - RS4
     - top
     - sign-off
     - +0.435
     - 0
     - +0.059
     - 0
     - 0
     - 242,018
     - closure
