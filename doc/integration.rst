Chip integration
================

``slc`` is a hard macro for one modulation frequency. The chip places two instances side by side, west
to east, and the depth-and-confidence stage of each frequency sits in the notch of its instance, where
it takes the corrected stream. The APB request and response, the frame sync and the scan chains pass
from the west instance to the east one through abutted pins, so the pair needs no routing
between them. ``slc_pair`` is the test top that abuts two instances this way. The ports and registers
are specified in Interface, and the views handed to the chip are described in Hand-off views.

Layout figures below name the run that measured them. The sign-off state of each level is given in the
README.

Placement and abutment
----------------------

The macro is an L: a bounding box of 2,226.24 x 1,712.34 um
(1.30:1) with the south-west corner cut out by a notch of 667.68 x
597.24 um, 3.41 mm2 in all (run ``route-006``). Both instances are
placed in R0. The west instance's east edge is the east instance's west edge, and their north and
south edges are level.

==============  ===========================================================================================
Edge            Pins
==============  ===========================================================================================
North           ``lead_*``, ``lag_*``, ``pix_clk``, ``apb_clk``, ``pix_rst_n``, ``apb_rst_n``, ``inst_id``,
                on Metal4
Notch, top      ``out_tdata[17:0]``, on Metal4
Notch, side     ``out_tdata[31:18]``, ``out_tvalid``, ``out_tuser``, ``out_tlast``, on Metal3 and Metal5
West            ``apbw_*``, ``fsync_w``, ``scan_en_w``, ``scan_mode_w``, ``scan_in_w[7:0]``, on Metal3
                and Metal5
East            ``apbe_*``, ``fsync_e``, ``scan_en_e``, ``scan_mode_e``, ``scan_out_e[7:0]``, on Metal3
                and Metal5
South           none
==============  ===========================================================================================

Each west pin and its east partner sit at the same height on the same layer, so that abutted instances
meet pin to pin. The side pins lie above the notch, between y = 1,531.32 and
1,685.88 um, from north to south in the order request, return, frame sync, scan
enable, scan mode and the eight chains. The output pins stand on the notch's inner edges near its corner
(x = 613.44 to 662.40 um on the top edge,
y = 551.88 to 592.20 um on the side edge) and end on the edge, so that a block abutted in the notch
meets them there. The position, layer and width of each pin are in the pin table of the hand-off.

A margin of about 10 um along the west, east and notch edges holds no cells, and its outer 1.44 um
holds no metal but the pins, so that abutted neighbours stay clean. The macro uses Metal1 to TopMetal1.
Over it the chip may route only on TopMetal2.

The notch belongs to the chip. It holds no cell or metal of the macro. The LEF abstract's ``SIZE`` is
the bounding box, and an obstruction on the ``OVERLAP`` layer gives the footprint as the L of six
corners; no pin or obstruction of the macro lies inside the notch on any layer. The depth-and-confidence
stage of the same frequency is placed there and connects to ``out_*`` through the notch's inner edges.

OpenROAD's placers and its placement check do not read the ``OVERLAP`` footprint. Global placement
counts the notch as taken, detailed placement moves every cell out of it, and ``check_placement``
reports a cell on a notch row as a padding fault against the macro (DPL-0011). The test top therefore
places the 35 cells that each instance's ``out_*`` pins drive on rows inside that instance's notch by
script and fixes them there (``flow/pair/notch.tcl``). Its own placement check fails any cell that
overlaps a footprint and accepts only padding faults against the macros. A notch closed on the west by
the neighbouring instance, as that of ``u_f1`` is, gets no rails from the core grid, because its rows
lie wholly inside the macro's bounding box: the test top gives it a supply domain with TopMetal1 straps
joined to the TopMetal2 straps, and draws its rails after the grid (``flow/pair/pdn.tcl``).

Supply
------

The macro has one supply, ``VDD``, with ground ``VSS``, and the memories' array supply is tied to
``VDD`` inside. Its supply pins are the TopMetal1 straps of its grid, which run north to south over the
whole core, 2.2 um wide at a pitch of 75.6 um, with the first at x = 23.68 um.
The chip's TopMetal2 straps run across them and connect by vias wherever they cross. The test top shows
this with TopMetal2 straps of 5.0 um at a pitch of 60.48 um over both instances.

The static IR drop is limited to 3% per rail and shared out between the levels, since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 22

   * - Share
     - Limit
     - Measured
     - Run
   * - Inside ``slc``, from its pins
     - 2.0%
     - 0.10% (1.25 mV)
     - ``signoff-005``
   * - Chip grid above the macro's pins
     - 1.0%
     - 0.075% (0.90 mV), on the test top's grid
     - ``signoff-005``

