The kit's extra DRC rules on release 1.5's GDS
==============================================

The sign-off runs leave out the kit's extra DRC rules (``[decks] extra_rules = false``). This run
judged release 1.5's GDS (``build/slc_eco4/eco4.gds``, SHA-256 ``f634fd35``), the file that
``signoff-014`` and ``release-006`` signed in the clean clone of 783846f, on 2026-12-26, pinned to
nine cores with nothing else running, into a folder of its own::

    taskset -c 0-8 signoff run signoff/slc_eco4_extra.toml -j 9 --only drc --out build/signoff/slc_eco4_extra

``signoff/slc_eco4_extra.toml`` (4fe230a) reads the same files as ``slc_eco4`` and leaves ``[decks]``
at its default, so the deck runs the main and the extra rules. It started at 10:25 and took 1,799 s::

    PASS  drc          3 of 3 items passed, 1799 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The command split the rules into nine decks; every report is empty. Times are those of each deck's
log, to the nearest 10 s:

===========  ==========  =======  =======
Deck         Rules       Markers  Time, s
===========  ==========  =======  =======
extra0       179         0        1,570
extra1       1           0        300
extra2       1           0        740
extra3       1           0        740
extra4       2           0        670
extra5       88          0        460
front        41          0        340
back         540         0        360
wells        9           0        210
===========  ==========  =======  =======

The rule counts are the categories of each report, 862 in all, as in ``drc-extra-004`` on release
1.3's GDS. Not checked: density, and the inside of the kit's memories. Release 1.4's GDS has not run
with the extra rules.
