Make signoff for release 1.6
============================

``make signoff SIGNOFF_LEVELS="slc_eco5 slc_pair_eco5" SIGNOFF_FLAGS=--record`` ran on 2026-12-27 from
a clean clone of bbe6631, which holds the changed RTL, the ECO (``eco5-001``), the new bench run and
the sign-off levels. ``slc_eco5`` gave ``SIGNOFF PASS`` with every own check passing in the same run;
the test top followed in the same clone. The release run of ``slc_eco5`` followed the recorded run in
that clone, with its own output folder (``release-007``).

The clone was made at 6c28bb0 and built release 1.2's flow, release 1.1's pin stage and the four
functional ECOs there: release 1.3's ECO DEF ``0b42188b``, release 1.4's ``fcf20e01``, release 1.5's
``a0102bd2`` and release 1.6's first layout ``14f5e192``, each byte for byte that of the working copy.
The first start there failed ``electrical`` on ``port_buffers`` (a new cell straight on the input port
``apbw_pwrite``) and was stopped at 02:04 in its DRC. The clone was then moved to bbe6631, which
changes the change list and the ECO's goal for nets; make rebuilt only release 1.6's ECO, to DEF
``37c2bff2``, that of the working copy.

=======================  ===========  ========  ==============================================
Run                      Cores        Times     Verdict
=======================  ===========  ========  ==============================================
``slc_eco5``, first      all fifteen  01:25 to  stopped; ``electrical`` failed on one item
start, at 6c28bb0                     02:04
``slc_eco5``             all fifteen  02:13 to  ``SIGNOFF PASS``, 30 checks; lock, rebuilt,
                                      03:30     levels and record not applicable
``slc_pair_eco5``        all fifteen  03:34 to  ``SIGNOFF OPEN``, 26 checks passed, open on
                                      04:01     ``placement`` and ``macros`` alone
=======================  ===========  ========  ==============================================

Times are UTC. The new run's nine netlist runs ran beside the block's run from 02:14, on three cores at
low priority, and the test top beside the release run. The test top's two rows, tried again with this
version of the command (1.6d), fail as before: the placement check reports padding against ``u_f0`` and
``u_f1`` and the overlap check 54,793 cells on the notch rows, each taking the macro as its bounding
box, so they stay pending rows whose reason starts with ``tool:``.

Figures
-------

``slc_eco5`` (``report.json``; its rows are in ``runs/signoff.csv``):

======================  ==================================  ==================================
Figure                  This run                            ``signoff-014`` (release 1.5)
======================  ==================================  ==================================
Setup, slow/typ/fast    +0.248 / +0.854 / +1.041 ns         +0.248 / +0.854 / +1.041 ns
Hold, slow/typ/fast     +0.200 / +0.107 / +0.051 ns         +0.200 / +0.107 / +0.051 ns
Shift setup, slow       +0.910 ns                           +0.910 ns
Power, workload         47.35 mW (limit 69.0)               47.34 mW
IR drop                 0.091% (VDD, 1.09 mV)               0.091%
Mutants, all/control    96.7% / 85.0%                       96.7% / 85.0%
Coverage, lines/branch  98.5% / 97.7%                       98.5% / 97.7%
Goals                   13 / 0 / 0 / 0 / 36, met            94 / 75 / 0 / 0 / 292, met
Planted faults          5 of 5 caught                       4 of 4
======================  ==================================  ==================================

The worst paths are release 1.5's, which the change does not touch. The frozen check allowed the two
new registers as the clock tree's only changes, and release 1.5's tap gate and read data load, each
planted back into the repaired copy, were caught by ``make bench-eco5-planted``, which printed ``FAIL
tap_reset_race``; release 1.3's three units were caught by the bench. The slowest check parts were
gate-level simulation (4,133 s), mutants (3,542 s) and the RTL comparison (1,780 s); the three
surviving control mutants are release 1.5's.

Own checks after the command, all passed in the same run (``build/signoff/slc_eco5.own.log``)::

    8 passed, 0 failed                              (scan shift: six chains of 1,704 to 1,709 flops on
                                                     pix_clk, two of 666 and 665 on apb_clk)
    3 passed, 0 failed                              (four-state reset: RTL, netlist, layout)
    slow: PASS  typ: PASS  fast: PASS               (clock report)
    pix_clk latest 1.814 / 1.121 / 0.728 ns, skew 0.229 / 0.129 / 0.082 ns
    apb_clk latest 1.483 / 0.932 / 0.618 ns, skew 0.071 / 0.044 / 0.029 ns
    placed utilization 0.743                        (floorplan check)
    notch 667.68 x 597.24 um: 0 shapes inside; pins out_*: 35 of 35 end on a notch edge
    slc_eco5: 0 router markers
    equivalent                                      (layout netlist against the repaired netlist)
    views: slow model against the block, 589 checks, largest difference 0.006 ns
    views: typ model against the block, 589 checks, largest difference 0.006 ns
    views: fast model against the block, 589 checks, largest difference 0.004 ns

``slc_pair_eco5``: setup +0.884 ns and hold +0.130 ns, 95.27 mW, IR drop 0.046%, 0 DRC violations.
Its own checks: flat timing passes in both modes at both corners (func slow setup +0.887 and hold
+0.382 ns, func fast hold +0.130 ns), 0 router markers. ``make signoff`` counts the level as failed
because its verdict is not ``SIGNOFF PASS``.

Not run: the test top's release run, which cannot pass while its ``tool:`` rows stand; the kit's
extra DRC rules (``extra_rules = false``, as for every release of over 10,000 cells), which have not
run on release 1.6's GDS; the other levels, whose layouts are unchanged.
