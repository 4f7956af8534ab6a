Functional ECO 4
================

Release 1.5 (``slc_eco4``) is release 1.4 with one functional fault repaired by an ECO on its routed
database. A row 0 that starts while the fit of the frame before still runs takes the fitted scale
into the active scale at the edge after that fit ends (Interface, Fit and readback). In release 1.4 a
lead fault of the row's own frame, or an abandonment of its rows, between the row's start and that
edge also cancelled the scale load, so the active scale kept the fit before. With ``CTRL.FIT_EN``
cleared after that frame, every later frame was corrected with the older fit. Nothing else seen at the
ports or in the registers changes. The chip keeps release 1.4's outline, pins, abstract and scan
chains, so the change is made in the layout that ``signoff-013`` signed for ``slc_eco3``
(``build/slc_eco3/eco3.odb``), by release 1.3's ECO sessions.

RTL change
----------

The change is ``eco/eco4_rtl.patch``, which make applies to a copy of release 1.4's patched RTL
(``build/eco3/rtl``) in ``build/eco4/rtl`` (``make eco4-rtl``).

==========================  ==========================================================================
File                        Change
==========================  ==========================================================================
``lp/slc_sequencer.sv``     the active scale also loads in the cycle after the fit ends
                            (``fit_done``) while row 0 is the last row started and no fit is active,
                            which is the row 0 that waited, whether or not its own fit was since
                            discarded
``lp/slc_stray_engine.sv``  ``fit_done`` passed to the sequencer
``lp/slc.sv``               ``fit_done`` from the fit to the stray-row engine
==========================  ==========================================================================

``fit_done`` is a register of the fit that release 1.4 left without a load, so synthesis removed it
there. The change therefore adds one register, ``u_fit.fit_done``. The fit's own abort is unchanged:
a fault of the waiting row's frame still discards that frame's fit, and the running fit of the frame
before still completes.

Netlist change
--------------

The difference is found as for release 1.4 (Functional ECO 3, Netlist change), with release 1.4's
layout netlist as the old side (``make eco4-change``). The 32 active scale registers take their new
next-state cones whole, since the vectors seldom meet a fit that ends after a row 0 has started, and
cone nets are taken from the layout where they are proved equal to a layout net.
``eco/eco4_netlist.tcl`` adds 88 cells, among them the new register, and removes 75.
``make eco4-change-check`` holds it to what the repaired netlist gives now. The new register is made a
scan flip-flop on the clock-tree leaf, reset and scan enable of the nearest register on a leaf with
room for a sink (``u_fit.sums_final``, 3.4 um away, leaf ``clknet_leaf_362_pix_clk``, which then has
8 sinks), and follows it in its scan chain. The layout netlist is proved equal to the repaired RTL.

Layout steps
------------

``mk/eco4.mk`` runs release 1.3's three sessions once, from ``build/slc_eco3/eco3.odb``. Repair reads
release 1.4's extracted wiring, scaled as sign-off scales it (``ECO_REPAIR_SPEF``), for the kept nets
from the start, since release 1.4's first round had shown that the placement estimates undercount a
kept net that gains a load. It takes a setup margin of 0.1 ns (``ECO_SETUP_MARGIN``).

The ECO adds 94 cells (6 of them repair buffers) and removes 75. It moves and resizes no kept cell,
and 292 nets differ from release 1.4's layout: 75 gone, 94 new and 123 rewired or released for pin
access. The router leaves 0 markers and 0 antenna violations, and on sign-off's scaled capacitance
the layout has setup +0.208 ns and hold +0.056 ns, release 1.4's figures, on paths that the change
does not touch (``eco4-001``).

.. figure:: layout/slc_eco4_routed.png
   :width: 100%

   The ECO macro (``make eco4-picture``, layout of ``eco4-001``): the 94 added cells as red crosses
   and the routed nets in yellow, over the cells, the eleven SRAMs and the outline with its notch at
   the lower left.

Verification
------------

``eco/eco4_tb.patch`` adds the run ``row0_fault`` to release 1.4's bench (Verification, Release 1.5).
It fails on release 1.4's RTL and layout netlist and passes on release 1.5's RTL and layout netlist,
beside release 1.4's seven runs. Equivalence proves the repaired netlist equal to the repaired RTL and
the ECO's layout netlist equal to that netlist, and shows release 1.4's layout netlist different from
it.
