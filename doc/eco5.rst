Functional ECO 5
================

Release 1.6 (``slc_eco5``) is release 1.5 with one functional fault repaired by an ECO on its routed
database. An access to this instance that an APB reset holds must not load the pending taps or the read
data register while the reset asserts (Interface, Resets). Release 1.4 qualified both loads with the
synchronized APB reset, which the same reset also uses to clear the arming and the response flops, so
where the reset reaches those flops before it reaches the load's gate, the gate opens for the
difference and an ``apb_clk`` edge inside it loads a TAP write that the armed commit refused. Static
timing does not time the order in which an asynchronous reset's assertion reaches two gate inputs, so
nothing in sign-off checked it. Nothing else seen at the ports changes. The chip keeps release 1.5's
outline, pins, abstract and scan chains, so the change is made in the layout that ``signoff-014``
signed for ``slc_eco4`` (``build/slc_eco4/eco4.odb``), by release 1.3's ECO sessions.

RTL change
----------

The change is ``eco/eco5_rtl.patch``, which make applies to a copy of release 1.5's patched RTL
(``build/eco4/rtl``) in ``build/eco5/rtl`` (``make eco5-rtl``). It changes ``lp/slc_regs.sv`` alone.

=====================  ==========================================================================
Load                   Change
=====================  ==========================================================================
pending taps           a TAP write enters the bank at the edge that completes it, from the address
                       and data that the bus holds through the access. The bank's select is
                       ``done_q & tap_done_q`` with the address decode, where ``tap_done_q`` is a
                       new response flop set with ``done_q`` for an accepted TAP write
read data register     the load also needs ``answered_q`` low, a copy of the response flops' next
                       state without a reset that takes the synchronized reset as data
=====================  ==========================================================================

Both inputs of the tap bank's select are cleared by the reset, and each closes it, so no order in
which the reset reaches them loads a tap, and a tap loads only at an edge at which PREADY is high.
The read data register's load keeps its reset input, which closes it. The response flops' clear,
which opened it in the cycle of a response, is masked by ``answered_q``, which changes only at a clock
edge. Once ``answered_q`` has taken the reset, the load's own reset input must close it by the next
edge, which the constraints bound: the reset's path from ``apb_rst_n`` to every register is timed
within one ``apb_clk`` cycle (``set_max_delay 20.0``). The held write still completes at the fourth
edge after ``apb_rst_n`` rises, and enters the pending taps there.

Netlist change
--------------

The difference is found as for release 1.5 (Functional ECO 4, Netlist change), with release 1.5's
layout netlist as the old side (``make eco5-change``). Neither new load condition stands as one net in
the repaired netlist, whose synthesis folded the tap select into the address decode, so the change
names five input pins of release 1.5's layout (``--pin``): the tap bank's select cell, an AND of the
write, pending, aligned, reset and not-armed terms, takes ``done_q`` and ``tap_done_q`` in place of
the write, the reset and the arming, and the two cells that drive the read data's enable and its
complement take the new enable in place of the reset. Nets behind a named pin are not taken as
equals of the repaired netlist's nets, since their function changes, and a new cell on an input port
takes the layout's buffer on that port (``--port-buffers``), since a port must meet a buffer before
logic. With these pins every changed
endpoint matches the repaired netlist on the vectors, so ``eco/eco5_netlist.tcl`` adds 11 cells,
the two new registers among them, removes none and rewires the five pins. ``make eco5-change-check``
holds it to what the repaired netlist gives now. The layout netlist is proved equal to the repaired
RTL.

The new registers are on ``apb_clk``. ``u_regs.answered_q`` becomes a scan flip-flop on the clock
leaf, reset and scan enable of the nearest register on a leaf with room (``u_regs.rdata_q[22]``).
No register on a free ``apb_clk`` leaf has the APB reset, so ``u_regs.tap_done_q`` takes its clock,
scan enable and chain place from the nearest register on a free leaf and its reset from the nearest
register with the APB reset. Each follows its neighbour in that neighbour's scan chain.

Layout steps
------------

``mk/eco5.mk`` runs release 1.3's three sessions once, from ``build/slc_eco4/eco4.odb``, with repair
on release 1.5's extracted wiring from the start (``ECO_REPAIR_SPEF``) and a setup margin of 0.1 ns
(``ECO_SETUP_MARGIN``), as release 1.5 did.

The ECO adds 13 cells (2 of them repair buffers) and removes none. It moves and resizes no kept cell,
and 36 nets differ from release 1.5's layout: 13 new and 23 rewired or released for pin access. The
router leaves 0 markers and 0 antenna violations, and on sign-off's scaled capacitance the layout has
setup +0.208 ns and hold +0.056 ns, release 1.5's figures, on paths that the change does not touch
(``eco5-001``).

.. figure:: layout/slc_eco5_routed.png
   :width: 100%

   The ECO macro (``make eco5-picture``, layout of ``eco5-001``): the 13 added cells as red crosses and
   the routed nets in yellow, over the cells, the eleven SRAMs and the outline with its notch at the
   lower left.

Verification
------------

``eco/eco5_tb.patch`` adds the run ``tap_reset_race`` to release 1.5's bench (Verification, Release
1.6). It fails on release 1.5's RTL and layout netlist and passes on release 1.6's RTL and layout
netlist, beside release 1.5's runs. Equivalence proves the repaired netlist equal to the repaired RTL
and the ECO's layout netlist equal to that netlist.
