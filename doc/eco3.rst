Functional ECO 3
================

Release 1.4 (``slc_eco3``) is release 1.3 with six functional faults repaired by an ECO on its routed
database. Each fault is an input that the interface description allows, or an error input whose
outcome it gives, on which release 1.3 and the releases before it do otherwise:

#. An access held by an APB reset loaded the pending taps and the read data register at every
   ``apb_clk`` edge of the reset, so a committed tap set could load with a TAP write in it that the
   armed commit had refused.
#. After a lag fault whose last beat had no TLAST, or a beat that came while the correction waited for
   line 0, beats 0 to 9 of line 0 of the next paired lag frame were not corrected and set
   ``ROW_MISSING``. Releases 1.0 to 1.2 kept this when the next lag TUSER came fewer than 1,030 cycles
   after that beat.
#. A lead TUSER zero to two idle cycles after the TLAST of line 479 came before bin row 119 completed,
   which abandoned the whole frame's rows 105 to 119 and its fit.
#. A lag TUSER exactly four idle cycles after the previous lag TLAST lost the rows of columns 0 and 1
   in line 0.
#. With short blanking and short lines, rows 105 to 119 that had started read line-buffer slots that
   the next frame's binning overwrote, and were written wrong without a status bit.
#. With short blanking, row 0 of the next frame could start while the previous frame's fit still ran,
   and cleared it.

The outcome of each is given in Interface (Where requests meet, Read data, Framing, Stray rows, Gaps in
the lag stream, Output stream, Fit and readback). Nothing else seen at the ports or in the registers
changes, except that a row 0 that starts while the previous frame's fit runs takes that fit into the
active scale at the edge after it ends (Fit and readback). The chip keeps release 1.3's outline, pins, abstract and scan chains, so the change is
made in the layout that ``signoff-011`` signed for ``slc_eco2`` (``build/slc_eco2/eco2.odb``), by
release 1.3's ECO sessions.

RTL change
----------

The change is ``eco/eco3_rtl.patch``, which make applies to a copy of release 1.3's patched RTL
(``build/eco2/rtl``) in ``build/eco3/rtl`` (``make eco3-rtl``). It adds no register and renames none.

==========================  ==========================================================================
File                        Change
==========================  ==========================================================================
``lp/slc_regs.sv``          the tap write and the read data register's load are qualified by the
                            synchronized APB reset, so a held access acts only once the domain acts
``slc_correction.sv``       a beat that faults, or comes while the prefetch waits for line 0, opens no
                            line unless it is a TUSER, and restarts the line-start pass. A frame start
                            takes the ring from a pass that has issued column 1 and written column 0,
                            as a line start inside a frame does, so four idle cycles suffice for line 0
``lp/slc_sequencer.sv``     a lead bin row counts only for the frame whose next row it makes due, and
                            bin row 119 of a whole frame that completes after the next TUSER starts its
                            cadence. A frame with bin rows up to 118 and no fault keeps its rows at a
                            TUSER. Rows 105 to 119 not yet due are checked against the next frame's
                            bin rows like waiting rows. A row 0 that starts while the fit of the
                            frame before runs starts its own fit and takes the active scale at the
                            edge after that fit ends, and an abort meanwhile does not reach the fit
``slc_fit.sv``              new outputs from existing registers: ``fit_busy`` (the last border bin
                            read back, added or divided) and ``fit_active`` (a frame accumulated)
``lp/slc_stray_engine.sv``  ``fit_busy`` and ``fit_active`` passed to the sequencer
``lp/slc.sv``               ``fit_busy`` and ``fit_active`` from the fit to the stray-row engine
==========================  ==========================================================================

Fault 1 has the same cause in release 1.0's ``rtl/slc_regs.sv``, which is frozen and which release 1.4
does not build. The qualified load reads the synchronized reset as data; the reset reaches the tap
write's gate and ``armed_q`` together when it asserts, which static timing does not check, so an APB
reset that asserts within a gate delay of an ``apb_clk`` edge while a refused write is held could still
let that edge through.

Netlist change
--------------

