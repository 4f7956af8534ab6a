Scan outputs' hold and the ports left out of the view comparison
=================================================================

Runs of 2026-12-23 on three layouts of the macro: 206bb35 (``route-003``, read from the DEF that
sign-off exported), eadeb5b (``route-005``) and 7d43319 (the 1.3:1 floorplan). The scripts before the
change are those of 38a9493, after it those of 7d69c11.

Cause
-----

``make views-check`` failed on the layout of 206bb35 at every corner, on the hold of five scan outputs.
The slow model held two rising-edge arcs beside the falling-edge ones on each of them::

    scan_out_e[0] [('pix_clk', 'rising_edge'), ('pix_clk', 'rising_edge'),
                   ('pix_clk', 'falling_edge'), ('pix_clk', 'falling_edge')]
    scan_out_e[4] [('pix_clk', 'falling_edge'), ('pix_clk', 'falling_edge')]

The block itself launches ``scan_out_e`` only from its lockup latch, which opens on the falling edge::

    Startpoint: u_lockup0.u_cell (negative level-sensitive latch clocked by pix_clk)
       4.00    4.00   clock pix_clk (fall edge)
       0.00    5.55 v u_lockup0.u_cell/GATE_N (sg13g2_dllrq_1)
       0.39    5.94 v u_lockup0.u_cell/Q (sg13g2_dllrq_1)
               5.90   slack (MET)

The model writer traced a path from the rising edge through the chain's last flop and the latch's D to
Q arc. The block never uses that path, since the latch is closed while the clock is high. Chains 4, 6
and 7, whose latch drives a buffer or inverters before the pin, got no such arc. On the layouts of
eadeb5b and 7d43319 every scan output has its own port buffer and the old scripts passed there, so
the fault came and went with the layout.

The old comparison also left ``scan_en_w``, ``scan_mode_w``, ``pix_rst_n`` and ``apb_rst_n`` unjudged,
and for each port it compared the first path found rather than the worst. For ``scan_mode_w`` that put
the model's cross-clock path (4.93 ns) against the block's recovery path (0.21 ns). Compared clock by
clock, the remaining differences were those of the checks that the constraints bound with
``set_max_delay -ignore_clock_latency``: the model counts the capturing register's clock arrival and
the bound does not, so the model was optimistic by that arrival, 0.93 to 1.66 ns at the slow corner.

Fix
---

* The lockup latches' D to Q arcs are disabled before the model is written (``flow/views.tcl``).
* The views session writes the clock arrival of each such bound, and ``scripts/raise_checks.py`` raises
  the model's setup and recovery checks of that input and clock by it.
* ``views-check`` times the block itself, at each corner with that corner's parasitics, and compares the
  worst slack through every port for every clock and for setup and hold. No port is left out, and a
  port without a check fails.
* Each corner reads its own parasitics: the route stage's extraction with the capacitance 12% over
  nominal at the slow corner and 12% under at the fast one.
* The check's make target had passed on a status file left from an earlier run when a model session
  failed: it returned 0 on a first run of the eadeb5b models against an intermediate layout, whose
  three sessions had failed. Each corner's status is now cleared first.

Before and after on the layout of 206bb35, slow corner, with the slow parasitics:

=======================  ========  ==========  ==========  ==========
Check                    Block     38a9493     7d69c11     Difference
                         (ns)      model       model       after
=======================  ========  ==========  ==========  ==========
scan_out_e[0] hold       5.951     2.670       5.949       -0.002
scan_out_e[1] hold       5.953     2.795       5.951       -0.002
scan_out_e[2] hold       5.948     2.784       5.946       -0.002
scan_out_e[3] hold       5.948     2.815       5.946       -0.001
scan_out_e[5] hold       5.948     3.082       5.946       -0.002
pix_rst_n, pix_clk       7.679     9.341       7.679       0.000
pix_rst_n, apb_clk       7.099     8.075       7.099       0.000
apb_rst_n, apb_clk       18.624    19.605      18.624      0.000
scan_en_w, apb_clk       -4.839    -3.911      -4.839      0.000
scan_mode_w, apb_clk     4.619     5.581       4.618       -0.001
Largest of 589 checks                3.281       0.012
=======================  ========  ==========  ==========  ==========

Slacks are those of the comparison's frame: port delays from the clock ports' edges, no driving cells
and no case analysis.

The check fails on stale views
------------------------------

Models written by the new scripts from two other databases were checked against the routed block of
7d43319 (``make views-check VIEW_MODELS=DIR``):

==================================  ==========================  ==================================
Models from                         Largest difference (ns)     Checks over 160 ps
                                    slow / typ / fast           slow / typ / fast
==================================  ==========================  ==================================
routed layout of eadeb5b            4.305 / 2.556 / 1.595       345 / 252 / 103
placed database of 7d43319          1.016 / 0.781 / 0.783       354 / 376 / 415
(``6_cts.odb``, placement wires)
==================================  ==========================  ==================================

::

    views: slow model against the block, 589 checks, largest difference 4.305 ns (scan_en_e max pix_clk), 0 on one side only
    Error: views_check.tcl, 155 views: the slow model is more than 0.160 ns from the block or lacks a check
    make: *** [flow/pair.mk:62: views-check] Error 1

Both failed at every corner, as they must. ``scripts/raise_checks.py`` stopped with ``no arc for
pix_rst_n fast_clk setup`` on an offsets file with a clock that the model lacks.

Not run
-------

The new scripts ran on the layout of 206bb35 at the slow corner only. The views of the layout that
the hand-off takes are in ``views-002``.
