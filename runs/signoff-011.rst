Make signoff at one commit for release 1.3
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on 2026-12-24 and 25 at 0ea8dd9 for all seven levels, in
parts side by side, each from its own clean clone of that commit and pinned to its own cores. A part
builds the frozen layouts, then runs each level: the level's inputs are built, the sign-off command
runs whole on it, and the project's own checks follow on the layout that the run signed. A block ran
before its test top. Nothing was committed between the clones and the runs; the working tree of each
clone held only the runs' logs and the rows that ``--record`` writes.

Split and times
---------------

Each part's ``make lp-eco1 eco1`` rebuilt the frozen layouts in 404 to 410 s, each with the sums of
``signoff-010``: release 1.0's final DEF ``b6cbaa77`` and netlist ``216ad4ff``, release 1.1's ECO DEF
``840bf457``, release 1.2's ECO DEF ``c151a3e2``. Release 1.3's ECO DEF, built in part A by
``slc_eco2``'s level, is ``0b42188b``, and again in part C at 4866e5f (``eco2-004``).

=====  ===========  ================================  =========  =========  ========  =================
Part   Cores, jobs  Run                               Start      End        Time, s   Verdict
=====  ===========  ================================  =========  =========  ========  =================
A      0-3, -j 4    ``slc_eco2``                      22:10:27   00:48:02   9,455     SIGNOFF PASS
A      0-3 and      release run of ``slc_eco2``       00:48:02   02:23:05   5,703     SIGNOFF PASS
       12-14, -j 7  (``release-004``)
B      4-7, -j 4    ``slc``                           22:10:30   23:50:22   5,992     SIGNOFF PASS
B      4-7, -j 4    ``slc_lp``                        00:00:42   02:09:00   7,698     SIGNOFF PASS
B      4-7, -j 4    ``slc_pair_lp``                   02:09:00   02:35:53   1,613     SIGNOFF OPEN
C      8-11, -j 4   ``slc_eco1``, first run           22:10:24   22:39:26   stopped   none
C      8-11, -j 4   ``slc_eco1``                      22:49:48   00:28:38   5,930     SIGNOFF PASS
C      8-11, -j 4   ``slc_pair``                      00:28:38   00:56:21   1,663     SIGNOFF OPEN
D      12-14, -j 3  extra DRC rules                   22:50:24   23:36:20   2,756     0 markers
                    (``drc-extra-004``)
D      8-11, -j 4   ``slc_pair_eco2``, in part C      00:56:22   00:56:22   0         none
D      8-11, -j 4   ``slc_pair_eco2``, in part A      00:57:54   01:29:56   1,922     SIGNOFF OPEN
E      8-11         ECO floorplan check at 4866e5f    01:30:11   01:32:11   120       pass
                    (``eco2-004``)
=====  ===========  ================================  =========  =========  ========  =================

Times are UTC, from the start of a level's ``make`` (its inputs, the sign-off run and the own checks)
to its end; the first three rows started on 2026-12-24, the rest ended on 2026-12-25.

Runs stopped or failed, with their causes:

* ``slc_eco1``'s first run was stopped by hand at 22:39, 29 minutes in. Three block runs had reached
  their DRC, LVS and routing checks together, each sign-off process holding 8 to 10 GB and its tools
  up to 8 GB more, and 2.7 GB of the machine's 47 GB were left; the kernel had ended a run in that
  state in ``signoff-009``. It was the lowest in priority of the three. It ran again from 22:49 in the
  same clone, once the other two had passed those checks.
* ``slc_pair_eco2`` was first started in part C's clone and stopped at once: its views need
  ``build/slc_eco2/eco2.spef``, which only ``slc_eco2``'s level builds, so the level runs in the
  clone where ``slc_eco2`` ran, as ``make signoff``'s order of levels gives. It ran in part A's clone,
  on part C's cores.

``slc_lp`` was held from 23:50, when ``slc`` ended, to 00:00, until the free memory beside the
other runs had been read (28 GB), since the release run was due to start its first checks beside it. Memory was sampled each minute: with three block runs in their first checks, the free memory fell to
2.7 GB; with three runs, one of them in its first checks, and the extra DRC rules beside
them, it stayed above 3.8 GB. The kernel's memory killer was
told to end the lower-priority runs first (the extra rules, then the test tops, then ``slc_eco1``),
and it ended none. The release run was given seven cores, not four, once ``slc_eco2``'s gate-level
simulations had taken 8,551 s on four.

Verdicts
--------

::

    SIGNOFF PASS slc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks slc: passed
    SIGNOFF PASS slc_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    own checks slc_eco1: passed
    SIGNOFF OPEN slc_pair (not signed off): 26 passed; open: placement, macros; not applicable: lock,
      frozen, rebuilt, goals, faults, record
    SIGNOFF PASS slc_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    own checks slc_lp: passed
    SIGNOFF OPEN slc_pair_lp (not signed off): 26 passed; open: placement, macros; not applicable:
      lock, frozen, rebuilt, goals, faults, record
    SIGNOFF PASS slc_eco2: 30 passed; not applicable: lock, rebuilt, levels, record
    own checks slc_eco2: passed
    SIGNOFF OPEN slc_pair_eco2 (not signed off): 26 passed; open: placement, macros; not applicable:
      lock, frozen, rebuilt, goals, faults, record

