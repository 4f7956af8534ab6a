Test top: global-route overflow gate
====================================

The pair's route stage went on to detailed routing whatever its global route left over capacity.
In ``route-005`` it left 17 gcell edges one track over at the notches' output pins, which the
detailed route then cleared. The stage now counts the edges in the router's congestion report after
the first global route and after the incremental route of repair, and stops before detailed routing
if either count is above zero, as the macro's route stage does. The router goes on over such edges
by itself, since each still has free tracks.

The gate failed on its first run, on the macro layout of 06:23 on 2026-12-23, and again on the
layout of 06:37 with the old reserves:

::

    global route: 39 congested gcell edges, 39 after repair
    detailed routing skipped: the global route overflows, see build/slc_pair/reports/5_groute_congestion*.rpt

Cause
-----

Every edge over lies in the row of gcells at the notch's upper edge (Metal4 pins, leaving
downwards) or in the columns at its inner side edge (Metal3 and Metal5 pins, leaving westwards), at
both blocks. The block's abstract closes each layer there but for an opening at each pin, so a gcell
edge there has hardly more tracks than pins cross it. The stage reserved 30% of every layer, and the
reduced capacity of such an edge comes out one track short: a reserve of 0.05 cost the same track as
one of 0.3. More rounds of the router changed nothing, and a region with no reserve cannot give back
what the layer's reserve takes.

Global route alone on the tree stage's database of the 06:23 layout, gcell edges over capacity:

=========================================  ======
Reserve on Metal2 / Metal3 / Metal4 / 5    Edges
=========================================  ======
0.3 / 0.3 / 0.3 / 0.3 (before)             24
the same, 100 rounds                       24
0.3 / 0.3 / 0.3 / 0.3, none at the notch   25
0.3 / 0.15 / 0.15 / 0.15                   26
0.3 / 0.05 / 0.05 / 0.05                   26
0.3 / 0.3 / 0 / 0.3                        11
0.3 / 0 / 0.3 / 0                          14
0.3 / 0.3 / 0 / 0                          4
0.3 / 0 / 0 / 0 (after)                    0
=========================================  ======

Metal3 to Metal5 now keep no reserve. Metal2, which reaches the cells' pins in the bands, keeps its
0.3. The top's own wiring is sparse (971 loaded nets on a die of 4,533 x 1,803 um), so the
detailed router needs no headroom above Metal2.

Result
------

On the layout of 06:37 the stage reported ``global route: 0 congested gcell edges, 0 after repair``,
and the detailed route ended with 0 router markers and 0 antenna violations. ``make
pair-route-check`` passed. The whole pair flow took 33 s with 4 threads.

Not checked here: the decks (DRC and LVS) on the new route, which the next whole sign-off run of the
pair covers.
