Test top: port budgets from virtual clocks at the blocks' registers
===================================================================

Since ``pair-001`` the pair counts its port budgets from the mean clock arrival at the blocks'
registers by adding the block's insertion to delays counted from ``u_f0``'s clock pin. Sign-off's
``sdc`` check failed four items on that form, which stood in the pending list as a fault of the
command:

::

    OPEN  sdc          17 of 21 items passed, 20 s
            fail input_delay/func: ... f0_lag_tdata[0], f0_lag_tdata[10], f0_lag_tdata[11] and 138
            more: [1.207, 5.335] ns against the mean clock arrival at slow_1p08V_125C (min at most 0,
            max at least 4) ...
            fail output_delay/func: ... fsync_e: [-1.335, 2.793] ns against the mean clock arrival
            at slow_1p08V_125C (min at most 0, max at least 4)

All runs below are on the macro layout of 06:37 (commit 7d43319) and its views, with sign-off's
extraction of the pair unless a row says otherwise.

Clock-tree-path arcs
--------------------

The views already carry the block's insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on each clock pin (0.62 and 1.46 ns on ``pix_clk`` at slow). A copy of the slow view with 3 ns
added to these arcs was timed in the pair beside the view itself:

=====================================================  ================  ================
Item, func slow                                        view              arcs + 3 ns
=====================================================  ================  ================
worst setup / hold, ns                                 +0.999 / +0.323   +0.999 / +0.323
arrival at ``u_f0/pix_clk``, early:late, ns            0.40:0.44         0.40:0.44
internal clock latency in the latency report, ns       0.67 / 1.51       3.67 / 4.51
``mean_clock_arrival pix_clk``                         0.0               0.0
``at_mean_arrival pix_clk``                            ``-clock``        ``-clock``
sign-off ``sdc``, ``f0_lag_tdata``                     [1.207, 5.335]    [1.207, 5.335]
=====================================================  ================  ================

The timer uses these arcs only while the clock is ideal, where it takes them out of the other arcs:
``fsync_e`` leaves ``u_f1`` 0.677 ns after the ideal edge against 2.239 ns after the pin with propagated
clocks, and a hold check into ``u_f0`` shows ``macro clock tree delay 1.511``. With propagated clocks no
path moves, and the helper passes over macros, so at this level it finds no register at all. A view
whose arcs count from the registers would lose the insertion from every path, so the views were left
as they are.

Two more forms failed. ``set_clock_latency 1.271`` on the blocks' clock pins makes each pin ideal at
1.271 ns in place of its propagated 0.44 ns for capture, while the reference pin still launches at
0.40 ns (hold -0.507 ns). Moving the reference pin from ``u_f0/pix_clk`` to the root buffer's output,
or dropping it, left every reading of the ``sdc`` check as it was: at a level with no registers of its
own the check reads each delay as written.

Fix
---

Each budget now counts from a virtual clock, ``pix_clk_io`` and ``apb_clk_io``, with the plain budget
in the delay. After the tree its source latency is the earliest arrival at the two blocks' clock pins
plus 0.95 times the block's insertion (early) and the latest plus 1.05 times it (late), measured while
the constraints are read. Before the tree it has none. Flat timing keeps the helper's reference
register. The pair flow estimates or reads its parasitics before the constraints, and reads them again
on the global route. The sign-off configuration gives the virtual clocks the periods and uncertainties
of the clocks that they stand for.

Latencies at sign-off, against the mean arrival at the blocks' registers timed flat on sign-off's
extraction of both levels, in ns:

===========  ==================  =================  ==============  ==========
Corner       clock               early / late       midpoint        flat mean
===========  ==================  =================  ==============  ==========
slow         ``pix_clk_io``      1.629 / 1.811      1.720           1.734
slow         ``apb_clk_io``      1.105 / 1.231      1.168           1.191
fast         ``pix_clk_io``      0.672 / 0.751      0.711           0.758
fast         ``apb_clk_io``      0.462 / 0.518      0.490           0.537
===========  ==================  =================  ==============  ==========

The virtual clocks stand 0.014 to 0.048 ns early. Flat timing's insertion check accounts for 0.013
to 0.042 ns of it (the flow's extraction of the block against sign-off's). The rest, 1 to 6 ps, is
the wire from each clock pin to the block's first cells, which the insertion leaves out.

Results
-------

Before is the pair as the flow and constraints of 6d593ae routed it at 06:53, with the sign-off run
of ``pair-001`` on it, after those of 3e4b66d, both from the same macro views. The pair flow's own
timing (``make pair-timing``) reads its extraction at nominal capacitance.

