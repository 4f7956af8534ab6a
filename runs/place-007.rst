Side pins on two layers, repair after global routing
====================================================

This run on 2026-12-22 is ``place-006`` with two changes to the flow. The west and east pins, and the
output pins on the notch's side edge, alternate between Metal3 and Metal5, each pair on one layer. The
global-route stage repairs slew and load on the routed wires, reroutes what the repair changed, and
reports timing both before and after it, since a wire that the route stretches round a memory is
buffered in any flow before timing repair.

==============================  ================  ================
Figure                          place-006         place-007
==============================  ================  ================
Worst slack, placed             -0.01 ns          -0.01 ns
Worst slack, pix_clk, placed    +0.25 ns          +0.43 ns
Worst slack, global route       -1.63 ns          -8.51 ns
TNS, global route               -14.43 ns         -90.34 ns
Worst slack after repair        not run           -0.68 ns
TNS after repair                not run           -4.71 ns
Overflow (gcells)               171 (94)          263 (205), after repair
Nets in the four gaps           4, 32, 3, 8       4, 28, 5, 7
Nets over the memories          165               168
==============================  ================  ================

The worst placed path is still the APB feedthrough from ``apbw_paddr[11]`` to ``apbe_paddr[11]``, which
crosses the 2.5 mm die in its 2.0 ns. Straight after global routing, ``u_scale`` misses by up to
8.51 ns, through a ``nor4_1`` that drives 0.25 pF across its spread between the row engine and the
correction buffers: the figure before repair follows where that small unit lands, from run to run.
After the electrical repair only ``u_scale.product`` misses, by 0.68 ns, the one-cycle complex multiply
named among the RTL changes in ``place-006``. The overflow at the west and east edges fell from 93 to
74, and most of what remains lies in the edge gcells, whose margin is closed to routing but for the
pins, and over the correction-buffer memories at y 600 to 700 um.