The chip must hold the drop of its grid to the macro's TopMetal1 pins within 1.0%. The test top's
grid is not the chip's, so its figure shows only that the share can be met.

Low-power revision
------------------

The low-power revision ``slc_lp`` (Low-power revision) drops into release 1.1's place. It is pin and
abstract compatible with release 1.1: the same ports in the same order, the same outline and notch,
and the same pin shapes on the same layers, with the output pins drawn out to the notch's edges in
the same way. Its LEF abstract has release 1.1's ``SIZE``, the same 298 pins with the same direction,
use and port shapes (the supply straps included), and the same footprint on the ``OVERLAP`` layer
(``make lp-abstract-check``, ``signoff-007``). The antenna figures of its pins, and its obstructions
on the routing layers, which describe the wiring inside the block, differ from release 1.1's. The
chip's floorplan, the block in the notch and the straps over the macro therefore stay as they are;
only the views change. Its timing views differ from its routed layout by at most 0.006 ns at every
port, check and corner (views-check, ``signoff-007``), and its port budgets are release 1.1's.

Power and IR drop for each instance, on the bench's workload at 125 MHz (typical corner), with
static drop from the macro's TopMetal1 pins:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - Low-power revision
     - Run
   * - Workload power, one instance
     - 76.7 mW
     - 47.19 mW (limit 69.0)
     - ``signoff-006``, ``signoff-007``
   * - Clock tree, one instance
     - 21.81 mW
     - 10.77 mW
     - ``power-001``, ``signoff-007``
   * - IR drop inside the macro, VDD
     - 0.10% (1.25 mV)
     - 0.091% (1.09 mV)
     - ``signoff-006``, ``signoff-007``
   * - Two instances in the test top
     - 153.9 mW
     - 94.95 mW, 94.38 of it in the two macros
     - ``signoff-006``, ``signoff-007``
   * - IR drop of the test top's grid
     - 0.075%
     - 0.046% (0.55 mV)
     - ``signoff-006``, ``signoff-007``

