Low-power revision
==================

The low-power revision ``slc_lp`` is release 1.1 of the macro with clock gates on the register groups
that hold their value for most of the frame. It has the same function, ports, pins, outline and
abstract as release 1.1, and every value seen at the ports and in the registers that APB reads
(Interface, all sections) is the same in every cycle. Its workload power must be at most 69.0 mW,
10% below release 1.0's 76.7 mW on the bench's workload run.

Where the power goes
--------------------

The table gives release 1.1's workload power by unit and by kind, from the sign-off command's power
check (run ``power-001``, 76.69 mW, typical corner, 862,000 cycles of pix_clk at 8 ns with apb_clk
at 20 ns). Clock-tree cells are those that drive a clock net, and every other cell belongs to the unit
that its name gives, or to the unit of its loads where it is a repair or port buffer. A register held
through a feedback multiplexer is one that synthesis built with an enable, counted together with the
multiplexer that holds it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12

   * - Unit
     - Power (mW)
     - Share
   * - Clock tree
     - 21.81
     - 28.4%
   * - Row engine
     - 17.34
     - 22.6%
   * - Column lanes
     - 10.97
     - 14.3%
   * - Sequencer
     - 8.53
     - 11.1%
   * - APB and registers
     - 3.44
     - 4.5%
   * - Correction
     - 2.95
     - 3.8%
   * - Fit
     - 2.72
     - 3.5%
   * - Binning
     - 2.70
     - 3.5%
   * - Line buffer
     - 2.69
     - 3.5%
   * - Scale
     - 1.60
     - 2.1%
   * - Intake
     - 1.53
     - 2.0%
   * - Ports, scan and top level
     - 0.40
     - 0.5%

.. list-table::
   :header-rows: 1
   :widths: 40 12 12

   * - Kind
     - Power (mW)
     - Share
   * - Registers held through a feedback multiplexer (10,079 cells)
     - 34.14
     - 44.5%
   * - Clock tree (2,028 cells)
     - 21.81
     - 28.4%
   * - Registers loaded in every cycle (1,799)
     - 8.99
     - 11.7%
   * - Other logic, nets under 500 um
     - 9.51
     - 12.4%
   * - SRAMs (11)
     - 1.66
     - 2.2%
   * - Other logic, nets of 500 um or more (728 drivers, 1.14 m of the 4.93 m of wire)
     - 0.57
     - 0.7%

Internal power of the cells is 57.55 mW, switching power of the nets 19.12 mW (10.73 mW of it on
clock nets) and leakage 0.02 mW. A register's internal power is mostly that of its clock pin, which
toggles in every cycle whether or not the register loads. Four register groups that are clocked in
every cycle but load rarely take 21.0 mW between them:

.. list-table::
   :header-rows: 1
   :widths: 32 10 10 48

   * - Group
     - Registers
     - Power (mW)
     - Loads
   * - Row engine window
     - 2,232
     - 9.79
     - once for each output bin, one cycle in 16 while a row runs
   * - Active taps
     - 1,280
     - 6.78
     - once a frame at most, at stray row 0 after a commit
   * - Pending taps (apb_clk)
     - 1,280
     - 2.77
     - on an APB write to a tap register
   * - Line-buffer capture
     - 320
     - 1.66
     - in every cycle, though the macro's output changes only after a read, about one cycle in five

Each also adds its share of the clock tree, about 1.9 uW a register on average. The lanes' result
registers drive the row engine over 720 nets, 28.9 mm of wire in all, whose switching power is
0.002 mW: each is loaded once for every column group and the multiplexer that selects them sits beside
the lanes. All nets into and out of the row engine carry 1.2 mW, and all nets of 500 um or more
0.57 mW, so the row engine's distance from the lanes, about 1.6 mm between the units' centres, costs
little power. The SRAMs are enabled only on an access (their select is the write or the granted read
of that cycle), and take 1.66 mW.

Changes
-------

Clock gates
~~~~~~~~~~~

Three groups get a clock gate each through the ``slc_clock_gate`` wrapper, as the column lanes have.
Each gate's enable is the OR of the load selects that release 1.1 already computes for its group, so
every register loads in exactly the cycles in which it loaded before. The test enable of every gate is
``scan_en``, as for the lanes' gate, so that scan shift clocks every register and capture cycles use
the functional enables.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - Gate
     - Registers
     - Clock
     - Enable
   * - ``u_window_gate``
     - row engine window, every rank
     - pix_clk
     - the window's shift: every cycle of the 15-cycle zero fill, each accepted lane column in the
       column fill, and each 16th issue cycle of a running row
   * - ``u_taps_gate``
     - active taps
     - pix_clk
     - the tap load at the start of stray row 0 of a frame whose lead TUSER sampled a commit
   * - ``u_pending_gate``
     - pending tap bank
     - apb_clk
     - the OR of the 64 registers' write selects, each an accepted APB write to that tap

The window's registers load in every cycle of their gated clock, so its feedback multiplexers go. The
pending bank keeps each register's own write select behind the bank's gate, because a write must
still reach only the addressed tap. The active taps keep their load select too, so that the pending
taps still reach them only through the crossing that the synchronized commit qualifies. The active
taps keep their asynchronous reset, and the window and the pending bank have none, so no gated
register needs a clock during reset.

Groups left clocked
~~~~~~~~~~~~~~~~~~~

