Floorplan
=========

The macro ``slc`` is an L-shaped block whose south-west corner is left free for the depth-and-confidence
stage of the same frequency, which takes the output stream at the notch. The floorplan script
(``flow/floorplan.tcl``) derives every size below from the synthesized netlist and the memories' LEF,
and the settings of each stage stand in ``flow/settings.tcl``. The figures here are those of the
synthesized netlist at ``RANK`` 2 (82,837 cells, 1,225,752 um2 of standard cells) and of its layout in
run ``route-003``.

.. image:: layout/slc_placed.png

The picture shows the placed block with each unit in its own colour: the column lanes green, the row
engine yellow, the sequencer with the active taps cyan, the register bank with the pending taps mauve,
binning and the stream intakes pink, correction and scale orange, and the fit dark green. The
line-buffer memories are dark blue, the correction-buffer memories dark red and the bin memories
purple.

.. image:: layout/slc_routed.png

The routed block of ``route-003`` shows the signal wiring in the colours of the layers, the
TopMetal1 straps upright and the Metal5 straps over the memories.

Die and core
------------

=========================  ===================================================================
Quantity                   Value
=========================  ===================================================================
Bounding box               2,493.60 x 1,580.04 um (1.58:1)
Notch (south-west)         747.84 x 551.88 um (30% x 35% of the bounding box)
Die area                   3.53 mm2 (3,527,270 um2; bounding box 3,939,988 um2)
Edge margin                10.08 um in x and 11.34 um in y, on the site and row grid
Core                       the die inset by the margin, an L with the notch's corner at
                           (757.92, 563.22) um
Site and rows              CoreSite, 0.48 x 3.78 um; rows alternate R0 and MX from y = 11.34 um
Tracks                     Metal1 to Metal5 at 0.48 um in x and 0.42 um in y from the die's
                           origin; TopMetal1 at 2.28 um, offset 1.46 um
Halos                      10.08 um beside each memory and 15.12 um above and below it
Starting utilization       62.9% (standard cells over the rows, which exclude halos and gaps)
=========================  ===================================================================

The die is a polygon of six corners, which OpenROAD takes as die and core areas, so the notch needs
no blockage and has no rows. Its height is found by bisection so that the synthesized cell area fills
63% of the rows left after the halos, the line-buffer gaps and the empty flanks of the bin memories
are cut out. Its width is the larger of 1.3 times that height and the width of the line-buffer row
(three 784.48 um memories, four gaps of at least 30 um and the margins, 2,493.6 um). At ``RANK`` 2
the line-buffer row sets the width, so the outline is 1.58:1 rather than the planned 1.3:1; at 1.3:1
the same netlist would fill only about 44% of the rows.

The margins hold no cells. Along the west, east and notch edges their outer 1.44 um hold no metal
but pins: a routing obstruction on Metal1 to TopMetal1 there is open only where a pin crosses it.
Wires and the supply grid may use the rest of the margin, since a band over the whole margin left the
global router two tracks in each pin's gcell for four or five pins' nets. Every pin reaches 1 um
into the core, where routing meets it. The output pins stand 0.48 um back from the notch's edges,
since the router takes the outside of the L for an obstruction and counts a pin that touches it as a
short.

Regions
-------

=======================  =====================  ======================  ============================================
Region                   x (um)                 y (um)                  Contents
=======================  =====================  ======================  ============================================
North band               10..2,484              1,517..1,565            stream input registers, binning, APB slave,
                                                                        feedthrough repeaters, frame-sync register
Bin memories             820..1,674             1,383..1,502            BIN_I, BIN_Q, MX, pins up to binning
Flanks of the bins       10..820, 1,674..2,484  1,367..1,517            empty
Line-buffer row          40..2,453              1,176..1,367            LB0, LB1, LB2, R0, pins down
Gaps of the row          see Channels           1,160..1,382            routing only
West column              10..884                563..947                CB0..CB3 in two facing pairs
Corner band              10..884                563..601                output registers at the notch corner
Correction band          10..884                750..813                correction-buffer capture and interpolation
Correction channel       427..467               601..962                routing only, between the two columns
Centre and lanes         40..2,484              217..1,160              lanes, row engine, taps, fit, scale,
                                                                        sequencer, placed by the placer
South row                894..2,483             11..203                 LB3, LB4, MX, pins up
=======================  =====================  ======================  ============================================

The channel between the two correction-buffer columns is 40 um wide and holds no cells. With only
the memories' halos between the columns it was a track short, and the cells that the placer put into
a wider channel overflowed its mouths at global route (``route-003``).

Only the memories, the halos, the gaps, the channel and the flanks are fixed. The units find their places in the
remaining rows through their connections and the pins. The first placements showed why the flanks of
the bin memories stay empty: logic placed there talks to the lanes or the row engine across the
line-buffer row, and the detour through the gaps cost up to 5 ns after global routing. During global
placement the north band also carries a guide of 40% density, so that it keeps room for its own
units.

Memories
--------

Every memory faces its pins (the bottom edge in R0) to the logic that uses it, and only R0 and MX are
used. Each sits on the site grid in x and on the row grid in y. The flops that capture the read data
are fixed in the first rows outside the halo on the pin side, under each pin, because line-buffer read
data arrives 6.7 ns after the clock at the slow corner.

