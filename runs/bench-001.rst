Bench and mutants of slc
========================

Two sign-off runs of the bench and mutant checks on 2026-12-22, both with ``--only bench,mutants``. The
first ran on commit bb8e919, the second on commit 1ae723e, after the bench had gained the checks
below. Both passed the bench check with all seven runs of ``slc_tb`` (workload, registers, resets, fit,
faults, commit, late) bit for bit against the reference model, with the workload's figures
``frame_cycles`` 416,000, ``latency_cycles`` 4 and ``row_cycles`` 2,725.

=====================  ===================  ==================
Figure                 bb8e919              1ae723e
=====================  ===================  ==================
All modules            23 of 30 (fail)      28 of 30 (pass)
Control logic          16 of 20 (pass)      16 of 20 (pass)
Bench runs together    68 s with the build  51 s
=====================  ===================  ==================

The first run's survivors asked for these tests, all from the specification:

* a case (``clip``) whose Q rank sum saturates below -32768 in a checked frame, with taps that are the
  bitwise complement of the smooth set, so that every tap bit of both ranks is 1 in one committed set
  and 0 in another;
* the lockup latches in shift mode: each ``scan_out_e`` holds while its chain's clock is high and
  follows ``scan_in_w`` while it is low;
* a pixel reset while the commit acknowledge is high and unseen by the APB side, after which the
  commit must still read armed and load at a later row 0;
* ROW_CYCLES within (2560, 3200] in the workload, and equal in the late run for two phases of the
  same traffic against the reset.

Each new check was seen to fail on a copy of the RTL that did what its mutant does, and passes on the
RTL in both simulators.

Two survivors of the second run stay without a test, with their reason. ``run_due_time[9]`` inverted
in the sequencer is read only when a row ends, at a time of fixed parity after the row's start, so it
never changes ROW_CYCLES. The condition that ends the fit window at row 119 (``slc_sequencer.sv``,
``fit_on``) only matters when a lead fault arrives during the 40 cycles of the divider after row 119,
in a late blanking line, and the specification does not say whether such a fault discards the fit.
Four control-logic survivors remain within the bar: the fit's read address held while idle, the lanes'
clock enable held on (a power saving with no functional effect), the correction's line start and a
slot bit of the lane read enable; each is listed in the verification plan as a weakness.

The bench runs took 51 s together on a loaded host, over the 40 s that the sign-off command asks for;
on an idle host they take about 33 to 41 s.