The line-buffer capture registers (1.66 mW) stay clocked in every cycle. They end the line-buffer
read, which leaves about 0.5 ns at the slow corner and is met by clocking the memories ahead of them,
and a gated branch would move their clock by about a gate stage. The three gates above are enough for
the limit. The fit (2.72 mW) runs its divider once a frame and sums border bins, but it has many
enables for few registers, so a gate saves at most about 2 mW. The row engine's pair and tap registers
load in 15 cycles out of 16 of a running row. The lanes' products and accumulators are behind the
lanes' gate already. The active scale (32 registers, 0.15 mW) keeps its enable.

Clock tree
~~~~~~~~~~

Each gate is placed by the placer beside the registers it drives, and its output gets a tree of its
own. Insertion at pix_clk must stay within 3.0 ns and skew within 0.6 ns at every corner, measured by
the project's clock report. Each layout run reports the setup slack at the gates' enable pins, since a
gate's clock edge comes earlier than its registers' by the gate and the tree below it. Hold across
each gate is repaired like any other path.

Floorplan
~~~~~~~~~

The figures above rule out a gain of more than about 1 mW from moving the row engine. A placement
guide that pulls the row engine towards the lanes is therefore tried in a layout run of its own,
against the same netlist without it, on the wire length and switching power of the nets into and out
of the row engine, the paths from the row engine to the scale unit and the fit, and the lanes' paths.
It stays only if it shortens those nets without a loss of slack. The memories, notch, pins, pin order,
keep-outs and routing layers stay as in release 1.1.

Power recovery
~~~~~~~~~~~~~~

Sizing down cells on paths with slack left after routing is tried in the repair stage on the routed
database. It leaves the clock network, the gates, the memories' read and write paths and the port
registers alone, keeps the setup margin that release 1.1 kept between its repair stage and sign-off,
and holds hold, slew, capacitance and fanout in both modes. It stays only if a power run shows a gain.

Measurement
-----------

The baseline is release 1.1's ``power-001`` (76.69 mW), whose cells and nets are those of release
1.0, and the limit is 69.0 mW. The revision is measured by the same power check at the typical corner,
over the same workload run and clocks, on its own routed netlist with the activity of its own run,
gated clock nets included, and tabled by unit and by kind beside ``power-001``.

Verification
------------

The locked bench runs unchanged on the revision and checks every output bit. Each new gate's enable is
checked in every cycle by a unit bench of its own, which runs the revision and release 1.1's RTL side
by side on the same stimulus and compares the enable with release 1.1's load condition, the gated
registers with release 1.1's and every output, including a tap write held through an APB reset. That
bench is run with a wrong enable to see it fail. The revision goes through the whole flow and a whole
sign-off run at the macro's limits, with the project's own checks (scan shift through every chain, the
four-state reset check, the clock report, the floorplan, notch and route checks, the timing views
against the layout), and through its own test top with flat timing. Its netlists are proven equivalent
to its RTL.

Results
-------

The three gates gave the revision 47.19 mW on the workload against release 1.1's 76.69 mW, 38% less
and 21.8 mW under the limit (``lp-power-001``, and the same figure in the whole sign-off run of
``signoff-007``). The clock tree fell from 21.81 to 10.77 mW, the row engine from 17.34 to 8.27 mW,
the sequencer from 8.53 to 1.75 mW and the APB and registers from 3.44 to 0.69 mW; the gated groups
from 9.79 to 1.10 mW (window), 6.78 to 0.00 (active taps) and 2.77 to 0.00 (pending taps). Every
other unit is within 0.1 mW of release 1.1. The README (Release 1.2) tables the power by unit and by
kind before and after.

==========================================  ===================  ===================
Figure                                      Release 1.1          Revision
==========================================  ===================  ===================
workload power                              76.69 mW             47.19 mW
synthesized cells                           82,879               77,690
placed cells                                94,600               88,970
setup, slow / typ / fast (ns)               +0.593 / +1.014 /    +0.386 / +0.852 /
                                            +1.124               +1.040
hold, slow / typ / fast (ns)                +0.231 / +0.133 /    +0.196 / +0.105 /
                                            +0.063               +0.050
pix_clk latest arrival and skew, slow       1.582, 0.274 ns      1.731, 0.155 ns
IR drop in the macro                        0.10%                0.091%
==========================================  ===================  ===================

Release 1.1's figures are those of ``signoff-006`` and ``route-006``, the revision's those of
``signoff-007``. Setup falls by 0.2 ns at the slow corner. The worst path is a multiplier of lane 4, from
``operand_i[1]`` to ``g_rank[0].product_q[20]``, in a placement that differs from release 1.1's
throughout; the gates' own enables have 1.87 ns or more (``lp-route-001``).

The placement guide lengthened the nets it was meant to shorten and lost 0.5 ns of setup
(``lp-place-001``), and power recovery saved 0.056 mW for nearly all the setup margin
(``lp-power-001``); neither is in the revision. The memories are enabled only on an access, as the
power report shows, and were not changed.

Each gate's enable is compared with release 1.1's load condition in every cycle by the unit benches
(``make unit-lp-gates``), which fail on each enable held wrong (``make unit-lp-gates-fail``); both run
in CI. The revision's synthesized netlist is proved equal to release 1.1's RTL (``lp-rtl-001``). The
sign-off run of the revision passed whole, with scan shift, the four-state reset check, the clock
report, the floorplan, notch and route checks and the views against the layout, and its test top is
open only on the command's two bounding-box checks (``signoff-007``, ``pair-lp-001``). The design
review's findings and how each ended are in the design review (Low-power revision review).
