Placement after the two-stage scale multiply
============================================

This run on 2026-12-22 repeated the layout stages of ``place-007`` unchanged on the netlist that
``make synth`` gives at commit 34e439d, where ``u_scale`` multiplies in two registered halves and rounds
in a stage of its own. It ran as ``make groute`` on six threads and took 42 s.

==============================  ================  ================
Figure                          place-007         place-008
==============================  ================  ================
Instances after placement       91,884            91,807
Utilization after placement     66.2%             66.2%
Worst slack, placed             -0.01 ns          +0.04 ns
TNS, placed                     -0.01 ns          0.00 ns
Worst slack, global route       -8.51 ns          -0.90 ns
TNS, global route               -90.34 ns         -27.43 ns
Worst slack after repair        -0.68 ns          +0.55 ns
TNS after repair                -4.71 ns          0.00 ns
Congested gcells after route    205               103
Nets in the four gaps           4, 28, 5, 7       4, 28, 1, 6
Nets over the memories          168               173
==============================  ================  ================

Setup is met at the slow corner after placement and after the global route with its electrical repair,
with ideal clocks and wires estimated from the routes. The scale unit no longer appears among the
worst paths. The remaining congestion lies in the edge gcells beside the APB pins on the west and east
edges (``reports/5_groute_congestion.rpt``: ``apbw_prdata``, ``apbe_pwdata`` and their neighbours, five
wires for two tracks), where the margin is closed to routing but for the pins. Hold, the clock tree and
detailed routing were not run.
