Release run of release 1.3
==========================

``signoff run signoff/slc_eco2.toml --release`` ran on 2026-12-25 in part A's clean clone of
``signoff-011`` at 0ea8dd9, on the ECO's layout that ``make signoff`` had signed there (ECO DEF
``0b42188b``, GDS ``3908321b``), straight after that recorded run, pinned to seven cores of its own
(``taskset -c 0-3,12-14``, ``-j 7``), into a folder of its own
(``--out build/signoff/slc_eco2_release``). It started at 00:48:02 and took 5,703 s::

    PASS  gatesim      18 of 18 items passed, 5566 s
    PASS  mutants      2 of 2 items passed, 5615 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 74 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS slc_eco2: 31 passed; not applicable: lock, rebuilt, levels

Every check of the recorded run passed again with the same items, and the record check found the
run's figures within 2% of the rows that ``signoff-011`` wrote to ``runs/signoff.csv`` (equal to the
committed rows): workload power 47.29 mW against the goal of at most 69.0 mW, setup +0.386 ns and hold
+0.050 ns, 416,000 cycles a frame, latency 4 and 2,725 cycles a stray row. The ECO's goals held: 404
cells added, 226 removed, 0 moved, 0 resized, 849 nets rerouted; release 1.2's two faults, planted back
into the patched copy, each failed the bench. The lock is not applicable in a clone beside which no
locked copy stands, and ``levels`` where no macro is a hardened block.

The release run shared no cores: the test top ``slc_pair_eco2``'s recorded run ran beside it in the
same clone on cores 8-11, from 00:57 to 01:29, and wrote its own rows, which equal the committed ones.

The kit's extra DRC rules are left out of a release of over 10,000 cells, as the command notes; they
ran on the same GDS in ``drc-extra-004`` with 0 markers.

Not run
-------

* ``slc_pair_eco2``, ``slc_pair_lp`` and ``slc_pair``: a release allows nothing open, and each test
  top's two faults of the command (``placement:legal`` and ``macros:overlap`` in ``signoff/pending``)
  stand open, so no release run was made of them.
* ``slc``, ``slc_eco1`` and ``slc_lp``: their layouts are releases 1.0 to 1.2, rebuilt bit for bit;
  their release runs are ``release-001``, ``release-002`` and ``release-003``, and were not repeated.
