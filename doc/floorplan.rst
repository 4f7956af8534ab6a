Floorplan
=========

The macro ``slc`` is an L-shaped block whose south-west corner is left free for the depth-and-confidence
stage of the same frequency, which takes the output stream at the notch. The floorplan script
(``flow/floorplan.tcl``) derives every size below from the synthesized netlist and the memories' LEF,
and the settings of each stage stand in ``flow/settings.tcl``.

.. image:: layout/slc_placed.png

The picture shows the placed block with each unit in its own colour: the column lanes green, the row
engine yellow, the sequencer with the active taps cyan, the register bank with the pending taps mauve,
binning and the stream intakes pink, correction and scale orange, and the fit dark green. The
line-buffer memories are dark blue, the correction-buffer memories dark red and the bin memories
purple.

.. image:: layout/slc_routed.png

The routed block of ``route-006`` shows the signal wiring in the colours of the layers, the
TopMetal1 straps upright and the Metal5 straps over the memories.

Die and core
------------

=========================  ===================================================================
Quantity                   Value
=========================  ===================================================================
Bounding box               2,226.24 x 1,712.34 um (1.30:1), 3,812,080 um2
Notch (south-west)         667.68 x 597.24 um (30.0% x 34.9% of the bounding box)
Die area                   3.41 mm2 (3,413,315 um2)
Edge margin                10.08 um in x and 11.34 um in y, on the site and row grid
Core                       the die inset by the margin, an L with the notch's corner at
                           (677.76, 608.58) um
Site and rows              CoreSite, 0.48 x 3.78 um; rows alternate R0 and MX from y = 11.34 um
Tracks                     Metal1 to Metal5 at 0.48 um in x and 0.42 um in y from the die's
                           origin; TopMetal1 at 2.28 um, offset 1.46 um
Halos                      10.08 um beside each memory and 15.12 um above and below it
Starting utilization       62.7% (synthesized cells before scan, over 1,961,434 um2 of rows, which
                           exclude halos and channels); 74.1% placed, after scan, the tree and repair
=========================  ===================================================================

The die is a polygon of six corners, which OpenROAD takes as die and core areas, so the notch needs
no blockage and has no rows. The floorplan script finds its height by bisection so that the
synthesized cell area (1,229,682 um2 at ``RANK`` 2) fills 63% of the rows left after the halos and
channels are cut out, with the width at 1.3 times the height and the notch at 30% of the width and
35% of the height. The figures here are those of the netlist of 1aca7a7 and run ``route-006``.

The arrangement follows the data. The lead stream enters at the north edge and is binned under it
into BIN_I and BIN_Q, whose finished rows go to the line buffer. Each of the five column lanes reads
its own line-buffer memory and hands its products west to the row engine, which takes the active
taps from the sequencer beside it and writes the scaled stray rows into the four correction buffers.
The correction reads them with the lag stream, which also enters at the north edge, and leaves at
the notch's corner. The line buffer's five memories are 784.48 um wide each, too many for one row at
this width, so they stand in a column along the east edge in facing pairs: LB0 with its pins down
over LB1 with its pins up, LB2 over LB3, and LB4 over the south band. The bands between the pairs face
the memories' pins and open west onto the centre. They hold 0.41 mm2 of rows, against 0.47 mm2 of
lane cells, so they are not sized for the lanes, and the placer decides where each unit goes.

In ``route-006`` the placer put lanes 2 to 4 in their bands and in the centre south of the west
column, lanes 0 and 1 south of band 0/1, and the fit, whose read port also takes line-buffer data,
with the sequencer in band 0/1. The row engine sits in the north-west above the correction buffers,
about 1.7 mm from the lanes' centre, so the lanes' registered products cross the centre. That layout
met timing with +0.61 ns of setup after routing and congested no gcell edge; placement guides for the
lanes were not tried again, since lane fences cost 17.9 ns at ``place-004``.

Run ``floorplan-001`` compares this topology with two rows of two above the notch, which split the
lanes from the row engine with a row of memories and crowded the notch's corner to 164% of its
tracks, and with the old single row, which cannot reach 1.3:1 at this cell area.

