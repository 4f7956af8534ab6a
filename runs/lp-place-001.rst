Low-power revision, placement 1: the row engine beside the lanes
================================================================

The plan asked whether a floorplan drawn from the data flow, with the row engine beside the lanes
that feed it, saves power (Low-power revision, Floorplan). A placement guide held the row engine's
cells (``u_engine.u_row_engine.*``) in the strip between the correction buffers and the line-buffer
column, x 914 to 1,371 um and y 597 to 1,504 um, through both global placements. It ran on
2026-12-23 on release 1.0's netlist, because the revision's netlist was not yet synthesized, and it
is compared with release 1.0's own placement of the same netlist. Memories, outline, pins and keep-outs
were release 1.1's.

========================================  =============  ============
Figure                                    Release        With guide
========================================  =============  ============
row engine to lanes, between centres      1.64 mm        0.68 mm
setup after placement repair, WNS / TNS   -0.25 / -1.38  -0.79 / -2.89
setup at global route, WNS / TNS          -0.50 / -5.05  -1.32 / -6.22
worst path at global route                fit            lane 1 pair_odd_q
legalized wire (half perimeter)           4.242 m        4.694 m
nets into the row engine                  390 mm         553 mm
nets out of the row engine                106 mm         65 mm
lane results into the row engine          26.8 mm        146 mm
sequencer into the row engine             24.9 mm        123 mm
global-route edges over capacity          none           6% of the die, up to 169%
setup after the clock tree, slow / fast   0.47 / 0.98    0.43 / 1.06
pix_clk latest insertion, slow            1.571 ns       1.842 ns
========================================  =============  ============

Slacks in ns. The guide pushed the sequencer and the register bank to the north-west, away from both
the lanes and the row engine. The lanes' result registers already sit beside the multiplexer that
picks a column, so bringing the row engine to them lengthened the nets from the lanes and from the
active taps, and crowded the lane bands, whose paths became the worst. The data wiring at the row
engine's edges carried 1.2 mW in ``power-001``, so even a perfect placement could not have saved more.

The guide was dropped and never routed, so the switching power of its nets was not measured. It was
not repeated on the revision's netlist.
