Low-power revision 1: RTL, bench and equivalence
================================================

The revision's RTL (073eac5) adds three clock gates to release 1.1's: the row engine's window, the
active taps and the pending tap bank (Low-power revision, Clock gates). The changed units stand in
``rtl/lp`` and the list ``rtl/slc_lp.f`` takes them in place of release 1.1's. All runs below were made
on 2026-12-23 on this machine.

Bench and lint
--------------

The locked bench (``make bench-slc_lp``, the runs of ``designs/slc_lp.json``, which are those of
``designs/slc.json``) passes all seven runs on the revision's RTL, and the sign-off command's source
checks agree::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        11 of 11 items passed, 61 s
    figures: bench_row_cycles=2725 bench_frame_cycles=4.16e+05 bench_latency_cycles=4

The figures are release 1.1's. Lint of the revision (``make lp-lint``) gives no warning in the
project's files.

Synthesis
---------

=========================  ===========  ===========
Unit                       Release 1.1  Revision
=========================  ===========  ===========
row engine, cells          20,902       15,755
row engine, area um2       307,480      263,561
sequencer, cells           6,419        6,427
register bank, cells       6,061        6,117
total, cells               82,879       77,690
total, area um2            1,229,098    1,183,711
flops                      11,556       11,556
clock gates                1            4
=========================  ===========  ===========

The window's 2,232 feedback multiplexers went with its enable. The active taps and the pending bank
keep their selects, so their units grow by the gate and its wiring.

Equivalence
-----------

``make lp-equivalence`` proves the revision's netlist equal to its RTL (``EQUIVALENT``, 43 s of wall
time on three threads). ``make lp-equivalence-release`` proves the same netlist equal to release
1.1's RTL (``EQUIVALENT``, 79 s), with scan held off: every output and every memory pin is the same
function of the inputs, and the gated registers load in the release's cycles.

With the window gate's enable cut to its column-fill term (a copy of the row engine in ``build/``),
the second proof ended after 1,237 s with ``INCONCLUSIVE (exit 2): no proof and no difference was
found``, so the target failed. It named no difference, so the proof fails such a change without
showing where.
