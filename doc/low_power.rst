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

Each group gets a clock gate through the ``slc_clock_gate`` wrapper, as the column lanes have. The
gate's enable is exactly the condition under which release 1.1 loads the group, so each register holds
in exactly the same cycles and no register changes value in a different cycle. The feedback
multiplexers of the window, the active taps and the pending bank go, since the gated clock now holds
the registers. The test enable of every gate is ``scan_en``, as for the lanes' gate, so that scan shift
clocks every register, and capture cycles use the functional enables.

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
     - an accepted APB write to any tap register; the register's own select stays in front of it
   * - ``u_capture_gate[m]``
     - line-buffer capture register m
     - pix_clk
     - a read of macro m in the previous cycle

The capture registers now hold between reads, where they followed the macro's output in every cycle.
The macro's output changes only on a read, and the lanes and the fit take the capture register only in
the cycle after their read, so every value that is used is the same. The active scale (32 registers,
0.15 mW) keeps its enable.

Groups left clocked
~~~~~~~~~~~~~~~~~~~

The fit (2.72 mW) runs its divider once a frame and sums border bins, and its registers hold otherwise,
but it has many enables for few registers, so a gate saves at most about 2 mW. The row engine's pair
and tap registers load in 15 cycles out of 16 of a running row. The lanes' products and accumulators
are behind the lanes' gate already. These stay as they are.

Clock tree
~~~~~~~~~~

Each gate is placed by the placer beside the registers it drives and its output gets a tree of its
own. Insertion at pix_clk must stay within 3.0 ns and skew within 0.6 ns at every corner, measured by
the project's clock report. Hold across each gate (from the registers that make the enable, and from the
gated registers to the next stage) is repaired like any other path.

Floorplan
~~~~~~~~~

The figures above rule out a gain of more than about 1 mW from moving the row engine. A placement
guide that pulls the row engine towards the lanes is still tried in the first layout run of the
revision, with the wire length and switching power of the nets into and out of the row engine
measured against ``power-001``; it stays only if it shortens them without a loss of slack. The
memories, notch, pins, pin order, keep-outs and routing layers stay as in release 1.1.

Power recovery
~~~~~~~~~~~~~~

After routing, cells on paths with slack left are sized down where every corner's setup and hold stay
at or above zero, in the repair stage on the routed database.

Verification
------------

The locked bench runs unchanged on the revision and checks every output bit. Each new gate's enable is
checked in every cycle by a unit bench of its own, against the release's load condition, and that bench
is run once with a wrong enable to see it fail. Scan shift is run through every chain of the revision's
layout, and equivalence of its netlists to its own RTL is proven.
