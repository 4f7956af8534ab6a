The test top's cells in the notches
===================================

The pair flow of 01a5123 ran on 2026-12-23 on the views of the ECO's layout (``eco1-001``), whose LEF
abstract gives the L as an ``OVERLAP`` footprint. Each instance's 35 ``out_*`` pins drive one output
buffer of the test top, and those 70 buffers, with the antenna diodes beside them, are to stand in
the notches. The flow took 1.5 minutes on four threads.

What the placer does with the footprint
---------------------------------------

The placer reads the footprint as an obstruction on the overlap layer and keeps to the bounding box.
With rows in the notches and no other change:

* global placement counted only the bands as free (``GPL-1003 Available Free Area 511667.6``) and both
  bounding boxes as fixed area (``DPL-0008 Fixed instances area 7624159.60``);
* detailed placement moved every output buffer out of the notch to the south band, up to 661.2 um,
  and moved a buffer placed on a notch row by hand out again;
* ``check_placement`` failed a legal cell on a notch row with ``[WARNING DPL-0011] Padding check
  failed`` against the block and ``[ERROR DPL-0033]``.

The flow therefore places the cells that the ``out_*`` pins drive on the nearest free site of a notch
row by script and fixes them, and keeps them out of timing repair (``flow/pair/notch.tcl``). Without
that, repair moved five of them 610 um away. The pair's own placement check replaces
``check_placement`` at every stage: it fails a cell that overlaps a footprint, and any fault other than
a padding fault against ``u_f0`` or ``u_f1``. It was seen to fail on a cell moved into the L and on a
cell off the site grid. The floorplan's keep-outs follow the footprint with the halo, so 314 rows reach
into the notches; fill covers them after routing.

Supply of the east notch
------------------------

The first layout failed the sign-off LVS with ``VDD is in 8 pieces, the smallest with
antenna_797/VDD (2928.72, 576.45)``. The core grid draws no rail on a row that lies wholly inside a
block's bounding box. The rows of ``u_f0``'s notch continue into the west band and get rails, but
``u_f1``'s notch is closed by ``u_f0`` on the west, so its 158 rows had none. ``pdngen -skip_trim``
drew nothing there either, and left 458 straps outside the die and 33 spacing markers at the router.
The pdn stage now gives that notch a supply domain of its own, whose grid carries TopMetal1 straps
joined to the chip's TopMetal2 straps. After ``pdngen`` it draws the 159 rails on Metal1, draws the
notch's straps out over every rail (``pdngen`` trims them to their last joint), and joins each rail to
each strap of its net by the core grid's stack from Metal1 to TopMetal1::

    pdn: 158 rows in the notch of u_f1 get a grid of their own
    pdn: notch_u_f1: 159 rails, 5247 joined to a strap
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Results
-------

===================================  ==========================  ==========================
Item                                 ``pair-003`` (release 1.0)  this run
===================================  ==========================  ==========================
Cells on the out_* pins in a notch   0                           70
Router markers, antenna violations   0, 0                        0, 0
Setup, func, slow / fast (flow)      +0.995 / +1.706 ns          +0.232 / +1.475 ns
Hold, func, slow / fast (flow)       +0.311 / +0.093 ns          +0.414 / +0.116 ns
Sign-off LVS                         pass                        pass, 10 of 10, 1,121 s
===================================  ==========================  ==========================

The lower setup slack is not caused by the notch cells: the flow of 1.0 on the ECO's views gave
+0.155 ns, with the worst path from ``scan_in_w[3]``, whose input buffer the repair sized to
``sg13g2_buf_1`` where it had been ``sg13g2_buf_16``. That was not examined further.

Flat timing (``make flat-timing``) passes both modes at both corners, with the paths from each
instance's ``out_*`` pins through its notch cells to the ports:

========  ========  ==========  =========
Corner    Instance  Setup (ns)  Hold (ns)
========  ========  ==========  =========
slow      u_f0      +2.409      +0.865
slow      u_f1      +2.349      +0.808
fast      u_f0      +4.047      +0.260
fast      u_f1      +4.066      +0.288
========  ========  ==========  =========

The insertion file written again from the ECO's layout has the same values as before
(``pix_clk`` 1.271 ns and ``apb_clk`` 0.754 ns at slow); only its source line changed.

Open
----

The sign-off command's ``placement`` and ``macros`` checks take each block as its bounding box. The
first fails with ``check_placement: padding (2): u_f0, u_f1``, the second counts 54,793 overlaps, the
notch cells and the fill of the notch rows. Both stand in ``signoff/pending`` as faults of the command,
and the pair's own placement check stands in for them. The picture of the notch corner is
``doc/layout/slc_pair_notch.png``.
