Functional ECO 2
================

Release 1.3 (``slc_eco2``) is the low-power revision with two functional weaknesses removed by an ECO
on its routed database. A lag TVALID gap that the line window allows only delays the beats after it,
where release 1.2 turned its prefetch to the next frame after 1,023 idle cycles. A TUSER with TLAST
on a lead beat counts against the frame that it opens, where release 1.2 counted it against the frame
before and so cost a whole frame its rows 105 to 119 and its fit; and the lag replay of such a beat no
longer takes the pairing of the next lead frame. The outcome is given in Interface (Gaps in the lag
stream, Framing, Pairing). Nothing else seen at the ports or in the registers changes, except the
scan chain lengths (Interface, Scan) and the recovery of a lag frame cut inside its line 479.

The chip keeps release 1.2's outline, pins, abstract, power and integrated timing, so the change is
made in the layout that ``signoff-007`` signed for ``slc_lp`` (``build/slc_lp/eco1.odb``), without a
new synthesis, placement or clock tree of the block. The plan was reviewed before the RTL change was
written (design review, ECO 2 review), and its findings are taken in below.

RTL change
----------

The change is ``eco/eco2_rtl.patch``, which make applies to a copy of release 1.2's RTL list
(``rtl/slc_lp.f``) in ``build/eco2/rtl`` (``make eco2-rtl``). It touches three files.

==========================  ==========================================================================
File                        Change
==========================  ==========================================================================
``slc_correction.sv``       ``idle_count`` widens from 10 to 16 bits. The prefetch turns to line 0 at
                            the 8,192nd idle cycle, or the 65,535th from the first beat of line 479
                            to its TLAST, and only while it waits for a line other than line 0. The
                            count stops at 65,535. A lag TUSER beat that carries TLAST takes no
                            pairing, and ``LAG_UNPAIRED`` keeps its rule
``slc_intake.sv``           a new output ``frame_fault``, registered like ``fault``, that is the fault
                            of the frame open before the beat: a misplaced TUSER, or a short, long or
                            extra line on a beat that is not a TUSER. ``fault`` is unchanged
``lp/slc.sv``               the stray-row engine takes the lead intake's ``frame_fault`` as its
                            ``lead_fault`` input, and the status keeps ``fault``. The lag intake's
                            ``frame_fault`` is left open
==========================  ==========================================================================

The idle limit recovers a lag frame that stops before its line 479 without a fault: the misplaced
TUSER that follows finds column 0 of line 0 in the ring. It was shorter than the gaps that the window
allows, which is the cause of the first weakness, so it is lengthened rather than removed. The window
allows gaps of up to 3,996 cycles in lines 0 to 478 and 35,992 in line 479, so the two limits keep a
margin for longer line periods, and a frame cut in lines 0 to 478 is still recovered at nominal
timing, as the locked bench's commit run needs (design review, E4). A frame cut inside line 479 and a
long gap there cannot be told apart before the next TUSER, and the window's gap wins.

The second weakness comes from the lead intake's single ``fault`` output, which the sequencer applies
to its live frame before it opens the new one. A TUSER with TLAST is a short line whose frame is the new
one, so the sequencer must not see it as a fault of the frame before. The new frame needs no fault of
its own in the sequencer: the intake already closes it, so it is never binned, and its rows are
abandoned at the next lead TUSER as in release 1.2. The sequencer already carries a frame's remaining
rows through any number of lead TUSERs until row 0 of a later frame is due (E3), and is unchanged. The
lag stream replays such a beat 72 lines later, after the next lead TUSER, where it would take that
frame's pairing and leave the next whole lag frame unpaired (E1), so a lag frame closed at its TUSER
beat takes no pairing.

Netlist change
--------------

The difference is found from the patched RTL itself (``make eco2-change``). ``make eco2-synth``
synthesizes the patched copy with release 1.2's synthesis script and settings, and
``scripts/eco_diff.py`` compares it with release 1.2's layout netlist. Registers and memory pins are
the endpoints, matched by name, and each endpoint's next-state function is compared by simulating
its cone on two independent sets of 4,096 vectors, with register and memory outputs and input ports
as the cone's inputs and ``scan_en_w`` and ``scan_mode_w`` held at 0. Each bus takes its own bias in
each 64-vector word, from 0.2% to 99.8%, so that a count at all ones or one below it occurs (design
review, E8). The correction's registers that read a signal that the RTL change redefines (the idle
limit, the pairing strobe and the line-end and fetch conditions built on them) are taken as changed
whether or not the vectors show it, because a difference that needs several rare conditions at once
can escape them.

The RTL rewires the sequencer's ``lead_fault`` from ``fault`` to ``frame_fault``, so the layout's
loads of ``u_lead_intake.fault`` that lead only to changed endpoints take the new register's output.
Every other changed endpoint takes its next-state cone copied whole from the patched netlist, down to
register, memory and port outputs, which match by name. Cells left without a load are removed. The
result is simulated against the patched netlist at every endpoint and proved by equivalence.
``eco/eco2_netlist.tcl`` is the change list that the difference writes, and ``make eco2-change-check``
holds it to what the patched netlist gives now.

Earlier forms of the difference matched nets inside the cones to layout nets of the same function on
the vectors, which gave fewer cells, but the layout's equivalence check twice found a match that was
wrong (a misplaced-TUSER compare, then a fetch condition, each equal on every vector but not in
function), so nothing inside a cone is reused now (``eco2-001``).

