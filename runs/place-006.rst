Empty flanks beside the bin memories
====================================

This run on 2026-12-22 is the floorplan and placement of commit aaab0a1, on the synthesized netlist at
``RANK`` 2 (82,837 cells, 1,225,752 um2). The flanks of the bin memories, from the top of the
line-buffer row to the top of the bin memories' halo, are cut out of the rows, the north band above the
bin memories is 60 um deep with a 40% density guide during global placement, the side pins are four
tracks apart, and the capture flops stand fixed at the memory pins. It ran as
``make -f flow/flow.mk groute`` on eight threads in 47 s, and again with the same figures.

Results
-------

=============================  =====================================================
Figure                         Value
=============================  =====================================================
Die                            2,493.60 x 1,576.26 um (1.58:1), notch 747.84 x 548.10 um
Starting utilization           62.8% (1,225,752 um2 over 1,950,848 um2 of rows)
Placed utilization             74.4% (1,450,919 um2), after scan, the enable tree
                               and electrical repair
Worst setup slack, placed      -0.01 ns, TNS -0.01 ns (pix_clk alone +0.25 ns)
Worst setup slack, global      -1.63 ns, TNS -14.43 ns
route estimate
Global-route overflow          171 over 94 gcells
Hold                           not timed
Scan chains                    six of 1,700 or 1,701 flops on pix_clk, two of 664
                               and 665 on apb_clk; enable tree of 1,649 buffers
=============================  =====================================================

=======  ====================  ==================================
Gap      Nets through it       Metal2 and Metal4 tracks
=======  ====================  ==================================
West     4                     124
LB0/LB1  32                    124
LB1/LB2  3                     124
East     8                     124
=======  ====================  ==================================

A further 165 nets cross the row over the memories on TopMetal1. The remaining overflow lies at the
west and east edges between y 1,400 and 1,600 um, where 93 pins on Metal3 enter 1.68 um apart, and at
the notch corner, where the output pins enter. The picture is ``doc/layout/slc_placed.png``. The
floorplan check passed (``make check_floorplan``), and so did the early sign-off on the placed DEF
(lock, sdc, constrained and exceptions, SIGNOFF PARTIAL).

Worst paths
-----------

At the placement, with wires estimated from the placement:

==============================  ====================================  =======  ====================================
Endpoint                        Start                                 Slack    Between
==============================  ====================================  =======  ====================================
apbe_paddr[11] (port)           apbw_paddr[11] (port)                 -0.01    feedthrough of 2.5 mm in 2 ns
u_scale.product[30]             u_scale.step[0]                       +0.25    complex multiply, 30 cells, 7.1 ns
u_binning.total_q[19]           u_binning.column_line[0]              +0.38    bin sum and rounding, 7.0 ns
g_lane[3].product_q[20]         g_lane[3].operand_q[3]                +0.52    lane multiplier
==============================  ====================================  =======  ====================================

After global routing, before any repair for the routed wires:

==============================  ====================================  =======
Endpoint                        Start                                 Slack
==============================  ====================================  =======
u_scale.rounded_i[18]           u_scale.sum_i[1]                      -1.63
u_scale.sum_q[27]               u_scale.product_step[1]               -1.16
u_scale.product[30]             u_scale.step[0]                       -0.87
u_engine.u_row_engine acc_i     u_engine.u_row_engine acc_i           +0.62
u_correction.ring_q[1][17]      u_correction.stage2_macro_b[1]        +0.47
==============================  ====================================  =======

Only ``u_scale`` fails after global routing. Its product and rounding are 4.7 to 7.1 ns of logic, and
the unit stretches from the row engine, whose stray bins it takes, to the correction buffers in the
west column, which it writes, so its paths carry wires of 0.12 and 0.28 pF.

RTL changes
-----------

These paths need the RTL, not the layout:

* ``u_scale``: the complex product ``S * K`` from ``step`` to ``product`` (7.1 ns) and the rounding from
  ``sum`` to ``rounded`` run in one cycle each. A stray bin comes at most every 16 cycles, so the
  product can take two cycles, with the partial products registered.
* ``u_engine.u_sequencer`` to the lanes: ``round_odd`` and the broadcast tap select enter the lanes'
  accumulators directly. With each lane at its memory they need 5.6 ns of wire (``place-004``). A
  registered copy in each lane lets the lanes sit at their memories.
* ``u_engine.u_row_engine``: ``tap_index`` drives the tap multiplexers of both ranks through a select
  of high fan-out (-3.34 ns in ``place-001``). A registered one-hot select per rank removes the
  fan-out from the path.
* ``u_binning`` (``column_line`` to ``total_q``), the lane multipliers (``operand`` to ``product``) and
  the correction's interpolation (``stage2`` to ``ring``, a multiplexer and a 12-stage carry) take 6.5 to
  7.1 ns of logic against the 5 ns that the RTL rules ask for.

What follows
------------

The side pins go on Metal3 and Metal5 in turn, which halves their density on each layer at the edges.
The APB feedthroughs get their repeaters from timing repair after the clock tree. At ``RANK`` 2 the
outline is 1.58:1, because the line-buffer row sets the width; the chip's outline of 1.3:1 would leave
the block at about 44% utilization.
