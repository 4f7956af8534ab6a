Narrow north strip
==================

This run on 2026-12-22 kept the capture flops of ``place-002``, made the north strip 60 um deep above the
bin memories in place of 150 um, lowered the density guide over it to 25%, and set the side pins four
tracks apart so that they stay beside the strip.

=========================  ==============  ==============
Figure                     place-002       place-003
=========================  ==============  ==============
Worst slack, placed        +0.40 ns        -0.40 ns
Worst slack, global route  -1.26 ns        -10.47 ns
TNS, global route          -28.22 ns       -172.67 ns
Overflow (gcells)          681 (510)       1,316 (822)
Nets in the four gaps      70, 68, 74, 72  34, 85, 83, 90
=========================  ==============  ==============

It failed. The area beside the bin memories, 1.6 mm long and 134 um deep, stayed open, and part of lane
3 filled it above LB2 while the rest of the lane sat below the row. Inside one multiplier of
``u_engine.g_lane[3]`` two nets of 0.42 and 0.61 pF crossed the row, and the path into
``g_rank[0].product_q[12]`` missed by 10.47 ns after global routing. A guide of lower density does not
stop such a split, since the placer sees the lane's two halves 270 um apart, not the 2 mm detour. Fences
for the lanes were tried next (``place-004``).
