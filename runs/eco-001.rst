The ECO stage on the routed macro
=================================

``flow/eco.tcl`` runs after the route stage on its database and extraction (``make eco``, part of
``make gds``). It ran twice on 2026-12-23 on the routed layout of ``route-006``, copied into folders of
its own, on four threads.

With the flow's own settings it found nothing to repair and passed the routed layout on unchanged:
the final DEF equals the route stage's byte for byte::

    eco: routed layout, setup 0.610 ns, hold 0.069 ns, 0 electrical violations
    eco: nothing to repair

To see the repair work, the second run asked for 0.12 ns of hold (``ECO_HOLD_MARGIN=0.12``), which the
layout misses at 80 endpoints at the fast corner. The stage inserted 440 hold buffers and 5 repair
buffers, resized one cell, legalized only the new and changed cells around the locked rest, removed
the wires of the 950 nets that they touch and routed those again, in 48 s:

======================  ======================  =====================
Figure                  routed (``route-006``)  after the ECO
======================  ======================  =====================
Setup, slow / fast      +0.61 / +1.10 ns        +0.61 / +1.10 ns
Hold, slow / fast       +0.16 / +0.07 ns        +0.30 / +0.14 ns
Router markers          0                       0
Antenna violations      0                       0
Electrical violations   0                       0
======================  ======================  =====================

The second run's layout was not signed off; it only shows that the stage repairs and routes clean.
The stage fails when a miss remains after its repair.
