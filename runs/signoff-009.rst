make signoff at f737553: stopped
=================================

A first ``make signoff SIGNOFF_FLAGS=--record`` of release 1.3 ran on 2026-12-24 at f737553 (the ECO
of ``eco2-002``), in parts, each from its own clean clone, pinned to its own cores with its own
``-j``. It gave no verdict for any level; this record says why, and what it showed.

Parts
-----

=====  ================  ==========================  ==========================================
Part   Cores             Levels                      End
=====  ================  ==========================  ==========================================
A      0-4, ``-j 5``     ``slc_eco2``, then its      sign-off process ended by the kernel for
                         test top                    memory after 2,122 s; run again on 0-4 and
                                                     12, ``-j 6``: ``slack`` failed, stopped
B      5-8, ``-j 4``     ``slc_lp``, its test top    stopped twice (below), no verdict
C1     9-11, ``-j 3``    ``slc_eco1``, ``slc_pair``  stopped twice (below), no verdict
C2     12-13, ``-j 2``   ``slc``                     stopped after 18 minutes for memory
=====  ================  ==========================  ==========================================

In every clone ``make lp-eco1 eco1`` first rebuilt the frozen layouts, in 385 to 680 s, with the sums
of ``signoff-007``: release 1.0's final DEF ``b6cbaa77`` and netlist ``216ad4ff``, release 1.1's ECO
DEF ``840bf457`` and release 1.2's ECO DEF ``c151a3e2``.

What stopped it
---------------

* Memory. Each sign-off process holds about 9 GB from its start, and its tools add up to 8 GB more
  (a routing tile took 4.6 GB). With four runs and the kit's extra DRC rules on the ECO's GDS
  (``drc-extra-003``, 7 GB) beside them, 7 GB were left at 15:53, and part C2 was stopped. At 16:08,
  with three runs and the extra rules, the kernel ended part A's sign-off process (9.7 GB); the
  machine has 47 GB and no swap. The extra rules were stopped at 16:26 after 63 minutes for the same
  reason, and no more than three sign-off runs ran at once after that.
* Stopping part A at 16:16 also stopped parts B and C1, which had been started in the same process
  group; they started again at 16:26, each in a session of its own, in the same clones with their
  layouts. Part A ran again from 16:16.
* ``slc_eco2``'s run from 16:16 failed its ``slack`` check::

      FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.2272 ns (at least 0),
          u_lag_intake.beat_last$_DFF_PP0_/Q to u_correction.request_column[7]$_DFFE_PP_/D;
          5 of 23773 endpoints miss, by 0.8297 ns in all

  25 further checks had passed (design, size, structure, placement, antenna, grid, crossings,
  coverage, equiv, electrical, bench, parasitics, corners, frozen, exceptions, constrained, clocks,
  sdc, lvs, routing, drc, rtl, power, macros, ir). ``scripts/route_diff.py`` on the start and final
  DEF of its ``frozen`` check counted 810 nets rerouted, the derived goal. The run was stopped at
  17:29, before its goals and mutant checks, and the cause was mended in the ECO (``eco2-003``).
* The ECO's change makes a new commit, on which every level must run again, so the runs of
  ``slc_lp`` and ``slc_eco1`` were stopped at 17:48 without a verdict.

``make signoff`` ran again from clean clones of f0f4c2d (``signoff-010``), three sign-off runs at a
time, with the kit's extra rules after them.