The difference is found as for release 1.3 (Functional ECO 2, Netlist change), with release 1.3's
layout netlist as the old side (``make eco3-change``). The sequencer's and correction's registers that
read a redefined condition and the read data register are taken as changed whether or not the vectors
show it, and so are the pending tap bank and its clock gate, whose difference needs a TAP address
during an APB reset, which the vectors seldom give.

Two layout nets carry a condition that the repair redefines, and their loads behind the changed
endpoints take the repaired signal: the correction's squash, which the ring's 64 changed registers
read, and the tap bank's write, which its 1,280 registers and its gate read. The other 137 endpoints
take their next-state cones from the repaired netlist, also where a substitution happens to give
their value on the vectors. Copied whole, as release 1.3's were, those cones would take thousands of
cells, so a cone net is taken from the layout where it is proved equal to a layout net: where both are
built alike cell by cell down to the shared cone inputs (registers, memories and ports, matched by
name), with buffers passed through and any drive strength, or where the vectors pair them and both
depend on the same shared inputs, at most 22, and agree on every combination of them. A pairing by
vectors alone is not taken. On release 1.3's change it had twice matched nets that differ (Functional
ECO 2), and on this change it gave a layout that the equivalence proof rejected. ``eco/eco3_netlist.tcl``
adds 836 cells and removes 771, and ``make eco3-change-check`` holds it to what the repaired netlist
gives now. The substitutions name the repaired signals by the synthesized netlist's cell names
(``mk/eco3.mk``), which a change to the RTL renumbers, so they are found again after each synthesis by
their function on the vectors. The layout netlist is proved equal to the repaired RTL.

Layout steps
------------

``mk/eco3.mk`` runs release 1.3's three sessions (``eco/eco2.tcl``, ``eco/eco2_route.tcl``,
``eco/eco2_finish.tcl``) twice, with release 1.1's output pin table. The first round
(``eco3_change``) starts from ``build/slc_eco2/eco2.odb`` and makes the netlist change. The second
(``eco3``) starts from the first round's routed database and repairs again on its extracted
wiring, scaled as sign-off scales it (``ECO_REPAIR_SPEF``), where it may buffer the nets that the
first round routed (``ECO_REPAIR_NETS``). The placement estimates time a kept net that gains a load as
if it were routed afresh, and they undercounted two such nets on the ring's squash path (the lag
intake's ``beat_valid`` rose from 0.069 to 0.128 pF), so the first round alone left that path at
-0.766 ns. Repair takes a setup margin of 0.1 ns (``ECO_SETUP_MARGIN``), since a taken
layout net gains loads, and a layout without the margin missed setup by 0.019 ns after extraction on
such a net. The routing session gives pin access up to 20 rounds of releasing held nets, releases the
held nets near a violation that the router leaves, and bridges the antenna violations that its own
cure leaves on the routed nets. A net that repair leaves without a pin is deleted, and one whose
wiring repair's trials removed is routed again. Release 1.3's layout, rebuilt by these sessions, is
unchanged (DEF ``0b42188b``).

The first round adds 1,118 cells (282 of them repair buffers) and removes 771, and routes 2,656 nets,
440 of them kept nets released for pin access. The second adds 4 buffers and routes 9 nets. Together
they move and resize no kept cell, and 3,426 nets differ from release 1.3's layout: 771 gone, 1,122
new and 1,533 rewired or released. The router leaves 0 markers and 0 antenna violations in both rounds,
and on sign-off's scaled capacitance the layout has setup +0.208 ns and hold +0.056 ns (``eco3-002``).

.. figure:: layout/slc_eco3_routed.png
   :width: 100%

   The ECO macro (``make eco3-picture``, layout of ``eco3-002``): the 1,122 added cells as red
   crosses, the routed nets in yellow, over the cells, the eleven SRAMs and the outline with its notch
   at the lower left.

Verification
------------

``eco/eco3_tb.patch`` adds seven runs to release 1.3's bench, one for each fault and ``row0_bound`` for
the wait of a row 0 that falls due while row 119 is in the engine (Verification, Release 1.4). Each
fails on release 1.3's RTL and layout netlist and passes on release 1.4's RTL and layout
netlist. Equivalence proves the repaired netlist equal to the repaired RTL and the ECO's layout
netlist equal to that netlist, and shows release 1.3's layout netlist different from it.
