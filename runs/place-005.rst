Deep north strip without fences
===============================

This run on 2026-12-22 went back to ``place-002`` (north strip 150 um deep, side pins six tracks apart,
no fences) with the density guide over the north strip at 20% in place of 40%.

=========================  ==============  ==============
Figure                     place-002       place-005
=========================  ==============  ==============
Worst slack, placed        +0.40 ns        -0.20 ns
Worst slack, global route  -1.26 ns        -5.08 ns
TNS, global route          -28.22 ns       -254.68 ns
Overflow (gcells)          681 (510)       635 (395)
Nets in the four gaps      70, 68, 74, 72  29, 71, 72, 77
=========================  ==============  ==============

Congestion fell, but lane logic again straddled the row: a cell of lane 0 at (1,943, 960) um drives two
cells at (1,982, 1,228) um, above LB2. The global route took that net west to the LB0/LB1 gap and along
the north edge, about 2.5 mm and 0.45 pF, and the path from ``u_engine.g_lane[0].u_lane.operand_i[2]``
into ``g_rank[1].product_i[19]`` missed by 5.08 ns. Whatever logic sits beside the bin memories talks
across the row, so the next run keeps their flanks empty (``place-006``).
