make signoff for release 1.3
============================

``make signoff SIGNOFF_FLAGS=--record`` ran on 2026-12-24 at f0f4c2d, in three parts, each from its
own clean clone of that commit, side by side, each pinned to its own cores. A part builds its levels
and runs the sign-off command whole on each, block before test top, followed by the project's own
checks on the layout that the run signed. No more than three whole sign-off runs ran at once at
first, since each holds about 9 GB and the machine has 47 GB (``signoff-009``).

=====  =====================  ===========================================  =======
Part   Cores, jobs            Levels, in order                             Started
=====  =====================  ===========================================  =======
A      0-4 and 12, ``-j 6``   ``slc_eco2``, ``slc_pair_eco2``; then the    17:50
                              release run of ``slc_eco2``
B      5-8 and 13, ``-j 5``   ``slc_lp``, ``slc_pair_lp``; ``slc``         17:50
C      9-11 and 14, ``-j 4``  ``slc_eco1``, ``slc_pair``                   17:50
=====  =====================  ===========================================  =======

Before the runs, ``make lp-eco1 eco1`` rebuilt the frozen layouts in each clone, in 371, 394 and 431
s, with the sums of ``signoff-007``: release 1.0's final DEF ``b6cbaa77`` and netlist ``216ad4ff``,
release 1.1's ECO DEF ``840bf457`` and release 1.2's ECO DEF ``c151a3e2``. The ECO's DEF built in part A
is ``0b42188b``, that of ``eco2-003``. ``slc`` was started by hand in part B's clone at 19:57 on part
C's cores (9-11 and 14, ``-j 4``), beside the test tops, so that it would end sooner than after
``slc_pair_lp``; the release run and the kit's extra DRC rules (``drc-extra-003``) started at 19:50
and 20:01 beside the test tops' runs, so the cores were shared from then on and the times of those
runs are not those of a quiet machine.

Verdicts
--------

::

    SIGNOFF PASS slc_eco2: 30 passed; not applicable: lock, rebuilt, levels, record
    own checks slc_eco2: passed
    SIGNOFF PASS slc_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    own checks slc_lp: passed
    SIGNOFF PASS slc_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    own checks slc_eco1: passed
    SIGNOFF OPEN slc_pair_lp (not signed off): 26 passed; open: placement, macros
    SIGNOFF OPEN slc_pair (not signed off): 26 passed; open: placement, macros
    SIGNOFF OPEN slc_pair_eco2 (not signed off): 26 passed; open: placement, macros

``slc``'s run, started at 19:57, and the release run of ``slc_eco2``, started at 19:50 after its
recorded run, were stopped at 20:26 unfinished (9 and 16 checks done, all passing), since neither
could end before the session's landing; their gate-level and mutant checks alone took over 6,000 s
in the runs above. ``make signoff`` therefore has no verdict at ``slc`` at this commit, whose layout
is release 1.0's, rebuilt bit for bit, and which passed at 23f3602 (``signoff-007``).

The test tops are open on the command's two faults that ``signoff/pending`` lists, tried again with
the command 1.6d: both take each macro as its bounding box, so the 70 cells and the fill on the notch
rows count as padding faults and overlaps::

    fail legal: check_placement: padding (2): u_f0, u_f1
    fail overlap: 54793 overlaps: u_f0 and FILLER_100_1000 at (480, 378), ...

Their own checks passed, which ``make signoff`` still reports as failed since the verdict is not
``SIGNOFF PASS``: flat timing in both modes at both corners and the route check with 0 router
markers at each. ``slc_pair_eco2``: flow setup +0.893 ns and hold +0.385 ns at slow, +1.646 and
+0.124 at fast; flat timing pix_clk +0.385 ns setup and +0.234 ns hold at slow, apb_clk +1.364 and
+0.395, the feedthroughs +1.364 ns or more; sign-off setup +0.890 / +1.368 / +1.646 ns, hold +0.382 /
+0.230 / +0.125 ns, 812 placed cells of its own (146,612 at all levels), 95.16 mW, IR drop 0.046%.

