First synthesis of slc
======================

The first synthesis of the whole macro ran on commit 031801a on 2026-12-22, as ``make synth`` at the
then default ``RANK`` of 4, at the slow corner (1.08 V, 125 C) with the functional constraints. The
same script then ran at ``RANK`` 2 and 3 on the same commit, to measure how the size follows the rank.
Timing at this stage uses the slow Liberty views of the SRAMs and estimated wires, so every slack here
is an estimate. Equivalence of the ``RANK`` 4 netlist with the RTL was proved (``make equivalence``, 60 s).

Size
----

Cells are standard cells. The 11 SRAMs come on top (143,642 instances at ``RANK`` 4). The unit
``u_engine`` counts the five column lanes, their clock gate and the engine's glue, because the lanes
are not kept as modules. Flops are flip-flops, and the 8 lockup latches sit at the top.

======================  =========  =========  =========  ========  ==========
Unit                    RANK 2     RANK 3     RANK 4     per rank  flops at 4
======================  =========  =========  =========  ========  ==========
top level               566        549        558                  239
u_apb                   88         88         87                   1
u_binning               1,604      1,604      1,609                352
u_correction            3,575      3,554      3,536                546
u_engine (lanes)        35,538     50,951     65,549     15,006    6,000
u_engine/u_line_buffer  854        854        852                  326
u_engine/u_row_engine   20,760     30,868     41,028     10,134    5,554
u_engine/u_sequencer    6,447      8,816      11,249     2,401     2,948
u_fit                   4,641      4,628      4,636                586
u_readback              333        330        329                  103
u_regs                  6,087      9,112      11,630     2,772     2,600
u_scale                 2,582      2,564      2,568                281
total cells             83,075     113,918    143,631    30,278    19,536
flops                   11,600     15,568     19,536     3,968
cell area (um2)         1,237,890  1,682,970  2,116,720  439,415
======================  =========  =========  =========  ========  ==========

The count is linear in the rank: 30,278 cells per rank and about 22,500 that do not depend on it. The
plan expected 21,500 per rank and 20,000 fixed. The lanes match it (15,006 against 14,500), but the
row engine takes 10,134 cells per rank against 5,200, and the two tap banks (``u_sequencer`` and
``u_regs``, about 650 flops per rank each) take 5,173 against 1,800. Flops take 957,452 um2 at ``RANK`` 4,
45% of the cell area.

Outline
-------

The plan sizes the outline as cell area over 0.63 plus the SRAMs with their halos. The SRAMs cover
1,047,443 um2, and 1,282,012 um2 with the floorplan's halos (10.08 um each side in x, 15.12 um in y).

=========  =============  ================  ===============
RANK       cell area      outline (mm2)     against 4.3 mm2
=========  =============  ================  ===============
2          1.238 mm2      3.25              fits, 24% spare
3          1.683 mm2      3.95              fits, 8% spare
4          2.117 mm2      4.64              8% over
=========  =============  ================  ===============

At ``RANK`` 4 the plan's outline of about 4.3 mm2 does not hold 63% utilization.

Worst setup paths
-----------------

These are the worst endpoints of ``RANK`` 4 at ideal clocks, with wires by fan-out and before any
repair (WNS -1.236 ns, TNS -730.976 ns over 8 ns with 0.25 ns uncertainty and a 5% late derate).

=====================================================  ======================================  =======
Endpoint                                               Start                                   Slack
=====================================================  ======================================  =======
u_engine.u_row_engine.g_rank[2].product_high_q[18]     g_rank[2].tap_q[1]                      -1.236
u_engine.u_row_engine.g_rank[1].rank_q[13]             g_rank[1].acc_q[1]                      -1.229
u_scale.product[31]                                    u_scale.step[0]                         -1.227
scan_out_e[6] (apb_clk)                                u_lockup6 latch                         -1.040
scan_out_e[0] (pix_clk)                                u_lockup0 latch                         -0.690
=====================================================  ======================================  =======

The first path is a row-engine product half, 32 cells deep (8.745 ns against 7.509 ns required). The
second is the row accumulator into the rounded and saturated rank result, and the third the scale
multiplier. Synthesis's own estimate, with wires, buffering and a clock tree, puts every
register-to-register path inside the clock (worst +0.287 ns, ``u_scale.step[0]`` to
``u_scale.product[30]``). It misses only at the scan outputs, by 0.119 ns. There the latch's transparent
half cycle, the 70% input budget of ``scan_in_w`` and the 30% output budget of ``scan_out_e`` leave no
room for the latch's own delay of about 0.43 ns in functional mode. An earlier trial, before the lanes
took two cycles for their products, missed by 2.55 ns in the lane multipliers (10.058 ns through 33
cells).

RANK
----

The plan expects the placed count, after scan, buffering and the clock tree, to be 15 to 20% above the
synthesized count. The flow had not placed the macro at this run, so the placed figures below are that
estimate. The first placement came later, of the ``RANK`` 2 netlist of commit daaaf95 (82,837 cells,
the same netlist byte for byte as this script gives there). It held 91,773 instances after scan
insertion, buffering and placement, 10.8% more, before the clock tree:

================================  ========
Added in layout                   cells
================================  ========
inverters                         4,780
buffers                           2,462
tie cells, one for each tied pin  1,694
================================  ========

The 11,530 flops were swapped for scan flops one for one. With a clock tree of some hundreds of
buffers the measured growth stays near 11%, below the plan's range, which moves every row of the table
down by 4 to 8% and leaves the choice as it is.

=========  ===========  ===================  ======================
RANK       synthesized  placed (+15..20%)    from 100,000 (+17.5%)
=========  ===========  ===================  ======================
2          83,086       95,549 to 99,703     -2,374
3          113,929      131,018 to 136,715   +33,867
4          143,642      165,188 to 172,370   +68,779
5          173,920      200,008 to 208,704   (by the slope)
6          204,198      234,828 to 245,038   (by the slope)
=========  ===========  ===================  ======================

``RANK`` 2 brings the placed count nearest 100,000, and its outline of 3.25 mm2 leaves the plan's
floorplan room to shrink. ``RANK`` 3 would overshoot by a third. ``RANK`` 4 also exceeds the 150,000
synthesized cells that the sign-off command fits on this machine at 130 nm, at 143,642 now and more
once scan is in. ``RANK`` 2 is the default from commit ef1d0b0 on.

What follows
------------

The row engine's product and accumulator paths and the scale multiplier need another register stage
or a narrower operand per cycle before layout, since repair will not recover 1.2 ns. The scan output
budgets in functional mode must leave the lockup latch its delay. The outline and the regions of the
floorplan are resized for ``RANK`` 2, and the placed count of the first layout replaces the 15 to 20%
estimate above.
