Port buffers, and the test top's first layout
=============================================

The macro
---------

The flow of commit f3bf82c, which buffers every port that switches after the scan stitching, ran on
2026-12-23 from the same netlist as ``route-003`` (``make route gds`` on eight threads, about 5 minutes
from the floorplan). It placed 148 input and 126 output buffers.

=====================================  ================================================
Item                                   Value
=====================================  ================================================
Global route                           no overflow, setup +0.63 ns slow
Detailed route                         0 router markers, 0 antenna violations
Setup, extracted, slow / fast          +0.66 / +1.06 ns
Hold, extracted, slow / fast           +0.12 / +0.04 ns
pix_clk at the registers, slow         1.548 to 1.683 ns, spread 0.135 ns
Memory clock slew, typical             129 ps at most (CB2, CB3), against 150 ps
=====================================  ================================================

Sign-off's placement, antenna, slack and electrical checks ran again on this layout
(``--only``, folder ``build/signoff/slc_layout2``). All passed but one item: timing repair had
restructured the logic behind ``apbe_prdata[25]`` and taken its port buffer out, so that port meets an
a21oi gate directly.

The test top
------------

The pair's flow of 2dda9a7 (``make views pair-synth pair-route pair-gds``, under a minute) placed
``u_f0`` and ``u_f1`` abutted, with 429 port and clock buffers, 367 hold delay cells and 412 antenna
cells beside the blocks' pins. Its global route left 23 gcell edges one track over at the output pins
of the notches, which the detailed route cleared: 0 router markers, 3 antenna violations left.

==========  ==================  ==================
Mode        slow setup / hold   fast setup / hold
==========  ==================  ==================
func        +0.375 / +0.259     +1.582 / +0.040
shift       +1.212 / +0.259     +2.740 / +0.040
==========  ==================  ==================

The top's clock distribution adds 0.44 to 0.49 ns at the slow corner ahead of each block's pins, so
``pix_clk`` reaches the blocks' registers about 2.3 ns after the pair's port. Flat timing of this
layout with both macros' netlists and parasitics (``make flat-timing``) passed in both modes at slow
and fast: ``pix_clk`` setup +0.382 ns and hold +0.116 ns at func slow, the frame-sync hop +5.241 ns,
the APB request through both feedthroughs +1.229 ns, with 1.07 and 0.80 ns spent in the instances.

The pair's route stage does not gate on its global route's overflow, unlike the macro's.
