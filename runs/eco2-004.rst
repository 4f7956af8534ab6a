The ECO's floorplan check on the ECO's own layout
=================================================

Fault
-----

``slc_eco2``'s own floorplan check (``make eco2-floorplan-check``, one of the project's checks that
``make signoff`` runs after the level's sign-off run) ran release 1.2's ``check_floorplan`` target with
release 1.2's settings, inside a make call whose command line carries the level's settings. Those name
the ECO's netlist, and command-line settings pass to every make below, so make found release 1.2's
floorplan out of date against that netlist and built the floorplan, scan, power-grid and placement
stages again from the ECO's netlist, over release 1.2's stage files in the checkout's
``build/slc_lp``. The check then judged that fresh placement, not the ECO's layout. The log of
``slc_eco2``'s run in ``signoff-011`` (at 0ea8dd9) shows it: the four stages rebuilt at 00:46, scan
chains of 1,705 and 1,706 flops on pix_clk, where the ECO's layout has 1,704 to 1,709, and a placed
utilization of 0.722 for a placement that the ECO does not have. ``signoff-010``'s floorplan figures
for ``slc_eco2`` (starting utilization 0.607, placed 0.722) came from the same fresh placement.

The signed layout was not touched: the ECO reads release 1.2's routed database (``eco1.odb``, whose
stages after placement were not rebuilt), the sign-off run and the other own checks read the ECO's
own folders, and ``slc_pair_eco2``'s level, run afterwards in the same checkout, rebuilt nothing of
release 1.2. A later ``make`` of release 1.2's layout in such a checkout would have rebuilt it from
the overwritten placement, to the same bits since that layout is frozen, at the cost of its whole
flow.

Fix (4866e5f)
-------------

* ``make eco2-floorplan-check`` runs the floorplan check on release 1.2's floorplan DEF, for the
  starting utilization of the outline that the ECO keeps, and on the ECO's DEF, and builds nothing:
  it fails if either file is missing.
* The check leaves filler and decap cells (LEF class ``CORE SPACER``) out of the utilization. A placed
  stage has none, so the check's output on release 1.2's placement is byte for byte that of 0ea8dd9;
  on a routed layout they filled every row, and the placed utilization read 1.000. After the
  run, 4d61e35 held them to the core and the halos again, as every other cell, leaving them out of
  the utilization alone; the check's output on the ECO's layout and on release 1.2's placement is
  byte for byte the same, and the unfixed memory still fails it.

Runs
----

On 2026-12-25, in part C's clean clone of ``signoff-011``, moved to 4866e5f (``git status``: only the
runs' logs and the rows that the ``--record`` runs wrote), pinned to cores 8-11 once they were free:
``make eco2-rtl eco2-tb eco2-model eco2-synth eco2-gds`` built the ECO in 105 s on release 1.2's
layout built there at 0ea8dd9, to ECO DEF ``0b42188b``, release 1.3's, with release 1.2's floorplan
DEF ``ab0ab4f2`` and routed DEF ``c151a3e2`` under it. The GDS's sum, ``c059e618``, differs from that built in part A
(``3908321b``) by the stream's time stamps, as ``gds-001`` found. Then, in 14 s::

    die 2226.24 x 1712.34 um (1.30:1), notch 667.68 x 597.24 um
    placed utilization 0.741 (cells 1453940 um2 over 1961434 um2 of rows)
    starting utilization 0.604 (synthesized cells 1184217 um2)
    chain 0: 1704 flops on pix_clk ... chain 5: 1705 flops on pix_clk
    chain 6: 664 flops on apb_clk
    chain 7: 665 flops on apb_clk
    1 passed, 0 failed

The check fails on a bad input: the same DEF with one memory's placement status changed from FIXED to
PLACED gives ``FAIL macro u_binning.u_bin_i.u_macro is not fixed`` and ``FAIL 10 macros, expected
11`` (exit 1). The ECO's layout holds release 1.2's outline, 11 fixed memories and their halos, all
cells inside the core, and its eight scan chains, at a placed utilization of 0.741 against the limit
of 0.80, counting the clock tree and repair buffers that a placed stage does not have.

Only this check changed; the sign-off runs, the other own checks and every layout are those of
0ea8dd9, and the check was run again alone.
