Test top: port budgets from the blocks' registers
=================================================

The pair counted its port budgets from the clock's arrival at ``u_f0``'s clock pin, while the block
counts the same budgets from the mean clock arrival at its registers, which sit the block's own
clock insertion behind that pin. Every input was credited with the insertion, so its setup was too
kind and its hold too strict by that much, and every output was charged with it. The top's hold
repair then put a delay cell on nearly every block input, and ``fsync_e`` missed its 4.0 ns output
budget at func slow (-0.257 ns in ``route-005``) while the block met it by 1.505 ns.

Sign-off times the pair in one session for each mode and corner, with the macros as their Liberty
views, and names the corner in ``SIGNOFF_CORNER``. The helper that finds the register nearest the
mean passes over macros, so at this level it returns the clock alone, and the ``sdc`` check reads
each port delay as counted from the blocks' clock pins.

Fix
---

The constraints now add the block's own insertion at the corner being read to every port delay,
counted from ``u_f0``'s clock pin: late (times 1.05) where that point launches or captures for hold,
early (times 0.95) where it captures for setup. ``make pair-insertion`` measures the insertion on the
routed block at each corner as the mean arrival at its registers less the arrival at the first cells
on its clock nets, with the capacitance scaled to sign-off's RC corners as the views are, and writes
the committed ``constraints/slc_pair_insertion.sdc``. Flat timing keeps the helper's reference
register, which is a real register there, and gives the budgets as they stand. The pair flow times
slow and fast as two modes, each with its own reading of the constraints, and its hold repair mends
only ends that miss, since any margin at or over zero also pads ends that meet hold narrowly.

================  =================  =================
Insertion, ns     slow (max RC)      fast (min RC)
================  =================  =================
``pix_clk``       1.271              0.510
``apb_clk``       0.754              0.303
================  =================  =================

Runs
----

Both columns ran on the macro layout of 06:37 on 2026-12-23 (``build/slc``) with the same views.
Before is the pair flow and constraints of 345b92d, after those of da6d609 to cd82952. Slack is the
pair flow's own timing (``make pair-timing``), in ns.

============================  =================  =================
Item                          before             after
============================  =================  =================
func slow, setup / hold       +0.879 / +0.126    +0.999 / +0.323
func fast, setup / hold       +1.648 / +0.050    +1.707 / +0.101
shift slow, setup / hold      +1.371 / +0.126    +1.501 / +0.323
shift fast, setup / hold      +2.954 / +0.050    +2.981 / +0.101
hold cells of the top         285                0
``fsync_e`` slow, setup/hold  +1.282 / +2.070    +2.486 / +0.738
``fsync_e`` fast, setup/hold  +2.793 / +0.771    +3.277 / +0.236
============================  =================  =================

The ``fsync_e`` rows are timed with the top's wires at sign-off's RC corners. The block now holds
its frame-sync register at the east pin, so ``fsync_e`` passes even as counted before. On the
eadeb5b layout of ``route-005`` the same port missed by 0.257 ns with 385 hold cells.

The pair flow and flat timing agree at the ports. Setup and hold of a port group at func, in ns, with
the top's wires at sign-off's RC corners in both and the macro's flow extraction scaled alike in flat
timing:

=================  ====================  ====================  ==================
Ports              pair flow slow        flat slow             pair flow fast
                                                               (flat fast)
=================  ====================  ====================  ==================
``fsync_e``        +2.486 / +0.738       +2.491 / +0.734       +3.277 / +0.236
                                                               (+3.306 / +0.239)
``fsync_w``        +1.785 / +1.199       +1.830 / +1.155       +3.026 / +0.402
                                                               (+3.057 / +0.369)
lead stream in     +1.881 / +0.455       +1.880 / +0.459       +3.036 / +0.140
                                                               (+3.032 / +0.146)
output streams     +2.114 / +0.875       +2.136 / +0.871       +3.951 / +0.273
                                                               (+3.947 / +0.288)
``apbw_*`` out     +1.498 / +0.848       +1.527 / +0.809       +2.983 / +0.320
                                                               (+2.903 / +0.346)
=================  ====================  ====================  ==================

Sign-off (``signoff run signoff/slc_pair.toml --only timing,size``, folder
``build/gates/signoff_timing2``) passed slack, corners, parasitics, clocks, electrical, constrained,
exceptions and size. Its worst slack was +0.995 / +0.320 ns at func slow, +1.706 / +0.100 ns at
func fast and +1.530 / +0.320 ns at shift slow, against the pair flow's +0.999 / +0.323, +1.707 /
+0.101 and +1.501 / +0.323. ``fsync_e`` was its worst output hold, +0.763 ns at slow and +0.249 ns at
fast. The pending rows of the ``fsync_e`` miss and of the pair's size, under which nothing failed
any more, were removed.

::

    OPEN  sdc          17 of 21 items passed, 20 s
            fail input_delay/func: ... f0_lag_tdata[0], f0_lag_tdata[10], f0_lag_tdata[11] and 138
            more: [1.207, 5.335] ns against the mean clock arrival at slow_1p08V_125C (min at most 0,
            max at least 4) ...
            fail output_delay/func: ... fsync_e: [-1.335, 2.793] ns against the mean clock arrival
            at slow_1p08V_125C (min at most 0, max at least 4)

The ``sdc`` check reads the delays as counted from the blocks' clock pins, so each input's -min
reads as the insertion and each output's -max as the budget less it. Its four items stand in the
pending list as a fault of the command, and flat timing stands in for them.

Flat timing
-----------

``make flat-timing`` passed in both modes at slow and fast, on the pair's routed netlist and
sign-off's extraction of the macro. Its table compares the insertion that the constraints carry with
the mean arrival at both blocks' registers less the arrival at the first cells inside their pins:

::

    blocks' clock insertion behind their clock pins, ns, within 0.05
    clock     measured constraints difference
    pix_clk      1.284       1.271      0.013
    apb_clk      0.772       0.754      0.018

At the fast corner the difference is 0.041 ns on ``pix_clk`` and 0.042 ns on ``apb_clk``, since
sign-off's extraction of the block and the flow's, scaled, differ there. On the flow's extraction
alone the two were 1 to 3 ps apart. With a copy of the constraints that gave 1.652 ns on ``pix_clk``
at slow, the check failed as it should:

::

    func slow: FAIL: insertion pix_clk: 1.284 ns here, 1.652 ns in the constraints, 20 s

The first flat run after the fix passed every session and then failed on the row
``flow:slc_pair:flat_slack``, which still listed the ``fsync_e`` miss:

::

    func slow: PASS, 20 s
    ...
    flat timing: no negative slack, but the pending row flow:slc_pair:flat_slack stands

The row was removed, with ``flow:slc_pair:slack`` of the pair flow's own timing.

Open
----

* The four ``sdc`` items stay open while the command reads a level's port delays from the hardened
  blocks' clock pins.
* ``constraints/slc_pair_insertion.sdc`` belongs to one layout of the block. A new layout needs
  ``make pair-insertion`` and a commit. Flat timing fails while the file is more than 0.05 ns off.
* The pair flow's own timing reads the top's extraction at nominal capacitance. The ``fsync_e`` rows
  above are the only figures here that scale it.
* The macro's own whole sign-off run was not part of this work, so ``slc_pair:levels`` stays open.
