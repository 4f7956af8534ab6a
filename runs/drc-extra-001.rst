The kit's extra DRC rules on the ECO's layout
=============================================

The release set of the macro leaves out the kit's extra rules (``[decks] extra_rules = false``), which
had passed at 206bb35 on the old outline and had not run on the present one. They ran once on
2026-12-23 on the ECO's GDS (``eco1.gds``, SHA-256 ``d864d14f``, from 9029083), as a decks run of the
sign-off command with its own output folder::

    signoff run signoff/slc_eco1_extra.toml --only drc --out build/signoff/slc_eco1_extra

``signoff/slc_eco1_extra.toml`` reads the same files as ``slc_eco1`` and leaves ``[decks]`` at its
default, so the deck runs the main and the extra rules.

Result
------

======================================  =====================  =====================
Item                                    release set            with the extra rules
======================================  =====================  =====================
KLayout rules run                       590                    862
Markers                                 0                      0
Time                                    1,759 s                12,936 s
======================================  =====================  =====================

::

    PASS  drc          3 of 3 items passed, 12936 s
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 10599.06 seconds

The release-set column is ``signoff run signoff/slc_eco1.toml --only drc,lvs`` on the same GDS. Both
runs shared the machine: the extra rules ran on one core, pinned, beside other work, and took 3.6
hours, against 92 minutes at 206bb35. Density was not checked, and the memories are black boxes of the
kit in both runs.
