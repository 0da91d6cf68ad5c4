.. ==============================================================================
.. clock_tree.rst: record of the clock tree runs T4 to T13
.. ==============================================================================

===============================
Runs T4 to T13: clock tree skew
===============================

The core clock's skew across the top and the lanes must stay within 0.7 ns and
its insertion delay within 6.0 ns. The lanes' internal insertion is about
1.6 ns at ss, so the top's tree reaches the lane clock pins that much earlier
than its own flops.

At first the memories' clock pins were cut from the tree and hung afterwards
on the nearest register leaf (T1 to T4). At T4 one leaf carried two flops and
five memory clock pins, and the skew rose to 0.948 ns. Left to the tree
builder, each memory clock pin gets a leaf of the register tree of its own and
is balanced with the flops, so the cut was removed.

At T8 the rebuilt placement gave a tree of 16 levels and 0.777 ns of skew after
routing. Judged at the clock tree stage, a cluster of 40 sinks at 120 um gave
13 levels and a leaf slew near 200 ps. At T11 the clock nets turned out 30 to
70% lighter in the estimates at the clock tree stage than after extraction,
so the estimates now come from the slow extraction rules. At T12 and T14 the
sign-off antenna check found nets into the lanes that the flow did not see,
because the top's database carried the placed lane's abstract without gate
areas and counted the diode's gate area. Both were corrected in the database.

The results are listed below, measured on the routed layout with the lanes'
insertion added.

======  ====================  ==========  ===========  ========
Run     Insertion ss (ns)     Skew (ns)   Setup (ss)   Hold (ff)
======  ====================  ==========  ===========  ========
T4      4.55 to 5.48          0.948       -            -
T5      4.16 to 4.79          0.622       +0.132       +0.096
T8      5.08 to 5.80          0.777       -0.076       -
T11     3.99 to 4.49          0.503       -            -
T13     4.00 to 4.45          0.457       +0.189       +0.105
======  ====================  ==========  ===========  ========

The project's own clock tree check, with the lanes linked flat and the late
derate on every arrival, read 5.294 ns and 0.636 ns of skew at ss on the T9
layout. Clock-path slew is not limited by the constraints, so it was not
measured.
