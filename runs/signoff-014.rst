Make signoff for release 1.5
============================

``make signoff SIGNOFF_LEVELS="slc_eco4 slc_pair_eco4" SIGNOFF_FLAGS=--record`` ran on 2026-12-26 from
a clean clone of 783846f, which holds the changed RTL (56fae4a), the ECO (``eco4-001``), the new bench
run and the shared ECO rules. ``slc_eco4`` gave ``SIGNOFF PASS`` with every own check passing in the
same run; the test top followed in the same clone and is open only on its two ``tool:`` rows. The
release run of ``slc_eco4`` followed the recorded run in that clone, with its own output folder
(``release-006``).

The clone was made at 876bd16 and built release 1.2's flow, release 1.1's pin stage and the three
functional ECOs there: release 1.3's ECO DEF ``0b42188b``, release 1.4's ``fcf20e01`` and release
1.5's ``a0102bd2``, each byte for byte that of the working copy. It was then moved to 783846f, whose
changes after 876bd16 are the bench patch, the bench rules, documents and the shared make
definitions, none of which is an input of a layout, so make rebuilt only the bench's copy.

=======================  ===========  ========  ==============================================
Run                      Cores        Times     Verdict
=======================  ===========  ========  ==============================================
``slc_eco4``             all fifteen  07:14 to  ``SIGNOFF PASS``, 30 checks; lock, rebuilt,
                                      08:09     levels and record not applicable
``slc_pair_eco4``        all fifteen  08:10 to  ``SIGNOFF OPEN``, 26 checks passed, open on
                                      08:27     ``placement`` and ``macros`` alone
=======================  ===========  ========  ==============================================

Times are UTC, the test top beside the release run. A first start at 860173e was stopped six minutes
in, before any check had failed, so that the run would hold the shared make definitions. The test
top's two rows fail as before: the placement check reports padding against ``u_f0`` and ``u_f1`` and
the overlap check 54,793 cells on the notch rows, each taking the macro as its bounding box. Tried
again with this version of the command (1.6d), they stay pending rows whose reason starts with
``tool:``.

Figures
-------

``slc_eco4`` (``report.json``; its rows are in ``runs/signoff.csv``):

======================  ==================================  ==================================
Figure                  This run                            ``signoff-013`` (release 1.4)
======================  ==================================  ==================================
Setup, slow/typ/fast    +0.248 / +0.854 / +1.041 ns         +0.248 / +0.854 / +1.041 ns
Hold, slow/typ/fast     +0.200 / +0.107 / +0.051 ns         +0.200 / +0.107 / +0.051 ns
Shift setup, slow       +0.910 ns                           +0.910 ns
Power, workload         47.34 mW (limit 69.0)               47.33 mW
IR drop                 0.091% (VDD, 1.09 mV)               0.091%
Mutants, all/control    96.7% / 85.0%                       96.7% / 85.0%
Coverage, lines/branch  98.5% / 97.7%                       98.5% / 97.7%
Goals                   94 / 75 / 0 / 0 / 292, met          1,122 / 771 / 0 / 0 / 3,426, met
Planted faults          4 of 4 caught                       3 of 3
======================  ==================================  ==================================

The worst paths are release 1.4's, which the change does not touch. The frozen check found 0
changes to ports, pin order, outline, pins and clock tree, and the planted release 1.4 sequencer was
caught by ``make bench-eco4-planted``, which printed ``FAIL  row0_fault``; release 1.3's three units
were caught by the bench's ``apb_reset_hold``, ``lag_fault_open`` and ``tuser_tail``. The slowest
check parts were gate-level simulation (3,104 s), mutants (2,659 s) and the RTL comparison (2,165 s,
10,983 of 11,570 registers' next states proved, 0 differences in 64 random runs).

Own checks after the command, all passed in the same run (``build/signoff/slc_eco4.log``)::

    8 passed, 0 failed                              (scan shift, 1,704 to 1,709 flops on pix_clk)
    3 passed, 0 failed                              (four-state reset: RTL, netlist, layout)
    slow: PASS  typ: PASS  fast: PASS               (clock report)
    pix_clk latest 1.814 / 1.121 / 0.728 ns, skew 0.229 / 0.129 / 0.082 ns
    placed utilization 0.743                        (floorplan check)
    notch 667.68 x 597.24 um: 0 shapes inside; pins out_*: 35 of 35 end on a notch edge
    slc_eco4: 0 router markers
    equivalent                                      (layout netlist against the repaired netlist)
    views: slow model against the block, 589 checks, largest difference 0.004 ns
    views: typ model against the block, 589 checks, largest difference 0.004 ns
    views: fast model against the block, 589 checks, largest difference 0.003 ns

``slc_pair_eco4``: setup +0.884 ns and hold +0.123 ns, 95.26 mW, IR drop 0.046%, 0 DRC violations.
Its own checks: flat timing passes in both modes at both corners (func slow setup +0.887 and hold
+0.412 ns, func fast hold +0.124 ns), 0 router markers. ``make signoff`` counts the level as failed
because its verdict is not ``SIGNOFF PASS``.

Not run: the test top's release run, which cannot pass while its ``tool:`` rows stand; the kit's
extra DRC rules (``extra_rules = false``, as for every release of over 10,000 cells), which ran
afterwards on their own (``drc-extra-005``); the other levels, whose layouts are unchanged.