The chip's grid share of 1.0% is unchanged and is met more easily, since each instance draws 39%
less current. The revision's clock insertion at pix_clk is about 0.2 ns longer than release 1.1's
(1.73 ns at most at the slow corner on sign-off's extraction, against 1.58; ``signoff-007``), which the views carry in their clock-to-output
and setup arcs; a chip that balances its own clock against the macro's views takes the figures of
the views it places.

Release 1.3
-----------

Release 1.3 (``slc_eco2``, Functional ECO 2) drops into release 1.2's place. It is pin and abstract
compatible with release 1.2: the ECO keeps the ports, their order, the outline and every pin shape
(the frozen check of ``signoff-008``), and its LEF abstract has release 1.2's ``SIZE``, 298 pins and
``OVERLAP`` footprint (``make eco2-abstract-check``, ``pair-eco2-001``). It is power compatible: its
workload power is 47.27 mW against release 1.2's 47.19 mW and the limit of 69.0 mW, and its static IR
drop is 0.091% in the macro (``signoff-008``). Its timing views are within 0.006 ns of its layout at every port and corner
(views-check, ``pair-eco2-001``), and its clock insertion is within 0.002 ns of release 1.2's, so the
chip's clock balance and port budgets stay as they are. What changes at the ports is the function of
Interface, Gaps in the lag stream, Framing and Pairing, and the scan chain lengths (Interface, Scan),
which a chip-level pattern set must take from release 1.3.

Clocks
------

===========  ==========  ===========  ===========================================================
Clock        Function    Shift        Domain in the macro
===========  ==========  ===========  ===========================================================
``pix_clk``  8.0 ns      40 ns        streams, stray-row engine, fit, correction, frame sync
``apb_clk``  20.0 ns     40 ns        APB slave, control and pending taps
===========  ==========  ===========  ===========================================================

The clocks are asynchronous to each other, and each enters at the north edge. Inside the macro a clock
tree drives the registers. Insertion, counted from the clock pin to the latest register, must stay
within 3.0 ns and the skew within 0.6 ns at every corner.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 26 22

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Latest register (limit 3.0 ns)
     - Skew (limit 0.6 ns)
   * - ``pix_clk``
     - slow
     - 1.357 ns
     - 1.582 ns
     - 0.274 ns
   * - ``pix_clk``
     - typical
     - 0.860 ns
     - 1.001 ns
     - 0.177 ns
   * - ``pix_clk``
     - fast
     - 0.582 ns
     - 0.670 ns
     - 0.116 ns
   * - ``apb_clk``
     - slow
     - 0.816 ns
     - 0.833 ns
     - 0.031 ns
   * - ``apb_clk``
     - typical
     - 0.525 ns
     - 0.536 ns
     - 0.025 ns
   * - ``apb_clk``
     - fast
     - 0.364 ns
     - 0.375 ns
     - 0.025 ns

The figures come from the clock report on the layout of ``route-006`` with sign-off's extraction. The chip balances its clock tree
to the mean clock arrival at the macro's registers, that is the arrival at the macro's clock pin plus
the mean arrival in the table for the corner, and not to the clock pin itself. Every port budget below
counts from that same point, so the macro's insertion is common to both ends of a port path. Two
abutted instances time against each other on the frame-sync and scan hops, so the chip must also keep
their mean arrivals within its skew target.

Port budgets
------------

The budgets derive from the specification's and stand in the macro's constraints and its sign-off
configuration, and those of shift mode are the project's own. Each is the delay outside the macro,
counted from the mean clock arrival at its registers, with a minimum of 0 ns. Inputs are driven by
``sg13g2_buf_4`` (the clocks by ``sg13g2_buf_8``) and outputs load 20 fF. A weaker driver takes its
extra delay from the macro's share of a budget, because some pins carry a long wire inside the macro.
``scan_in_w[3]``, ``scan_in_w[4]`` and ``scan_in_w[7]`` have 0.18 to 0.20 pF at the slow corner, where
an ``sg13g2_buf_1`` in the test top took 0.98 ns and an ``sg13g2_buf_4`` 0.37 ns (``pair-005``).

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 19 19

   * - Ports
     - Dir.
     - Clock
     - Functional
     - Shift
   * - ``lead_*``, ``lag_*``
     - in
     - pix_clk
     - 4.0 ns
     - 4.0 ns
   * - ``out_*``
     - out
     - pix_clk
     - 2.8 ns
     - 2.8 ns
   * - ``apbw_*``, ``inst_id``
     - in, out
     - apb_clk
     - 11.0 ns
     - 11.0 ns
   * - ``apbe_*``
     - out, in
     - apb_clk
     - 6.4 ns
     - 26.4 ns
   * - ``fsync_w``, ``fsync_e``
     - in, out
     - pix_clk
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in_w[5:0]``, ``scan_out_e[5:0]``
     - in, out
     - pix_clk
     - 70% and 30% of the period
     - 70% and 30% of the period
   * - ``scan_in_w[7:6]``, ``scan_out_e[7:6]``
     - in, out
     - apb_clk
     - 70% and 30% of the period
     - 70% and 30% of the period
   * - ``scan_en_w``, ``scan_mode_w``
     - in
     - pix_clk
     - 25% of the period
     - 25% of the period
   * - ``scan_en_e``, ``scan_mode_e``
     - out
     - pix_clk
     - 3.75 ns
     - 27.75 ns

The raw reset inputs are bounded to one period of the clock that releases them (8.0 ns for
``pix_rst_n`` and 20.0 ns for ``apb_rst_n``), and their removal is not checked.

The APB budget is 9 ns outside the pair. The macro is constrained at 11 ns on ``apbw_*`` because it
may stand east of another instance, whose feedthrough takes up to 2.0 ns. The east ports get what the
APB period leaves after the west budget, the feedthrough and the setup uncertainty
(20 - 0.6 - 11 - 2 = 6.4 ns), which bounds each feedthrough to 2.0 ns as a clocked path. The scan ports
split the shift period between the two sides of the lockup latch, 70% for the west side and 30% for the
east side. ``scan_en_e`` and ``scan_mode_e`` keep 2 ns inside the macro for the feedthrough, as the
APB request does. In ``slc_pair`` the west APB ports have the 9 ns budget itself, the east ones
20 - 0.6 - 9 - 4 = 6.4 ns, and the scan controls 1.75 ns and 25.75 ns at the east edge.

APB addressing and feedthroughs
-------------------------------

The chip's APB interconnect connects to the west ports of the west instance only. Each instance
answers the addresses whose bit 12 equals its ``inst_id``, so the pair occupies one window of 8 KB.

============  ===========  =================  ==========================================
Instance      ``inst_id``  Offsets in window  Strap
============  ===========  =================  ==========================================
west          0            0x0000 to 0x0FFF   ``inst_id`` tied to 0 (``u_f0`` in the test top)
east          1            0x1000 to 0x1FFF   ``inst_id`` tied to 1 (``u_f1`` in the test top)
============  ===========  =================  ==========================================

The two straps must differ, and one bit of address allows no more than two instances in a chain. The
request reaches the east instance through the west one's request feedthrough, and the east instance's
response returns through the west one's return multiplexer. The east instance's ``apbe_*`` request
outputs can be left open, and its ``apbe_prdata``, ``apbe_pready`` and ``apbe_pslverr`` are never
returned, but must be tied to fixed levels.

================================  ====================  ==================  ==================
Feedthrough, per instance         Limit                 Slow                Fast
================================  ====================  ==================  ==================
Request, west to east             2.0 ns                0.61 to 0.94 ns     0.51 to 0.53 ns
Return, east to west              2.0 ns                0.83 to 1.04 ns     0.27 to 0.49 ns
================================  ====================  ==================  ==================

The delays are those of flat timing of the test top (``make flat-timing``) on the layouts of
``route-006`` and ``pair-003``. The request through
both instances of the test top has +1.43 ns of slack at the slow corner.

Frame sync
----------

The chip drives ``fsync_w`` of the west instance with a pulse on ``pix_clk``, within the 4.0 ns input
budget. Each instance registers it once and sends it east as ``fsync_e``, so the east instance sees it
one cycle after the west one, and ``fsync_e`` of the east instance follows two cycles after
``fsync_w``. The hop between the instances is one ``pix_clk`` path from the west instance's frame-sync
register to the east one's, with 4.0 ns outside each of them. The plan puts the frame-sync register
near the east pin, so that the long wire across the die is on the input side, and in
run ``route-006`` it stands about 15 um from that pin. The hop has
+4.44 ns of slack at the slow corner, and ``fsync_e`` at the east edge of
the pair +2.51 ns, in the same flat timing. ``fsync_e`` of the east
instance can be left open.

Scan
----

Each instance has eight chains of mux-D scan flops. Chains 0 to 5 hold ``pix_clk`` flops
(1,704 or 1,705 flops each) and chains 6 and 7 hold ``apb_clk`` flops
(664 or 665 flops each), 11,556 flops in all (``make scan-shift`` on ``route-006``). Chain i
runs from ``scan_in_w[i]`` to the lockup latch ``u_lockup<i>``, which is open while the chain's clock is
low and drives ``scan_out_e[i]``. The latch gives the hop into the east neighbour half a shift cycle
of hold margin against the skew between the two instances' trees.

Abutment joins the chains. ``scan_out_e[i]`` of the west instance meets ``scan_in_w[i]`` of the east
one, and ``scan_en`` and ``scan_mode`` pass through both instances' buffers. The chip drives the west
instance's ``scan_in_w``, ``scan_en_w`` and ``scan_mode_w`` and reads the east instance's ``scan_out_e``,
so each of the pair's eight chains holds the flops of both instances, and no chain mixes clocks.

Both clocks shift at 25 MHz (40 ns). The two clocks need no phase relation, since no chain crosses
between them. ``scan_mode_w`` holds the resets released, ``scan_en_w`` selects the scan inputs and
opens the clock gates, and ``pix_rst_n`` and ``apb_rst_n`` must stay high during scan. After scan both
resets are pulsed, and the taps are written again. Shift-mode timing of the test top gives the hop
+20.26 ns of hold slack at the fast corner, in flat timing of the layouts of ``route-006`` and
``pair-003``.

Resets
------

Each instance has ``pix_rst_n`` and ``apb_rst_n``, active low. Each asserts asynchronously and is
released through a two-flop synchronizer in its domain inside the macro.

=============  ==========================  =========================================================
Reset          Minimum length              Released by
=============  ==========================  =========================================================
``pix_rst_n``  4 ``pix_clk`` cycles        the second or third ``pix_clk`` edge after it rises
``apb_rst_n``  4 ``apb_clk`` cycles        the second or third ``apb_clk`` edge after it rises
=============  ==========================  =========================================================

Both clocks must run when a reset ends. The resets can be asserted and released in either order, and
what each does alone is given in Interface (section Resets). The raw inputs are timed
to one period of their clock, without a removal check, so the two instances may leave reset one cycle
apart. That is harmless: each intake waits for a TUSER, and an APB access waits until the instance it
addresses has left reset.

Estimates and open items
------------------------

* The Liberty models are written from the routed macro's own timing at each corner. Their
  differences from it, port by port, are given in Hand-off views.
* The chip grid's 1.0% share was measured only on the test top's grid, as stated above.
* Capture with ``scan_mode_w`` high and ``scan_en_w`` low is not a timed mode. The shift simulation
  runs without delays, so it checks the chains' order and polarity, and the hop's hold margin rests on
  shift-mode timing.
* The specification reads the 3,200-cycle bound on each stray row from bin row q+15. Read literally,
  rows 105 to 119 miss it (specification, Row deadline).
* A placer or placement check that reads only the bounding box, as OpenROAD's do, keeps cells out of
  the notch or reports them as faults. The sign-off command's placement and overlap checks are such
  checks, and the test top's notch cells stand as open items of the command there.
