ECO 2: the rerouted nets at their cause
=======================================

``signoff-008`` counted 867 nets rerouted on release 1.3's first ECO layout (``eco2-001``), against a
goal of 835 and the 523 nets that the ECO script had routed again. This record finds which nets make
up the 867, changes the ECO so that the router changes only what the change needs, and derives the
goal again from that mechanism. Runs on 2026-12-24 in the working copy at 79f5ee0 and then 3ba74c1,
on eight threads (``taskset -c 0-7``).

What the command counts
-----------------------

``scripts/route_diff.py`` compares two DEF files net by net: a net counts when its wiring (each
routing statement, in any order) differs, or when it exists in only one of the files. On the start
and final DEF that the sign-off command wrote in its ``frozen`` check of ``signoff-008`` it counts 867,
the command's figure, in four classes (``make eco2-route-diff`` lists each net with its class)::

    route_diff: 89623 nets in start.def, 89769 in final.def
    route_diff: gone             226    outputs of the 226 removed cells
    route_diff: new/eco          372    outputs of the 372 added cells
    route_diff: wiring/eco       151    kept nets whose connections the ECO changed
    route_diff: wiring/router    118    kept nets the ECO left alone, changed by the router
    route_diff: rerouted 867

The ECO routed 523 nets again (372 new and 151 kept); the 226 nets of removed cells are gone with
them. The other 118 are kept nets that the ECO did not touch: the detailed router ripped them up and
routed them again beside the changed ones. Among them are 13 clock nets, with the trunk
``clknet_6_0_0_pix_clk``, 42 buffer nets and 63 register and logic nets. None of the 35 output nets
whose pins the script drew back from the notch edge while routing is among them: their wiring is
unchanged, so that workaround rebuilt no wiring, against what the first derivation assumed. The first
derivation (835 = 740 nets of the change list + 35 for the registers + 60 for repair) had no term for
the router's rip-up.

