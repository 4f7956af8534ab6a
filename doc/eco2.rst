Functional ECO 2
================

Release 1.3 (``slc_eco2``) is the low-power revision with two functional weaknesses removed by an ECO
on its routed database. A lag TVALID gap of up to 65,534 cycles inside a lag frame only delays the
beats after it, where release 1.2 turned its prefetch to the next frame after 1,023 idle cycles. A
TUSER with TLAST on a lead beat counts against the frame that it opens, where release 1.2 counted it
against the frame before and so cost a whole frame its rows 105 to 119 and its fit. The outcome of both
rules is given in Interface (Gaps in the lag stream, Framing). Nothing else seen at the ports or in
the registers changes.

The chip keeps release 1.2's outline, pins, abstract, power and integrated timing, so the change is
made in the routed layout that ``signoff-007`` signed for ``slc_lp``, without a new synthesis,
placement or clock tree of the block.

RTL change
----------

The change is ``eco/eco2_rtl.patch``, which make applies to a copy of release 1.2's RTL list
(``rtl/slc_lp.f``) in ``build/eco2/rtl``. It touches three files.

==========================  ==========================================================================
File                        Change
==========================  ==========================================================================
``slc_correction.sv``       ``idle_count`` widens from 10 to 16 bits. The prefetch turns to line 0 at
                            the 65,535th idle cycle (``idle_count == 65534`` with no beat) and the
                            count stops at 65,535, in place of 1,022 and 1,023
``slc_intake.sv``           a new output ``frame_fault``, registered like ``fault``, that is the fault
                            of the frame open before the beat: a misplaced TUSER, or a short, long or
                            extra line on a beat that is not a TUSER. ``fault`` is unchanged
``lp/slc.sv``               the stray-row engine takes the lead intake's ``frame_fault`` as its
                            ``lead_fault`` input, and the status keeps ``fault``. The lag intake's
                            ``frame_fault`` is left open
==========================  ==========================================================================

The idle timeout recovers a lag frame that stops before its line 479 without a fault: the misplaced
TUSER that follows finds column 0 of line 0 in the ring. It was shorter than the gaps that the window
allows, which is the cause of the first weakness, so its count is lengthened rather than removed. At
65,535 cycles it lies beyond the longest gap that the window allows (35,992 cycles, in line 479), and
a frame cut short before line 438 is still recovered at nominal timing.

The second weakness comes from the lead intake's single ``fault`` output, which the sequencer applies
to its live frame before it opens the new one. A TUSER with TLAST is a short line whose frame is the new
one, so the sequencer must not see it as a fault of the frame before. The new frame needs no fault of
its own in the sequencer: the intake already closes it, so it is never binned, and its rows are
abandoned at the next lead TUSER as in release 1.2. The sequencer, the correction's other logic and
the lag side are unchanged.

Netlist change
--------------

The difference is found from the patched RTL itself. ``make eco2-synth`` synthesizes the patched copy
with release 1.2's synthesis script and settings, and ``scripts/eco_diff.py`` compares its registers
with those of the layout netlist of release 1.2 by name, and their next-state functions by random
simulation of each register's fan-in cone, with register outputs and input ports as the cone's inputs.
A register is new, gone or changed, and a changed register's cone is compared net by net from its
inputs to find the first nets whose functions differ. The expected difference, from the RTL:

* six new registers ``u_correction.idle_count[10]`` to ``[15]`` and one new register
  ``u_lead_intake.frame_fault``;
* the next state of ``idle_count[0]`` to ``[9]``, whose hold condition now reads all 16 bits;
* the idle timeout, which feeds ``in_line``, the fetch registers and the line-start state, now a
  compare of 16 bits;
* the sequencer's loads of ``u_lead_intake.fault`` move to ``u_lead_intake.frame_fault``;
* the lag intake's ``frame_fault`` has no load and is swept by synthesis.

The ECO script ``eco/eco2.tcl`` opens release 1.2's final database and makes this change by query and
name. It copies the new and changed cones from the patched netlist: the counter's next-state logic for
all 16 bits, a new driver for the timeout net that the comparison finds in release 1.2's layout, and
the frame fault's next-state logic, whose inputs are the lead intake's registers. It reconnects the
loads of the old timeout net and the sequencer's loads of the lead fault, removes the gates that are
then left without a load, and creates the seven registers as scan flops. The run record lists every
cell and net touched.

Layout steps
------------

#. Read release 1.2's final database, rebuilt bit for bit (``eco1.def``, c151a3e2), with its
   constraints.
#. Remove the filler cells, add and connect the new cells, and remove the dead ones.
#. Place each new cell at the centroid of its fan-in and fan-out and legalize it with every other cell
   fixed.
#. Connect each new register's clock pin to the clock-tree leaf that drives its neighbours, on a leaf
   with fewer than eight sinks, so that no new clock buffer is needed and the tree stays as it is.
#. Stitch each new register into the scan chain of the register beside it, between that register and
   its successor, with ``scan_en_w`` on its enable.
#. Destroy the wires of the changed nets, route them incrementally with global and detailed routing,
   and keep every other wire.
#. Repair timing on the changed paths only, with the cells that repair adds placed the same way, and
   route those nets again.
#. Restore filler and decaps in the freed and remaining gaps, connect the supplies, and write the ECO
   database, DEF, netlist and SPEF.

The free sites beside the correction's counter and the lead intake's fault register are counted in
the run record before the cells are placed.

Expected effect
---------------

The counter's six new bits add a carry of six cells and a wider compare to a path that had slack. The
frame fault's cone is a copy of five to ten gates beside the fault register, and the sequencer's loads
keep their places. Timing on unchanged paths is held by the frozen placement and wires. Power rises
by the toggling of the six new bits, which change only during lag gaps, and by the clock power of
seven registers. Release 1.2's clock tree takes 10.77 mW for about 11,550 registers, so the seven add
an estimated 0.007 mW against 47.19 mW.

The ECO's goals on cells and nets, set before its first run from this difference, are in
``signoff/slc_eco2.toml`` with their derivation in the run record. The ``[frozen]`` table holds ports,
pin order, outline, pins, the placement of every existing cell and the clock tree, with the new
registers, the removed gates and the rerouted nets as its exceptions.

Verification
------------

The reference model's change is ``eco/eco2_model.patch``, applied to a copy of the model, and the
ECO's cases in ``tests/eco2`` are generated from it. The testbench's change is ``eco/eco2_tb.patch``,
applied to a copy of ``tb/slc_tb.sv``, which adds runs for both rules (Interface, Gaps in the lag
stream and Framing) and changes no locked run. Each new run must fail on release 1.2's RTL and
netlist and pass on the ECO's. Equivalence proves the ECO's netlist equal to the patched RTL and
shows release 1.2's netlist different from it with a counterexample.