The difference of the final RTL: 1,461 changed endpoints, 1,419 of them in the sequencer behind the
lead fault, fixed by moving 3 loads; 51 in the correction and the 7 new registers, for which 367 cells
are added and 226 removed.

Layout steps
------------

``eco/eco2.tcl`` (``make eco2``) makes the change on release 1.2's signed-off database by query and
name:

#. Read ``build/slc_lp/eco1.odb``, which ``make lp-eco1`` rebuilds bit for bit (DEF c151a3e2), with its
   constraints, and note every cell's master and place.
#. Remove the fill and the one decap, add the change list's cells and nets, rewire its pins and remove
   its dead cells. The seven new registers are scan flops.
#. Place each new cell at the mean place of the cells that its nets reach. Each new register goes
   beside the nearest register of its own unit that sits on an ungated ``pix_clk`` leaf with fewer
   than eight sinks and has a scan successor, and takes that register's clock leaf, reset net and
   scan enable net (E2, E6, E7). It joins the scan chain right after that register.
#. Hold every kept cell and every untouched net, and repair slew, load, fanout and setup on the
   changed nets alone. Estimates take sign-off's capacitance at each corner, 1.12 times the extracted
   at slow and 0.88 times at fast, since the cones put small cells on long wires whose delay grows
   faster than their load; the changed nets' slew is bounded at 1.0 ns, and setup repair goes on to
   every changed path within its reach rather than stopping at a kept path that it may not touch
   (``eco2-003``). Cells that repair shifted go back to their places, and the legalizer places the
   new cells with every kept cell fixed; the same follows the repair at global route.
#. Destroy the wires of the changed nets and route them again globally. Put back the decap and the
   fill, connect the supplies, and write ``reports/9_eco2_cells.rpt`` with every cell added, removed,
   moved or resized, every net gone with a removed cell and every net to route again, and the placed
   layout as DEF with the global routes as guides (``eco2_placed.def``, ``eco2.guide``).

``eco/eco2_route.tcl`` then routes the changed nets in detail in a session of its own, read from that
DEF. A detailed router rips up wires beside the ones that it routes, kept and clock nets too, whatever
their wire type or hold flag (``eco2-002``: 118 kept nets changed so in ``eco2-001``). Here every kept
signal net becomes a special net whose shapes, vias and patches included, are special wires, which
the router takes as fixed metal, and only the nets of the route list are routed:

#. A kept net whose Metal1 or first cut lies on a pin of a new cell would short it, and is released
   (routed again) before routing; none does in the final change.
#. Where held Metal2 shuts a new cell's pin in, the router stops and names the pins without an access
   point. The held nets with Metal1 or Metal2 shapes within Metal2's spacing (0.21 um) of those pins
   are released, and the router runs again, for at most five rounds.
#. The output pins stand back from the notch edge while the router works, by what release 1.1's pin
   stage drew out, since the router counts a pin on the outline as a short against the outside of the
   L; only the routed nets' wiring leaves the session, so the pins keep their shapes.

``scripts/def_splice.py`` writes the routed nets' entries into the placed DEF and copies every other
line unchanged. ``eco/eco2_finish.tcl`` reads the same entries into the placed database, which keeps
release 1.2's port order (a DEF read back puts the supply ports first, and the LEF abstract with
them), and writes ``build/slc_eco2/eco2.def`` from it; make compares that DEF with the spliced one byte
for byte. The session checks antennas, times the layout with sign-off's scaled capacitance at each
corner, and writes the ECO's database, netlist and SPEF
(``build/slc_eco2/eco2.*``) with its timing. A net that the ECO did not touch or release keeps its
wiring byte for byte.

.. figure:: layout/slc_eco2_routed.png
   :width: 100%

   The ECO macro (``make eco2-picture``, layout of ``eco2-003``): the 404 added cells as red crosses,
   the 623 routed nets in yellow, over the cells, the eleven SRAMs and the outline with its notch at
   the lower left. The correction's cells lie left of the centre, between the SRAMs; the top-level
   gates of the lead-fault path lie at the top right.

Effect
------

Timing on unchanged paths is held by the frozen placement and wires. Power rises by the clock power of
seven registers, about 4.9 uW each from release 1.2's power report (E9), so about 0.04 mW against
47.19 mW, and by the counter's six new bits, which toggle only in lag gaps and blanking. The figures
of the ECO's run and its sign-off are in the run records ``eco2-001`` and ``signoff-008``.

The ECO's goals on cells and nets are set in ``signoff/slc_eco2.toml`` from the netlist difference,
with their derivation there and in ``eco2-001``. The ``[frozen]`` table holds ports, pin order, outline,
pins and the clock tree against release 1.2's layout, with the seven new registers as the tree's new
sinks; the goal of no moved cell holds the placement of every kept cell, since the frozen placement
item would also count the removed gates.

Verification
------------

The reference model's change is ``eco/eco2_model.patch``, applied to a copy of the model, and the
ECO's cases in ``tests/eco2`` are generated from it. The testbench's change is ``eco/eco2_tb.patch``,
applied to a copy of ``tb/slc_tb.sv``, which adds the runs ``gaps`` and ``tuser_last`` for both rules
(Interface, Gaps in the lag stream, Framing and Pairing) and changes no locked run (Verification,
Release 1.3). Each new run must fail on release 1.2's RTL and
netlist and pass on the ECO's. Equivalence proves the ECO's netlist equal to the patched RTL and
shows release 1.2's netlist different from it with a counterexample.
