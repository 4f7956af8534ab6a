Make signoff for release 1.4
============================

``make signoff SIGNOFF_LEVELS=slc_eco3 SIGNOFF_FLAGS=--record`` and the test top's level were started
on 2026-12-25 from clean clones, with the release run of ``slc_eco3`` beside them. No run has ended
with a verdict: when this record was written the one that got furthest, at c0e75c7 on all fifteen
cores, had passed 25 of its checks and was in its gate-level simulation. The release run and the test
top's run wait for it.

Every clone rebuilt the frozen layouts before its level: release 1.2's ECO DEF ``c151a3e2``, release
1.3's ``0b42188b`` and release 1.4's ``fc40a0e0``, each byte for byte that of the working copy
(``eco3-001``).

Parts
-----

=====  ========  ============  ================================  ========  ==========================
Part   Commit    Cores, jobs   Run                               Start     End
=====  ========  ============  ================================  ========  ==========================
A      8bc50b9   0-4, -j 5     ``slc_eco3``                      17:48     at once: no rule for
                                                                           ``build/slc_lp/eco1.odb``
A      f09e491   0-4, -j 5     ``slc_eco3``                      17:49     18:00, stopped: design
                                                                           check failed, 15 bench
                                                                           runs (at most 12)
B      f09e491   10-14, -j 5   ``slc_pair_eco3``                 17:49     18:13, stopped by hand
C      f09e491   5-9, -j 5     release run of ``slc_eco3``       17:49     18:00, stopped as A
A      c0e75c7   0-4, -j 5     ``slc_eco3``                      18:01     about 18:14, ended by the
                                                                           kernel after its bench check
C      c0e75c7   5-9, -j 5     release run of ``slc_eco3``       18:01     about 18:38, ended by the
                                                                           kernel after its power check
A      c0e75c7   0-4, -j 5     ``slc_pair_eco3``                 18:17     18:42, stopped by hand
A      c0e75c7   0-14          ``--record --release`` at once    18:43     at once: refused
A      c0e75c7   0-14, -j 14   ``slc_eco3``                      18:47     not ended at 20:40
=====  ========  ============  ================================  ========  ==========================

Times are UTC. Causes, in order:

* ``slc_eco3``'s level builds release 1.3's ECO, which needs release 1.2's pin stage; only a run of
  ``slc_lp`` had built it before in the same checkout. The level's inputs now start with ``lp-eco1``
  (f09e491).
* The sign-off command's bench check takes at most twelve runs, and the design file listed fifteen.
  It now lists release 1.3's nine and three of the six new runs, one for each repaired unit
  (c0e75c7); the other three run in the project's bench rules (Verification, Release 1.4).
* A test top is judged with its block's passed run in the same checkout. Without it, in part B and
  later in part A after the block's run had ended without a verdict, the test top's DRC ran flat with
  the kit's extra rules, five KLayout decks holding up to 12.7 GB each. Beside the two block runs
  the machine's 47 GB ran out, and the kernel ended part A's sign-off process (9.7 GB) and then part
  C's (9.0 GB), with parts of a CI run beside them. The test top runs only after its block's run has
  passed, in that clone.
* ``--record`` and ``--release`` cannot be given together: the release run compares its figures with
  the recorded ones, so it follows the recorded run.

The last part runs the block alone on all cores. Its checks passed so far: design, size, structure,
grid, antenna, equiv, crossings, placement, parasitics, electrical, corners, slack, macros, coverage,
constrained, exceptions, clocks, sdc, frozen (5 of 5 items against release 1.3's layout), bench (12
runs), lvs, power, ir, routing and rtl. Left were the gate-level simulation, mutants, faults, DRC,
goals and the record.

Own checks
----------

The project's own checks of ``slc_eco3`` ran in part A after the refused run, on the layout that the
sign-off runs read (DEF ``fc40a0e0``):

====================================  ===============================================================
Check                                 Result
====================================  ===============================================================
scan shift                            8 of 8 chains pass, 1,704 to 1,709 flops on ``pix_clk``, 664 and
                                      665 on ``apb_clk``
four-state reset                      3 of 3 pass
clock report                          pass; pix_clk latest 1.809, 1.119, 0.727 ns and skew 0.225,
                                      0.130, 0.083 ns at slow, typical and fast; apb_clk skew 0.058 ns
                                      at slow
floorplan                             pass, placed utilization 0.743
notch                                 0 shapes inside, 35 of 35 pins on a notch edge
route                                 0 router markers; slow setup +0.260, hold +0.210 ns; fast setup
                                      +0.990, hold +0.060 ns
layout equivalence                    equivalent
views against the block               failed at c0e75c7: ``scan_mode_w`` to ``apb_clk`` 0.824,
                                      0.487 and 0.308 ns pessimistic; passed at 7221852 in the
                                      working copy, within 6, 4 and 3 ps
====================================  ===============================================================

The views failed because release 1.4's tap write reads the synchronized APB reset, so ``scan_mode_w``
reaches ``apb_clk`` registers of different clock arrivals through one model arc, which the views
raised by the worst register's arrival instead of by what the model's own worst register needs.
7221852 raises each such arc by the smallest sum of slack and arrival over its registers less the
worst slack; release 1.3's views come out byte for byte the same.

Not run: the test top ``slc_pair_eco3``, the release run of ``slc_eco3``, and ``make signoff``'s
verdict for ``slc_eco3``.
