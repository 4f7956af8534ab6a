The macro on the 1.3:1 outline
==============================

The flow of 7d43319 ran on 2026-12-23 from the netlist of 1aca7a7 (``RANK`` 2, 1,229,682 um2 of
standard cells), with the ``column`` topology of ``floorplan-001`` and the correction buffers 20 um off
the west margin. The frame-sync register is fixed at the ``fsync_e`` pin and drives the port's buffer
directly. The whole flow took 5 minutes on eight threads; detailed routing took 71 s.

=====================================  ================================================
Item                                   Value
=====================================  ================================================
Die                                    2,226.24 x 1,712.34 um (1.30:1), notch 667.68 x
                                       597.24 um; 3.41 mm2
Utilization                            62.7% at the start, 74.1% placed
Global route                           1 congestion marker before repair, none after;
                                       setup +0.64 ns slow after the tree and repair
Detailed route                         0 router markers, 0 antenna violations
Setup, extracted, slow / fast          +0.61 / +1.10 ns
Hold, extracted, slow / fast           +0.16 / +0.07 ns
pix_clk at the registers, slow         1.308 to 1.582 ns, mean 1.357, skew 0.274 ns
                                       (sign-off's extraction, ``make clock-report``)
Notch                                  no drawn shape inside (``make notch-check``)
=====================================  ================================================

Own checks on this layout, all passing: the floorplan check (aspect 1.30, notch 30.0% x 34.9%,
starting utilization 0.627), the route check, the clock report at three corners (pix_clk latest
1.582 / 1.001 / 0.670 ns, skew 0.274 / 0.177 / 0.116 ns at slow, typical and fast), scan shift
through all eight chains of the routed netlist (1,704 or 1,705 flops on pix_clk, 664 or 665 on
apb_clk), the four-state reset check on the RTL, the synthesized and the routed netlist, and
equivalence of the synthesized netlist with the RTL and of the routed netlist with the synthesized
one.

Against ``route-005`` (2,493.6 x 1,580.0 um, 1.58:1) the die's bounding box shrinks from 3.94 to
3.81 mm2 and its aspect ratio meets 1.3:1; the pix_clk mean arrival falls from 1.652 to 1.357 ns at
slow, and setup after routing moves from +0.54 to +0.61 ns.