This run covers the ``slc_pair`` sign-off folder that a stray run had overwritten after
``signoff-007``: ``slc_pair`` was signed again here, from its own clean clone, with the same figures
as ``signoff-007``.

The lock is not applicable in a clone beside which no locked copy stands; it passes in the working
copy. ``record`` is not applicable in a run with ``--record``, which writes the rows.

Release 1.3
-----------

``slc_eco2`` passed every check (6,828 s). Its goals, each set from the ECO's reports before the run
(``eco2-003``)::

    PASS  goals        12 of 12 items passed
      cells_added 404 (at most 404), cells_removed 226 (at most 226), cells_moved 0 (at most 0),
      cells_resized 0 (at most 0), nets_rerouted 849 (at most 849), power_mw 47.29 (at most 69)
    PASS  frozen       6 of 6 items passed (ports, pin order, outline, pins, clock tree with the
                       seven new registers excepted)
    PASS  faults       2 of 2 items passed (release 1.2's idle limit and lead fault planted back into
                       the patched copy each fail the bench)

Setup +0.386 / +0.854 / +1.041 ns and hold +0.196 / +0.105 / +0.050 ns at slow, typical and fast,
the same worst paths as release 1.2's (kept ones); the ECO's cone from ``u_lag_intake.beat_last`` that
failed in ``signoff-009`` is no longer among the twenty worst at the slow corner. Workload power 47.29 mW (release 1.2: 47.19), IR drop 0.091%,
mutants 96.7% of all and 85.0% of control, coverage 98.5% of lines and 97.7% of branches, 89,148
placed cells.

Own checks of ``slc_eco2`` on the layout that the run signed, all passing:

==========================  ================================================================
Check                       Result
==========================  ================================================================
Scan shift                  8 chains, 0 mismatches; 1,704 to 1,709 flops on pix_clk, 664 and
                            665 on apb_clk
Four-state reset            RTL, synthesized and layout netlists: pass
Clock report, 3.0 / 0.6 ns  pass at slow, typ, fast; pix_clk 1.576 to 1.802 ns at slow, skew
                            0.226 (typ 0.132, fast 0.084); apb_clk skew 0.043 at slow
Floorplan check             pass, starting utilization 0.607, placed 0.722
Notch check                 0 shapes inside, 35 of 35 pins on the edges
Route check                 0 router markers; setup +0.270 slow, +0.990 fast; hold +0.200
                            slow, +0.050 fast on the flow's scaled extraction
Equivalence, layout         the layout netlist equal to the patched RTL's (exit 0)
Views against the block     589 checks a corner, within 0.006 ns
==========================  ================================================================

Release 1.2 and 1.1
-------------------

``slc_lp``'s and ``slc_eco1``'s figures equal those of ``signoff-007``, and their rows of
``runs/signoff.csv`` came out unchanged: ``slc_lp`` setup +0.386 ns, hold +0.050 ns, 47.19 mW;
``slc_eco1`` setup +0.593 ns, hold +0.063 ns, 76.69 mW. Their own checks (scan shift, four-state
reset, clock report, floorplan, notch and route checks, views against the block) passed.
The rows of ``runs/signoff.csv`` for ``slc_eco2`` and the three test tops come from this run; those of
``slc_lp``, ``slc_eco1``, ``slc_pair`` and ``slc_pair_lp`` came out unchanged, and ``slc``'s stay those
of ``signoff-007``.

Time
----

Each part's layouts took 371 to 431 s. ``slc_eco2`` took 6,828 s and ``slc_pair_eco2`` 2,314 s
(part A, 9,514 s in all with its layouts); ``slc_lp`` 6,314 s and ``slc_pair_lp`` 1,786 s (part B);
``slc_eco1`` 6,664 s and ``slc_pair`` 2,672 s (part C, 9,768 s). The gate-level and mutant checks
took over 6,000 s of each block's run; from 19:50 the release run, ``slc`` and the extra rules shared
the parts' cores.
