Views and hand-off of the 1.3:1 layout
======================================

Runs of 2026-12-23 on the routed macro of 7d43319 (line buffer in facing pairs along the east edge,
die 2,226.24 x 1,712.34 um), with the view and hand-off scripts of b295853.

Views
-----

``make views`` wrote the three corners side by side in 57 s, and ``make views-check`` compared them in
2 min 13 s. Every model lies within 2.1 ps of the block at all 589 checks of its corner::

    views: slow model against the block, 589 checks, largest difference 0.002 ns (out_tdata[1] max pix_clk), 0 on one side only
    views: typ model against the block, 589 checks, largest difference 0.002 ns (apbe_prdata[0] max apb_clk), 0 on one side only
    views: fast model against the block, 589 checks, largest difference 0.002 ns (apbe_prdata[14] max apb_clk), 0 on one side only

========  ===========  ==========================  ====================================
Corner    Checks       Largest difference (ps)     Where
========  ===========  ==========================  ====================================
slow      589          1.5                         ``out_tdata[1]`` setup
typ       589          1.7                         ``apbe_prdata[0]`` setup
fast      589          2.1                         ``apbe_prdata[14]`` setup
========  ===========  ==========================  ====================================

The hold of ``scan_out_e[0]`` at the slow corner is 5.522 ns in both, launched on the falling edge.
The checks raised for bounds without clock latency, and the worst difference of each port group, are
given in Hand-off views.

Hand-off
--------

``make handoff`` ran in 3 min 7 s on the built layout and wrote the files of Hand-off views. It was
given ``-o build/slc/final.odb -o build/slc/final.gds`` there, because the layout runs own that folder.
In a clean clone of ae27e3c the same target synthesized the netlist, ran the whole flow, and wrote the
hand-off in 10 min 46 s on four cores. Its models, parasitics, netlist, abstract, constraints and pin
table have the same SHA-256 sums as those of the built layout. Its GDS has another sum, which was not
looked into (a GDS stream carries the time it was written).

Each written constraint file timed the block exactly as the mode's own constraints, at the three
corners together::

    handoff: build/handoff/slc_func.sdc, 580 checks compared, 0 differ
    handoff: build/handoff/slc_shift.sdc, 580 checks compared, 0 differ

The budgets count from ``u_binning.column_row[4]`` on ``pix_clk`` and ``u_regs.tap_q[21][3]`` on
``apb_clk``, the registers nearest the mean clock arrival with all three corners loaded. Read one corner
at a time, as sign-off reads them, the means lie within 0.3 ps of these registers' arrivals:

========  ========================  ========================
Corner    ``pix_clk`` mean (ns)     ``apb_clk`` mean (ns)
========  ========================  ========================
slow      1.3477 (+0.0001)          0.8017 (-0.0002)
typ       0.8301 (-0.0000)          0.4929 (+0.0003)
fast      0.5408 (-0.0001)          0.3227 (+0.0002)
========  ========================  ========================

The pin table holds 296 signal pins: 75 north, 93 east, 93 west, 17 on the notch's east edge and 18 on
its north edge. All 93 west pins sit at the same offset as their east partners (``scan_in_w[0]`` and
``scan_out_e[0]`` at 1,543.08 um, for example).

The checks fail on bad inputs
-----------------------------

=========================================  ==========================================================
Input                                      Result
=========================================  ==========================================================
``slc_func.sdc`` without case analysis     9 of 580 checks differ, among them the scan controls and
                                           the worst setup slack (+0.465 against -2.266 ns); exit 1
``slc_func.sdc`` with a ``source`` line    ``sources another file``; exit 1
DEF with ``fsync_e`` moved 20 um inward    ``pin fsync_e lies 20.00 um from the nearest edge``; exit 1
=========================================  ==========================================================

Not run
-------

The GDS is the flow's own and was not checked here. The views of a later layout must be rebuilt (``make views views-check``, or ``make
handoff``).