=========  ==========================  ===========  ====================  ============================
Instance   Macro                       Orientation  Origin (um)           Pins face
=========  ==========================  ===========  ====================  ============================
LB0        512x64                      R0           39.84, 1,175.58       down, to the lanes
LB1        512x64                      R0           854.40, 1,175.58      down, to the lanes
LB2        512x64                      R0           1,668.96, 1,175.58    down, to the lanes
LB3        512x64                      MX           893.76, 11.34         up, to the lanes
LB4        512x64                      MX           1,698.72, 11.34       up, to the lanes
BIN_I      256x32                      MX           819.84, 1,383.48      up, to binning
BIN_Q      256x32                      MX           1,257.12, 1,383.48    up, to binning
CB0        256x32                      MX           10.08, 612.36         up, to the correction band
CB1        256x32                      R0           10.08, 824.04         down, to the correction band
CB2        256x32                      MX           446.88, 612.36        up, to the correction band
CB3        256x32                      R0           446.88, 824.04        down, to the correction band
=========  ==========================  ===========  ====================  ============================

The memories block Metal1 to Metal4. Vertical signals therefore cross the line-buffer row on Metal2
and Metal4 in its four gaps, or on TopMetal1 over the memories, and horizontal ones cross the die on
Metal5, where the APB feedthroughs run in the north band.

Channels
--------

The four gaps of the line-buffer row are equal, at least 30 um wide, and free of cells. Each holds 62
tracks on Metal2 and 62 on Metal4. The global route counts the nets that cross the middle of the row in
each gap.

=======  ====================  ====  ========================
Gap      x (um)                Nets  Metal2 and Metal4 tracks
=======  ====================  ====  ========================
West     10.08..39.84          4     124
LB0/LB1  824.32..854.40        28    124
LB1/LB2  1,638.88..1,668.96    5     124
East     2,453.44..2,483.52    7     124
=======  ====================  ====  ========================

A further 168 nets cross over the memories on TopMetal1.

Pins
----

=============================================  ==========  =========  ========================================
Ports                                          Edge        Layer      Place
=============================================  ==========  =========  ========================================
apb_clk, apb_rst_n, inst_id                    north       Metal4     from x = 30 um, 3.84 um apart
lag_*                                          north       Metal4     from x = 499 um, 3.84 um apart
pix_rst_n, pix_clk                             north       Metal4     at the middle of the edge
lead_*                                         north       Metal4     from x = 1,267 um, above the bin memories
out_tdata[17:0]                                notch top   Metal4     x = 742..694 um, 2.88 um apart
out_tdata[31:18], out_tvalid, out_tuser,       notch side  Metal3/5   y = 543..503 um, 2.52 um apart
out_tlast
apbw_*, fsync_w, scan_en_w, scan_mode_w,       west        Metal3/5   y = 1,550..1,395 um, 1.68 um apart
scan_in_w[7:0]
apbe_*, fsync_e, scan_en_e, scan_mode_e,       east        Metal3/5   level with each west partner
scan_out_e[7:0]
=============================================  ==========  =========  ========================================

Pins on the west, east and notch side edges alternate between Metal3 and Metal5, which halves their
density on each layer. Each west port and its east partner sit at the same height on the same layer, in
the order request,
return, frame sync, scan enable, scan mode and the eight chains, so that abutted instances meet pin to
pin.

Power grid
----------

===============  ===========================================================================
Layer            Use
===============  ===========================================================================
Metal1           rails along the rows, 0.44 um
Metal5           straps of 2.0 um every 20.16 um across each memory, on its Metal4 supply
                 pins VDD!, VDDARRAY! and VSS!
TopMetal1        straps of 2.2 um every 75.6 um, offset 13.6 um, over the whole core; they are
                 the block's supply pins
TopMetal2        none; it belongs to the chip
===============  ===========================================================================

The rails join the TopMetal1 straps through via stacks, and the memories' Metal5 straps join them
where they cross. Every instance, memories included, has its supply pins on VDD and VSS, with the
memories' array supply on VDD. Signal routing is held to Metal2 up to TopMetal1.

Scan
----

After the floorplan every flop becomes its mux-D scan twin under the same name. After a first global
placement, the flops of each clock are cut into bands of equal count from north to south, six on
pix_clk and two on apb_clk, and each band is threaded west to east in stripes of about 40 um, turning
back at each stripe. Chain ``i`` runs from ``scan_in_w[i]`` through its flops to the D input of
``u_lockup<i>``, which drives ``scan_out_e[i]``. No chain ends on the first stage of a synchronizer.
``scan_en_w`` reaches every scan enable through a tree of buffers that drive eight loads each,
clustered along the chains.

Check
-----

``scripts/check_floorplan.py`` holds the placed DEF to this floorplan (``make check_floorplan``): the
outline, the starting and placed utilization, the memories' orientation, grids, halos and margins,
cells out of halos, margins and the notch, the pin edges and levels, the supplies and the memories'
straps, the layer limit, the eight chains by clock and the enable tree.
