First placement of slc
======================

The first placement ran on 2026-12-22 on the synthesized netlist at ``RANK`` 2 (82,837 cells, 11,538
registers, 1,225,752 um2 of standard cells), with the layout stages that commit aaab0a1 holds, but
without the fixed capture flops, the density guide over the north band and the empty flanks of the bin
memories, with the north band 150 um deep and the side pins six tracks apart. It ran as
``make -f flow/flow.mk groute`` on eight threads, in about a minute. Timing is setup at the slow corner
with the functional constraints (5% derate, 0.25 ns uncertainty on pix_clk), ideal clocks and wires
estimated from the placement, after electrical repair and legalization.

Results
-------

=============================  ================================================
Figure                         Value
=============================  ================================================
Die                            2,493.60 x 1,477.98 um (1.69:1), notch 747.84 x 514.08 um
Starting utilization           62.8%
Placed cell area               1.454 mm2, after scan (11,530 flops) and repair
Worst setup slack, placed      +0.09 ns (pix_clk), TNS 0
Worst setup slack, global      -3.34 ns, TNS -73.23 ns
route estimate
Global-route overflow          4,631 over 2,635 gcells
Scan chains                    six of 1,700 or 1,701 flops on pix_clk, two of
                               664 and 665 on apb_clk
=============================  ================================================

=======  ====================  ==================================
Gap      Nets through it       Metal2 and Metal4 tracks
=======  ====================  ==================================
West     99                    124
LB0/LB1  95                    124
LB1/LB2  92                    124
East     102                   124
=======  ====================  ==================================

A further 355 nets crossed the line-buffer row over the memories on TopMetal1.

Diagnosis
---------

The row engine, 19,400 cells, filled the roomy north strip beside the bin memories and spread down
into the centre. Every column result from the lanes to the row engine then crossed the line-buffer
row, so all four gaps overflowed (the overflow lay at y 1,000 to 1,200 um, the row itself), and routes
detoured round the memories. The worst path after global routing shows it:

====================================================  ===============================  =======
Endpoint                                              Start                            Slack
====================================================  ===============================  =======
u_engine.u_row_engine.g_rank[0].pair_i[14]            u_engine.u_row_engine.tap_index  -3.34
u_engine.u_row_engine.g_rank[1].rank_i[14]            row engine accumulator           -2.42
u_scale.product[30]                                   u_scale.step[0]                  -1.26
u_fit.fetch_stray[18]                                 row engine result                -1.26
====================================================  ===============================  =======

The first path leaves ``tap_index`` through a select that fans out to the tap multiplexers of both
ranks, where two buffers drive 0.21 and 0.19 pF (1.0 and 1.4 ns), and ends on a 0.28 pF wire into the
pre-adder. The capture flops of the line-buffer memories sat up to 800 um from their pins (at the
placement they still met by 0.19 ns, with ideal wires).

What followed
-------------

A first attempt stopped at stitching: its first placement was timing-driven and had put a buffer
between ``scan_in_w[2]`` and the lockup latch, so chain 2 no longer started at its port. The first
placement is therefore by wire length alone, and the timing-driven placement comes after stitching.

The capture flops of every memory are fixed at its pins before placement, and a density guide keeps
the north strip for its own units (``place-002``). The picture of this run was not kept; that of the
current layout is ``doc/layout/slc_placed.png``.
