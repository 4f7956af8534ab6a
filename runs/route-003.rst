First detailed route of the macro
=================================

These runs on 2026-12-23 took the macro from the netlist of ``synth-001`` (``RANK`` 2) to a routed
database and a GDS. The last of them ran the flow of commit 206bb35 (``make route gds`` on eight
threads). Its stages from the global route onward took 2 min 4 s on a loaded host; the whole flow
from the floorplan takes about 5 minutes.

What changed since route-002
----------------------------

``route-002`` stopped at global route with an overflow of 226 in 95 gcell edges. Each change below
answered one cause in its congestion report, and the runs in between were judged at global route.

========================================  =====================================================  ==========================
Change                                    Cause in the report                                    Congested edges after
========================================  =====================================================  ==========================
Clean band of 1.44 um, not the whole      margin gcells gave two tracks to four or five pins'    44 (62 before repair)
10 um margin                              nets on the west, east and notch edges
Correction channel 40 um wide and free    the placer's cells in the channel between the          10
of cells, adjustments 0.55/0.4 on         correction-buffer columns overflowed its mouths
Metal2/3
Adjustments 0.5/0.35 on Metal2/3, none    one edge at the top-right corner of CB3, where only     0
on Metal4, Metal5 and TopMetal1           the upper layers pass beside the memory
Output pins 0.48 um back from the notch   35 router shorts where the pins touched the outside    0 router markers
                                          of the L, which the router takes for an obstruction
========================================  =====================================================  ==========================

Two faults of the route stage's gate came to light on the way. The router writes no congestion
report for a route without overflow, so the gate read a stale report of an earlier run, and the
database carried the congestion markers of the placement stage's route, which the router wrote
into the next route's report. The stage now deletes both before it routes. The placement stage's
route still ends with one edge one track over its adjusted capacity, where the router reports free
tracks; the route stage, after the clock tree, has none.

Result
------

=====================================  ================================================
Item                                   Value
=====================================  ================================================
Die                                    2,493.6 x 1,580.04 um, notch 747.84 x 551.88 um
Cells in the routed netlist            94,186 (11 SRAMs, 14 antenna cells), 66,271 fill
Utilization after the clock tree       66% (2,535,178 um2 of cells and memories)
Global route                           no overflow, setup +0.63 ns slow, hold +0.10 fast
Detailed route                         11.8 s, 0 router markers, 0 antenna violations
Wire length                            4.94 m (sign-off's routing figure)
Setup, extracted, slow / fast          +0.67 / +1.09 ns
Hold, extracted, slow / fast           +0.14 / +0.04 ns
Line-buffer gaps, nets                 5, 22, 2, 9
GDS                                    112 MB, 360 cells
=====================================  ================================================

Clock trees on extracted wires, arrival at the registers in ns:

==========  ======  ======  =====  ======  ======
Clock       Corner  Sinks   Min    Mean    Max
==========  ======  ======  =====  ======  ======
pix_clk     slow    10,227  1.649  1.701   1.874
pix_clk     fast    10,227  0.707  0.729   0.799
apb_clk     slow    1,329   0.960  0.995   1.032
apb_clk     fast    1,329   0.424  0.434   0.446
==========  ======  ======  =====  ======  ======

The memories clock 0.99 to 1.48 ns at the slow corner, ahead of the registers, as the tree stage taps
them. The routed netlist is proved equal to the synthesized one (``make equivalence-layout``, 13 s).

Open after this run: the hold margin at the fast corner is 0.04 ns on the route stage's own
extraction, against the repair's aim of 0.10 ns, and sign-off may read it lower.
