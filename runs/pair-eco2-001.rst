The test top on release 1.3's ECO
=================================

``make views views-check eco2-abstract-check pair-insertion pair-gds pair-route-check flat-timing
pair-picture pair-notch-picture PAIR_VARIANT=eco2`` built ``slc_pair_eco2`` on 2026-12-24 in the
working copy of 652675e, on four cores, from the ECO layout written at 09:08:19 UTC
(``build/slc_eco2/eco2.odb``, with its DEF, netlist, SPEF and GDS of the same minute). The block's
timing views and LEF were written from that layout, each corner in a session of its own, and the
test top's synthesis, floorplan, supply, placement, tree and route stages are release 1.2's, with the
notch cells, the closed notch's supply domain and the input buffers of ``pair-005``. The constraints
are release 1.2's with the ECO's own clock insertion (``constraints/slc_pair_eco2_insertion.sdc``),
which differs from release 1.2's by at most 0.002 ns. The views took 26 s and the test top's flow
18 s.

Views and abstract
------------------

``make views-check PAIR_VARIANT=eco2`` finds each model within 0.006 ns of the routed block at all
589 checks of each corner (slow: ``scan_en_e`` max at ``pix_clk``; typical and fast 0.003 ns), against
the limit of 0.160 ns. ``make eco2-abstract-check`` passes: the ECO's LEF has release 1.2's ``SIZE``
(2226.24 x 1712.34), the same 298 pins and the same ``OVERLAP`` footprint. Its antenna lines (2,328)
are as many as release 1.2's, and its routing-layer obstructions (15,337 shapes against 15,608) are
not compared. The notch check on the ECO's GDS finds no shape inside the notch and all 35 ``out_*``
pins ending on a notch edge.

Results
-------

Slacks in ns, setup / hold. The flow rows are ``make pair-timing`` on the flow's extraction, and the
flat rows ``make flat-timing`` with both routed netlists and the flows' extraction (capacitance times
1.12 at slow and 0.88 at fast), since no sign-off run of ``slc_eco2`` was there to read.

====================================  ======================  ======================
Item                                  ``slc_pair_eco2``       ``slc_pair_lp`` (pair-lp-001)
====================================  ======================  ======================
flow, func slow                       +0.903 / +0.328         +0.891 / +0.397
flow, func fast                       +1.650 / +0.101         +1.645 / +0.128
flow, shift slow                      +1.471 / +0.328         +1.372 / +0.397
flow, shift fast                      +2.936 / +0.101         +2.901 / +0.128
flat, ``pix_clk``, func slow          +0.226 / +0.196         +0.385 / +0.229
flat, ``pix_clk``, func fast          +1.652 / +0.050         +1.664 / +0.061
flat, ``apb_clk``, func slow          +1.475 / +0.389         +1.209 / +0.399
flat, ``apb_clk``, func fast          +2.951 / +0.135         +2.664 / +0.133
router markers, antenna violations    0, 1                    0, 0
====================================  ======================  ======================

The flat ``pix_clk`` figures at slow are not comparable row by row: release 1.2's were taken on
sign-off's extraction of both levels. The ECO's own route stage reports +0.446 / +0.060 on its
extraction at nominal capacitance. Every hop across the abutment passes in flat timing, with the
blocks' clock insertion within 0.004 ns of the constraints' figure. The route log's one antenna
violation is the net into a block pin that repair cannot reach (``_091_``), and the current build of
``slc_pair_lp`` reports the same; sign-off's antenna check passes.

Rebuilt on the final ECO layout
-------------------------------

The ECO layout was then rebuilt as the final run of ``eco2-001`` (written 10:46 UTC), and ``make
pair-insertion views views-check eco2-abstract-check pair-gds pair-route-check flat-timing
PAIR_VARIANT=eco2`` was run again on it, on four cores. The clock insertion moved by 0.001 ns
(``pix_clk`` 1.622 ns at slow), and the results are:

====================================  ======================
Item                                  ``slc_pair_eco2``
====================================  ======================
flow, func slow                       +0.896 / +0.372
flow, func fast                       +1.647 / +0.123
flow, shift slow                      +1.371 / +0.372
flow, shift fast                      +2.901 / +0.123
flat, ``pix_clk``, func slow          +0.385 / +0.231
flat, ``pix_clk``, func fast          +1.671 / +0.061
flat, ``apb_clk``, func slow          +1.211 / +0.397
flat, ``apb_clk``, func fast          +2.706 / +0.132
router markers                        0
views against the block               within 0.006 ns (slow, ``scan_en_e``)
abstract against release 1.2's        equal (``SIZE``, pins, ``OVERLAP``)
====================================  ======================

Flat timing passes in both modes at both corners. The flat ``pix_clk`` figure at slow is release
1.2's +0.385 ns again; the +0.226 ns above came from the earlier ECO layout, which the equivalence
check found wrong and which was replaced.

Sign-off
--------

``signoff run signoff/slc_pair_eco2.toml --out build/signoff_pair_eco2`` was started at 09:33 UTC on
the first views and test top above, and stopped at 10:35 UTC once their ECO layout was replaced. Placement and macros are open on the two tool rows, as for
``slc_pair_lp``, and the count of overlaps is the same (54,793). LVS ends in an error, because no
sign-off run of the block ``slc_eco2`` had passed on its GDS::

    ERROR lvs          10 of 11 items passed, 570 s
            error inside/slc: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

For the same reason the power check counts each instance only as its Liberty view states, so the
test top's power and IR drop are estimates here: the IR check passes with a worst static drop of
0.02% on VDD and 0.03% on VSS, against the limit of 1.0%. The slack check passed all 36 items; its
figures are written only at the end of the run, which was stopped in its DRC and mutant checks, so
no verdict, setup, hold or power figure of it is given here. The verdict therefore cannot be ``SIGNOFF OPEN``
until ``slc_eco2`` passes and the run is made again.

Not run
-------

``make signoff`` was not run for the level, and neither was the hand-off of the ECO's views.
