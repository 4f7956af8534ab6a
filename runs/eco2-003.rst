ECO 2: the changed paths repaired as sign-off times them
========================================================

The layout of ``eco2-002`` (ECO DEF ``63642e4d``, f737553) was signed in the first part of
``make signoff`` (``signoff-009``). Its ``slack`` check failed at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.2272 ns (at least 0),
      u_lag_intake.beat_last$_DFF_PP0_/Q to u_correction.request_column[7]$_DFFE_PP_/D;
      5 of 23773 endpoints miss, by 0.8297 ns in all

The flow's own timing of that layout gave the same path +0.363 ns. Every cell on it but the start
register is new, and each drives a long wire: the register's Q 137 fF over 628 um, an ``inv_1``
99 fF, a ``nand3_1`` 79 fF with a slew of 1.12 ns, a ``nor3_1`` 57 fF with 1.17 ns. The wires are as
long as in ``eco2-001`` (557 um and 462 um for the first two nets then, 628 and 463 now; the held
nets did not lengthen them). Sign-off takes 1.12 times the extracted capacitance at its slow corner;
on slews near 1 ns each stage's delay grows faster than its load, and the path lost 0.59 ns where
``eco2-001``'s worst path lost 0.06. The ECO's repair had judged these paths on the flow's nominal
capacitance and stopped at +0.075 ns after placement.

Runs
----

Each a run of the three ECO sessions on eight threads (``taskset -c 0-4,12,14``), its timing on the
flow's extraction with the capacitance scaled as sign-off scales it (1.12 at slow, 0.88 at fast):

====  ====================================================  ===========  =======  =============
Run   Change                                                Setup, slow  Added    Kept cells
                                                                                  moved
====  ====================================================  ===========  =======  =============
1     ``eco2-002``'s script, timed scaled                   -0.433       372      0
2     estimates scaled by corner, repair closes every       -0.433       372      0
      changed path within reach
3     as 2, changed nets' slew bounded at 0.8 ns            +0.262       432      2
4     as 2, slew bounded at 1.0 ns, kept cells put back     +0.269       404      0
      after the repair at global route
====  ====================================================  ===========  =======  =============

In runs 1 and 2 the repair at global route did nothing: its worst ends were kept paths of the row
engine, which read 0.36 ns short on global-route estimates and which it may not touch, and none of
the 107 ends came in. The slew bound makes repair buffer and size the new cells on the long wires
before timing. Run 3 also moved two kept cells, since the legalization after the repair at global
route fixed only cells in the PLACED state; it now puts them back and fixes them as the first one
does. Of the two bounds, 1.0 ns added fewer buffers and met more setup, and stands.

Result
------

The final layout (f0f4c2d, ECO DEF ``0b42188b``): 404 cells added (367 of the change list, 37 repair
buffers), 226 removed, 0 moved, 0 resized; 555 nets to route from the first session and 68 kept nets
released for pin access in four rounds, 623 routed, 0 router markers, 0 antenna violations.
``make eco2-route-diff``::

    route_diff: gone             226
    route_diff: new/eco          404
    route_diff: wiring/eco       219
    route_diff: rerouted 849 (wiring changed, gone or new)
    route_diff: 0 nets the ECO routed again came out with their old wiring

Its timing on the flow's scaled extraction: setup +0.269 ns at slow, hold +0.052 ns at fast. The
sign-off command's ``slack``, ``electrical`` and ``frozen`` checks alone on it
(``--only slack,electrical,frozen --out build/signoff/slc_eco2_slack``) passed: setup +0.386 ns and
hold +0.050 ns, the figures of release 1.2's kept paths; ``make eco2-equivalence-layout`` proved its
netlist equal to the patched RTL's (exit 0). The test top's clock insertion was written again from
it (pix_clk 1.622 ns at slow, as before).

The goals of ``signoff/slc_eco2.toml`` follow from the ECO's reports of this run, written before its
sign-off run: at most 404 cells added (367 + 37), 226 removed, 0 moved, 0 resized, and
226 + 404 + 151 + 68 = 849 nets rerouted. Its whole sign-off run is part of ``make signoff`` at
f0f4c2d (``signoff-010``).