The margins hold no cells. They are one site row high (11.34 um) and 21 tracks wide (10.08 um), room
for a pin's 1 um reach into the core and for the supply grid's ends. Along the west, east and notch
edges their outer 1.44 um, three tracks, hold no metal but pins, so that abutted neighbours keep
2.88 um between their wires: a routing obstruction on Metal1 to TopMetal1 there is open only where a pin crosses it.
Wires and the supply grid may use the rest of the margin, since a band over the whole margin left the
global router two tracks in each pin's gcell for four or five pins' nets. Every pin reaches 1 um
into the core, where routing meets it. The output pins end on the notch's edges, so that a
neighbour abutted in the notch meets them. The floorplan places them 0.48 um back from those edges,
since the router takes the outside of the L for an obstruction and counts a pin that touches it as a
short, and the ECO of release 1.1 (``eco/eco1.tcl``) draws each of them out to its edge on the routed
database, on its own layer, without routing any wire again (``eco1-001``).

Regions
-------

======================  ======================  ======================  ============================================
Region                  x (um)                  y (um)                  Contents
======================  ======================  ======================  ============================================
North band              10..2,216               1,641..1,701            stream input registers, binning, APB slave,
                                                                        line-buffer writer, feedthrough repeaters
Bin memories            478..1,331              1,520..1,639            BIN_I, BIN_Q, MX, pins up to binning;
                                                                        47 um of rows above their halo
Bin channel             1,341..1,371            1,504..1,641            routing only, between the bins and LB0
Line-buffer column      1,381..2,166            125..1,624              LB0 to LB4, see Memories
Lane bands              1,381..2,166, opening   1,193..1,433,           lanes 0 and 1, lanes 2 and 3, lane 4
                        west                    539..779, 11..125
East strip              2,176..2,216            11..1,421               routing only
East pocket             2,176..2,216            1,421..1,641            east ports' buffers, frame-sync register
West column             30..904                 646..1,007              CB0..CB3 in two facing pairs
West channel            10..30                  646..1,007              routing only
Corner band             10..904                 609..646                rows below the correction buffers
Correction band         30..904                 780..873                correction-buffer capture and interpolation
Correction channel      447..487                646..1,007              routing only, between the two columns
Centre                  10..1,371, and          11..1,641               row engine, sequencer with the active taps,
                        678..1,371 below 609                            register bank, fit, scale, correction
======================  ======================  ======================  ============================================

Only the memories, the halos and the channels are fixed. The units find their places in the
remaining rows through their connections and the pins. During global placement the north band also
carries a guide of 40% density, so that it keeps room for its own units. The strip between the
column and the east edge keeps rows only beside the side pins: with rows along its whole height the
placer filled it with logic that then routed north and south past the memories (``floorplan-001``,
``column``). The correction buffers stand 20 um off the west margin, since the wires from the
correction band to the corner and the north otherwise passed west of them through the margin alone
and filled its 11 tracks (``column 2``). The channel between the two correction-buffer columns is 40 um
wide and holds no cells: with only the memories' halos between the columns it was a track short, and
the cells that the placer put into a wider channel overflowed its mouths at global route
(``route-003``).

Memories
--------

Every memory faces its pins (the bottom edge in R0) to the logic that uses it, and only R0 and MX are
used. Each sits on the site grid in x and on the row grid in y. The flops that capture the read data
are fixed in the first rows outside the halo on the pin side, under each pin, because line-buffer read
data arrives 6.7 ns after the clock at the slow corner.

=========  ==========================  ===========  ====================  ============================
Instance   Macro                       Orientation  Origin (um)           Pins face
=========  ==========================  ===========  ====================  ============================
LB0        512x64                      R0           1,381.44, 1,432.62    down, to lanes 0 and 1
LB1        512x64                      MX           1,381.44, 1,001.70    up, to lanes 0 and 1
LB2        512x64                      R0           1,381.44, 778.68      down, to lanes 2 and 3
LB3        512x64                      MX           1,381.44, 347.76      up, to lanes 2 and 3
LB4        512x64                      R0           1,381.44, 124.74      down, to lane 4
BIN_I      256x32                      MX           477.60, 1,519.56      up, to binning
BIN_Q      256x32                      MX           914.40, 1,519.56      up, to binning
CB0        256x32                      MX           30.24, 661.50         up, to the correction band
CB1        256x32                      R0           30.24, 873.18         down, to the correction band
CB2        256x32                      MX           487.20, 661.50        up, to the correction band
CB3        256x32                      R0           487.20, 873.18        down, to the correction band
=========  ==========================  ===========  ====================  ============================

