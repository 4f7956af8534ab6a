Power 1: where release 1.1's workload power goes
================================================

``signoff run signoff/slc_eco1.toml --only power,ir`` ran on 2026-12-23 at 8816427 on release 1.1's
layout as a clean build gives it (final DEF ``b6cbaa77``, netlist ``216ad4ff``, ECO DEF ``840bf457``),
into its own folder. The power check took 598 s and the drop check 738 s. ``make power-breakdown
POWER_RUN=build/signoff/power-001 POWER_LAYOUT=build/slc/eco1.odb`` then joined the run's
``power/instances.tsv`` to the routed nets (``scripts/net_lengths.tcl``) and grouped it with
``scripts/power_breakdown.py``::

    PASS  power        4 of 4 items passed, 598 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 738 s
    figures: power_mw=76.69

The workload is the bench's ``test=workload`` run, 6.898 ms (862,000 cycles of pix_clk at 8 ns),
529 uJ. The run gives 76.69 mW, the figure of ``signoff-006``, and a drop of 0.104%.

Figures
-------

========================  ========
Figure                    mW
========================  ========
power_mw                  76.69
internal_power_mw         57.55
switching_power_mw        19.12
leakage_power_mw          0.021
clock_power_mw            21.81
sequential_power_mw       43.15
combinational_power_mw    10.07
macro_power_mw            1.66
========================  ========

By unit and kind
----------------

Cells that drive a clock net make the clock tree. Every other cell belongs to the unit that its name
gives, and a repair or port buffer to the unit of its first named load. A register held through a
feedback multiplexer is one that synthesis built with an enable (``$_DFFE_`` in its name), counted
with the multiplexer whose output is its D and whose input is its Q. The clock tree's 21.81 mW equals
the run's ``clock_power_mw``, and the instances add up to the run's total.

=========================  ======  ========  =========  ========
Unit                       Cells   Internal  Switching  Total mW
=========================  ======  ========  =========  ========
clock tree                 2,028   11.08     10.73      21.81
row engine                 22,717  14.34     2.99       17.34
column lanes               35,703  7.19      3.77       10.97
sequencer                  7,346   8.47      0.06       8.53
APB and registers          7,280   3.43      0.00       3.44
correction                 4,279   2.65      0.30       2.95
fit                        5,197   2.71      0.01       2.72
binning                    2,254   2.34      0.36       2.70
line buffer                2,622   2.40      0.29       2.69
scale                      2,700   1.44      0.16       1.60
intake                     625     1.39      0.14       1.53
ports, scan, fill, top     68,539  0.11      0.28       0.40
=========================  ======  ========  =========  ========

==================================================  =======  ========  =====
Kind                                                Cells    Total mW  Share
==================================================  =======  ========  =====
registers held through a feedback multiplexer       10,079   34.14     44.5%
clock tree                                          2,028    21.81     28.4%
registers loaded in every cycle                     1,799    8.99      11.7%
other logic, nets under 500 um                      146,645  9.51      12.4%
SRAMs                                               11       1.66      2.2%
other logic, nets of 500 um or more                 728      0.57      0.7%
==================================================  =======  ========  =====

Register groups by their RTL name, largest first:

==============================  =========  ========  =======================================
Group                           Registers  Total mW  Loads
==============================  =========  ========  =======================================
row engine window               2,232      9.79      one cycle in 16 of a running row
active taps                     1,280      6.78      at most once a frame
pending taps (apb_clk)          1,280      2.77      on an APB write to a tap
line-buffer capture             320        1.66      every cycle, new data after a read only
lanes' products                 420        1.33      every cycle, behind the lanes' gate
correction buffer read data     128        0.58      every cycle
==============================  =========  ========  =======================================

Wire
----

The layout has 4.93 m of routed wire in 95,273 nets, of which 1,344 nets of 500 um or more hold
1.14 m and switch 0.57 mW. The lanes' 720 result registers drive the row engine over 28.9 mm of wire
with 0.002 mW of switching power, because the multiplexer that picks a lane column sits beside the
lanes and each result is loaded once for each column group. All nets into the row engine carry
0.93 mW (4,108 nets, 443 mm, most of them the active taps' 640 nets per rank and repair buffers) and
those out of it 0.27 mW (907 nets, 118 mm). The centres of the lanes' and the row engine's cells are
1.64 mm apart (x 1,201 and 426 um, y 407 and 1,272 um).

The eleven SRAMs take 1.66 mW: 0.29 mW for each bin memory, 0.18 mW for each line-buffer memory and
0.04 to 0.07 mW for each correction buffer. Their select is the write or the granted read of the
cycle, so they are enabled only on an access.

Conclusions
-----------

Four register groups that are clocked in every cycle but load rarely take 21.0 mW, and their share of
the clock tree about 9 mW more, against the 7.7 mW that the revision must give back. Data wiring
takes under 1.2 mW at the row engine's edges, so moving the row engine can save little. The low-power
revision's plan takes these figures.

The breakdown script failed, as it must, on a file cut to half its instances (``the instances add up
to 23.87 mW, the run gives 76.69``) and on one without the power columns.
