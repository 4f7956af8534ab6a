The kit's extra DRC rules on release 1.3's GDS
==============================================

The sign-off runs leave out the kit's extra DRC rules (``[decks] extra_rules = false``); they run on
their own as a decks run of the sign-off command. This run judged release 1.3's GDS
(``build/slc_eco2/eco2.gds``, SHA-256 ``3908321b``), built in part A's clean clone of 0ea8dd9 in
``signoff-011`` from the ECO DEF ``0b42188b``, on 2026-12-24, pinned to three cores, into a folder of
its own::

    taskset -c 12-14 signoff run signoff/slc_eco2_extra.toml -j 3 --only drc --out build/signoff/slc_eco2_extra

``signoff/slc_eco2_extra.toml`` reads the same files as ``slc_eco2`` and leaves ``[decks]`` at its
default, so the deck runs the main and the extra rules.

The GDS existed from 22:12. The run was held back while three block sign-off runs were in their
DRC, LVS and routing checks, since three runs with the extra rules beside them had lost one to the
kernel's memory killer in ``signoff-009``, and three such runs alone left 2.7 GB free at 22:39
(``signoff-011``). It started at 22:50, beside ``slc_eco2``'s and ``slc``'s runs, past those checks,
and ``slc_eco1``'s restarted run, with the kernel told to end it first should memory run out and a
watchdog set to stop it below 2.5 GB free. Neither acted: the free memory, sampled each minute, did not fall
below 3.8 GB.

Result
------

======================================  =====================  =====================
Item                                    release set            with the extra rules
======================================  =====================  =====================
KLayout rules run                       590                    862
Markers                                 0                      0
Time                                    1,947 s                2,756 s
======================================  =====================  =====================

::

    PASS  drc          3 of 3 items passed, 2753 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
              RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL slc_eco2_extra (not signed off): 1 passed; not run: lock, design, ...

The release-set column is the ``drc`` check of ``slc_eco2``'s whole run in ``signoff-011`` on the same
GDS. The partial verdict is that of an ``--only drc`` run, which runs no other check. The command split the
rules into nine decks, each pinned to the run's cores; every report is empty:

===========  ==========  =======
Deck         Rules       Time, s
===========  ==========  =======
extra0       179         1,947
extra1       1           381
extra2       1           850
extra3       1           822
extra4       2           819
extra5       88          575
front        41          459
back         540         548
wells        9           250
===========  ==========  =======

The rule counts are the categories of each report, 862 in all, as in ``drc-extra-002``; each of the
six extra decks' logs ends with ``Number of DRC errors for maximum rule set: 0``. The front and back
decks run the main rules through the command's tiled script; they are the part that had not ended in
``drc-extra-003``.

Release 1.3's GDS passes the kit's extra rules with 0 markers. Density was not checked, and the
memories are black boxes of the kit, as in ``drc-extra-001`` and ``drc-extra-002``.
