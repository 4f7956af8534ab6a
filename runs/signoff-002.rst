Sign-off checks of the macro on the layouts of f3bf82c and eadeb5b
==================================================================

After the whole run of 206bb35 (``signoff-001``), the layout checks ran again with ``--only`` on each new
layout, each in a folder of its own, with the decks at the release set of rules
(``[decks] extra_rules = false``).

=====================  ===========  ==========================================================
Folder                 Layout       Result
=====================  ===========  ==========================================================
``slc_layout2``        f3bf82c      placement, antenna, slack, clocks, routing, drc and lvs
                       (route-004)  passed; electrical open on one item, ``apbe_prdata[25]``
                                    without its port buffer (19 min 36 s)
``slc_layout3``        eadeb5b      placement, macros, grid, antenna, parasitics, electrical,
                       (route-005)  slack, corners, clocks, routing, lvs and drc: all 12
                                    passed (27 min 3 s)
``slc_gatesim3``       eadeb5b      gatesim (every run on the synthesized and the routed netlist
                       (route-005)  from four starts, the new registers run included), equiv,
                                    rtl, power (73.6 mW) and ir (0.13%, 1.6 mV): all passed
                                    (71 min 37 s)
=====================  ===========  ==========================================================

Timing of eadeb5b, worst slack in ns:

==========  ===============  ===============  ===============
Mode        slow setup/hold  typ setup/hold   fast setup/hold
==========  ===============  ===============  ===============
func        +0.459 / +0.217  +0.990 / +0.125  +1.115 / +0.061
shift       +0.766 / +0.217  +1.178 / +0.125  +1.413 / +0.061
==========  ===============  ===============  ===============

``pix_clk`` reaches the registers 1.71 ns after its port at the slow corner (mean), with 0.16 ns of
skew and 55 ps of slew. 94,548 cells are placed (1,495,995 um2 of standard cells, 66.0% of the core
with the memories), and the signal wiring is 4.93 m long.

With these runs every check of the sign-off command has passed on the layout of eadeb5b, or on the
sources it was built from: lock, design, bench and mutants in CI's source checks of 7b63175, with the
rewritten registers run, and coverage, size, structure and crossings in the whole run of 206bb35,
whose RTL is the same. Only the record stays open, since no single whole run has passed.
