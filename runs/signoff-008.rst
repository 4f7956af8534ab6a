Sign-off of release 1.3's ECO
=============================

``signoff run signoff/slc_eco2.toml --record -j 8`` on 2026-12-24 in the working copy of 41d7abe, on
the ECO layout of ``eco2-001`` (DEF 26f70002), eight cores, 4,600 s. It is not a run from a clean
checkout, and ``make signoff`` was not run for any level in this session.

Verdict: ``SIGNOFF FAIL``, 30 checks passed, one failed: ``goals``, 11 of 12 items, where
``nets_rerouted`` is 867 against the 835 that the change list gave before the run (``eco2-001``).
The row ``slc_eco2:goals:nets_rerouted`` now stands in ``signoff/pending`` with that figure; the
derivation missed nets that the router rebuilt beside the changed ones, and the goal is not eased
until a record derives it again.

::

    PASS  frozen       6 of 6 items passed, 915 s
            note: clock_tree: frozen.except allows 7 changes
    PASS  equiv        6 of 6 items passed, 382 s
    PASS  rtl          7 of 7 items passed, 2927 s
    PASS  mutants      2 of 2 items passed, 4595 s
    PASS  faults       2 of 2 items passed, 82 s
    FAIL  goals        11 of 12 items passed, 0 s
            fail nets_rerouted: 867 (at most 835)

============================  ==============================  ==============================
Figure                        Release 1.2 (``signoff-007``)   Release 1.3 (this run)
============================  ==============================  ==============================
setup slow / typ / fast, ns   +0.386 / +0.852 / +1.040        +0.386 / +0.854 / +1.041
hold slow / typ / fast, ns    +0.196 / +0.105 / +0.050        +0.197 / +0.105 / +0.050
workload power                47.19 mW                        47.27 mW (limit 69.0)
clock tree power              10.77 mW                        10.79 mW
IR drop in the macro          0.091%                          0.091%
placed cells                  88,970                          89,116
mutants, all / control        96.7% / 80.0%                   96.7% / 85.0%
coverage, lines / branches    98.2% / 97.3%                   98.5% / 97.7%
cells added / removed         n/a                             372 / 226 (goals 400 / 226)
cells moved / resized         n/a                             0 / 0
============================  ==============================  ==============================

Both planted faults (release 1.2's correction, and release 1.2's intake and top) fail the bench, and
the bench passes all nine runs. Not run in this session: the project's own checks of the level
through ``make signoff`` (the scan shift, route, notch and equivalence checks passed as make targets,
``eco2-001``), the clock report, the four-state reset check, the kit's extra DRC rules (started, not
finished), the release run, and any sign-off run of ``slc_pair_eco2`` on the final layout.
