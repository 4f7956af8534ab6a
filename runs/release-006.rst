Release run of release 1.5
==========================

``signoff run signoff/slc_eco4.toml --release`` ran on 2026-12-26 in the clean clone of 783846f of
``signoff-014``, on the ECO's layout that ``make signoff`` had signed there (ECO DEF ``a0102bd2``, GDS
``f634fd35``), after that recorded run, into a folder of its own (``--out
build/signoff/slc_eco4_release``), on all cores and beside the test top's recorded run until 08:27.
It started at 08:09 and ended at 09:10::

    PASS  mutants      2 of 2 items passed, 3173 s
    PASS  gatesim      24 of 24 items passed, 3419 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       4 of 4 items passed, 241 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS slc_eco4: 31 passed; not applicable: lock, rebuilt, levels

Every check of the recorded run passed again, and the record check found the run's figures equal to
the rows that ``signoff-014`` wrote to ``runs/signoff.csv``: workload power 47.34 mW against the goal
of at most 69.0 mW, setup +0.248 ns and hold +0.051 ns, 416,000 cycles a frame, latency 4 and 2,725
cycles a stray row. The ECO's goals held: 94 cells added, 75 removed, 0 moved, 0 resized, 292 nets
rerouted. Release 1.4's sequencer planted back into the repaired copy failed ``row0_fault``, and
release 1.3's three repaired units each failed the bench. The lock is not applicable in a clone beside
which no locked copy stands.

A GDS streamed again from the same DEF differs from this one only in its time stamps (``gds-001``);
the working copy's is ``1347d1e2``.

Not run
-------

* ``slc_pair_eco4``: a release allows nothing open, and its two faults of the command
  (``placement:legal`` and ``macros:overlap`` in ``signoff/pending``) stand open after being tried
  again with the command's version 1.6d, so no release run was made of it.
* The kit's extra DRC rules, which the command leaves out of a release of over 10,000 cells; they ran
  afterwards on this GDS on their own, with 0 markers in 862 rules (``drc-extra-005``).
* Releases 1.0 to 1.4: their release runs are ``release-001`` to ``release-005``, not repeated.
