make signoff for release 1.1
============================

``make signoff SIGNOFF_FLAGS=--record`` builds each level from a clean checkout, runs the sign-off
command on it whole, and then the project's own checks on the layout that it signed. It ran on
2026-12-23 in two clean clones, one level at a time: ``slc`` at 923dcf8, then ``slc_eco1`` and
``slc_pair`` at d97dcd8 (``make -k signoff-slc_eco1 signoff-slc_pair``). Nothing that ``slc`` reads
changed between the two commits. Release 1.0's final DEF and netlist were rebuilt with the same sums
as in the working build (``b6cbaa77``, ``216ad4ff``), and the ECO's DEF too (``840bf457``).

Verdicts
--------

::

    SIGNOFF PASS slc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks slc: passed
    SIGNOFF PASS slc_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    own checks slc_eco1: passed
    SIGNOFF OPEN slc_pair (not signed off): 26 passed; open: placement, macros; not applicable: lock,
      frozen, rebuilt, goals, faults, record
    own checks slc_pair: failed, or the verdict is not SIGNOFF PASS

The lock is not applicable in a clone beside which no locked copy stands; it passes in the working
copy. ``record`` is not applicable in a run with ``--record``, which writes the rows; the rows of
``slc`` came out unchanged.

The pair's two open checks are the faults of the command that ``signoff/pending`` lists: both take
each macro as its bounding box, so the 70 cells and the fill on the notch rows count as padding faults
and overlaps (``pair-004``)::

    fail legal: check_placement: padding (2): u_f0, u_f1
    fail overlap: 54793 overlaps: u_f0 and FILLER_100_1000 at (480, 378), ...

The pair's own checks themselves passed: flat timing at both corners in both modes, and the route
check with 0 router markers. The target fails because the pair's verdict is not ``SIGNOFF PASS``.

Own checks
----------

==========================  =================================  =================================
Check                       ``slc`` (release 1.0)              ``slc_eco1``
==========================  =================================  =================================
Scan shift                  8 chains, 0 mismatches             8 chains, 0 mismatches
Four-state reset            RTL, synthesized, layout: pass     RTL, synthesized, layout: pass
Clock report, 3.0 / 0.6 ns  pass at slow, typ, fast            pass at slow, typ, fast
Floorplan check             pass                               pass
Notch check                 0 shapes inside                    0 shapes inside, 35 of 35 pins on
                                                               the edges
Route check                 0 markers, no negative slack       0 markers, no negative slack
Views against the block     (views come from the ECO)          589 checks a corner, within 2 ps
==========================  =================================  =================================

Flat timing of the pair passed in all four sessions, with the ``out_*`` paths into the notch cells of
``pair-004``.

Figures
-------

=======================  ===========================  ===========================  =====================
Figure                   ``slc``                      ``slc_eco1``                 ``slc_pair``
=======================  ===========================  ===========================  =====================
Setup, slow/typ/fast     +0.593 / +1.014 / +1.124 ns  +0.593 / +1.014 / +1.124 ns  +0.228 / +1.032 /
                                                                                   +1.474 ns
Hold, slow/typ/fast      +0.231 / +0.133 / +0.063 ns  +0.231 / +0.133 / +0.063 ns  +0.409 / +0.222 /
                                                                                   +0.116 ns
Placed cells             94,600                       94,600                       810 (155,284 all
                                                                                   levels)
Power, workload          76.7 mW                      76.7 mW                      153.9 mW
IR drop                  0.10%                        0.10%                        0.075%
Mutants, all / control   96.7% / 80.0%                96.7% / 80.0%                93.3% / 80.0%
Coverage, lines/branch   98.2% / 97.3%                98.2% / 97.3%                n/a
ECO: cells, nets         n/a                          0 added, moved, resized or   n/a
                                                      removed; 0 nets rerouted
=======================  ===========================  ===========================  =====================

The macro's figures equal those of ``signoff-005``: the ECO changed no wire that extraction sees.

Time
----

On this 15-core machine, shared with other work, the macro's level took 6,234 s (104 minutes) from
the clone to the end of its own checks, the flow's rebuild included, and the ECO with the test top
6,597 s (110 minutes), with a CI run beside it for 24 minutes of that. A quiet machine of the same
size gave 40 minutes for both levels of release 1.0.
