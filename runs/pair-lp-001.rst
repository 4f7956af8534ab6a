The test top on the low-power revision
======================================

``make pair-gds views PAIR_VARIANT=lp`` built ``slc_pair_lp`` on 2026-12-24 in the clean clone of
``signoff-007`` at 23f3602: the revision's timing views and LEF, each corner in a session of its own,
from its ECO layout (``build/slc_lp/eco1.odb``), then the test top's synthesis, floorplan, supply,
placement, tree and route stages on four threads, with the notch cells, the closed notch's supply
domain and the flat timing of ``pair-004`` and the input buffers of ``pair-005``. The constraints are
those of the default test top with the revision's clock insertion
(``constraints/slc_pair_lp_insertion.sdc``, written by ``make pair-insertion PAIR_VARIANT=lp`` from
the routed revision). The views and the flow took about one minute.

Results
-------

Slacks in ns, setup / hold. The flow rows are ``make pair-timing`` on the flow's extraction, the
sign-off rows the whole run of ``signoff-007``, and the flat rows ``make flat-timing`` with both
netlists and sign-off's extraction of the test top and of the revision under ``u_f0`` and ``u_f1``.

====================================  ======================  ======================
Item                                  ``slc_pair_lp``         ``slc_pair`` (pair-005)
====================================  ======================  ======================
flow, func slow                       +0.891 / +0.397         +0.998 / +0.419
flow, func fast                       +1.645 / +0.128         +1.706 / +0.119
flow, shift slow                      +1.372 / +0.397         +1.525 / +0.419
flow, shift fast                      +2.901 / +0.128         +2.983 / +0.119
sign-off, func slow                   +0.888 / +0.395         +0.992 / +0.414
sign-off, func typ                    +1.368 / +0.237         +1.446 / +0.226
sign-off, func fast                   +1.645 / +0.128         +1.703 / +0.117
flat, ``pix_clk``, func slow          +0.385 / +0.229         +0.465 / +0.198
flat, ``pix_clk``, func fast          +1.664 / +0.061         +1.705 / +0.052
flat, ``apb_clk``, func slow          +1.209 / +0.399         +1.560 / +0.494
flat, ``apb_clk``, func fast          +2.664 / +0.133         n/a
router markers, antenna violations    0, 0                    0, 0
top's cells without fill              812                     810
workload power, two instances         94.95 mW                153.9 mW (signoff-006)
IR drop of the top's grid             0.046%                  0.075% (signoff-006)
====================================  ======================  ======================

The worst setup path of the top's own timing is now ``scan_in_w[5]`` into ``u_f0`` through its
input buffer, which repair left as ``sg13g2_buf_8``; the revision's view gives that pin a setup time
of 0.603 ns at the slow corner, from the block's own path to chain 5's first flop. Of the 233 input
buffers, 181 end as ``sg13g2_buf_1``, 36 as ``sg13g2_buf_2``, 12 as ``sg13g2_buf_4`` and 4 as
``sg13g2_buf_8``. Flat timing's worst ``pix_clk`` path at slow is inside ``u_f0``, the revision's own
worst path (+0.386 ns alone). The blocks' clock insertion measured flat is within 0.005 ns of the
constraints' figure at both clocks, and every hop across the abutment passes, the frame sync, the APB
feedthroughs and return, all eight scan chains and the streams into the notch cells. The APB
feedthroughs take 0.65 to 1.15 ns an instance at the slow corner.

Flat timing passes both modes at both corners, and ``make pair-route-check`` finds no router marker
and no negative slack. The sign-off run is ``SIGNOFF OPEN`` only on the two faults of the command that
``signoff/pending`` lists, which were tried again with the sign-off command 1.6d and fail as before::

    OPEN  placement    2 of 3 items passed, 13 s
            fail legal: check_placement: padding (2): u_f0, u_f1 [open: tool: ...]
    OPEN  macros       6 of 7 items passed, 89 s
            fail overlap: 54793 overlaps: u_f0 and FILLER_100_1000 at (480, 378), ... [open: tool: ...]

Pictures
--------

``make pair-picture pair-notch-picture PAIR_VARIANT=lp`` and ``make lp-picture lp-picture-routed`` in
the same clone drew ``doc/layout/slc_pair_lp_routed.png``, ``slc_pair_lp_notch.png``,
``slc_lp_placed.png`` and ``slc_lp_routed.png`` byte for byte as committed.
