Hand-off views
==============

The macro is handed to chip integration as a set of views written from its routed layout after the
metal-only ECO of release 1.1 (``eco1``). ``make handoff`` builds them into ``build/handoff``. The
layout and its sign-off run come first: the target never builds the layout, and it copies the GDS that
the sign-off run of ``slc_eco1`` read, after comparing its SHA-256 sum with the one that the run
recorded. It ships the timing models only after ``make views-check`` has passed on them.
``HANDOFF_LAYOUT=final`` hands off release 1.0 instead, against the run of ``slc``.

=============================  ===============================================================
File                           Content
=============================  ===============================================================
``slc.gds``                    layout of the routed macro, merged with the cells' and memories'
                               layouts
``slc.lef``                    abstract: outline, signal and supply pins, obstructions by layer
``slc_CORNER.lib``             timing model, one cell ``slc``, for each corner (``slow``, ``typ``,
                               ``fast``)
``slc.v``                      routed netlist, without fill cells
``slc_CORNER.spef``            parasitics of the routed macro for each corner
``slc_MODE.sdc``               constraints of each mode (``func``, ``shift``), written out in full
``slc_pins.csv``               pin order: edge, layer, offset and width of every signal pin
``MANIFEST``                   commit, the layout and its time, the GDS's source and the sign-off
                               report that read it, and a SHA-256 sum of each file
``reports/``                   the comparison of each model and of each constraint file with the
                               routed block
=============================  ===============================================================

Corners
-------

Each corner pairs the kit's cell and memory libraries with the route stage's extraction, whose wire
capacitance is scaled to the RC corner that sign-off times at. Resistance is as extracted.

========  ================================================  ======================
Corner    Libraries                                         Wire capacitance
========  ================================================  ======================
slow      1.08 V, 125 C                                     1.12 x nominal
typ       1.20 V, 25 C                                      nominal
fast      1.32 V, -40 C (cells) and -55 C (memories)        0.88 x nominal
========  ================================================  ======================

The SPEF files hold the scale in their capacitance unit (``*C_UNIT 1.12 PF`` at the slow corner), so
every capacitance value is the one that the extraction wrote.

Timing models
-------------

Each model is written in a session of its own corner, with only that corner's libraries loaded,
because a session that holds several corners gives every model the slow corner's clock-to-output
delays. The block is timed with clocks propagated through its own tree and with the port delays of the
functional constraints counted from the clock ports' edges, so every arc carries the block's insertion
delay, as a top that instantiates the cell sees it. The driving cells are left out, since they would
put the clock port's driver into every arc.

The model writer also gives each clock pin a ``min_clock_tree_path`` and a ``max_clock_tree_path``
arc, the earliest and the latest clock arrival at the block's registers behind the pin. In the slow
model of the layout of 7d43319 they are 0.62 and 1.46 ns on ``pix_clk`` and 0.72 and 0.75 ns on
``apb_clk`` at the smallest slew (run ``pair-003``). The timer takes them out of the other arcs only
while the clock is ideal, and adds them to a latency report that asks for the internal latency. With
propagated clocks the arrival at the clock pin and every check stand as the other arcs give them, so
these arcs move no path, and a top cannot count its port budgets from the block's registers through
them. Such a top adds the block's insertion to the arrival at the clock pin in its own constraints,
as the test top does with a virtual clock for each clock.

One model serves both modes. It is written without the scan case analysis, so it holds the arcs of
``scan_en_w`` and ``scan_mode_w`` and their feedthrough to ``scan_en_e`` and ``scan_mode_e``. A top holds
these ports by case analysis in each mode, as the block's own constraints do. The model has no function
to carry a held value through the feedthrough, so the top holds the east instance's inputs as well
(``constraints/slc_pair_func.sdc`` does so).

Each scan chain ends in a lockup latch that opens while its clock is low, so ``scan_out_e`` changes
only after a falling edge. The latches' D to Q arcs are left out of the model, which then launches the
scan outputs from the falling edge alone. With the arc in place, the model writer added a rising-edge
arc on five of the eight scan outputs of an earlier layout, whose hold check was 2.9 to 3.3 ns earlier
than the block's (run ``views-001``).

