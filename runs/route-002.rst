Clock trees at 600 um with early memory clocks, stopped at global route
=======================================================================

This run on 2026-12-22 repeats ``route-001`` on the same netlist and placement with the tree stage of
commit 7a99952 and the route stage of 83292ec (``make -f flow/flow.mk route`` on eight threads, 1 min
25 s for both stages). Two things changed in the tree stage: the buffer distance, and the memories'
clock pins, which now move up the tree after it is built.

Buffer distance
---------------

The tree builder was run on the same placement with several distances and slew aims, in one session,
and its own figures compared before any repair. The distance bounds the wire between two cells of the
tree, and below about 400 um the builder fills the long branches of the L with repeaters that every
other branch is then padded to match.

===================  ======================  ======  ===========  =========================
Distance             Slew aim at registers   Levels  Clock cells  pix_clk latency, slow
===================  ======================  ======  ===========  =========================
160 um               84 ps                   50      2,235        3.66 to 4.00 ns
200 um               84 ps                   36      2,136        2.63 to 2.97 ns
200 um               125 ps                  33      n/a          2.52 to 2.85 ns
200 um               167 ps                  32      n/a          2.58 to 2.90 ns
400 um               84 ps                   17      n/a          2.02 to 2.35 ns
600 um               84 ps                   10      1,557        1.35 to 1.73 ns
none                 84 ps                   8       n/a          1.07 to 1.43 ns
===================  ======================  ======  ===========  =========================

The slew aim moves little, the distance a lot. 600 um keeps a distance in force, holds the slew at the
registers under 100 ps, and leaves 1.3 ns to the budget of 3.0 ns. Every driver in every tree has eight
loads or fewer.

Memory clocks
-------------

After the tree is built, each memory's clock pin climbs the tree to the highest net of the same
polarity that arrives at most 0.4 ns before the pin did, is driven from within 300 um, and has room
under the fanout limit of eight; a tree cell left without loads is removed. Eight of the eleven
memories moved. A first version climbed four cells without those bounds: it hung the four
correction-buffer memories on one net far up the tree, their clock pins saw 2.05 ns of slew, and the
registers behind that net came 1.4 ns late. That version was not committed.

Clock trees
-----------

Insertion is over the registers that the port budgets count from; the memories stand beside them.

==========  ======  ===========================  ===========================
Clock       Corner  After the tree (placement)   After global route
==========  ======  ===========================  ===========================
pix_clk     slow    1.65 to 1.85 ns, 0.21        1.50 to 1.75 ns, 0.26
pix_clk     fast    0.73 to 0.92 ns, 0.20        0.64 to 0.84 ns, 0.20
apb_clk     slow    1.09 to 1.10 ns, 0.01        0.95 to 1.02 ns, 0.07
apb_clk     fast    0.51 to 0.54 ns, 0.04        0.42 to 0.45 ns, 0.02
==========  ======  ===========================  ===========================

=========================  ======================  ======================
Memories                   Slow, global route      Mean of the registers
=========================  ======================  ======================
LB0 to LB4                 1.05 to 1.28 ns         1.57 ns
CB0 to CB3                 0.90 to 1.29 ns         1.57 ns
BIN_I, BIN_Q               1.21 ns                 1.57 ns
=========================  ======================  ======================

The line-buffer memories now clock 0.3 to 0.5 ns before the registers. Their capture flops, the worst
endpoints of ``pix_clk`` in ``route-001``, no longer stand among its twenty worst.

Timing
------

==============================  ========  ========  ========  ========
Step                            Setup     Setup     Hold      Hold
                                slow      fast      slow      fast
==============================  ========  ========  ========  ========
Tree built, before repair       -0.07     +0.87     -0.21     -0.14
After repair                    +0.50     +1.05     +0.13     +0.10
Global route, before repair     -2.87     +1.12     -0.01     +0.01
Global route, after repair      +0.59     +1.12     +0.19     +0.06
==============================  ========  ========  ========  ========

After global routing the worst setup paths of ``pix_clk`` are the row engine's products and the lane
multipliers (+0.59 ns), and of ``apb_clk`` the APB response outputs (+0.83 ns). Hold repair added 243
buffers in the tree stage and 47 after global route; the worst hold ends are the memories' address
and data pins, held at 0.10 ns. The standard-cell area is 1,458,123 um2 after the route stage's repair.

Congestion
----------

The global route ends with an overflow of 226 in 95 gcell edges, so detailed routing was not started
again.

===============================================  ===========  ========
Place                                            Gcell edges  Overflow
===============================================  ===========  ========
West edge margin, y 1,395 to 1,550 um            21           45
East edge margin, same heights                   22           46
Notch corner and its side, x 650 to 760 um       24           27
Over CB1, x 166 um, y 814 to 943 um              18           18
Gap between the correction-buffer pairs          9            9
Beside CB3, x 878 um, y 828 um                   1            1
===============================================  ===========  ========

Setup is met, so the congestion alone holds detailed routing back. Of the 146 tracks that the report
counts short, 118 lie in the margin gcells at the side edges and the notch, where the pins enter through openings of their own
and the global router counts room for two nets where four or five pins stand. The rest is in the
correction column: a file of gcells over CB1, where only the upper layers pass, and the channel
between the two memory pairs, each one track short, with the output data nets and the correction
logic's wiring. What follows from this is for the floorplan: the margin openings or the pins' reach
into the core, so that the edge gcells count the pins' tracks, and a wider gap between the
correction-buffer pairs.
