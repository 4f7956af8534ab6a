Four-state reset check, strict reading
======================================

Two runs of the four-state reset check on 2026-12-23, on the RTL only (``scripts/reset_xcheck.py``
with ``tb/reset_x_tb.sv``, seed 1). The bench now counts every control output at every sample, the
APB response outputs included while the bus is idle; before, it counted ``apbw_pready`` and
``apbw_pslverr`` only in access phases unless ``RESET_STRICT=1`` was given.

The first run is on the RTL of 34e439d (the freeze), the second on the same RTL with the instance
decision flop of ``slc_apb`` also loading on every apb_clk edge while PSEL is low.

=================  ===============================  ===============================
Control output     34e439d                          decision flop loads while idle
=================  ===============================  ===============================
apbw_pready        unknown in 213 of 487 samples,   known in all samples
                   first at 1,526.7 ns
apbw_pslverr       unknown in 213 of 487 samples,   known in all samples
                   first at 1,526.7 ns
other nine         known in all samples             known in all samples
Verdict            FAIL                             pass
=================  ===============================  ===============================

The report of the first run::

    rtl: apbw_pready   FAIL  unknown in 213 of 487 samples, first at 1526.7 ns
    rtl: apbw_pslverr  FAIL  unknown in 213 of 487 samples, first at 1526.7 ns
    rtl: simulator: exit status 1
    0 passed, 1 failed

The requirement is that no control output is unknown after reset, so the miss is the RTL's, and the
RTL change is recorded in the specification's "RTL freeze". The synthesized and routed netlists of
the changed RTL are checked by ``make reset-xcheck`` once they exist; their results are in the
closure run records.