The memories block Metal1 to Metal4. Signals cross the line-buffer column east to west on Metal5 over
the memories and on Metal3 and Metal5 in the north band, where the APB feedthroughs run, and north to
south in the east strip and on TopMetal1. No row of the column holds two memories side by side, so the global
route's channel report counts none; the ``rows`` topology's counts stand in ``floorplan-001``. Over the memories, east-west wires use Metal5
between the memories' 2.0 um supply straps (one of each net every 20.16 um, a fifth of the tracks),
and north-south wires use TopMetal1 between the block's straps.

Pins
----

=============================================  ==========  =========  ========================================
Ports                                          Edge        Layer      Place
=============================================  ==========  =========  ========================================
apb_clk, apb_rst_n, inst_id                    north       Metal4     x = 30.24..37.92 um, 3.84 um apart
lag_*                                          north       Metal4     x = 445.44..576.00 um, 3.84 um apart
pix_rst_n, pix_clk                             north       Metal4     at the middle of the edge
lead_*                                         north       Metal4     x = 1,133.28..1,263.84 um
out_tdata[17:0]                                notch top   Metal4     x = 662.4..613.4 um, 2.88 um apart
out_tdata[31:18], out_tvalid, out_tuser,       notch side  Metal3/5   y = 592..552 um, 2.52 um apart
out_tlast
apbw_*, fsync_w, scan_en_w, scan_mode_w,       west        Metal3/5   y = 1,685.88..1,531.32 um, 1.68 um apart
scan_in_w[7:0]
apbe_*, fsync_e, scan_en_e, scan_mode_e,       east        Metal3/5   level with each west partner
scan_out_e[7:0]
=============================================  ==========  =========  ========================================

Pins on the west, east and notch side edges alternate between Metal3 and Metal5, which halves their
density on each layer. Each west port and its east partner sit at the same height on the same layer, in
the order request,
return, frame sync, scan enable, scan mode and the eight chains, so that abutted instances meet pin to
pin.

Clocks
------

Both clocks enter at the north edge: ``pix_clk`` at the middle, ``apb_clk`` at the west end near the
APB pins. The tree builder clusters at most eight sinks a buffer, the cell library's fanout limit, and
taps the line-buffer memories' clock pins ahead of the lane registers (0.4 ns), since their read data
arrives 6.7 ns after the clock at the slow corner. ``make clock-report`` measures the registers'
clock arrival on sign-off's extraction (``route-006``):

=========  ========  ============================  ==========  ==========
Clock      Corner    Arrival, earliest to latest   Mean (ns)   Skew (ns)
=========  ========  ============================  ==========  ==========
pix_clk    slow      1.308 to 1.582 ns             1.357       0.274
pix_clk    typical   0.824 to 1.001 ns             0.860       0.177
pix_clk    fast      0.554 to 0.670 ns             0.582       0.116
apb_clk    slow      0.803 to 0.833 ns             0.816       0.031
=========  ========  ============================  ==========  ==========

The limits are 3.0 ns of insertion and 0.6 ns of skew at every corner.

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
outline as an L, its aspect ratio at 1.3 within 0.05, the notch's shares of the bounding box at 30% and
35% within 3 points, the starting utilization at 63% within one point and the placed utilization under
80%, the memories' orientation, grids, halos and margins,
cells out of halos, margins and the notch, the pin edges and levels, the supplies and the memories'
straps, the layer limit, the eight chains by clock and the enable tree.

Low-power revision
------------------

The low-power revision ``slc_lp`` (Low-power revision) is a drop-in for release 1.1, so its floorplan
keeps everything above that the chip's floorplan sees or that the memories' timing needs: the
outline and notch, the margins and their obstructions, the memories in the same places and
orientations with the same halos, channels and fixed capture flops, the pins on the same edges,
layers and places in the same order, the output pins drawn out to the notch's edges, the supply grid
and the routing layers. The sign-off command's ``[frozen]`` check holds the ports, the pin order, the
outline and the pins to release 1.1's ECO layout (``signoff/slc_lp.toml``).

