The test top's input buffers
============================

At ``pair-004`` the test top's worst setup path at the slow corner fell from +0.995 ns to +0.228 ns at
sign-off. The path runs in functional mode from the port ``scan_in_w[3]`` through the top's input
buffer into ``u_f0``, whose scan inputs keep the scan hop's 70% budget in both modes. The flow's own
report on that layout reads::

                         5.600    7.387 ^ input external delay
       0.005    0.036    0.007    7.394 ^ scan_in_w[3] (in)
       0.196    1.229    0.984    8.378 ^ input229/X (sg13g2_buf_1)
                1.229    0.001    8.379 ^ u_f0/scan_in_w[3] (slc)
    ...
                                  0.232   slack (MET)

Cause
-----

The buffer drives 0.196 pF, nearly all of it the 0.194 pF that the block's view gives its pin. Inside
the macro the port's own buffer stands beside the first flop of chain 3, so the pin carries that wire.
``scan_in_w[4]`` and ``scan_in_w[7]`` carry 0.202 and 0.177 pF, and the other scan inputs 0.024 to
0.097 pF. The macro meets its budget on this input with the limits' driver, ``sg13g2_buf_4``, which
drives the wire in 0.20 ns, and its functional timing at slow on the flow's extraction has +1.214 ns
there.

The scan hop's budget is 70% of the period outside, both at the macro's pin (``slc_macro.toml``) and at
the pair's port (``slc_pair.toml``). The top's buffer between the two has no share of its own, so its
delay comes out of the macro's margin, and a weaker driver than the one the macro was timed with
costs the difference.

The pair flow's ``buffer_ports`` put the smallest buffer, ``sg13g2_buf_1``, on every port. Repair sizes
up only paths under its own margin of 1 to 1.5% of the period, and after the tree this path had
+0.21 ns, so ``input229`` kept its size. The +0.995 ns of ``pair-003`` came from no decision on this
path. The flow of 3e4b66d, run again on today's release 1.0 block, gives +0.999 ns, with ``input229``
sized to ``sg13g2_buf_4`` at the tree stage and to ``sg13g2_buf_16`` at the route stage. Both came from
a pass of the repair that sizes all cells together, paths that meet included. In that run the repair
first reported 16 and 18 nets close to their limits. The present flow reports none and makes no such
pass.

Fix
---

The pair's place stage buffers its input ports with ``sg13g2_buf_4``, the driver that the blocks' port
budgets assume (``input_buffer_cell`` in ``flow/pair/settings.tcl``). The output ports keep the smallest
buffer, which loads the blocks' ``out_*`` pins least. Repair then sizes down the buffers whose paths
have slack to spare. Of the 233 input buffers, 175 end as ``sg13g2_buf_1``, 22 as ``sg13g2_buf_2``, 32
as ``sg13g2_buf_4`` and 4 larger, and ``input229`` stays ``sg13g2_buf_4``::

       0.198    0.323    0.365    7.749 ^ input229/X (sg13g2_buf_4)
                0.323    0.004    7.753 ^ u_f0/scan_in_w[3] (slc)
    ...
                                  0.999   slack (MET)

With ``sg13g2_buf_1`` in that setting the flow gives the layout from before the fix byte for byte.

Results
-------

Before is the flow of efd7083, after is the same flow with the fix, both on the views of the ECO's
layout. The flow's rows are ``make pair-timing`` on its own extraction, the sign-off rows
``signoff run --only slack`` (``pair-slack-1`` and ``pair-slack-2``), and the flat rows
``make flat-timing`` with the macro's routed extraction. Slacks are setup / hold in ns.

====================================  ==================  ==================
Item                                  before              after
====================================  ==================  ==================
flow, func slow                       +0.232 / +0.414     +0.998 / +0.419
flow, func fast                       +1.475 / +0.116     +1.706 / +0.119
flow, shift slow                      +0.980 / +0.414     +1.525 / +0.419
flow, shift fast                      +2.810 / +0.116     +2.983 / +0.119
sign-off, func slow                   +0.228 / +0.409     +0.992 / +0.414
sign-off, func typ                    +1.032 / +0.222     +1.446 / +0.226
sign-off, func fast                   +1.474 / +0.116     +1.703 / +0.117
sign-off, shift slow                  +0.971 / +0.409     +1.510 / +0.414
sign-off, shift typ                   +2.147 / +0.222     +2.437 / +0.226
sign-off, shift fast                  +2.809 / +0.116     +2.976 / +0.117
flat, ``scan_in_w[3]``, func slow     +0.235              +1.007
flat, ``pix_clk``, func slow          +0.235 / +0.198     +0.465 / +0.198
flat, ``pix_clk``, func fast          +1.481 / +0.052     +1.705 / +0.052
flat, ``apb_clk``, func slow          +1.000 / +0.494     +1.560 / +0.494
top's cell area without fill          5,305 um2           5,683 um2
router markers, antenna violations    0, 0                0, 0
====================================  ==================  ==================

The sign-off rows of shift mode are its output checks (``apbe_*`` into ``apbw_*``), since every other
shift path has over 6 ns. Flat timing's worst ``pix_clk`` path at slow is now inside ``u_f0``, in the
fit's divider, which the macro's own timing holds. The cell area is sign-off's placement figure,
before from ``signoff-006`` on the same layout and after from ``pair-toolrows``. Flat timing passes
both modes at both corners, and ``make pair-route-check`` finds no router marker and no negative
slack.

The sign-off command's ``placement`` and ``macros`` checks on the new layout (``pair-toolrows``) still
take each block as its bounding box, and both stay open on their rows in ``signoff/pending``::

    OPEN  placement    2 of 3 items passed, 7 s
            fail legal: check_placement: padding (2): u_f0, u_f1 [open: tool: ...]
    OPEN  macros       6 of 7 items passed, 15 s
            fail overlap: 54793 overlaps: u_f0 and FILLER_100_1000 at (480, 378), ... [open: tool: ...]

Not run
-------

The decks, the electrical, power and IR checks and a whole sign-off run were not made on the new
layout, and the pictures in ``doc/layout`` were not drawn again. The top's workload power, which the
stronger input buffers raise, was not measured.