The constraints bound the reset inputs, and the scan controls where they reach the other clock's
registers, with ``set_max_delay -ignore_clock_latency``. A Liberty check subtracts the clock's arrival at
the capturing register, which that bound does not count, so those checks are raised by the arrival at
the register that sets the bound. A top that bounds the same inputs the same way then sees the
block's own slack. A top that times them as ordinary setup or recovery checks is pessimistic by the
same amount. The values of the layout in run ``views-002``:

================  ===========  ==========  ==========  ==========
Input             Clock        slow (ns)   typ (ns)    fast (ns)
================  ===========  ==========  ==========  ==========
``pix_rst_n``     ``pix_clk``  1.182       0.732       0.482
``pix_rst_n``     ``apb_clk``  0.685       0.428       0.288
``apb_rst_n``     ``apb_clk``  0.687       0.429       0.288
``scan_en_w``     ``apb_clk``  0.693       0.431       0.287
``scan_mode_w``   ``apb_clk``  0.694       0.433       0.289
================  ===========  ==========  ==========  ==========

Comparison with the block
-------------------------

``make views-check`` compares each model with the routed block at the same corner, with the block's
libraries and parasitics of that corner and under the same constraints as the model was written with.
For every port other than the clocks, every clock and each of setup and hold, it takes the worst slack
of the paths through the port that the clock captures (an input) or launches (an output). The block is
timed from its database, and the model alone in a top with the same ports. That gives 589 checks at
each corner. The check fails when any model slack lies more than 160 ps from the block's, when a check
exists on one side only, or when a port has no check on either side.

The worst difference at each corner and port group, in ps, on the layout in run ``views-002``:

=================  ======  ===========  ===========  ===========
Port group         Checks  slow         typ          fast
                           setup/hold   setup/hold   setup/hold
=================  ======  ===========  ===========  ===========
Lead stream in     70      0.0 / 0.1    0.0 / 0.0    0.1 / 0.1
Lag stream in      70      0.0 / 0.1    0.1 / 0.0    0.1 / 0.0
Output stream      70      1.5 / 0.8    0.8 / 1.1    1.2 / 0.9
APB west           164     1.2 / 1.2    1.7 / 1.6    2.1 / 1.4
Instance strap     2       0.2 / 0.0    0.9 / 0.0    0.6 / 0.0
APB east           164     1.2 / 1.2    1.7 / 1.6    2.1 / 1.4
Frame sync         4       0.8 / 0.0    0.6 / 0.0    0.7 / 0.0
Scan chains        32      1.1 / 0.9    1.0 / 0.4    0.8 / 0.5
Scan controls      10      0.9 / 0.0    0.5 / 0.0    0.6 / 0.0
Resets             3       0.0 / none   0.1 / none   1.1 / none
=================  ======  ===========  ===========  ===========

The APB feedthroughs count in both APB groups. The resets have no hold check, since the constraints
leave their removal unchecked. Their agreement and that of the raised scan-control checks follows from
the raise itself, which the comparison confirms arc by arc.

Constraints
-----------

``slc_func.sdc`` and ``slc_shift.sdc`` are written from ``constraints/slc_func.sdc`` and
``constraints/slc_shift.sdc`` as sign-off reads them after the clock tree. Every command stands with its
values, and no file is sourced. The port budgets count from the mean clock arrival at the registers,
so each delay names a reference register whose clock arrival is nearest that mean at every corner.
On the layout in run ``views-002`` these are ``u_binning.column_row[4]`` for ``pix_clk`` and
``u_regs.tap_q[21][3]`` for ``apb_clk``, within 0.3 ps of each corner's mean. The files therefore
belong to the routed netlist ``slc.v``. The reasons for the exceptions are given in the repository's
constraints.

