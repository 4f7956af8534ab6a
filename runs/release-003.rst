Release run of the low-power revision
=====================================

``signoff run signoff/slc_lp.toml --release`` ran on 2026-12-24 in the clean clone of ``signoff-007``
at 23f3602, on the revision's layout that ``make signoff`` had signed there, after its recorded run,
pinned to twelve cores (``taskset -c 0-11``, ``-j 12``), into a folder of its own
(``--out build/signoff/slc_lp_release``), and took 2,836 s::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS slc_lp: 30 passed; not applicable: lock, rebuilt, levels, faults

Every check of the recorded run passed again, and the record check found the run's figures within
2% of the rows that ``signoff-007`` wrote to ``runs/signoff.csv``: workload power 47.188 mW against
the goal of at most 69.0 mW, setup +0.386 ns and hold +0.050 ns, 416,000 cycles a frame, latency 4
and 2,725 cycles a stray row. The lock is not applicable in a clone beside which no locked copy
stands.

The kit's extra DRC rules are left out of a release of over 10,000 cells, as the command notes; they
ran on the same GDS in ``drc-extra-002`` with 0 markers.

Not run
-------

* ``slc_pair_lp``: a release allows nothing open, and the test top's two faults of the command
  (``slc_pair_lp:placement:legal``, ``slc_pair_lp:macros:overlap``) stand open, so it was not run.
* ``slc`` and ``slc_eco1``: their layouts are release 1.0's and 1.1's, rebuilt bit for bit; their
  release runs are ``release-001`` and ``release-002``, and were not repeated.
