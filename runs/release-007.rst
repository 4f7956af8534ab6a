Release run of release 1.6
==========================

``signoff run signoff/slc_eco5.toml --release`` ran on 2026-12-27 in the clean clone of bbe6631 of
``signoff-015``, on the ECO's layout that ``make signoff`` had signed there (ECO DEF ``37c2bff2``, GDS
``6613c09b``), straight after that recorded run, into a folder of its own (``--out
build/signoff/slc_eco5_release``), on all cores and beside the test top's recorded run until 04:01.
It started at 03:31 and ended at 04:48::

    PASS  ir           2 of 2 items passed, 3628 s
    PASS  mutants      2 of 2 items passed, 4008 s
    PASS  gatesim      24 of 24 items passed, 4199 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       5 of 5 items passed, 407 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS slc_eco5: 31 passed; not applicable: lock, rebuilt, levels

Every check of the recorded run passed again, and the record check found the run's figures equal to
the rows that ``signoff-015`` wrote to ``runs/signoff.csv``: workload power 47.35 mW against the goal
of at most 69.0 mW, setup +0.248 ns and hold +0.051 ns, 416,000 cycles a frame, latency 4 and 2,725
cycles a stray row. The ECO's goals held: 13 cells added, 0 removed, 0 moved, 0 resized, 36 nets
rerouted. Release 1.5's tap gate and read data load, each planted back into the repaired copy, failed
``tap_reset_race``, and release 1.3's three repaired units each failed the bench. The run took 77
minutes, 16 more than release 1.5's, since the test top's run shared the cores for its first half
hour. The lock is not applicable in a clone beside which no locked copy stands.

A GDS streamed again from the same DEF differs from this one only in its time stamps (``gds-001``);
the working copy's is ``7144bc06``.

Not run
-------

* ``slc_pair_eco5``: a release allows nothing open, and its two faults of the command
  (``placement:legal`` and ``macros:overlap`` in ``signoff/pending``) stand open after being tried
  again with the command's version 1.6d, so no release run was made of it.
* The kit's extra DRC rules, which the command leaves out of a release of over 10,000 cells; they have
  not run on release 1.6's GDS.
* Releases 1.0 to 1.5: their release runs are ``release-001`` to ``release-006``, not repeated.
