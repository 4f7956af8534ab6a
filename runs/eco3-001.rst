ECO 3: release 1.4's repair on release 1.3's routed database
============================================================

The repaired RTL (``eco/eco3_rtl.patch``, 5354b88) was synthesized with release 1.2's script and
compared with release 1.3's layout netlist (``build/slc_eco2/eco2.v``, rebuilt from DEF ``0b42188b``).
164 endpoints differed on the vectors. Copying their cones whole, as release 1.3's ECO did, gave 2,996
cells, nearly all of them the ring's interpolation data path, whose registers change only through the
squash that the line-start repair redefines. Each run below is the three ECO sessions on eight threads
(``taskset -c 0-7``), timed by the finishing session on the flow's extraction with sign-off's scaled
capacitance (1.12 at slow, 0.88 at fast).

Runs
----

===  ==========================================================  ========  ========  ==========  ==================
Run  Change list                                                 Cells     Setup,    Markers     Equivalence
                                                                 added     slow      left        of the layout
===  ==========================================================  ========  ========  ==========  ==================
r1   cone nets taken where the vectors pair them with a layout   615       -0.019    0           not equivalent,
     net (570 in the list); router pin access in up to 20                                        186 points
     rounds (five stopped with 41 pins shut in)
r2   cone nets taken only where proved equal (1,081 in the       1,642     -4.248    stopped     not run
     list), no substitution                                                (global
                                                                           route)
r3   as r2, with the squash and a read-data net substituted      884       +0.181    0           not equivalent,
     (640), repair margin 0.1 ns, pinless repair nets deleted,                                   7 points
     held nets near a violation released, antennas bridged
r4   as r3, the registers of the redefined conditions rebuilt    986       +0.269    0           not equivalent,
     after a substitution, read-data net not substituted (730)                                   tap bank
r5   as r4, the tap bank's write substituted at its own net      1,012     +0.260    0           equivalent
     and the bank taken as changed (731)
===  ==========================================================  ========  ========  ==========  ==================

In r1 the vectors paired 2,009 of the cone's nets with layout nets, and the proof found 186 points that
differ, among them ``head_due_time``: the pairing by vectors is not sound, as release 1.3's first ECO
runs had shown. Its worst path also lost setup on a kept data-path net that gained a load far away::

    u_correction._5730_/Y (sg13g2_nor2b_2)  fanout 4  0.110 pF  slew 0.715 ns
    eco3_u_correction._6060_/Y  ->  u_correction.ring_i[2][18]/D    slack -0.019 ns (slow)

In r2 a net is taken only where both are built alike cell by cell (183 nets) or depend on the same at
most 22 shared inputs and agree on every combination (1,406 nets). The ring's registers then took
copies of the interpolation's adders, small cells over long wires, and global route gave -5.93 ns;
the run was stopped there. The squash is one net, and ``--substitute`` puts the repaired squash on its
three loads, which fixes the ring's 64 changed registers with 9 cells. In r3 the proof found 7 points
that differ (``rdata_q[2]``, ``rdata_q[5]``, ``request_valid``, ``stage1_valid``, ``stage2_valid``,
``row_missing``, ``a_correct``): the substitutions had been judged on the vectors, which seldom give a
TAP address during an APB reset or a frame start while the line-start pass waits. From r4 on the
registers that read a redefined condition are rebuilt from their cones after any substitution
(``--strict-rebuild``); the read-data net that r3 had substituted then fixed nothing and was left out,
and the proof found the tap bank's registers and its gate different, because the tap write's own net
had not been rewired. r5 substitutes the repaired tap write at the layout's tap-write net (``u_regs._04804_/X``,
the gate that the proof's trace named) and takes the bank and its gate as changed (``--changed``), so
that the substitution is tried on them.

The routing session of r3 first stopped on two nets that repair had left without a pin, which the
placed DEF leaves out; such nets are now deleted. It then left one Metal2 minimum-area marker on a new
net beside held wiring and four antenna violations on routed nets (ratios 209 to 235 against 200).
The session now releases the held nets within about 1 um of a marker on Metal1 to Metal3 and routes
again, and bridges antenna violations on the routed nets (``repair_antennas -jumper_only``) before
writing them. Release 1.3's layout, rebuilt by the changed sessions, is byte for byte the same (DEF
``0b42188b``): it has neither pinless nets, markers nor antenna violations at those points.

Result
------

r5 is the layout of ``eco/eco3_netlist.tcl`` (e7d42c9), ECO DEF ``fc40a0e0``, GDS ``f93ad055``::

    eco: change list eco3_netlist.tcl: 731 cells added, 663 removed, 115 pins rewired, 731 nets new
    eco: placed and repaired, setup 0.075 ns, hold 0.079 ns
    eco: 88496 cells kept, 0 of them moved
    eco: global route, setup -0.359 ns, hold 0.091 ns, 1914 nets routed again
    eco: cells 1012 added, 663 removed, 0 moved, 0 resized; 1967 nets to route again, 663 gone
    eco: 363 kept nets released in all, 2330 nets routed in round 16
    eco: 0 router violations
    eco: 0 antenna violations
    eco: extracted, setup 0.257 ns, hold 0.058 ns

The global route's -0.359 ns is a kept row-engine path, as in release 1.3's ECO, which repair may not
touch and which the extraction gives +0.26 ns. ``make eco3-route-check``: 0 router markers, slow setup
+0.260 and hold +0.210 ns, fast setup +0.990 and hold +0.060 ns. ``make eco3-route-diff``: 2,988 nets
differ from release 1.3's layout (663 gone, 1,012 new, 1,313 rewired or released), and 5 nets routed
again came out with their old wiring. ``make eco3-notch-check``: 0 shapes in the notch, 35 of 35 output
pins on a notch edge. ``make eco3-floorplan-check``: pass, placed utilization 0.743, release 1.3's 8
chains (1,704 to 1,709 flops on ``pix_clk``, 664 and 665 on ``apb_clk``). ``make
eco3-equivalence-layout``: equivalent. ``make eco3-equivalence-release``: release 1.3's layout netlist
differs from the repaired netlist with a counterexample (exit 1). ``make bench-eco3-netlist``: all six
new runs pass on the layout netlist in the four-state simulator, in 68 to 111 s each.

Not run here: the project's own checks that ``make signoff`` runs after the sign-off command (scan
shift, four-state reset, clock report, views against the block), which are in ``signoff-012``.
