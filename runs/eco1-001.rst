ECO 1: output pins on the notch's edges
=======================================

``eco/eco1.tcl`` (``make eco1``) ran on 2026-12-23 at 9029083 on release 1.0's final database as make
rebuilds it (``build/slc/final.odb``, final DEF SHA-256 ``b6cbaa77``, the layout of ``route-006``), on
four threads, in 13 s. It writes ``eco1.odb``, ``eco1.def``, ``eco1.v`` and ``eco1.spef`` beside the
final files, and ``make eco1-gds`` streams ``eco1.gds``.

Change
------

Release 1.0 left the 35 output pins 0.48 um back from the notch's edges, since the router counts a
pin that touches the outline as a short against the outside of the L. The ECO draws each pin out to
the edge that it faces, on its own layer and at its own place along the edge, after routing. The pin's
shape is its metal, so the wire that joins it to its net is the one already routed to it. No cell is
added, moved or resized, and no wire is routed again.

===========  =============  ======  ============
Edge         Layer          Pins    Extension
===========  =============  ======  ============
upper        Metal4         18      0.480 um
side         Metal3         9       0.480 um
side         Metal5         8       0.480 um
===========  =============  ======  ============

The netlist written from the ECO's database is the final netlist byte for byte, and the DEF differs
in the 35 pins' rectangles and places alone (70 lines).

Frozen design
-------------

``signoff run signoff/slc_eco1.toml --only frozen,goals`` compared ``eco1.def`` with release 1.0's
``final.def``. The ``[frozen]`` table keeps the netlist, logic, placement, base layers, clock tree,
ports, pin order, outline and pins, frees Metal3 to Metal5, and excepts the output pins::

    PASS  frozen       13 of 13 items passed, 266 s
            note: pins: frozen.except allows 35 changes

The five figures are the ECO's goals, each met: ``cells_added``, ``cells_removed``, ``cells_resized``,
``cells_moved`` and ``nets_rerouted`` are all 0, against at most 0 cells and 35 nets. The goals check
itself errs in such a partial run, because the locked goals name bench and outline figures that only
a whole run measures. To see that the check holds the pins, the same run with no exception fails
on exactly these 35 pins::

    fail pins: 35 changes: out_tdata[0] (was Metal4 662.3 597.72 662.5 609.58, is Metal4 662.3 597.24
    662.5 609.58), ...

Results
-------

==================================  ======================  =====================
Item                                Release 1.0             ECO 1
==================================  ======================  =====================
Output pins ending on a notch edge  0 of 35                 35 of 35
Shapes inside the notch             0                       0
Setup, slow / fast (flow)           +0.61 / +1.10 ns        +0.61 / +1.10 ns
Hold, slow / fast (flow)            +0.16 / +0.07 ns        +0.16 / +0.07 ns
Sign-off DRC, main rules            pass (``signoff-005``)  pass, 1,759 s
Sign-off LVS                        pass (``signoff-005``)  pass, 1,987 s
==================================  ======================  =====================

The notch check on the GDS (``make eco1-notch-check``) gave::

    notch 667.68 x 597.24 um: 0 shapes inside
    pins out_*: 35 of 35 end on a notch edge, drawn

On release 1.0's layout the same check fails on all 35 pins, and with the ECO's DEF against release
1.0's GDS it fails on each pin that the GDS does not draw to the edge. The DRC and LVS figures come from
``signoff run signoff/slc_eco1.toml --only drc,lvs`` on ``eco1.gds``, on three cores shared with other
work.

The ECO routes nothing, so the router's markers are those of the database that it starts from (0).
OpenROAD's own design-rule check on the DEF was tried in place of a router pass: it reported 20 width
and spacing markers on Metal2 and Metal5 far from the notch, which neither the route stage nor the
sign-off DRC finds, and missed a short drawn between two output pins on purpose, so it is not used. The
pins' extensions are judged by the sign-off DRC and LVS.

Not run here
------------

The whole sign-off of the ECO and the kit's extra rules on its GDS are in their own records.
