ECO 4: release 1.5, the scale of a row 0 whose frame faults while it waits
============================================================================

Release 1.4 lets a row 0 that falls due while row 119 of the frame before is in the engine start when
the engine is free, and holds back only its fit start until the fit of the frame before has ended. The
active scale loaded on that fit start (``fit_go``), which came only through ``fit_waiting``, and that
term reads ``fit_on``. A lead fault of the new frame, or an abandonment of its rows, raises
``abort_fit``, which clears ``fit_on``. The abort was kept from the running fit, but the waiting fit
start and with it the scale load never came, so the active scale kept the fit before. With
``CTRL.FIT_EN`` cleared afterwards, every later frame was corrected with that older fit.

The change (56fae4a) loads the active scale also in the cycle after the fit ends (``fit_done``) while
row 0 is the last row started and no fit is active. That is the row 0 that waited, whether or not its
own fit was since discarded; the fit's abort, and with it the discarding of the faulted frame's fit,
is unchanged. A row 0 that started with the fit idle has loaded the scale at its start and has
started its own fit, so ``fit_active`` keeps it from a second load; an aborted fit never gives
``fit_done``. ``fit_done`` had no load in release 1.4, and synthesis had removed its register.

Bench
-----

``row0_fault`` (``eco/eco4_tb.patch``) drives the fault of a frame whose row 0 has started while the
fit of the frame before runs (Verification, Release 1.5). ``make bench-eco4-new``,
``eco4-bench-seen-to-fail``, ``bench-eco4-netlist`` and ``bench-eco4-locked`` in the working copy at
876bd16 with the bench patch:

==============================  ==============================================================
Design                          Result
==============================  ==============================================================
release 1.4, RTL                ``BENCH FAIL line 0 of lag frame 3, scaled by the fit of frame 1
                                (eee0f8b3) that row 0 of frame 2 took: 640 beats wrong from
                                pixel cycle 887768`` (pixel cycle 888,408)
release 1.4, layout netlist     the same failure at the same cycle, four-state simulator
release 1.5, RTL                pass in 4.6 s; release 1.3's two runs, release 1.4's seven and
                                the seven locked runs pass
release 1.5, layout netlist     ``row0_fault`` passes in 126 s and release 1.4's seven runs in 45
                                to 101 s each, four-state simulator beside other runs
==============================  ==============================================================

Release 1.4's output in lag frame 3 matches, beat for beat on the 40 beats printed, the model's
output for those pixels scaled by frame 0's fit, on the RTL and on the netlist. Moving the short line
from beat 330 to 400 of line 67 in a scratch copy of the bench, release 1.4 failed for beats 339 to
381 (edges B+50,722 to B+50,764) and release 1.5 passed throughout; before beat 339 the fault comes
before row 0 of frame 2 starts, which then is abandoned. Frame 3 from 1 to 3,000 cycles after the
short line gave the same split. The run's own window, beats 343 to 379, lies inside both.

ECO
---

``make eco4-change``: 32 endpoints changed (the active scale's registers, rebuilt from their cones)
and 2 added (the new register's data and reset); 149 cone nets, 34 built like a layout net and 24
equal to one on every combination of their inputs; 88 cells added, 75 removed, 32 pins rewired.
``make eco4``, one round of release 1.3's three sessions on ``build/slc_eco3/eco3.odb``, with repair on
release 1.4's extracted wiring (``ECO_REPAIR_SPEF``) and a setup margin of 0.1 ns::

    eco: change list eco4_netlist.tcl: 88 cells added, 75 removed, 33 pins rewired, 88 nets new
    eco: u_fit.fit_done$_DFF_PN0_ beside u_fit.sums_final$_DFF_PN0_ (3.4 um), clock clknet_leaf_362_pix_clk with 8 sinks, before u_fit.saturated$_DFFE_PP_ in the chain
    eco: start's extracted wiring, setup 0.208 ns, hold 0.056 ns
    eco: global route, setup -0.359 ns, hold 0.091 ns, 183 nets routed again
    eco: cells 94 added, 75 removed, 0 moved, 0 resized; 183 nets to route again, 75 gone
    eco: pin access round 1: 21 pins shut in, 22 held nets near them released
    eco: pin access round 2: 9 pins shut in, 12 held nets near them released
    eco: 0 router violations
    eco: 0 antenna violations
    eco: extracted, setup 0.208 ns, hold 0.056 ns

The global route's -0.359 ns is the estimate of kept nets that the change did not touch; after
extraction the worst paths are release 1.4's, at the same slack. The session took about two minutes.
The clean clone of 876bd16 rebuilt the DEF byte for byte (``a0102bd2``), with release 1.3's
``0b42188b`` and release 1.4's ``fcf20e01`` on the way.

Result
------

``make eco4-route-check``: 0 router markers, slow setup +0.210 and hold +0.210 ns, fast setup +0.990
and hold +0.060 ns. ``make eco4-route-diff``: 292 nets differ from release 1.4's layout (75 gone, 94
new, 123 rewired or released), and 0 nets routed again came out with their old wiring. ``make
eco4-notch-check``: 0 shapes in the notch, 35 of 35 output pins on a notch edge. ``make
eco4-equivalence``: the repaired netlist is equivalent to the repaired RTL. ``make
eco4-equivalence-layout``: the layout netlist is equivalent to the repaired netlist, with the same
cells of the layout left out as for release 1.4. ``make
eco4-change-check``: the change list is what the repaired netlist gives. The views of the ECO's
layout are within 4, 4 and 3 ps of the block at slow, typical and fast (``make views-check``).

Release 1.4's layout netlist against the repaired netlist, as ``eco3-equivalence-release`` runs it
for release 1.3, ended without an answer after three minutes (exit 2). The equivalence checker found
no partner for the repaired netlist's ``u_fit.fit_done`` register, left the 32 active scale registers'
next states that rest on it not compared in full, and found no run from reset on which the two
differ. Release 1.4 has no register for ``fit_done``, so the active scale's next state can't be
compared register for register, and a difference from reset needs a whole fit. That target is not kept for
release 1.5; the new run's failure on release 1.4's layout netlist shows the difference.

The test top on release 1.5's views (``make pair-gds views PAIR_VARIANT=eco4``, then ``make
flat-timing pair-route-check``): 0 router markers; functional mode setup +0.887 ns slow and +1.640 ns
fast, hold +0.412 and +0.124 ns; shift mode setup +1.368 and +2.909 ns, hold +0.412 and +0.124 ns.
The block's clock insertion written from the ECO's layout is pix_clk 1.632, 0.999 and 0.644 ns at
slow, typical and fast, up to 3 ps over release 1.4's. ``signoff run signoff/slc_pair_eco4.toml --only
placement,macros`` with version 1.6d fails the two bounding-box checks as at the earlier test tops
(padding against ``u_f0`` and ``u_f1``, 54,793 overlaps), so they stand as ``tool:`` rows.

Not run here: the sign-off command's other checks and the checks that ``make signoff`` runs after it,
which are in ``signoff-014``.
