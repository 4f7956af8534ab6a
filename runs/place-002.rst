Capture flops at the memory pins
================================

This run on 2026-12-22 repeated ``place-001`` with two changes. The flops that capture each memory's read
data (488) are fixed in the first rows outside the halo under its pins before placement
(``flow/capture.tcl``), and a density guide of 40% lies over the north strip during global placement.

=========================  ===============  ==============
Figure                     place-001        place-002
=========================  ===============  ==============
Worst slack, placed        +0.09 ns         +0.40 ns
Worst slack, global route  -3.34 ns         -1.26 ns
TNS, global route          -73.23 ns        -28.22 ns
Overflow (gcells)          4,631 (2,635)    681 (510)
Nets in the four gaps      99, 95, 92, 102  70, 68, 74, 72
Nets over the memories     355              314
=========================  ===============  ==============

The worst path after global routing moved to the correction. Its logic split between the lag intake in
the north-west and the correction-buffer pins in the west column, so a 0.31 pF wire crossed the
line-buffer row on the path from ``u_correction.stage2_miss_a`` through a multiplexer and a ripple
carry of 12 stages into ``u_correction.ring_i[2][18]`` (-1.26 ns). The row engine still held the north
strip above LB2 at 40% density. The next run narrowed the north strip (``place-003``).
