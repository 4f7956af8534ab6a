ECO 5: release 1.6, no tap or read data load during an APB reset
=================================================================

Release 1.4 qualified the pending taps' write and the read data register's load with the synchronized
APB reset (``tap_write = pending & reg_write & !armed_q & rst_n``, read data on ``pending & rst_n``).
The same reset clears ``armed_q`` and the response flops at once, which raises ``!armed_q`` and
``pending`` for a held access, while the gate closes only through its own ``rst_n`` input. Where the
reset reaches the flops' clears before the gate, the gate is open for the difference, and an
``apb_clk`` edge inside it loads the held TAP write that the armed commit refused; the bank has no
reset, so the commit's row 0 then loads a tap that software never committed. Static timing does not
time the order in which an asynchronous assertion reaches two inputs, so no sign-off check covered it.

The change (0d4f4e3) takes the reset out of the tap select. A TAP write enters the bank at the edge
that completes it, selected by ``done_q & tap_done_q``, where ``tap_done_q`` is a new response flop set
with ``done_q`` for an accepted TAP write. The reset clears both and each closes the select, so no
order of arrival loads a tap, and a tap loads only at an edge that sees PREADY. The read data load
keeps ``rst_n`` and also needs ``answered_q`` low, a copy of the response flops' next state without a
reset, which takes the reset as data and so changes only at a clock edge; in the cycle of a response
it holds the load closed whichever flop the reset reaches first.

Netlist change
--------------

``make eco5-change`` with release 1.5's layout netlist: 287 endpoints changed (the tap bank's 254
registers that the vectors reach, the bank's clock gate and the 32 read data registers) and 4 added
(the new registers' data and reset). Synthesis of the repaired RTL folds the tap select into the
address decode and has no net for the new read data enable, so no substitution of one net fits, and
rebuilding the endpoints from their cones took 1,238 cells (the read multiplexer with them). Five
named pins of the layout (``--pin``) do it instead: the select cell ``eco3_u_regs._05207_`` (an AND4
of the write and pending term, aligned, reset and not armed) takes ``done_q`` and ``tap_done_q`` on
its three inputs other than aligned, and the AND2 and NAND2 that drive the read data enable and its
complement (``eco3_u_regs._08860_``, ``_08869_``) take the new enable on their reset input. A first
try that rewired the loads of those two cells instead looped through the equal-net reuse (a new net
taken as equal to a layout net behind the changed pins), so nets behind a named pin are now kept out
of that reuse. With the five pins all 287 endpoints match the repaired netlist:

::

    named pins: 5 rewired, 287 changed endpoints match the new netlist
    patched layout netlist: 11 cells added, 0 removed, 5 pins rewired, 0 endpoints differ from the new netlist

ECO
---

``make eco5``, one round of release 1.3's three sessions on ``build/slc_eco4/eco4.odb``, with repair on
release 1.5's extracted wiring and a setup margin of 0.1 ns. The first start stopped at the scan
register step: the sessions took a new register's clock only from ``pix_clk`` leaves, and both new
registers are on ``apb_clk``. With the register's own clock, and, where no register on a free leaf has
the reset, the reset of the nearest register that has it, the round gave::

    eco: change list eco5_netlist.tcl: 11 cells added, 0 removed, 7 pins rewired, 11 nets new
    eco: u_regs.answered_q$_SDFF_PP0_ beside u_regs.rdata_q\[22\]$_DFFE_PP_ (9.5 um), clock clknet_leaf_3_apb_clk with 5 sinks, before u_regs.rdata_q\[23\]$_DFFE_PP_ in the chain
    eco: u_regs.tap_done_q$_DFF_PN0_ takes its reset from u_regs.commit_req_q$_DFF_PN0_
    eco: u_regs.tap_done_q$_DFF_PN0_ beside u_regs.rdata_q\[22\]$_DFFE_PP_ (111.5 um), clock clknet_leaf_3_apb_clk with 6 sinks, before u_regs.answered_q$_SDFF_PP0_ in the chain
    eco: start's extracted wiring, setup 0.208 ns, hold 0.056 ns
    eco: cells 13 added, 0 removed, 0 moved, 0 resized; 30 nets to route again, 0 gone
    eco: pin access round 1: 8 pins shut in, 9 held nets near them released
    eco: 0 router violations
    eco: 0 antenna violations
    eco: extracted, setup 0.208 ns, hold 0.056 ns

The two added cells beyond the change list are repair buffers (``fanout23370``, ``fanout23371``). The
rebuilt chain with the changed sessions gave release 1.3's, 1.4's and 1.5's DEFs byte for byte
(``0b42188b``, ``fcf20e01``, ``a0102bd2``); that layout's DEF was ``14f5e192``.

The sign-off run on it (``signoff-015``, first start) failed ``electrical`` on one item,
``port_buffers``: the change list had connected a new NAND3 of ``tap_done_q``'s next state straight
to the input port ``apbw_pwrite``, where every other load meets the port's input buffer. The run was
stopped there, in its DRC. The difference script now takes, on request (``--port-buffers``), the
layout's buffer on an input port for a new cell's input, and the change list's one line moved from
``apbw_pwrite`` to that buffer's output ``net69``. The round again::

    eco: change list eco5_netlist.tcl: 11 cells added, 0 removed, 7 pins rewired, 11 nets new
    eco: cells 13 added, 0 removed, 0 moved, 0 resized; 30 nets to route again, 0 gone
    eco: pin access round 1: 6 pins shut in, 6 held nets near them released
    eco: 0 router violations
    eco: 0 antenna violations
    eco: extracted, setup 0.208 ns, hold 0.056 ns

The layout of release 1.6 is that round's: DEF ``37c2bff2``, GDS ``7144bc06``, the figures below.

Result
------

==================================  ==================================================================
Check                               Result
==================================  ==================================================================
``make eco5-route-check``           0 router markers; slow setup +0.210 and hold +0.210 ns, fast setup
                                    +0.990 and hold +0.060 ns
``make eco5-route-diff``            36 nets differ from release 1.5's layout (13 new, 23 rewired or
                                    released), 0 routed again with their old wiring
``make eco5-notch-check``           0 shapes in the notch, 35 of 35 output pins on a notch edge
``make eco5-equivalence``           the repaired netlist is equivalent to the repaired RTL
``make eco5-equivalence-layout``    the layout netlist is equivalent to the repaired netlist
``make eco5-change-check``          the change list is what the repaired netlist gives; ``make
                                    eco4-change-check`` still gives release 1.5's list
``make pair-insertion``             pix_clk 1.631, 0.999 and 0.644 ns at slow, typical and fast, 1 ps
                                    under release 1.5's; apb_clk as release 1.5's
``make eco5-abstract-check``        the abstract is a drop-in for release 1.5's: SIZE 2226.24 by
                                    1712.34, 298 pins, the same OVERLAP footprint
==================================  ==================================================================

The picture (``make eco5-picture``) shows the added cells beside the register bank at the top and
the routed nets, among them the buffered ``apbw_pwrite`` (``net69``), which gained a load.

Not run here: the sign-off command and the checks that ``make signoff`` runs after it, which are in
``signoff-015``; the bench runs, in the verification plan (Release 1.6).
