Make signoff for release 1.4
============================

``make signoff SIGNOFF_LEVELS=slc_eco3 SIGNOFF_FLAGS=--record`` ran on 2026-12-25 from a clean clone
of c0e75c7 on all fifteen cores and gave ``SIGNOFF PASS`` at ``slc_eco3``: 30 checks passed, and lock,
rebuilt, levels and record were not applicable. Earlier starts stopped or were ended by the kernel for
memory, as below. The release run of ``slc_eco3`` and the test top's level followed it in the same
clone at 9ff0b99.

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
A      c0e75c7   0-14, -j 14   ``slc_eco3``                      18:47     19:50, SIGNOFF PASS,
                                                                           own checks failed (views)
A      9ff0b99   0-8, -j 9     release run of ``slc_eco3``       19:50     not ended at 20:40
A      9ff0b99   9-14, -j 6    ``slc_pair_eco3``                 19:50     20:19, SIGNOFF OPEN
                                                                           (placement, macros)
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

Figures
-------

``slc_eco3`` at c0e75c7 (``report.json``; its rows are in ``runs/signoff.csv``):

============================  =====================================================================
Figure                        Value
============================  =====================================================================
setup, func                   +0.313 slow, +0.855 typical, +1.042 fast (ns)
hold, func                    +0.198 slow, +0.106 typical, +0.050 fast (ns)
power, workload               47.33 mW (clock tree 10.83 mW)
IR drop, static               0.091%
clock, pix_clk                latency 1.670 ns, skew 0.226 ns
mutants                       96.7% all, 85.0% control; survivors: ``run_due_time[9]`` inverted,
                              the fit's read condition and the lanes' clock enable held true, the
                              three of release 1.3's record (Verification)
coverage                      98.5% lines, 97.7% branches
frozen                        5 of 5 items against release 1.3's layout (ports, pin order, outline,
                              pins, clock tree)
goals                         1,012 added, 663 removed, 0 moved, 0 resized, 2,988 nets rerouted,
                              each at its goal
faults                        3 of 3 planted release 1.3 units fail the bench
DRC, LVS, antennas            0 violations; routing 0 markers
============================  =====================================================================

The sign-off command ran from 18:47 to 19:46, about 3,550 s, its mutants ending at 3,234 s and its
gate-level simulation of the twelve bench runs, each with several random reset draws, last.

Own checks
----------

The project's own checks of ``slc_eco3`` ran in part A after the refused run and again after the
passed run, on the layout that the sign-off runs read (DEF ``fc40a0e0``), with the same results:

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

``make signoff`` for ``slc_eco3`` therefore ended with its own checks failed at c0e75c7, on the views
alone. The views pass at 7221852 in the working copy (above), not yet within a ``make signoff`` run.

``slc_pair_eco3`` ran in part A's clone at 9ff0b99 after the block's run, with the block's passed run
beside it, and gave ``SIGNOFF OPEN``: 26 checks passed, and only ``placement:legal`` (padding against
``u_f0`` and ``u_f1``) and ``macros:overlap`` (54,793 overlaps) failed, the two ``tool:`` rows of
``signoff/pending`` that the earlier test tops have. Its DRC was hierarchical, on the block's passed
run. Setup +0.887 ns, hold +0.128 ns, 95.23 mW for both instances, IR drop 0.046%. Its own checks
passed: flat timing in both modes at slow and fast (func setup +0.890 and +1.641 ns, hold +0.381 and
+0.129 ns; shift setup +1.370 and +2.900 ns) and the route check (0 router markers). Since its verdict
is not ``SIGNOFF PASS``, ``make signoff`` reports the level as failed, as for the earlier test tops.

``make -k ci`` ran from a clean clone of 7221852 with an empty HOME at the lowest priority beside the
block's run and the release run, from 19:31 to 20:26, and ended without an error (its first start, at
18:14 in part D, was partly ended by the kernel with the runs above).

The release run of ``slc_eco3`` (``signoff run --release``) started at 19:50 in the same clone, after
the recorded run, and had passed its checks up to routing (1,092 s) but had not ended when this record
was written; its result is not known here.