The 118 nets that the router changed in ``eco2-001``::

    _0016_ _0811_ _0895_ _1606_ _1737_ _1739_ _1757_ _1783_ _1790_ _1807_ _1814_ _1842_ _1858_
    _1934_ _1999_ apbe_prdata[15] apbe_prdata[7] apbe_pwdata[18] clknet_3_0_0_u_engine__01025_
    clknet_3_6_0_u_engine_u_row_engine__00001_ clknet_4_0_0_u_engine__01025_
    clknet_5_0_0_u_engine__01025_ clknet_5_41__f_u_engine_u_row_engine__00001_ clknet_6_0_0_pix_clk
    clknet_leaf_276_u_engine_u_row_engine__00001_ clknet_leaf_47_pix_clk clknet_leaf_501_pix_clk
    clknet_leaf_503_pix_clk clknet_leaf_504_pix_clk clknet_leaf_506_pix_clk clknet_leaf_509_pix_clk
    net10329 net11434 net11484 net11966 net12010 net12042 net12070 net12196 net14085 net14580
    net14676 net18506 net19562 net20035 net20286 net20454 net20494 net2054 net2097 net2101 net2104
    net21120 net21248 net21937 net3311 net3902 net4760 net4765 net4855 net4857 net4867 net4872
    net5833 net5887 net6652 net6927 net7453 net8069 net8111 net8993 net8994 net9402 scan_out_e[7]
    u_binning.total_q\[10\] u_binning.total_q\[14\] u_binning.total_q\[9\] u_correction._0059_
    u_correction._0143_ u_correction._0185_ u_correction._0243_ u_correction._1275_
    u_correction.a_data\[25\] u_correction.a_data\[26\] u_correction.a_data\[27\]
    u_correction.a_data\[30\] u_correction.cb_data\[2\]\[11\] u_correction.cb_data\[2\]\[9\]
    u_correction.cb_data\[3\]\[13\] u_correction.cb_data\[3\]\[20\] u_correction.cb_data\[3\]\[28\]
    u_correction.stage1_miss_a u_engine._00199_
    u_engine.g_lane\[3\].u_lane.g_rank\[1\].acc_even_q\[23\] u_engine.u_row_engine.column_in\[3\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[10\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[12\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[13\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[23\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[25\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[26\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[30\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[31\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[35\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[4\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[5\]
    u_engine.u_row_engine.g_rank\[0\].window\[30\]\[8\]
    u_engine.u_row_engine.g_rank\[1\].window\[30\]\[0\]
    u_engine.u_row_engine.g_rank\[1\].window\[30\]\[24\]
    u_engine.u_row_engine.g_rank\[1\].window\[30\]\[29\]
    u_engine.u_row_engine.g_rank\[1\].window\[30\]\[8\]
    u_engine.u_row_engine.g_rank\[1\].window\[30\]\[9\] u_lag_intake.beat_data\[25\]
    u_lag_intake.beat_user u_lag_intake.next_x\[0\] u_lag_intake.next_x\[7\]
    u_lag_intake.next_y\[1\] u_lead_intake.beat_x\[2\]

The fix
-------

The router rips up wires beside the ones that it routes, kept and clock nets too; a hold flag or a
FIXED wire type does not stop it. The ECO now routes in a session of its own (``eco/eco2_route.tcl``,
``doc/eco2.rst``): the first session makes the change, places, repairs and routes globally as before,
and writes the placed DEF, the guides and the list of nets to route. The routing session reads that
DEF and makes every other signal net a special net whose shapes, vias and patches included, are
special wires, which the router takes as fixed metal. It routes the listed nets alone.

Held metal can shut a new cell's pin in. The session releases (routes again) a kept net whose Metal1
or first cut lies on a new cell's pin, which none does, and then runs the router: where pins have no
access point, the router stops and names them, and the held nets with Metal1 or Metal2 shapes within
Metal2's spacing (0.21 um) of those pins are released before it runs again::

    eco: 0 kept nets released, whose Metal1 or first cut lies on a new cell's pin
    eco: 89222 kept nets held with 1503636 shapes, 523 nets to route
    eco: pin access round 1: 21 pins shut in, 22 held nets near them released
    eco: pin access round 2: 21 pins shut in, 20 held nets near them released
    eco: pin access round 3: 19 pins shut in, 19 held nets near them released
    eco: 61 kept nets released in all, 584 nets routed in round 4
    eco: 0 router violations

59 of the 61 released nets are among the 118 of ``eco2-001``: the rest of those were ripped up
without need. Rules tried first, each a run of the routing session: releasing every kept net with
Metal1, cut or Metal2 shapes within 0.3 um of any pin of a net to route released 476; the same
within 0.21 um of a new cell's pin, 128 (which routed, with 877 rerouted in all), and with no margin,
84, after which one pin still had no access point. Those runs read the new registers' escaped names
wrongly and left the registers' pins out of the rule, which the final script does not. The rounds
driven by the router's own list release the fewest.

``scripts/def_splice.py`` writes the routed nets' entries into the placed DEF. Read back as a new
design, that DEF put the supply ports first, which moved them in the LEF abstract, and
``make eco2-abstract-check`` failed on the pin order. The finishing session
(``eco/eco2_finish.tcl``) therefore reads the routed nets' wiring into the placed database of the first
session, which keeps release 1.2's port order, writes the ECO's DEF from it, and make compares that
DEF with the spliced one byte for byte: both are ``63642e4d``. ``def_splice.py`` was seen to fail on a
net list with a name that neither DEF has (exit 1) and on released nets not declared as such
(61 faults, exit 1).

The released nets::

    _0016_ _0811_ _0895_ _1739_ _1757_ _1783_ _1814_ _1842_ _1858_
    clknet_leaf_276_u_engine_u_row_engine__00001_ clknet_leaf_501_pix_clk clknet_leaf_503_pix_clk
    clknet_leaf_504_pix_clk clknet_leaf_506_pix_clk clknet_leaf_509_pix_clk net10324 net10329
    net11966 net12010 net12037 net12070 net14085 net14580 net14676 net20286 net20494 net2054
    net2097 net2101 net2104 net21248 net21937 net3902 net4760 net4765 net4855 net4857 net4867
    net4872 net5833 net5887 net6927 net8069 net9402 u_binning.total_q\[9\] u_correction._0143_
    u_correction._0185_ u_correction._1275_ u_correction.a_data\[25\]
    u_correction.cb_data\[2\]\[11\] u_correction.cb_data\[2\]\[9\] u_correction.cb_data\[3\]\[13\]
    u_correction.cb_data\[3\]\[20\] u_correction.cb_data\[3\]\[28\] u_correction.stage1_miss_a
    u_engine._00199_ u_engine.u_row_engine.g_rank\[1\].window\[30\]\[24\] u_lag_intake.beat_user
    u_lag_intake.next_x\[7\] u_lag_intake.next_y\[1\] u_lead_intake.beat_x\[2\]

Result
------

``make eco2`` (3ba74c1, the ECO's DEF ``63642e4d``) now takes 46 s on eight threads, against about
eight minutes, most of which the detailed route of every net took. ``make eco2-route-diff`` on release
1.2's DEF and the ECO's::

    route_diff: gone             226
    route_diff: new/eco          372
    route_diff: wiring/eco       212
    route_diff: rerouted 810 (wiring changed, gone or new)

No net outside the route list changed. The cells are as in ``eco2-001``: 372 added (367 of the change
list, 5 repair buffers), 226 removed, 0 moved, 0 resized.

Own checks on this layout, all passing:

==========================  ================================================================
Check                       Result
==========================  ================================================================
Route check                 0 router markers; setup +0.360 ns slow, +0.970 fast; hold +0.150
                            slow, +0.060 fast, on the flow's extraction (+0.447 and +0.060 in
                            ``eco2-001``)
Antennas                    0 violations
Equivalence, layout         netlist of the layout equal to the patched RTL's netlist (exit 0)
Scan shift                  8 chains, 11,563 scan flops, 0 mismatches; 1,704 / 1,706 / 1,704 /
                            1,706 / 1,709 / 1,705 on pix_clk, 664 / 665 on apb_clk
Four-state reset            RTL, synthesized and layout netlists: pass
Clock report, 3.0 / 0.6 ns  pass at slow, typ, fast; pix_clk 1.537 to 1.754 ns at slow, skew
                            0.217 (fast 0.087, typ 0.138); apb_clk 1.370 to 1.416, skew 0.046.
                            The latest sink is the new register ``idle_count[14]``
Floorplan check             pass, starting utilization 0.607, placed 0.722
Notch check                 0 shapes inside, 35 of 35 pins on the edges
Views against the block     589 checks a corner, within 0.006 ns
Abstract                    equal to release 1.2's (size, 298 pins in order, footprint)
New runs on the layout      ``gaps`` and ``tuser_last`` pass on the layout netlist
==========================  ================================================================

The test top's clock insertion, written again from this layout, rose by 2 ps (pix_clk 1.624 ns at
slow), since six clock leaves were routed again.

The goal
--------

With every other net held as fixed metal, the count is the sum of what the ECO's own reports list
before any sign-off run: 226 nets gone with the removed cells' outputs (``gone`` lines of
``reports/9_eco2_cells.rpt``), 372 new nets, one for each added cell, 151 kept nets whose connections
the change list, the new registers or repair altered (together the 523 ``rerouted`` lines of that
report), and the 61 kept nets released for pin access (``eco2_released_nets.txt``):
226 + 372 + 151 + 61 = 810. ``signoff/slc_eco2.toml`` gives this derivation beside the goal, now at
most 810, and ``signoff/pending`` loses its row. The sign-off run of ``slc_eco2`` on this layout is
part of ``make signoff`` at f737553 (``signoff-009``).
