Release run of release 1.4
==========================

``signoff run signoff/slc_eco3.toml --release`` ran on 2026-12-26 in the clean clone of 23ef86f of
``signoff-013``, on the ECO's layout that ``make signoff`` had signed there (ECO DEF ``fcf20e01``, GDS
``53e75cb8``), after that recorded run, into a folder of its own (``--out
build/signoff/slc_eco3_release``), on all cores and beside the test top's recorded run until 00:52. It
started at 00:37 and took 3,196 s::

    PASS  mutants      2 of 2 items passed, 2907 s
    PASS  gatesim      24 of 24 items passed, 3196 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       3 of 3 items passed, 91 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS slc_eco3: 31 passed; not applicable: lock, rebuilt, levels

Every check of the recorded run passed again, and the record check found the run's figures equal to
the rows that ``signoff-013`` wrote to ``runs/signoff.csv``: workload power 47.33 mW against
the goal of at most 69.0 mW, setup +0.248 ns and hold +0.051 ns, 416,000 cycles a frame, latency 4 and
2,725 cycles a stray row. The ECO's goals held: 1,122 cells added, 771 removed, 0 moved, 0 resized,
3,426 nets rerouted; release 1.3's three repaired units, planted back into the repaired copy, each
failed the bench. The lock is not applicable in a clone beside which no locked copy stands.

A GDS streamed again from the same DEF differs from this one only in its time stamps (``gds-001``);
the working copy's is ``917a501a``.

Not run
-------

* ``slc_pair_eco3``: a release allows nothing open, and its two faults of the command
  (``placement:legal`` and ``macros:overlap`` in ``signoff/pending``) stand open after being tried
  again with the command's version 1.6d, so no release run was made of it.
* The kit's extra DRC rules, which the command leaves out of a release of over 10,000 cells; they have
  not run on this GDS.
* Releases 1.0 to 1.3: their release runs are ``release-001`` to ``release-004``, not repeated.
