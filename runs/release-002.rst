Release run of the ECO
======================

``signoff run signoff/slc_eco1.toml --release`` ran on 2026-12-23 in the clean clone of
``signoff-006`` at d97dcd8, on the ECO's layout that ``make signoff`` had signed, and took 3,286 s::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS slc_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures lie within the record of ``runs/signoff.csv``. The kit's extra DRC rules are left out of a
release of over 10,000 cells; they ran on the same GDS in ``drc-extra-001``.

Not run
-------

* ``slc_pair``: a release allows nothing open, and the pair's two faults of the command
  (``slc_pair:placement:legal``, ``slc_pair:macros:overlap``) stand open, so it was not run.
* ``slc``: release 1.0's layout is unchanged and rebuilt bit for bit; its release run is
  ``release-001``, and it was not repeated.
