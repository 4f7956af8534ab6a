Clock trees at a buffer distance of 200 um, stopped at global route
===================================================================

This run on 2026-12-22 is the first of the clock-tree and route stages (``make -f flow/flow.mk route``)
on the synthesized netlist of 22:12 that has the two-stage complex multiply of ``u_scale`` (82,700
cells), with the floorplan, placement and global-route stages of the flow rerun on it. The tree stage
is the one that 20d5a44 holds, and the route stage the one of 83292ec up to its gate. The tree stage
reads the repaired global-route database, builds both trees with leaf clusters of eight and a buffer
distance of 200 um, re-reads the constraints with the tree built, and repairs setup and then hold with
a margin of 0.1 ns at the slow and fast corners. The route stage routes globally with the layer
adjustments of the settings, repairs on the routed wires, and stops before detailed routing. It ran on
eight threads, the tree stage in 1 min 55 s and the route stage in under a minute.

A first try at 160 um gave insertion of 3.66 to 4.00 ns at the slow corner, with up to 50 cells
between the pin and a register, and the lane clock gate where the placer had left it. The builder
could not keep either distance (CTS-0945, cells up to 380 um apart).

Clock trees
-----------

Insertion is the latency of a register's clock pin, midway between early and late, over the registers
that the port budgets count from. Spread is the latest less the earliest.

==========  ======  ==========================  ==========================
Clock       Corner  After the tree (placement)  After global route
==========  ======  ==========================  ==========================
pix_clk     slow    2.63 to 2.97 ns, 0.34       2.62 to 3.22 ns, 0.60
pix_clk     fast    1.17 to 1.33 ns, 0.17       1.13 to 1.37 ns, 0.23
apb_clk     slow    1.83 to 1.86 ns, 0.03       1.90 to 2.00 ns, 0.09
apb_clk     fast    0.85 to 0.88 ns, 0.04       0.88 to 0.91 ns, 0.03
==========  ======  ==========================  ==========================

The tree of ``pix_clk`` has 30 to 36 cells on each branch. Every register is balanced to the lane
registers behind the clock gate, which have 27 cells up to the gate and ten below it, and the other
branches are padded with strings of small buffers to match. The memories' clock pins arrive 0.03 to
0.30 ns before the mean of the registers, which gives the line-buffer reads little. At global route
the tree breaks both limits of the budget, 3.0 ns of insertion and 0.6 ns of skew.

Timing
------

==============================  ========  ========  ========  ========
Step                            Setup     Setup     Hold      Hold
                                slow      fast      slow      fast
==============================  ========  ========  ========  ========
Tree built, before repair       -0.15     +0.83     -0.32     -0.16
After repair                    +0.41     +1.01     +0.18     +0.10
Global route, before repair     -1.86     +0.96     -0.13     -0.03
Global route, after repair      +0.31     +0.95     +0.19     +0.07
==============================  ========  ========  ========  ========

The worst path of ``pix_clk`` after the tree reads line-buffer memory LB4 into its capture flops
(+0.42 ns), whose clock pin is 2.90 ns late. Hold repair added 351 buffers in the tree stage and 461
after global route, most on the memories' data and address pins. The standard-cell area after the
route stage's repair is 1,471,914 um2.

Congestion
----------

The global route ends with an overflow of 255 in 75 gcell edges, so detailed routing was not started.

===============================================  ===========  ========
Place                                            Gcell edges  Overflow
===============================================  ===========  ========
West edge, y 1,395 to 1,550 um                   21           45
East edge, same heights                          22           46
Notch corner and its side, x 650 to 760 um       24           29
Gap between the correction-buffer pairs, x 425   8            8
to 446 um, y 810 to 945 um
===============================================  ===========  ========

The edge gcells lie in the 10 um margin, which is closed to routing but for the pins' own tracks. The
pins stand 1.68 um apart on Metal3 and Metal5 in turn, so a gcell of 7.2 um holds four or five of them,
and the global router counts capacity for two. The notch corner is the same case for the output pins
on the notch's top and side edges. These overflows come from how the pins enter the margin, not from
a lack of tracks in the core. The gap between the two pairs of correction-buffer memories is real
congestion of one track in each gcell: the output data nets from the correction logic to the notch
pins, the clock and the request columns of ``u_correction`` all run through it.