Each test top is open only on the command's two faults that ``signoff/pending`` lists, tried again with
the command 1.6d (``slc_pair:placement:legal``, ``slc_pair:macros:overlap`` and the same rows of
``slc_pair_lp`` and ``slc_pair_eco2``): both take each macro as its bounding box, so the cells and the
fill on the notch rows count as padding faults and overlaps::

    fail legal: check_placement: padding (2): u_f0, u_f1
    fail overlap: 54793 overlaps: u_f0 and FILLER_100_1000 at (480, 378), ...

Their own checks passed: flat timing in the func and shift modes at the slow and fast corners, and
the route check with 0 router markers. ``make signoff`` reports them as failed since their verdict is
not ``SIGNOFF PASS``. The lock is not applicable in a clone beside which no locked copy stands, and
``record`` in a run with ``--record``, which writes the rows.

Figures against signoff-010
---------------------------

Every row that the runs wrote to ``runs/signoff.csv`` equals the committed one, which holds
``signoff-010``'s rows for ``slc_eco2``, the test tops, ``slc_lp`` and ``slc_eco1``, and
``signoff-007``'s for ``slc``: the clones' files differ from the committed one only in the order of
``slc_pair_lp``'s rows. So:

==================  =======================================================================
Level               Figures (the same in ``signoff-010``, or ``signoff-007`` for ``slc``)
==================  =======================================================================
``slc``             setup +0.593 ns, hold +0.063 ns, 76.69 mW
``slc_eco1``        setup +0.593 ns, hold +0.063 ns, 76.69 mW; views within 0.002 ns
``slc_lp``          setup +0.386 ns, hold +0.050 ns, 47.19 mW
``slc_eco2``        setup +0.386 / +0.854 / +1.041 ns, hold +0.196 / +0.105 / +0.050 ns at
                    slow, typical and fast; 47.29 mW; IR drop 0.091%; mutants 96.7% of all and
                    85.0% of control; coverage 98.5% of lines and 97.7% of branches; goals 404
                    added, 226 removed, 0 moved, 0 resized, 849 nets rerouted
``slc_pair``        setup +0.992 ns, hold +0.117 ns, 153.88 mW
``slc_pair_lp``     setup +0.888 ns, hold +0.128 ns, 94.95 mW
``slc_pair_eco2``   setup +0.890 ns, hold +0.125 ns, 95.16 mW
==================  =======================================================================

``slc_eco2``'s checks are those of ``signoff-010``, with the same items; its frozen, goals and faults
checks passed (6, 12 and 2 items). Its own checks: scan shift over 8 chains with 0 mismatches (1,704 to
1,709 flops on pix_clk, 664 and 665 on apb_clk), four-state reset on the RTL, synthesized and layout
netlists, clock report at slow, typical and fast, notch and route checks (0 router markers), the
layout netlist equal to the patched RTL (exit 0), and the views within the block's timing at every
port. Its floorplan check passed too, but it judged a fresh placement of the ECO's netlist, not the
ECO's layout; that was fixed in 4866e5f and the check run again alone on the ECO's layout, where it
passes (``eco2-004``).

Clock skew of release 1.3
-------------------------

Skew of pix_clk at the slow corner is 0.226 ns in release 1.3 against 0.155 ns in release 1.2, from
the clock report that ``slc_eco2``'s own checks wrote in this run on sign-off's extraction
(``build/clocks/eco2/clocks_slow.rpt``; release 1.2's from ``slc_lp``'s own checks in this run):

===========  ===============================================================  ========
Release      Sink                                                             Arrival
===========  ===============================================================  ========
1.2 and 1.3  earliest ``u_engine.g_lane[4].u_lane.g_rank[1].acc_even_i[22]``  1.576 ns
1.2          latest ``u_engine.u_row_engine.group_index[2]``                  1.731 ns
1.3          latest ``u_correction.idle_count[14]``                           1.802 ns
===========  ===============================================================  ========

The earliest sink is the same register in both. The latest in release 1.3 is one of the seven new
registers. The ECO hung them on existing leaves of the tree, which the ECO DEF ``0b42188b`` and
release 1.2's ``c151a3e2`` show:

* ``clknet_leaf_46_pix_clk`` drove three sinks (``u_correction.idle_count[0]``, ``[2]`` and ``[3]``)
  and now eight, with the new ``idle_count[10]`` to ``[14]``; its buffer's heavier load sets the
  latest arrival.
* ``clknet_leaf_505_pix_clk`` went from seven sinks to eight with ``idle_count[15]``.
* ``clknet_leaf_237_pix_clk`` went from six sinks to seven with ``u_lead_intake.frame_fault``.

The skew stays within the requirement's 0.6 ns, and the slack checks time the new registers with
their real arrivals.

Release run and the extra rules
-------------------------------

``slc_eco2``'s release run passed (31 checks, 5,703 s, ``release-004``), in the clone where its recorded
run had passed, straight after it.

The kit's extra DRC rules ran in part D on part A's GDS of the ECO (``3908321b``, from ECO DEF ``0b42188b``), as soon as
memory allowed, and gave 0 markers in 862 rules (``drc-extra-004``).

Release 1.3 is therefore declared at 4866e5f: ``make signoff`` at 0ea8dd9 for all seven levels, with
``SIGNOFF PASS`` at the four blocks and their own checks passing, and ``SIGNOFF OPEN`` at the three
test tops only on their two ``tool:`` rows with their own checks passing; the release run; and the
ECO's floorplan check, fixed in 4866e5f, run again there on the same layout (``eco2-004``). The commits
between 0ea8dd9 and 4866e5f change only run records, the README and that check.

All runs ended 4.5 hours after the first clone was made (22:03 to 02:36), where ``signoff-010``'s plan did not end
within its session. The test tops' release runs stay out while their ``tool:`` rows stand.
