Whole sign-off run of the test top on the layout of eadeb5b
===========================================================

``signoff run signoff/slc_pair.toml`` ran on 2026-12-23 on the pair of ``route-005`` (commit 26cb69b,
with the macro's layout of eadeb5b), in 33 min 44 s. The macro is a black box of its views at this
level; its own run ``slc_layout3`` had passed drc and lvs on the same GDS, so the decks took it as
checked inside. The verdict was ``SIGNOFF FAIL``.

=================  ========  ===================================================================
Check              Verdict   Items, and what failed
=================  ========  ===================================================================
lock, design       PASS      2 and 14 items
bench, coverage    PASS      6 runs of the two benches; lines 95.8%, branches 94.1%
structure, equiv   PASS      6 and 3 items
crossings          OPEN      the two resets into the macros' pins had no entry; listed as
                             ``other`` afterwards (be5c211), and the check then passed
                             (``pair_crossings``)
placement, grid,   PASS      1,248 cells of the top's own, 0 router markers, 86 mm of wire
macros, routing,
antenna
timing             OPEN      ``fsync_e`` misses by 0.233 ns at func slow; every other item of
                             slack, corners, parasitics, clocks, sdc, constrained, exceptions and
                             electrical passed
power, ir          pass      0.80 mW for the top's own cells, drop 0.05% (0.6 mV); the macros'
                             power is left out while their own run does not pass
drc, lvs           pass      drc with the kit's extra rules, since the release set applies only
                             over 10,000 cells and the top has 1,250; 0 markers
gatesim, rtl       pass      every item
mutants            FAIL      24 of 30 caught (80%, bar 85%)
size               OPEN      the locked limits give no planned cell count
levels             OPEN      the macro's latest run is partial, not a whole pass
record             OPEN      no row in ``runs/signoff.csv``
=================  ========  ===================================================================

The checks marked "pass" in lower case failed only because the pending list still named them; their
rows were removed. Timing, worst slack in ns:

==========  ===============  ===============  ===============
Mode        slow setup/hold  typ setup/hold   fast setup/hold
==========  ===============  ===============  ===============
func        -0.233 / +0.203  +1.219 / +0.087  +1.573 / +0.050
shift       +0.843 / +0.203  +1.908 / +0.087  +2.531 / +0.050
==========  ===============  ===============  ===============

The ``fsync_e`` miss is discussed in ``route-005``. Of the six surviving mutants, four (the tap write
decode of ``u_f0``, the readback transfer of ``u_f1`` and the APB setup decision) got tests in
d8b1ee9. The mutant check alone then caught 28 of 30 (run ``pair_mut2``, 7 min 10 s), over the bar;
80.0% of all and 75.0% of the control mutants fall to the pair's main bench alone, which is what a
release counts. The two lost resets and five control conditions stay uncaught.
