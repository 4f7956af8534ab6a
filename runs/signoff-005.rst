Sign-off from a clean checkout: SIGNOFF PASS at both levels
===========================================================

A clone of d8d65b9 with an empty build folder ran ``make signoff-slc SIGNOFF_FLAGS=--record`` on
2026-12-23: synthesis, the whole flow with its ECO stage, the GDS and the sign-off command's whole run
of the macro, 72 minutes for the run itself (shared with a CI run for half of it). Its final DEF is
byte for byte that of ``route-006``; the ECO stage found nothing to repair. The same clone, pulled
to 0b62eca (only the run table of ``bench-002``, the verification plan and a CI target changed), then
ran ``make signoff-slc_pair SIGNOFF_FLAGS=--record``: the macro's views, the test top's synthesis,
flow and GDS, and its whole run, 22 minutes, which found the macro's report passing on the same GDS
and RTL::

    SIGNOFF PASS slc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS slc_pair: 29 passed; not applicable: frozen, rebuilt, goals, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (``record`` is not applicable in a run that
records). The decks ran the kit's release rule set; at the pair, below 10,000 cells of its own, the
extra rules ran too.

==============================  ==================================  ==================================
Figure                          ``slc``                             ``slc_pair``
==============================  ==================================  ==================================
Setup, slow / typ / fast        +0.593 / +1.014 / +1.124 ns         +0.995 / +1.446 / +1.706 ns
Hold, slow / typ / fast         +0.231 / +0.133 / +0.063 ns         +0.311 / +0.176 / +0.093 ns
Shift mode, setup / hold        +0.941 / +0.063 ns                  +1.480 / +0.093 ns
Die                             2,226.24 x 1,712.34 um (1.30:1)     8.17 mm2 bounding box
Placed cells                    94,600 with 11 SRAMs                904 of its own, 155,284 in all
Power, workload                 76.7 mW                             153.9 mW
IR drop, static                 0.10% (1.25 mV, limit 2%)           0.075% (0.90 mV, limit 1%)
DRC, LVS                        0 markers, clean                    0 markers, clean
Coverage, lines / branches      98.2% / 97.3%                       95.8% / 94.1%
Mutants, all / control          96.7% / 80.0%                       93.3% / 80.0% (main bench alone)
Bench run time                  47 s                                not reported
==============================  ==================================  ==================================

The abutment
------------

The pair's LVS compared 36,754 instances, 971 nets and 402 ports, with 0 opens, 0 shorts and 0 faults
at the macros' edges. Every east port of ``u_f0`` is one net with its west partner on ``u_f1`` in the
routed netlist, 93 links across the shared edge for the 93 pairs of side ports:

================================  =====  ==============================================
Links across the shared edge      Nets   Ports
================================  =====  ==============================================
APB request, west to east         48     ``apbe_psel``, ``penable``, ``pwrite``,
                                         ``paddr[12:0]``, ``pwdata[31:0]``
APB return, east to west          34     ``apbe_prdata[31:0]``, ``pready``, ``pslverr``
Frame sync                        1      ``fsync_e`` to ``fsync_w``
Scan enable and mode              2      ``scan_en_e``, ``scan_mode_e``
Scan chains                       8      ``scan_out_e[7:0]`` to ``scan_in_w[7:0]``
================================  =====  ==============================================

The feedthroughs inside each instance (``apbw_*`` request to ``apbe_*``, ``apbe_*`` return to
``apbw_*``, the scan controls) were compared by the macro's own LVS; at the pair the macro is a black
box whose run passed on this GDS. The DRC ran on the whole pair's GDS with the macros drawn in, the
shared edge included: 0 markers.

Not run here: ``signoff run --release`` (its own runs follow), and the kit's extra DRC rules at the
macro.
