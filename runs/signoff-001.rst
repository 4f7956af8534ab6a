Whole sign-off run of the macro at 206bb35
==========================================

``signoff run signoff/slc.toml`` ran on 2026-12-23 on the layout of ``route-003`` (commit 206bb35),
with the decks' extra rules, in 92 min 46 s on a host shared with other runs. The verdict was
``SIGNOFF FAIL``, but of the 20 failed checks 18 failed only because the pending list still named
them: every item under them passed, and their rows were removed afterwards (9d39531). Three items
were real misses.

=============  ========  =====================================================================
Check          Verdict   Items, and what failed
=============  ========  =====================================================================
lock, design   PASS      2 and 14 items
size           PASS      82,689 synthesized cells of the 200,000 ceiling
bench          PASS      11 items, runs 48 s in all
coverage       PASS      lines 98.2%, branches 97.2%
mutants        PASS      93.3% of all mutants, 80.0% in control logic
structure,     pass      every item; failed only on their pending rows
crossings,
equiv, rtl
placement,     pass      every item; 94,172 placed cells, 65.9% utilization
macros, grid,
antenna,
routing
decks          pass      drc with the extra rules and lvs, every item
power, ir      pass      72.9 mW; static drop 0.13% (1.6 mV)
timing         pass      slack, corners, parasitics, clocks, sdc, constrained, exceptions
electrical     OPEN      47 ports meet logic with no buffer between
gatesim        OPEN      the registers run on the routed netlist
record         OPEN      no row in ``runs/signoff.csv``
goals          PASS      frame 416,000 cycles, latency 4, row 2,725
=============  ========  =====================================================================

Timing, worst slack in ns (both modes):

==========  ===============  ===============  ===============
Mode        slow setup/hold  typ setup/hold   fast setup/hold
==========  ===============  ===============  ===============
func        +0.606 / +0.161  +1.025 / +0.086  +1.145 / +0.038
shift       +0.775 / +0.161  +1.175 / +0.086  +1.410 / +0.038
==========  ===============  ===============  ===============

``pix_clk`` reaches the registers 1.77 ns after its port at the slow corner (mean), 1.11 ns at typical
and 0.75 ns at fast, with 0.22 ns of skew. The clock slew at the registers is 65 ps.

The two real misses were answered as follows. The place stage buffers every port from f3bf82c on.
The registers run drives ``scan_en_w`` with the chains stitched and expects ``scan_out_e`` to follow
``scan_in_w``, which holds only for the RTL's empty chains, so its scan part was rewritten to be true
of both. The record needs a passing run.
