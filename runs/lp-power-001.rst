Low-power revision, power 1: the gates' gain, and power recovery
================================================================

``signoff run signoff/slc_lp.toml --only power`` ran on 2026-12-23 on the layout of ``lp-route-001``
and on two layouts with power recovery, each into its own folder, with the same workload run, clocks
and corner as ``power-001``. ``make power-breakdown`` grouped each as in ``power-001``.

The gates
---------

The revision gives 47.19 mW against release 1.1's 76.69 mW, 38% less and 21.8 mW under the limit of
69.0 mW.

=====================  ===========  ========  =========
Unit                   Release 1.1  Revision  Change
=====================  ===========  ========  =========
clock tree             21.81        10.77     -11.04
row engine             17.34        8.27      -9.07
column lanes           10.97        11.04     +0.07
sequencer              8.53         1.75      -6.78
APB and registers      3.44         0.69      -2.75
correction             2.95         3.05      +0.10
fit                    2.72         2.72      0.00
binning                2.70         2.71      +0.01
line buffer            2.69         2.69      0.00
scale                  1.60         1.59      -0.01
intake                 1.53         1.54      +0.01
ports, scan and top    0.40         0.37      -0.03
total                  76.69        47.19     -29.50
=====================  ===========  ========  =========

==============================================  ===========  ========
Kind (mW)                                       Release 1.1  Revision
==============================================  ===========  ========
registers held through a feedback multiplexer   34.14        14.75
clock tree                                      21.81        10.77
registers loaded in every cycle                 8.99         10.15
other logic, nets under 500 um                  9.51         9.43
SRAMs                                           1.66         1.66
other logic, nets of 500 um or more             0.57         0.43
==============================================  ===========  ========

==========================  ===========  ========
Group (mW)                  Release 1.1  Revision
==========================  ===========  ========
row engine window           9.79         1.10
active taps                 6.78         0.00
pending taps                2.77         0.00
line-buffer capture         1.66         1.65
==========================  ===========  ========

The window's registers now count as loaded in every cycle of their own clock, which moves them from
the first kind of register to the second. The clock tree lost half its power, since the 4,792 gated
registers hang below gates that are closed in most cycles. Run figures::

    figures: power_mw=47.19, internal 33.30, switching 13.87, leakage 0.021, clock 10.77,
             sequential 24.92, combinational 9.83, macro 1.66

Power recovery
--------------

The plan tried sizing down cells on paths with slack after routing (Low-power revision, Power
recovery). Four attempts were made in the repair stage on the routed database:

1. With a setup margin of 0.1 ns on release 1.0's netlist, 1,865 cells were resized, and the stage then
   failed on five slews of 0.60 to 0.64 ns at the memories' data pins (limit 0.60).
2. With the review's exclusions (clock network and gates, the memories' input drivers and capture
   registers, the port buffers and registers) and release 1.1's margin of 0.6 ns, no cell was resized,
   since the revision's worst slack is 0.445 ns.
3. With the margin at the routed worst slack, a capacitance and then a slew violation remained, which
   a slew and capacitance margin of 5% in the design repair cleared.
4. With a margin of 0.1 ns and the exclusions, the stage ran clean.

==================================================  ========  =========================
Layout                                              Power     Sign-off setup / hold
==================================================  ========  =========================
no recovery                                         47.188    +0.386 / +0.050 ns
recovery to the routed worst slack, 920 cells       47.184    +0.281 / +0.050 ns
recovery to 0.1 ns                                  47.132    +0.027 / +0.014 ns
==================================================  ========  =========================

The best case saves 0.056 mW for nearly all of the sign-off setup margin, because 87,707 of the
92,897 cells are already of the smallest drive. Power recovery is therefore left out of the flow.

The power check notes that its activity comes from a run without cell delays, so glitch power is
left out, as in ``power-001``.
