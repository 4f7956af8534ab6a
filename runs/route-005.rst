Ports kept buffered, scan controls buffered, and the test top on them
=====================================================================

The flow of commit eadeb5b ran on 2026-12-23 from the netlist of ``synth-001`` (``RANK`` 2). Against
``route-004`` it keeps the ports' nets out of timing repair's reach until the antenna repair, and puts a
buffer on ``scan_en_w`` and ``scan_mode_w``, which ``buffer_ports`` leaves out since both are constant
in every mode. This layout is the one that the test top, the views and the sign-off runs after it use.

=====================================  ================================================
Item                                   Value
=====================================  ================================================
Cells in the routed netlist            94,562 (11 SRAMs)
Global route                           no overflow, setup +0.58 ns slow
Detailed route                         0 router markers, 0 antenna violations
Setup, extracted, slow / fast          +0.54 / +1.08 ns
Hold, extracted, slow / fast           +0.21 / +0.07 ns
pix_clk at the registers, slow         1.577 to 1.724 ns, mean 1.652, spread 0.148 ns
Ports                                  each meets a buffer or a hold delay cell only
=====================================  ================================================

The test top
------------

The pair's flow (``make views pair-synth pair-route pair-gds``, 72 s) placed 426 port and clock buffers
of the smallest size and 22 larger ones, 385 hold delay cells on the blocks' inputs and 409 antenna
cells. Its global route left 17 gcell edges one track over at the notches' output pins, which the
detailed route cleared: 0 router markers and 0 antenna violations. The top's clock distribution adds
0.44 to 0.49 ns at the slow corner ahead of each block's pins.

==========  ==================  ==================
Mode        slow setup / hold   fast setup / hold
==========  ==================  ==================
func        -0.257 / +0.204     +1.571 / +0.055
shift       +0.810 / +0.204     +2.512 / +0.055
==========  ==================  ==================

The one failing path is ``fsync_e`` at func slow. The block meets its 4.0 ns output budget there by
1.505 ns, counted from its registers' mean clock arrival. The pair counts the same budget from the
blocks' clock pins, so the block's own 1.7 ns of insertion falls on it. In this layout the frame-sync
register also stands about 1.5 mm from the east pin (0.29 pF on its first inverter), where the
specification puts it near the pin. Flat timing (``make flat-timing``) gives the same miss, -0.250 ns,
and passes everything else in both modes at slow and fast. The frame-sync hop between the instances
has +4.726 ns, and the APB request through both feedthroughs +1.038 ns, with 0.76 and 0.82 ns spent in
the instances.
