ECO 3 again: release 1.4 with the fit kept without holding row 0
==================================================================

Release 1.4's first layout (``eco3-001``) held the row engine after row 119 until the fit of the frame
had ended, so that row 0 of the next frame could not clear it. A row 0 that fell due while row 119 was
in the engine then started up to 45 cycles late, and ``ROW_CYCLES`` rose above the 5,446 cycles (2,721
+ 2,725) that Interface gives. The changed RTL (4093a6e) starts such a row 0 when the engine is free
and holds back only its fit start, until the fit of the frame before has ended (``fit_busy``); the row
takes the fitted scale at that edge, so the scale fitted on frame n still scales frame n+1, and a fault
that aborts the waiting fit does not reach the running one. The fit itself gains only two outputs from
existing registers, and the drain after row 119 is release 1.3's again.

A first version kept the last border bin and the division inside the fit instead, which changed the
clear of its 126 sum registers. Its change list added 1,600 cells, and the router left 21 pins without
access after 20 rounds (``eco2_route.tcl``, DRT-0073). It was not kept.

Bench
-----

``row0_bound`` (``eco/eco3_tb.patch``) drives frame 0 at nominal timing, frame 1 at 750-cycle lines
without blanking and frame 2's TUSER so that its row 0 falls due 23 cycles after frame 1's row 119,
and reads SCALE and ``ROW_CYCLES`` after a frame sync. Four-state simulator, RTL unless named:

==============================  ==============================================================
Design                          Result
==============================  ==============================================================
release 1.4 at b084107          ``BENCH FAIL ROW_CYCLES 5468 with row 0 of frame 2 due 23
                                cycles after row 119 of frame 1, expected 5423 to 5445``
                                (pixel cycle 832,494)
release 1.3, RTL and netlist    ``BENCH FAIL fit of frame 1 with row 0 of frame 2 due 23 cycles
                                after its row 119: SCALE reads ef62f93e, expected eee0f8b3``
                                (pixel cycle 832,454)
release 1.4, 4093a6e            pass, ``ROW_CYCLES 5423``; release 1.3's two runs, the six
                                other new runs and the seven locked runs pass
release 1.4, layout netlist     the seven new runs pass, 33 to 61 s each
==============================  ==============================================================

``make eco3-equivalence``: the repaired netlist is equivalent to the repaired RTL.

ECO
---

The substitutions of the repaired squash and tap write name cells of the synthesized netlist, which
the changed RTL renumbered (``u_correction._4534_/Y`` and ``u_regs._05207_/X`` now); they were found
by their function on the vectors against the first layout's netlist. ``make eco3-change``: 836 cells
added, 771 removed, 144 pins rewired, 137 endpoints rebuilt from their cones.

===  ========================================================  ========  ========  =======  =============
Run  Sessions                                                  Cells     Setup,    Markers  Equivalence
                                                               added     slow               of the layout
===  ========================================================  ========  ========  =======  =============
r1   release 1.3's three sessions with the change list, as     1,118     -0.766    0        not run
     ``eco3-001``
r2   r1, then the three sessions again from r1's routed        1,122     +0.208    0        equivalent
     database, repair on r1's extracted wiring, empty change
     list
===  ========================================================  ========  ========  =======  =============

r1's worst paths all end at the ring's registers through the repaired squash::

    u_lag_intake.beat_valid$_DFF_PP0_/Q   fanout 6  0.128 pF  0.900 ns
    rebuffer7457/Y (sg13g2_inv_1)         fanout 4  0.145 pF  1.084 ns
    u_correction._3289_/Y (sg13g2_nor2_1)           0.036 pF  0.774 ns
    eco3_u_correction._4086_/X (sg13g2_a21o_1)  ...  u_correction.ring_q[1][19]/D   slack -0.766 ns

In release 1.3's layout the first two nets carry 0.069 and 0.079 pF. Each gained a new load far from
its driver, and ``net7457`` came out 542 um long where it was 466. The first session's repair sees
these nets on placement and global-route estimates and gave +0.075 ns. r2 reads r1's SPEF at
sign-off's scaling in place of the estimates, holds every kept cell and the nets that r1 did not
route, and may buffer r1's nets::

    eco: start's extracted wiring, setup -0.766 ns, hold 0.056 ns
    eco: placed and repaired, setup 0.202 ns, hold 0.056 ns
    eco: cells 4 added, 0 removed, 0 moved, 0 resized; 8 nets to route again, 0 gone
    eco: 1 kept nets released in all, 9 nets routed in round 2
    eco: 0 router violations
    eco: extracted, setup 0.208 ns, hold 0.056 ns

A first try of r2 stopped in the routing session on ``u_fit._2709_``, a net of r1 that repair had
tried and undone and that had lost its wiring without joining the route list. The session now routes
such nets again. Release 1.3's layout, rebuilt by the changed session, is byte for byte the same (DEF
``0b42188b``).

Result
------

``make eco3-route-check``: 0 router markers in both rounds, slow setup +0.210 and hold +0.210 ns, fast
setup +0.990 and hold +0.060 ns. ``make eco3-route-diff``: 3,426 nets differ from release 1.3's layout
(771 gone, 1,122 new, 1,533 rewired or released), and 6 nets routed again came out with their old
wiring. ``make eco3-notch-check``: 0 shapes in the notch, 35 of 35 output pins on a notch edge. ``make
eco3-floorplan-check``: pass, placed utilization 0.743. ``make eco3-equivalence-layout``: equivalent.
``make eco3-equivalence-release``: release 1.3's layout netlist differs (exit 1). ``make
eco3-change-check``: the change list is what the repaired netlist gives.

Not run here: the sign-off command and the checks that ``make signoff`` runs after it, which are in
``signoff-013``.