=====================================  =============  ==============  ====================
Ports                                  Clock          Functional      Shift
=====================================  =============  ==============  ====================
Clock periods                                         8.0 and 20.0    40.0 and 40.0
``lead_*``, ``lag_*`` in               ``pix_clk``    4.0             4.0
``out_*`` out                          ``pix_clk``    2.8             2.8
``apbw_*`` in and out, ``inst_id``     ``apb_clk``    11.0            11.0
``apbe_*`` in and out                  ``apb_clk``    6.4             26.4
``fsync_w`` in, ``fsync_e`` out        ``pix_clk``    4.0             4.0
``scan_in_w[5:0]`` in                  ``pix_clk``    5.6             28.0
``scan_in_w[7:6]`` in                  ``apb_clk``    14.0            28.0
``scan_out_e[5:0]`` out                ``pix_clk``    2.4             12.0
``scan_out_e[7:6]`` out                ``apb_clk``    6.0             12.0
``scan_en_w``, ``scan_mode_w`` in      ``pix_clk``    2.0, held 0     10.0, held 1
``scan_en_e``, ``scan_mode_e`` out     ``pix_clk``    3.75            27.75
``pix_rst_n``                                         8.0 (bound)     8.0 (bound)
``apb_rst_n``                                         20.0 (bound)    20.0 (bound)
=====================================  =============  ==============  ====================

Times are in ns and are the delays outside the macro, with a minimum of 0 on every port. These are the
budgets that the sign-off configuration holds each mode to (``[[timing.port]]`` in ``signoff/slc.toml``
and its limits). Each output drives 20 fF, each input is driven by ``sg13g2_buf_4`` and each clock by
``sg13g2_buf_8``. Setup uncertainty is 0.25 ns on ``pix_clk`` and 0.6 ns on ``apb_clk``, hold
uncertainty 0.05 ns, with 5% early and late derating. The paths between the clocks and from the resets
are bounded without clock latency and have no hold check.

``make handoff`` times the block at all three corners with each written file and with the mode's own
constraints, and fails unless the worst setup and hold slack through every port is the same (580
checks a mode), or when the written file sources another.

Pin order
---------

``slc_pins.csv`` has a row for each signal pin, ordered by edge and along it. Supply pins are the
TopMetal1 straps over the whole macro and are given in the LEF.

==============  ====================================================================
Column          Meaning
==============  ====================================================================
``pin``         port name
``direction``   ``input`` or ``output``
``edge``        ``north``, ``east``, ``south``, ``notch_east``, ``notch_north`` or ``west``
``layer``       metal layer of the pin shape
``offset_um``   centre of the pin along its edge from the macro's origin, x on a
                horizontal edge and y on a vertical one, as in the LEF
``width_um``    extent of the pin along the edge
``inset_um``    distance of the pin from the edge
==============  ====================================================================

``notch_east`` and ``notch_north`` are the two inner edges of the notch. The output stream's pins end
on them, with an inset of 0. The script fails on a pin more than 5 um from every edge.

Abstract
--------

The LEF is written in the slow session. Its ``SIZE`` is the bounding box, 2,226.24 x 1,712.34 um, and
an obstruction on the ``OVERLAP`` layer gives the footprint as a polygon of the outline's six corners.
The notch belongs to the chip, so it is cut out of every obstruction, and each pin is cut out of the
obstruction on its layer with 0.42 um of room beside it, and out to the outline where the pin stands up
to 2 um back from it. The writer fails if any pin or obstruction of the written LEF lies inside the
notch; on the abstract before the cuts it finds 121 such shapes.

Limits
------

* The models and SPEF files are written from the flow's own extraction of the layout, not from the
  sign-off run's. ``MANIFEST`` names the layout, its time and the report that read its GDS.
* The models carry no case analysis. A top that leaves ``scan_en_w`` or ``scan_mode_w`` free times
  the scan paths with the functional clocks, where the block has paths that only the shift mode
  meets.
* Checks that the block bounds without clock latency are pessimistic by the values above in a top
  that times them as ordinary checks.
* The constraint files name registers of ``slc.v``. A chip that times the macro by its model uses
  its own constraints and the macro's budgets above.
