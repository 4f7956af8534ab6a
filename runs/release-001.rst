Release runs
============

``signoff run --release`` ran on 2026-12-23 on both levels, in the clean clone of ``signoff-005`` at
0b62eca (the macro's layout of d8d65b9 unchanged), after the recorded runs. A release applies the
bars with nothing open and counts each design's own bench alone for mutants; both figures lie within
the record of ``runs/signoff.csv``::

    SIGNOFF PASS slc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS slc_pair: 30 passed; not applicable: frozen, rebuilt, goals, faults

At the macro the kit's extra DRC rules are left out of a release of over 10,000 cells; at the pair
they ran. The pair's main bench alone caught 93.3% of all mutants and 80.0% in control logic.
