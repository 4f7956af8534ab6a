Release run of release 1.6
==========================

``signoff run signoff/slc_eco5.toml --release`` started on 2026-12-27 at 03:30 in the clean clone of
bbe6631 of ``signoff-015``, on the ECO's layout that ``make signoff`` had signed there (ECO DEF
``37c2bff2``), straight after that recorded run, into a folder of its own (``--out
build/signoff/slc_eco5_release``), on all cores and beside the test top's recorded run until 04:01.
It was stopped unfinished with the working session after 57 minutes. By then these checks had
passed, as in the recorded run, and lock and rebuilt were not applicable::

    PASS  bench        16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  frozen       6 of 6 items passed, 790 s
    PASS  routing      6 of 6 items passed, 2163 s
    PASS  lvs          11 of 11 items passed, 2922 s
    PASS  drc          3 of 3 items passed, 2926 s
    PASS  rtl          7 of 7 items passed, 3050 s
    PASS  power        4 of 4 items passed, 3311 s

with design, size, placement, structure, antenna, grid, macros, parasitics, corners, crossings, equiv,
coverage, exceptions, clocks, constrained and sdc, 25 checks in all. IR drop, mutants, gate-level
simulation, levels, goals, faults and record had not ended. The run was slower than the recorded one
(power at 3,311 s against 2,399 s) because the test top's run shared the cores for its first half
hour; at that pace it would have ended about 05:03. With no verdict, release 1.6 is not declared.

Not run
-------

* The rest of this release run, which must be made again after a recorded run in one clean clone.
* ``slc_pair_eco5``: a release allows nothing open, and its two faults of the command
  (``placement:legal`` and ``macros:overlap`` in ``signoff/pending``) stand open after being tried
  again with the command's version 1.6d, so no release run was made of it.
* The kit's extra DRC rules, which the command leaves out of a release of over 10,000 cells; they have
  not run on release 1.6's GDS.
