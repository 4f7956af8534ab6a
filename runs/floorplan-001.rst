Outline at 1.3:1: the topologies compared
==============================  ===============  ===============  ===============  ===============  ===============

The floorplan of ``route-005``  s 2,493.6 x 1    580.0 um (1.5    :1): three 78    .48 um line-b    ffer memories
in one row fix its width, and a  ``RANK`` 2 t     e cells need     nly 1.58 mm o    height. The      loorplan check
now holds the aspect ratio to 1  3 within 0.05    and fails on     that layout (    ebuilt from t    e netlist of
1aca7a7 with the old topology):

die 2493.60 x 1583.82 um (1     57:1), notch     47.84 x 551.8    um
FAIL aspect ratio 1.57, pla     ned 1.3 withi    0.05
0 passed, 1 failed

Three other topologies were pla  ed and global    y routed on 2    26-12-23 from    the same netl    st (1,229,682
um2 of standard cells) at 63% s  arting utiliz    tion, each wi    h its die fou    d by the floo    plan script's
bisection at 1.3:1. Each ran ``  ake groute``     ith ``FLOORPL    N_TOPOLOGY``     et, in ``buil    /fp_*``, and
the tree stage after it. Slacks  are setup at     he slow corne    ; the placeme    t and global-    oute ones
are at ideal clocks, the tree o  e after the t    ee stage's re    air with prop    gated clocks.

``column``
The line buffer stacked alo     g the east ed    e in facing p    irs: LB0 (pin    down) over L     1 (pins up),
LB2 over LB3, LB4 over the      outh band. La    es sit in the    bands between    each pair, wh    ch open west
onto the row engine. Bins u     der the north    strip, the co    rection buffe    s in two faci    g pairs above
the notch as before.
``rows``
Two rows of two above the n     tch, LB0 and     B1 under the     ins with pins    down and LB2     nd LB3 on the
notch with pins up, lanes 0     to 3 between     hem, LB4 at t    e south edge     ast of the no    ch, and the
correction buffers in one c     lumn west of     he rows.
``rows``, raised
The same with the lower row     60 um above t    e notch, to o    en a band for    the wiring be    ween the
south and the correction co     umn.

==============================  ===============  ===============  ===============  ===============  ===============
Figure                          column           rows             rows raised      column 2         column 3
==============================  ===============  ===============  ===============  ===============  ===============
Die (um)                        2,206.6 x        2,197.0 x        2,206.6 x        2,221.4 x        2,226.2 x
                                1,697.2          1,689.7          1,697.2          1,708.6          1,712.3
Placement WNS (ns)              -0.98            -0.31            n/a              -0.83            -0.25
Global route WNS (ns)           -0.37            -0.09            -1.00            -1.07            -0.50
Congestion markers              98               643              over 2,400       71               1
Worst gcell use                 33 of 32,        164% at the      154% at the      n/a              n/a
                                east strip       notch corner     LB2/LB3 gap
Tree: setup / hold (ns)         +0.47 / +0.10    +0.32 / +0.10    not run          +0.46 / +0.10    +0.47 / +0.10
pix_clk mean / spread (ns)      1.753 / 0.201    1.876 / 0.343    not run          1.634 / 0.135    1.383 / 0.234
Lane nets, mean / longest (um)  78-140 /         79-109 /         not kept         68-109 /         67-120 /
                                1,223            957                               1,007            1,238
==============================  ===============  ===============  ===============  ===============  ===============

The ``rows`` topology has the shortest lane nets, but every wire between the south (the row engine,
lane 4) and the correction buffers west of the rows crosses the notch's corner, where the lower row
leaves no passage: the global route asked 164% of the tracks there. Raising the lower row by 60 um
moved the crowd into the row's gaps (207 nets through the LB2/LB3 gap's 208 tracks, 218 past LB3's
east end, 470 over the memories on TopMetal1) and lost a nanosecond of slack. The topology splits the
lanes from the row engine with a row of memories, which no channel width cures, so it was rejected.

The ``column`` topology leaves the centre open: every band faces west onto the row engine, and the
only crowding was in the strip of rows between the column and the east edge, which the placer filled
with logic that then routed north and south past the memories. Its worst path was inside the fit,
whose line-buffer read pulls it into the band between LB0 and LB1.

``column 2`` keeps rows in that strip only beside the side pins (220 um), for the east ports' buffers
and the frame-sync register. Its strip was clear, but the route stage's gate stopped it at 20 gcell
edges along the west margin beside CB0 and CB1 (10 or 11 of 11 tracks): the wires from the correction
band to the corner and the north passed west of the memories through the margin alone. ``column 3``
stands the correction buffers 20 um off the margin. Its global route was clear, the route stage's
repair left +0.64 ns of setup and +0.21 / +0.10 ns of hold (slow / fast), and the detailed route
finished in 71 s with 0 router markers and 0 antenna violations. This is the floorplan of
``route-006``.

The floorplan check on ``column 3`` passes: 2,226.24 x 1,712.34 um (1.30:1), notch 667.68 x 597.24 um
(30.0% x 34.9%), starting utilization 0.627 and 0.741 placed, eight chains of 1,704 or 1,705 flops on
pix_clk and 664 or 665 on apb_clk. The lane figures come from ``scripts/lane_wires.tcl`` on each
placed database; those of ``rows raised`` were lost when its folder was rebuilt.
