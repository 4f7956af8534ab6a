Make signoff for release 1.4's changed layout
=============================================

``make signoff SIGNOFF_LEVELS="slc_eco3 slc_pair_eco3" SIGNOFF_FLAGS=--record`` ran on 2026-12-25 and
2026-12-26 from a clean clone of 23ef86f, which holds the changed RTL (4093a6e), the two-round ECO
(``eco3-002``) and the views' fix of 7221852. ``slc_eco3`` gave ``SIGNOFF PASS`` with every own check
passing in the same run; the test top followed in the same clone and is open only on its two
``tool:`` rows. The release run of ``slc_eco3`` followed the recorded run in that clone, with its own
output folder.

The clone rebuilt every layout before its level, byte for byte that of the working copy: release 1.3's
ECO DEF ``0b42188b`` and release 1.4's ``fcf20e01``.

=======================  ===========  ========  ==============================================
Run                      Cores        Times     Verdict
=======================  ===========  ========  ==============================================
``slc_eco3``             all fifteen  23:44 to  ``SIGNOFF PASS``, 30 checks; lock, rebuilt,
                                      00:32     levels and record not applicable
``slc_pair_eco3``        all fifteen  00:34 to  ``SIGNOFF OPEN``, 26 checks passed, open on
                                      00:52     ``placement`` and ``macros`` alone
release run of           all fifteen  00:37 to  ``SIGNOFF PASS``, 31 checks (below)
``slc_eco3``                          01:31
=======================  ===========  ========  ==============================================

Times are UTC, the release run beside the test top. The test top's two rows fail as before: the
placement check reports DPL-0011 padding against ``u_f0`` and ``u_f1`` and the overlap check 54,793
cells on the notch rows, each taking the macro as its bounding box. Tried again with this version of
the command (1.6d), they stay pending rows whose reason starts with ``tool:``.

Figures
-------

``slc_eco3`` (``report.json``; its rows are in ``runs/signoff.csv``):

======================  ==================================  ==================================
Figure                  This run                            ``signoff-012`` (first layout)
======================  ==================================  ==================================
Setup, slow/typ/fast    +0.248 / +0.854 / +1.041 ns         +0.313 / +0.855 / +1.042 ns
Hold, slow/typ/fast     +0.200 / +0.107 / +0.051 ns         +0.198 / +0.106 / +0.050 ns
Shift setup, slow       +0.910 ns                           n/a
Power, workload         47.33 mW (limit 69.0)               47.33 mW
IR drop                 0.091% (VDD, 1.09 mV)               0.091%
Mutants, all/control    96.7% / 85.0%                       96.7% / 85.0%
Coverage, lines/branch  98.5% / 97.7%                       98.5% / 97.7%
Goals                   1,122 / 771 / 0 / 0 / 3,426, met    1,012 / 663 / 0 / 0 / 2,988, met
Planted faults          3 of 3 caught                       3 of 3
======================  ==================================  ==================================

The worst setup path is the ring's, ``u_correction.fetch_frame[1]`` to ``u_correction.ring_q[1][19]``,
through the repaired squash. The slowest check parts were gate-level simulation (to 2,816 s), mutants
(2,349 s) and the RTL comparison (2,087 s, 588 of 37,171 points on random cycles, as before).

Own checks after the command, all passed in the same run (``build/signoff/slc_eco3.own.log``)::

    8 passed, 0 failed                              (scan shift, 1,704 to 1,709 flops on pix_clk)
    3 passed, 0 failed                              (four-state reset: RTL, netlist, layout)
    slow: PASS  typ: PASS  fast: PASS               (clock report)
    pix_clk latest 1.814 / 1.121 / 0.728 ns, skew 0.229 / 0.129 / 0.082 ns
    placed utilization 0.743                        (floorplan check)
    notch 667.68 x 597.24 um: 0 shapes inside; pins out_*: 35 of 35 end on a notch edge
    slc_eco3: 0 router markers                      (both rounds)
    Verdict: EQUIVALENT (exit 0)                    (layout netlist against the repaired netlist)
    views: slow model against the block, 589 checks, largest difference 0.004 ns
    views: typ model against the block, 589 checks, largest difference 0.004 ns
    views: fast model against the block, 589 checks, largest difference 0.003 ns

``slc_pair_eco3``: setup +0.887 ns and hold +0.122 ns, 95.24 mW, IR drop 0.046%, 0 DRC violations.
Its own checks: flat timing passes in both modes at both corners (func slow setup +0.890 and hold
+0.409 ns, func fast hold +0.123 ns), 0 router markers. ``make signoff`` counts the level as failed
because its verdict is not ``SIGNOFF PASS``.

Release run
-----------

``signoff run signoff/slc_eco3.toml --release --out build/signoff/slc_eco3_release`` in the same clone
after the recorded run: ``SIGNOFF PASS slc_eco3: 31 passed; not applicable: lock, rebuilt, levels``,
with ``record`` comparing the 19 recorded figures (3,196 s, ``release-005``).

Not run: the test top's release run, which cannot pass while its ``tool:`` rows stand; the kit's
extra DRC rules (``extra_rules = false``, as for every release of over 10,000 cells).
