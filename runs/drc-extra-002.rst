The kit's extra DRC rules on the low-power revision's GDS
=========================================================

The revision's sign-off runs leave out the kit's extra rules (``[decks] extra_rules = false``), as
release 1.1's do. They ran once on 2026-12-24 on the revision's GDS (``build/slc_lp/eco1.gds``,
SHA-256 ``9d86f424``, built in the clean clone of ``signoff-007`` at 23f3602 from the ECO DEF
``c151a3e2``), started as soon as the GDS existed, as a decks run of the sign-off command with its own
output folder, pinned to three cores beside the other runs::

    taskset -c 12-14 signoff run signoff/slc_lp_extra.toml -j 3 --only drc --out build/signoff/slc_lp_extra

``signoff/slc_lp_extra.toml`` reads the same files as ``slc_lp`` and leaves ``[decks]`` at its default,
so the deck runs the main and the extra rules.

Result
------

======================================  =====================  =====================
Item                                    release set            with the extra rules
======================================  =====================  =====================
KLayout rules run                       590                    862
Markers                                 0                      0
Time                                    1,961 s                2,736 s
======================================  =====================  =====================

::

    PASS  drc          3 of 3 items passed, 2736 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

Each of the nine decks that the command split the rules into reported ``Number of DRC errors for
maximum rule set: 0``; the longest took 1,956 s. The GDS's wires and cells equal the database's. The
release-set column is the ``drc`` check of the whole ``slc_lp`` run in ``signoff-007`` on the same GDS.

On three cores the run took 46 minutes, against 3.6 hours on one core for release 1.1's GDS
(``drc-extra-001``). Density was not checked, and the memories are black boxes of the kit in both
runs.