==================================  ==================  ==================
Item                                before              after
==================================  ==================  ==================
pair flow func slow, setup / hold   +0.999 / +0.323     +0.999 / +0.315
pair flow func fast                 +1.707 / +0.101     +1.707 / +0.092
pair flow shift slow                +1.501 / +0.323     +1.494 / +0.315
pair flow shift fast                +2.981 / +0.101     +2.973 / +0.092
hold cells of the top               0                   0
sign-off func slow                  +0.995 / +0.320     +0.995 / +0.311
sign-off func typ                   +1.446 / +0.184     +1.446 / +0.176
sign-off func fast                  +1.706 / +0.100     +1.706 / +0.093
sign-off output setup, slow         +1.530              +1.480
``fsync_e`` slow, setup / hold      +2.503 / +0.772     +2.448 / +0.727
``fsync_e`` fast, setup / hold      +3.285 / +0.252     +3.257 / +0.231
sign-off ``sdc``                    17 of 21            21 of 21
==================================  ==================  ==================

The ``fsync_e`` rows time the views with sign-off's extraction of the new layout under each set of
constraints. Output checks lost 0.02 to 0.05 ns: in OpenROAD's timer, which sign-off runs, an output
delay with a reference pin was captured at the pin's late arrival for setup and its early one for
hold, so the old form left out the early and late spread of the top's clock distribution on every
output. The virtual clock carries it.

::

    PASS  slack        36 of 36 items passed, 10 s
    PASS  clocks       2 of 2 items passed, 14 s
    PASS  constrained  19 of 19 items passed, 14 s
    PASS  exceptions   3 of 3 items passed, 14 s
    PASS  sdc          21 of 21 items passed, 15 s
    figures: period_ns=8 setup_slack_ns=0.99523 hold_slack_ns=0.09289 ...

Both ``slc_pair:sdc`` rows were removed from the pending list.

Pair flow and flat timing
-------------------------

Worst slack of each port group at func, setup / hold in ns, the views with sign-off's extraction of
the pair and flat timing with it and sign-off's extraction of the macro:

==================  ===================  ===================  ===================  ===================
Ports               views slow           flat slow            views fast           flat fast
==================  ===================  ===================  ===================  ===================
``fsync_e``         +2.448 / +0.727      +2.571 / +0.777      +3.257 / +0.231      +3.303 / +0.242
``fsync_w``         +1.774 / +1.197      +1.855 / +1.130      +3.016 / +0.400      +3.053 / +0.369
lead stream in      +1.879 / +0.443      +1.884 / +0.459      +3.034 / +0.130      +3.029 / +0.144
output streams      +2.027 / +0.911      +2.116 / +0.928      +3.911 / +0.284      +3.940 / +0.292
``apbw_*`` in       +1.563 / +0.874      +1.426 / +0.866      +3.006 / +0.308      +2.738 / +0.312
``apbw_*`` out      +1.480 / +0.795      +1.535 / +0.804      +2.967 / +0.295      +2.891 / +0.346
``scan_in_w``       +0.995 / +0.311      +0.992 / +0.326      +1.706 / +0.093      +1.685 / +0.105
==================  ===================  ===================  ===================  ===================

``make flat-timing`` passed all four sessions. ``make views-check`` passed at all three corners,
within 2 ps as in ``views-002``, and ``make pair-route-check`` found 0 router markers and no negative
slack.

Open
----

* The ``sdc`` check does not place the virtual clocks: a copy whose latencies were 0.6 ns late passed
  it and failed only the hold of ``fsync_e`` at typ and fast (-0.203 and -0.372 ns). Their position
  rests on the arrival at the pins, which the timer gives, and on the insertion, which flat timing
  checks within 0.05 ns.
* The request feedthrough (``apbw_pwdata[4]`` to ``apbe_pwdata[4]``) reads 0.14 ns better through the
  views than flat at slow and 0.27 ns better at fast, under the old constraints as well. Through the
  views ``u_f1`` takes 0.58 ns of it, flat 0.94 ns. The cause is not found.
* The macro's own constraints count from the helper's reference register, so its outputs meet the
  same capture at sign-off: a probe on sign-off's layout of the macro captured ``fsync_e`` at the
  register's late arrival for setup (1.425 ns) and its early one for hold (1.289 ns) at slow, and at
  0.611 and 0.553 ns at fast. Its output checks read up to 0.136 ns (slow) and 0.058 ns (fast) too
  well. The worst output hold at fast read +0.168 ns (``apbe_paddr[2]``). The timer that flat timing
  runs applies the derates there and credits the common path.
* Not run: the decks on the new pair layout, and a whole sign-off run.