Two of the flow's settings differ, in ``flow/lp/settings.tcl``, which every stage of the revision reads
after ``flow/settings.tcl``:

* The die keeps release 1.1's height of 1,712.34 um in place of the height search, since the smaller
  netlist (1,184,217 um2 of synthesized cells against 1,229,682) would otherwise give a smaller die.
  The rows therefore start 60.4% full, and the floorplan check takes that figure
  (``FLOORPLAN_UTILIZATION``).
* Metal3's global-route adjustment is 0.25 in place of 0.35, since at 0.35 one gcell edge at LB4's
  south-west corner stayed a track over capacity with free tracks left on the layer
  (``lp-route-001``).

.. image:: layout/slc_lp_placed.png

The placed revision, in the colours of the first picture. The placer decides where each unit goes, as
in release 1.0, and puts the units where it put them there, but for the correction and the scale,
which trade places. ``make unit-places`` gives the mean place of each unit's named cells, in um, on
the two layouts that ``signoff-007`` rebuilt (release 1.1's ECO layout and the revision's,
``eco1.def`` 840bf457 and c151a3e2):

====================  ==================  ==================
Unit                  Release 1.1         Revision
====================  ==================  ==================
row engine            424, 1,270          341, 1,331
sequencer             1,221, 1,202        1,214, 1,179
APB and registers     1,087, 1,204        1,083, 1,187
fit                   1,967, 1,307        1,944, 1,321
correction            189, 1,064          438, 763
column lanes          1,192, 405          1,208, 417
scale                 1,224, 871          755, 1,339
line buffer           1,781, 806          1,784, 807
binning               1,243, 1,550        1,253, 1,542
====================  ==================  ==================

The row engine stays in the north-west, 1.26 mm in a straight line from the lanes' mean place
(1.16 mm in release 1.1). The power check rules out a gain of more than about 1 mW from moving it,
since every net into and out of the row engine carries 1.2 mW (``power-001``). A placement guide that pulled the row engine towards the lanes
lengthened the nets it was meant to shorten and lost 0.5 ns of setup, so the revision has none
(``lp-place-001``).

The clock gates stand among their registers: the tree stage places each gate at the middle of the
registers that it clocks, and each gate's output gets a tree of its own.

==================  ==============  ===============  ====================================
Gate                Place (um)      Registers' mean  Registers, median and largest distance
==================  ==============  ===============  ====================================
``u_window_gate``   432, 1,055      399, 1,162       2,232, 321 and 930 um
``u_taps_gate``     1,083, 1,168    1,073, 1,163     1,280, 302 and 598 um
``u_pending_gate``  1,078, 1,176    1,068, 1,168     1,280, 285 and 549 um
``u_lane_gate``     1,288, 639      1,208, 417       3,380, 620 and 2,174 um
==================  ==============  ===============  ====================================

``make clock-report`` on sign-off's extraction of the revision (``signoff-007``) gives:

=========  ========  ============================  ==========  ==========  =======================
Clock      Corner    Arrival, earliest to latest   Mean (ns)   Skew (ns)   Release 1.1 (route-006),
                                                                           latest and skew
=========  ========  ============================  ==========  ==========  =======================
pix_clk    slow      1.576 to 1.731 ns             1.658       0.155       1.582, 0.274
pix_clk    typical   0.984 to 1.071 ns             1.034       0.087       1.001, 0.177
pix_clk    fast      0.642 to 0.724 ns             0.682       0.082       0.670, 0.116
apb_clk    slow      1.405 to 1.448 ns             1.427       0.043       0.833, 0.031
=========  ========  ============================  ==========  ==========  =======================

The limits are 3.0 ns of insertion and 0.6 ns of skew at every corner. Insertion grows by up to
0.15 ns at pix_clk, since the gated registers hang a gate and its tree deeper and the rest of the
tree is balanced to them, and skew falls, since fewer sinks hang on the ungated tree. apb_clk's
registers, 1,280 of its 1,329, now sit below the pending bank's gate, which puts 0.6 ns more on its
tree; the sign-off run's slack and crossing checks passed with it.

.. image:: layout/slc_lp_routed.png

The routed revision (``lp-route-001``): 88,982 instances without fill against 94,611, 4.96 m of wire
against 4.93 m, no router marker and no antenna fault.
