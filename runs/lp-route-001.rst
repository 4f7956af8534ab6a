Low-power revision, route 1: the revision's layout
==================================================

``make lp-eco1 lp-eco1-gds`` built the revision on 2026-12-23 at 0588442 from its netlist
(``build/synth_lp/slc.v``, 77,690 cells) through release 1.0's stages with the settings of
``flow/lp``, and drew its output pins out to the notch's edges with release 1.1's pin stage, on eight
threads. Two settings differ from release 1.0's:

* The die keeps release 1.1's height (1,712.34 um), since the chip's floorplan holds the outline. With
  the utilization search, the smaller netlist gave a smaller die whose notch corner sat at
  (660.48, 589.68) against (667.68, 597.24). The starting utilization is therefore 0.604, not 0.63.
* Metal3's global-route adjustment is 0.25 in place of 0.35. At 0.35 one gcell edge at LB4's
  south-west corner stayed a track over capacity after the route stage's repair, which stops the
  stage, with free tracks left on the layer.

The place stage's trace from ``fsync_e`` to its register now passes pairs of inverters, which the
revision's netlist has there.

Results
-------

======================================  ====================  ==================
Figure                                  Release 1.1           Revision
======================================  ====================  ==================
instances without fill                  94,611                88,982
setup after placement repair, slow      n/a                   +0.23
setup after the clock tree, slow/fast   n/a                   +0.31 / +0.88
hold after the clock tree, slow/fast    n/a                   +0.16 / +0.10
global-route edges over capacity        0                     0
router markers, antenna faults          0, 0                  0, 0
extracted setup, slow / fast            +0.61 / n/a           +0.45 / +0.97
extracted worst hold                    +0.07                 +0.06
routed wire                             4.93 m                4.96 m
======================================  ====================  ==================

Slacks in ns from the flow's own reports (``reports/8_eco.rpt``); release 1.1's are those of
``route-006``, its wire that of ``power-001``. The repair stage found nothing to mend,
so the routed layout is the final one.

Setup slack at each clock gate's enable, slow corner (``reports/7_route_gates.rpt``)::

    enable                                                   setup
    u_engine.u_lane_gate.u_cell/GATE                          3.89
    u_engine.u_row_engine.u_window_gate.u_cell/GATE            4.2
    u_engine.u_sequencer.u_taps_gate.u_cell/GATE              1.87
    u_regs.u_pending_gate.u_cell/GATE                         2.45

The line-buffer reads, which the review kept off any gate (LP2), have 0.71 ns against 0.61 ns in
release 1.1, and the paths from the capture registers into the lanes 1.29 ns against 1.17 ns.

Clock tree
----------

Each gate drives a tree of its own, and the tree stage places every gate in the middle of its
registers. The project's clock report on the flow's extraction (``make lp-clock-report``) gives:

==========  ======  ===================  =====  ======================
Clock       Corner  Arrival (ns)         Skew   Release 1.1, same way
==========  ======  ===================  =====  ======================
pix_clk     slow    1.538 to 1.692       0.154  1.249 to 1.505, 0.256
pix_clk     typ     0.973 to 1.070       0.097  0.797 to 0.972, 0.176
pix_clk     fast    0.646 to 0.706       0.060  0.537 to 0.660, 0.122
apb_clk     slow    1.370 to 1.416       0.046  0.753 to 0.778, 0.025
==========  ======  ===================  =====  ======================

==============  =========  =============  ==========  ===================
Gate            Registers  Buffer levels  Gate clock  Sinks, slow
==============  =========  =============  ==========  ===================
window          2,232      5              0.56 ns     1.59 to 1.68 ns
active taps     1,280      4              0.73 ns     1.58 to 1.63 ns
pending bank    1,280      4              0.49 ns     1.37 to 1.42 ns
==============  =========  =============  ==========  ===================

Insertion grows by about 0.2 ns because the gated registers sit one gate and its tree deeper, and the
rest of the tree is balanced to them. Skew falls since fewer sinks hang on the ungated tree.

Sign-off slack
--------------

``signoff run signoff/slc_lp.toml --only slack`` on this layout (``lp-slack-2``): setup +0.386,
+0.852 and +1.040 ns, hold +0.196, +0.105 and +0.050 ns at the slow, typical and fast corners in
functional mode, and setup +0.915 ns or more in shift mode. The electrical checks passed. ``--only
frozen`` against release 1.1's ECO layout passed 4 of 4 items (ports, pin order, outline, pins).

The floorplan check passes with the kept outline's utilization given (``starting utilization 0.604``,
planned 0.60); with the plan's 0.63 it fails, as the outline is release 1.1's.

.. image:: ../doc/layout/slc_lp_routed.png
   :width: 400
