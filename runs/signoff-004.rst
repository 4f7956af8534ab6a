Whole sign-off run of the macro on the 1.3:1 outline
====================================================

``signoff run signoff/slc.toml --record`` ran on 2026-12-23 on the layout of ``route-006`` (the flow of
7d43319, netlist of 1aca7a7), from the working tree of 01d90f1, in 89 minutes. Every check passed but
``record``, which failed only because the pending row ``slc:record`` still stood with nothing failing
under it::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row slc:record: remove the row
    SIGNOFF FAIL slc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The row and the outline's row were removed in 93c27f7. The decks ran the kit's release rule set, and
``levels``, ``frozen``, ``rebuilt`` and ``faults`` had nothing to judge.

==============================  ==========================  ==========================
Figure                          ``signoff-002`` (eadeb5b)   this run (``route-006``)
==============================  ==========================  ==========================
Die, bounding box               2,493.6 x 1,580.0 um        2,226.24 x 1,712.34 um
                                (1.58:1)                    (1.30:1, goal 1.25 to 1.35)
Bounding-box area               3,939,988 um2               3,812,080 um2 (goal at most
                                                            3,960,000)
Placed cells                    94,548                      94,600
Setup, slow / typ / fast        +0.459 / +0.990 / +1.115    +0.593 / +1.014 / +1.124 ns
Hold, slow / typ / fast         +0.217 / +0.125 / +0.061    +0.231 / +0.133 / +0.063 ns
pix_clk mean arrival, slow      1.652 ns                    1.357 ns, skew 0.274 ns
Power, workload                 73.6 mW                     76.7 mW
IR drop, static                 0.13%                       0.10% (1.25 mV)
DRC, LVS, router markers        0, clean, 0                 0, clean, 0
Coverage, lines / branches      98.2% / 97.2%               98.2% / 97.2%
Mutants, all / control          93.3% / 80.0%               93.3% / 80.0%
==============================  ==========================  ==========================

The mutant check's six survivors are those of ``bench-001`` and its successors: the fit window's end
at row 119, ``run_due_time[9]``, the fit's read address while idle, the lanes' clock enable held on,
the correction's line start and a slot bit of the lane read enable. Tests for the first and the lanes'
enable were added after this run, in c4fc15b and later commits.

The run wrote its 17 figures to ``runs/signoff.csv``. The signed-off run is the one from a clean
checkout that follows.
