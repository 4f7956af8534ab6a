make signoff for release 1.2
============================

``make signoff SIGNOFF_FLAGS=--record`` builds each level from a clean checkout, runs the sign-off
command on it whole, and then the project's own checks on the layout that it signed. It ran on
2026-12-24 in one clean clone of 23f3602, on a machine that had been replaced and held no earlier
build, one whole run at a time, in this order: ``slc_lp`` and ``slc_pair_lp``, then the release run
of ``slc_lp`` (``release-003``), then ``slc_eco1`` and ``slc_pair``, then ``slc``. The command ran as
``taskset -c 0-11 signoff run ... --record -j 12``, pinned to twelve cores, beside the kit's extra
DRC rules on three others (``drc-extra-002``).

Before the runs, ``make`` rebuilt every layout in the clone from its committed files: release 1.0's
final DEF and netlist with the sums of ``eco1-001`` (``b6cbaa77``, ``216ad4ff``), release 1.1's ECO
DEF (``840bf457``), and the revision's ECO DEF with the sum of ``lp-route-001`` (``c151a3e2``). The
revision's GDS (``9d86f424``) differs in sum from that of ``lp-route-001`` (``a30fde74``) by the GDS
writer's time stamps alone (``gds-001``). On this machine release 1.0's flow took two minutes to its
ECO GDS on eight threads, as did the revision's on eight others beside it.

A first run of ``slc_pair`` straight after the release run was stopped after 74 minutes, 67 of them
in its DRC check. With ``slc_eco1`` not yet run in the clone, the command had no passed run of the block to
take it as a black box, so it checked the whole test top flat, and with 814 cells of the top's own
it ran the kit's extra rules too, which ``[decks] extra_rules = false`` leaves out only over 10,000
cells. The levels must run in the order that ``make signoff`` gives them, each block before the
top that places it; the run was made again after ``slc_eco1``.

Verdicts
--------

::

    SIGNOFF PASS slc_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    own checks slc_lp: passed
    SIGNOFF OPEN slc_pair_lp (not signed off): 26 passed; open: placement, macros; not applicable:
      lock, frozen, rebuilt, goals, faults, record
    own checks slc_pair_lp: failed, or the verdict is not SIGNOFF PASS
    SIGNOFF PASS slc_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    own checks slc_eco1: passed
    SIGNOFF OPEN slc_pair (not signed off): 26 passed; open: placement, macros; not applicable: lock,
      frozen, rebuilt, goals, faults, record
    own checks slc_pair: failed, or the verdict is not SIGNOFF PASS
    SIGNOFF PASS slc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks slc: passed

The lock is not applicable in a clone beside which no locked copy stands; it passes in the working
copy. ``record`` is not applicable in a run with ``--record``, which writes the rows.

The test tops' open checks are the faults of the command that ``signoff/pending`` lists, tried again
with the command 1.6d: both take each macro as its bounding box, so the 70 cells and the fill on the
notch rows count as padding faults and overlaps (``pair-004``)::

    fail legal: check_placement: padding (2): u_f0, u_f1
    fail overlap: 54793 overlaps: u_f0 and FILLER_100_1000 at (480, 378), ...

Their own checks passed: flat timing in both modes at both corners, and the route check with 0 router
markers. The target fails at those levels because their verdict is not ``SIGNOFF PASS``.

The revision
------------

The ``[frozen]`` check held the revision to release 1.1's ECO layout: 0 changes to ports, pin order,
outline and pins. It counts 18,665 cells added, 24,315 removed and 104,083 nets routed again, as a new
layout has. ``scripts/abstract_compare.py`` (1ac6862) on the two LEF abstracts that the clone built
found the same ``SIZE``, the same 298 pins and the same ``OVERLAP`` footprint.

Own checks of ``slc_lp``, on the layout that the run signed:

==========================  ================================================================
Check                       Result
==========================  ================================================================
Scan shift                  8 chains, 11,556 scan flops, 0 mismatches
Four-state reset            RTL, synthesized, layout: pass
Clock report, 3.0 / 0.6 ns  pass at slow, typ, fast; pix_clk 1.576 to 1.731 ns at slow,
                            skew 0.155
Floorplan check             pass, starting utilization 0.604 in the kept outline, placed
                            0.719
Notch check                 0 shapes inside, 35 of 35 pins on the edges
Route check                 0 markers, setup +0.450 slow, hold +0.060 fast
Views against the block     589 checks a corner, within 0.006 ns
==========================  ================================================================

Figures
-------

=======================  ===========================  ===========================  ===========================  ===========================
Figure                   ``slc_lp``                   ``slc_pair_lp``              ``slc_eco1``                 ``slc_pair``
=======================  ===========================  ===========================  ===========================  ===========================
Setup, slow/typ/fast     +0.386 / +0.852 / +1.040 ns  +0.888 / +1.368 / +1.645 ns  +0.593 / +1.014 / +1.124 ns  +0.992 / +1.446 / +1.703 ns
Hold, slow/typ/fast      +0.196 / +0.105 / +0.050 ns  +0.395 / +0.237 / +0.128 ns  +0.231 / +0.133 / +0.063 ns  +0.414 / +0.226 / +0.117 ns
Placed cells             88,970                       812 (147,064 all levels)     94,600                       811 (155,284 all levels)
Power, workload          47.19 mW                     94.95 mW                     76.69 mW                     153.88 mW
IR drop                  0.091%                       0.046%                       0.104%                       0.075%
Mutants, all / control   96.7% / 80.0%                90.0% / 80.0%                96.7% / 80.0%                93.3% / 80.0%
Coverage, lines/branch   98.2% / 97.3%                95.8% / 94.1%                98.2% / 97.3%                95.8% / 94.1%
Goal: power_mw           47.188, at most 69.0         n/a                          n/a                          n/a
=======================  ===========================  ===========================  ===========================  ===========================

Setup and hold are the worse of the register and output checks of functional mode at each corner;
shift mode has more. ``slc``'s and ``slc_eco1``'s figures equal each other's and those of
``signoff-006``, and their rows of ``runs/signoff.csv`` came out unchanged; ``slc``'s own checks (scan
shift, four-state reset, clock report, floorplan, notch and route checks) passed. ``slc_pair``'s equal the sign-off slack of ``pair-005``: its layout is the one that
the input buffers of ``pair-005`` changed, and this is its first whole run, whose rows replace those
of ``signoff-006`` (setup +0.228 ns before).

Own checks of ``slc_eco1``: scan shift through 8 chains with 0 mismatches, the four-state reset check
on RTL, netlist and layout, the clock report at three corners, the floorplan check (starting
utilization 0.627), the notch check (0 shapes, 35 of 35 pins on the edges), the route check
(0 markers) and the views against the block (589 checks a corner, within 0.002 ns), all passing.
Those of ``slc_pair``: flat timing in both modes at both corners and the route check (0 markers,
setup +0.998 ns and hold +0.119 ns on the flow's extraction), both passing. The revision's power by unit and kind, from this run's power report, is in the
README (Release 1.2) and equals that of ``lp-power-001``.

Time
----

On this 15-core machine, with the kit's extra rules on three other cores for their first 46
minutes, ``make signoff`` took 3,820 s for ``slc_lp`` and ``slc_pair_lp``, the release run 2,836 s,
and ``slc_eco1`` with ``slc_pair`` 3,726 s, and ``slc`` 2,593 s. The layouts of every level had been built
beforehand in the clone, in about three minutes of flow and one of synthesis. A CI run of
fe349aa beside the release run, at low priority, took 1,760 s, and CI on a clean
checkout of 1be8531 with nothing else running took 1,309 s; both passed.
