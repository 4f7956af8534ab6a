Runs
====

Each run that decided something has a record beside this file. Slacks are setup at the slow corner in
ns. Before placement they are at ideal clocks with wires by fan-out, and rest on the slow Liberty views
of the SRAMs, so they are estimates. Area is the standard-cell area without the SRAMs (1.047 mm2).

=================  ==========  =======  ============  ======  ========  =========  ========  ==========  =========
Run                Date        Commit   Stage         WNS     TNS       Hold       Overflow  DRC         Area mm2
=================  ==========  =======  ============  ======  ========  =========  ========  ==========  =========
synth-001          2026-12-22  031801a  synthesis     -1.236  -730.976  not timed  n/a       n/a         2.117
synth-001 RANK 3   2026-12-22  031801a  synthesis     -1.194  -262.750  not timed  n/a       n/a         1.683
synth-001 RANK 2   2026-12-22  031801a  synthesis     -1.231  -228.460  not timed  n/a       n/a         1.238
place-001          2026-12-22  aaab0a1  placement     +0.09   0.00      not timed  4631      n/a         1.454
place-002          2026-12-22  aaab0a1  placement     +0.40   0.00      not timed  681       n/a         1.451
place-003          2026-12-22  aaab0a1  placement     -0.40   -2.83     not timed  1316      n/a         1.450
place-004a         2026-12-22  aaab0a1  placement     -17.92  -3178.02  not timed  129328    n/a         1.456
place-004b         2026-12-22  aaab0a1  placement     -2.02   -365.74   not timed  23102     n/a         1.458
place-004c         2026-12-22  aaab0a1  placement     -2.48   -575.77   not timed  9151      n/a         1.457
place-005          2026-12-22  aaab0a1  placement     -0.20   -0.27     not timed  635       n/a         1.449
place-006          2026-12-22  aaab0a1  placement     -0.01   -0.01     not timed  171       n/a         1.451
place-007          2026-12-22  d390753  placement     -0.01   -0.01     not timed  263       n/a         1.451
place-008          2026-12-22  34e439d  placement     +0.04   0.00      not timed  103       n/a         1.452
route-001          2026-12-22  20d5a44  clock tree    +0.41   0.00      +0.10      n/a       n/a         1.463
route-001          2026-12-22  20d5a44  global route  +0.31   0.00      +0.07      255       not routed  1.472
route-002          2026-12-22  83292ec  clock tree    +0.50   0.00      +0.10      n/a       n/a         1.454
route-002          2026-12-22  83292ec  global route  +0.59   0.00      +0.06      226       not routed  1.458
route-003          2026-12-23  206bb35  clock tree    +0.62   0.00      +0.10      n/a       n/a         1.488
route-003          2026-12-23  206bb35  global route  +0.63   0.00      +0.10      0         not routed  n/a
route-003          2026-12-23  206bb35  routed        +0.67   0.00      +0.04      0         0           n/a
route-004          2026-12-23  f3bf82c  routed        +0.66   0.00      +0.04      0         0           n/a
route-004 pair     2026-12-23  2dda9a7  routed        +0.375  0.00      +0.040     23        0           n/a
route-005          2026-12-23  eadeb5b  routed        +0.54   0.00      +0.07      0         0           n/a
route-005 pair     2026-12-23  eadeb5b  routed        -0.257  -0.257    +0.055     17        0           n/a
signoff-001        2026-12-23  206bb35  sign-off      +0.606  0.00      +0.038     n/a       0           1.492
signoff-002        2026-12-23  eadeb5b  sign-off      +0.459  0.00      +0.061     n/a       0           1.496
signoff-003 pair   2026-12-23  26cb69b  sign-off      -0.233  -0.233    +0.050     n/a       0           0.012
pair-001 before    2026-12-23  345b92d  routed        +0.879  0.00      +0.050     38        0           n/a
pair-001           2026-12-23  f4d27ca  routed        +0.999  0.00      +0.101     0         0           n/a
pair-001           2026-12-23  f4d27ca  sign-off      +0.995  0.00      +0.100     n/a       not run     n/a
pair-002           2026-12-23  f99227f  global route  +1.00   0.00      +0.11      39        not routed  n/a
pair-003           2026-12-23  3e4b66d  routed        +0.999  0.00      +0.092     0         0           n/a
pair-003           2026-12-23  3e4b66d  sign-off      +0.995  0.00      +0.093     n/a       not run     n/a
views-001          2026-12-23  7d69c11  views         n/a     n/a       n/a        n/a       n/a         n/a
views-002          2026-12-23  b295853  views         n/a     n/a       n/a        n/a       n/a         n/a
reset-001          2026-12-23  903c172  RTL           n/a     n/a       n/a        n/a       n/a         n/a
floorplan-001 row  2026-12-23  7d43319  placement     n/a     n/a       n/a        n/a       n/a         n/a
floorplan-001 col  2026-12-23  7d43319  global route  -0.37   -3.82     not timed  98        not routed  n/a
floorplan-001 rw   2026-12-23  7d43319  global route  -0.09   -0.39     not timed  643       not routed  n/a
floorplan-001 rr   2026-12-23  7d43319  global route  -1.00   -8.79     not timed  2411      not routed  n/a
floorplan-001 c2   2026-12-23  7d43319  global route  +0.31   0.00      +0.10      20        not routed  n/a
route-006          2026-12-23  7d43319  global route  +0.64   0.00      +0.10      0         not routed  n/a
route-006          2026-12-23  7d43319  routed        +0.61   0.00      +0.07      0         0           1.454
bench-iface-001    2026-12-23  ff35da3  RTL           n/a     n/a       n/a        n/a       n/a         n/a
bench-002          2026-12-23  7f368c0  RTL           n/a     n/a       n/a        n/a       n/a         n/a
signoff-004        2026-12-23  01d90f1  sign-off      +0.593  0.00      +0.063     n/a       0           1.500
signoff-005        2026-12-23  d8d65b9  sign-off      +0.593  0.00      +0.063     n/a       0           1.500
signoff-005 pair   2026-12-23  0b62eca  sign-off      +0.995  0.00      +0.093     n/a       0           0.007
release-001        2026-12-23  0b62eca  release       +0.593  0.00      +0.063     n/a       0           1.500
eco-001            2026-12-23  e0cbca4  ECO           +0.61   0.00      +0.14      n/a       0           n/a
eco1-001           2026-12-23  9029083  ECO 1         +0.61   0.00      +0.07      n/a       0           n/a
gds-001            2026-12-23  0dee5ae  GDS           n/a     n/a       n/a        n/a       n/a         n/a
drc-extra-001      2026-12-23  9029083  DRC           n/a     n/a       n/a        n/a       0           n/a
pair-004           2026-12-23  01a5123  routed        +0.232  0.00      +0.116     0         0           n/a
signoff-006        2026-12-23  923dcf8  sign-off      +0.593  0.00      +0.063     n/a       0           1.500
signoff-006 eco1   2026-12-23  d97dcd8  sign-off      +0.593  0.00      +0.063     n/a       0           1.500
signoff-006 pair   2026-12-23  d97dcd8  sign-off      +0.228  0.00      +0.116     n/a       0           0.005
release-002        2026-12-23  d97dcd8  release       +0.593  0.00      +0.063     n/a       0           1.500
power-001          2026-12-23  8816427  power         n/a     n/a       n/a        n/a       n/a         n/a
lp-rtl-001         2026-12-23  073eac5  RTL           n/a     n/a       n/a        n/a       n/a         n/a
lp-place-001       2026-12-23  58389a4  placement     -0.79   -2.89     not timed  n/a       n/a         n/a
lp-place-001       2026-12-23  58389a4  global route  -1.32   -6.22     not timed  > 0       not routed  n/a
lp-route-001       2026-12-23  0588442  clock tree    +0.31   0.00      +0.10      n/a       n/a         n/a
lp-route-001       2026-12-23  0588442  routed        +0.45   0.00      +0.06      0         0           n/a
lp-power-001       2026-12-23  0588442  power         n/a     n/a       n/a        n/a       n/a         n/a
pair-005           2026-12-23  ce1f851  routed        +0.998  0.00      +0.119     0         0           n/a
pair-005           2026-12-23  ce1f851  sign-off      +0.992  0.00      +0.117     n/a       not run     n/a
pair-lp-001        2026-12-24  23f3602  routed        +0.891  0.00      +0.128     0         0           n/a
drc-extra-002      2026-12-24  23f3602  DRC           n/a     n/a       n/a        n/a       0           n/a
signoff-007 lp     2026-12-24  23f3602  sign-off      +0.386  0.00      +0.050     n/a       0           1.452
signoff-007 p_lp   2026-12-24  23f3602  sign-off      +0.888  0.00      +0.128     n/a       0           0.006
release-003        2026-12-24  23f3602  release       +0.386  0.00      +0.050     n/a       0           1.452
signoff-007 p1     2026-12-24  23f3602  sign-off      n/a     n/a       n/a        n/a       stopped     n/a
signoff-007 eco1   2026-12-24  23f3602  sign-off      +0.593  0.00      +0.063     n/a       0           1.500
signoff-007 pair   2026-12-24  23f3602  sign-off      +0.992  0.00      +0.117     n/a       0           0.006
signoff-007 slc    2026-12-24  23f3602  sign-off      +0.593  0.00      +0.063     n/a       0           1.500
eco2-001 r1        2026-12-24  6fa1b52  ECO           -0.695  -1.73     +0.060     n/a       35          n/a
eco2-001 r4        2026-12-24  6f6b5d1  ECO           +0.447  0.00      +0.060     n/a       0           n/a
eco2-001           2026-12-24  41d7abe  ECO           +0.447  0.00      +0.060     n/a       0           n/a
pair-eco2-001      2026-12-24  652675e  routed        +0.903  0.00      +0.101     0         0           n/a
signoff-008 eco2   2026-12-24  41d7abe  sign-off      +0.386  0.00      +0.050     n/a       0           1.452
eco2-002           2026-12-24  3ba74c1  ECO           +0.360  0.00      +0.060     n/a       0           n/a
signoff-009 eco2   2026-12-24  f737553  sign-off      -0.227  -0.830    +0.050     n/a       0           n/a
eco2-003 r1        2026-12-24  f737553  ECO           -0.433  -2.69     +0.052     n/a       0           n/a
eco2-003           2026-12-24  f0f4c2d  ECO           +0.269  0.00      +0.052     n/a       0           n/a
signoff-010 eco2   2026-12-24  f0f4c2d  sign-off      +0.386  0.00      +0.050     n/a       0           1.454
signoff-010 p_e2   2026-12-24  f0f4c2d  sign-off      +0.890  0.00      +0.125     n/a       0           n/a
signoff-010 lp     2026-12-24  f0f4c2d  sign-off      +0.386  0.00      +0.050     n/a       0           1.452
signoff-010 p_lp   2026-12-24  f0f4c2d  sign-off      +0.888  0.00      +0.128     n/a       0           n/a
signoff-010 eco1   2026-12-24  f0f4c2d  sign-off      +0.593  0.00      +0.063     n/a       0           1.500
signoff-010 pair   2026-12-24  f0f4c2d  sign-off      +0.992  0.00      +0.117     n/a       0           n/a
drc-extra-003      2026-12-24  f0f4c2d  DRC           n/a     n/a       n/a        n/a       stopped     n/a
drc-extra-004      2026-12-24  0ea8dd9  DRC           n/a     n/a       n/a        n/a       0           n/a
eco2-004           2026-12-25  4866e5f  floorplan     n/a     n/a       n/a        n/a       n/a         n/a
signoff-011 slc    2026-12-24  0ea8dd9  sign-off      +0.593  0.00      +0.063     n/a       0           1.500
signoff-011 eco1a  2026-12-24  0ea8dd9  sign-off      n/a     n/a       n/a        n/a       stopped     n/a
signoff-011 eco1   2026-12-24  0ea8dd9  sign-off      +0.593  0.00      +0.063     n/a       0           1.500
signoff-011 pair   2026-12-25  0ea8dd9  sign-off      +0.992  0.00      +0.117     n/a       0           n/a
signoff-011 eco2   2026-12-24  0ea8dd9  sign-off      +0.386  0.00      +0.050     n/a       0           1.454
signoff-011 p_e2a  2026-12-25  0ea8dd9  sign-off      n/a     n/a       n/a        n/a       not run     n/a
signoff-011 p_e2   2026-12-25  0ea8dd9  sign-off      +0.890  0.00      +0.125     n/a       0           n/a
signoff-011 lp     2026-12-25  0ea8dd9  sign-off      +0.386  0.00      +0.050     n/a       0           1.452
signoff-011 p_lp   2026-12-25  0ea8dd9  sign-off      +0.888  0.00      +0.128     n/a       0           n/a
release-004        2026-12-25  0ea8dd9  release       +0.386  0.00      +0.050     n/a       0           1.454
eco3-001 r1        2026-12-25  e7d42c9  ECO           -0.019  -0.02     +0.059     n/a       0           n/a
eco3-001 r2        2026-12-25  e7d42c9  ECO           -4.248  n/a       +0.091     n/a       stopped     n/a
eco3-001 r3        2026-12-25  e7d42c9  ECO           +0.181  0.00      +0.057     n/a       0           n/a
eco3-001 r4        2026-12-25  e7d42c9  ECO           +0.269  0.00      +0.056     n/a       0           n/a
eco3-001           2026-12-25  e7d42c9  ECO           +0.260  0.00      +0.060     n/a       0           n/a
signoff-012 e3a    2026-12-25  c0e75c7  sign-off      n/a     n/a       n/a        n/a       killed      n/a
signoff-012 p_e3a  2026-12-25  f09e491  sign-off      n/a     n/a       n/a        n/a       stopped     n/a
signoff-012 rel_a  2026-12-25  c0e75c7  release       n/a     n/a       n/a        n/a       killed      n/a
signoff-012 e3     2026-12-25  c0e75c7  sign-off      +0.313  0.00      +0.050     n/a       0           1.457
signoff-012 p_e3   2026-12-25  9ff0b99  sign-off      +0.887  0.00      +0.128     n/a       0           n/a
signoff-012 rel    2026-12-25  9ff0b99  release       n/a     n/a       n/a        n/a       not ended   n/a
eco3-002 r1        2026-12-25  23ef86f  ECO           -0.766  -8.68     +0.056     n/a       0           n/a
eco3-002           2026-12-25  23ef86f  ECO           +0.208  0.00      +0.056     n/a       0           n/a
signoff-013 e3     2026-12-25  23ef86f  sign-off      +0.248  0.00      +0.051     n/a       0           1.457
signoff-013 p_e3   2026-12-26  23ef86f  sign-off      +0.887  0.00      +0.122     n/a       0           n/a
release-005        2026-12-26  23ef86f  release       +0.248  0.00      +0.051     n/a       0           1.457
eco4-001           2026-12-26  56fae4a  ECO           +0.208  0.00      +0.056     n/a       0           n/a
signoff-014 e4     2026-12-26  783846f  sign-off      +0.248  0.00      +0.051     n/a       0           1.457
signoff-014 p_e4   2026-12-26  783846f  sign-off      +0.884  0.00      +0.123     n/a       0           n/a
release-006        2026-12-26  783846f  release       +0.248  0.00      +0.051     n/a       0           1.457
drc-extra-005      2026-12-26  783846f  DRC           n/a     n/a       n/a        n/a       0           n/a
eco5-001           2026-12-27  bbe6631  ECO           +0.208  0.00      +0.056     n/a       0           n/a
signoff-015 e5a    2026-12-27  6c28bb0  sign-off      n/a     n/a       n/a        n/a       stopped     n/a
signoff-015 e5     2026-12-27  bbe6631  sign-off      +0.248  0.00      +0.051     n/a       0           1.457
signoff-015 p_e5   2026-12-27  bbe6631  sign-off      +0.884  0.00      +0.130     n/a       0           n/a
release-007        2026-12-27  bbe6631  release       +0.248  0.00      +0.051     n/a       0           1.457
=================  ==========  =======  ============  ======  ========  =========  ========  ==========  =========

``synth-001`` is at ``RANK`` 4. Its two further rows are the same commit at ``RANK`` 3 and 2.

The ``place`` rows are setup at the slow corner after legal placement, with ideal clocks and wires
estimated from the placement; their overflow is that of the global route that follows. ``place-001`` to
``place-005`` ran the stages of aaab0a1 with the settings that their records give, and ``place-004``
with lane fences that were then dropped.

The ``route`` rows are at the slow corner for setup and at the worse of the slow and fast corners for
hold, with propagated clocks. The tree row is after the tree stage's repair, with wires estimated from
the placement; the global-route row is after the route stage's repair on the routed wires, with its
overflow. ``route-001`` ran the tree stage as 20d5a44 holds it, at a buffer distance of 200 um, and
``route-002`` the stages of 7a99952 and 83292ec. Neither went on to detailed routing. The routed row
of ``route-003`` is on the route stage's own extraction, with its router markers in the DRC column.
The sign-off rows are the sign-off command's own extraction at its three corners, with the decks'
markers in the DRC column; the pair's area is its own cells.

``pair-001 before`` is the pair flow and constraints of 345b92d on the macro layout of 06:37, which
the other ``pair`` rows use too. Its route had no gate on overflow and went on to detailed routing.
``pair-002`` is the route stage of f99227f with the reserves of 0.3 that it replaced, stopped by the
gate after global routing.
``pair-003`` is the pair flow and constraints of 3e4b66d, whose port budgets count from virtual
clocks, and its sign-off row comes from the timing checks alone.

The ``views`` rows compare the macro's timing models with its routed layout and build the hand-off;
their results are differences of slack, which stand in their records. ``views-002`` is on the layout
of 7d43319.

``reset-001`` is the four-state reset check read strictly, on the RTL only; its verdicts stand in its
record. The ``floorplan-001`` rows compare the outline's topologies: ``row`` is the old single row,
which the floorplan check fails on its aspect ratio; ``col``, ``rw`` (rows) and ``rr`` (rows raised) are at
ideal clocks after the global route's repair, with the congestion report's markers (``rr``: the
router's overflow) in the overflow column; ``c2`` (column 2) is after the tree and the route stage's repair,
with the congested gcell edges that stopped it. ``route-006`` is the floorplan chosen there.

``eco1-001`` is the metal-only ECO of release 1.1 on release 1.0's routed database, with the flow's
extraction; ``gds-001`` finds why the hand-off GDS had another sum, and ``drc-extra-001`` runs the kit's
extra rules on the ECO's GDS. ``pair-004`` is the test top with its own cells in both notches, and
``signoff-006`` is ``make signoff`` from clean checkouts for release 1.1, where the pair's verdict is
``SIGNOFF OPEN`` on two faults of the command.

``power-001`` and ``lp-power-001`` are workload power runs of the sign-off command; their figures stand
in their records. ``lp-rtl-001`` is the revision's bench, synthesis and equivalence. ``lp-place-001`` ran
the row engine's placement guide on release 1.0's netlist with the flow of the working copy before
0588442, so its rows give the commit of its record; its global route overflowed on 6% of the die.
``lp-route-001`` is the revision's layout, its tree row after the tree stage's repair and its routed
row on the flow's extraction. ``pair-005`` is the test top with its input buffers sized for the
blocks' budgets, its sign-off row from the slack check alone. ``pair-lp-001``, ``drc-extra-002`` and
``signoff-007`` ran in one clean clone of 23f3602, ``signoff-007`` for every level (``p_lp`` is
``slc_pair_lp``; ``p1`` is a first ``slc_pair`` run, stopped in its DRC check because it ran before
``slc_eco1``), and ``release-003`` is the release run of ``slc_lp`` there.
``eco2-001`` is the functional ECO of release 1.3 on release 1.2's database, on the flow's extraction:
``r1`` its first run without repair, whose 35 router markers are the output pins against the outline,
``r4`` the run whose layout the equivalence check found wrong, and the row without a suffix the
final run, and ``signoff-008`` its sign-off run in the working copy. ``pair-eco2-001`` is the test top on release 1.3's ECO layout, with the flow's extraction;
its sign-off run is in its record. ``eco2-002`` is the ECO with its changed nets routed in a session of
their own and every other net held, on the flow's extraction. ``signoff-009`` is the stopped ``make
signoff`` at f737553, whose ``slc_eco2`` row gives its failed slack check (its hold is that of the
frozen paths, from the same run); ``eco2-003`` is the ECO repaired as sign-off times it, on the flow's
extraction with the capacitance scaled as sign-off scales it (``r1`` is ``eco2-002``'s layout timed so). ``signoff-010`` is ``make signoff`` at f0f4c2d in three clean clones (``p_`` rows are test tops, ``p_e2`` that of release 1.3), with
``slc``'s run stopped unfinished; ``drc-extra-003`` is the kit's extra rules on release 1.3's GDS,
stopped unfinished, and ``drc-extra-004`` the same rules on that GDS rebuilt at 0ea8dd9, to their verdict. ``eco2-004`` is the ECO's floorplan
check moved onto the ECO's own layout; its figures (placed utilization 0.741) stand in its record. ``signoff-011`` is ``make signoff`` at
0ea8dd9 for all seven levels in clean clones (``eco1a`` is ``slc_eco1``'s first run, stopped for memory;
``p_e2a`` a start of ``slc_pair_eco2`` in a clone without the ECO's layout, which stopped before the
sign-off command ran), and ``release-004`` is the release run of ``slc_eco2`` there.
``eco3-001`` is release 1.4's ECO on release 1.3's database, on the flow's extraction with the
capacitance scaled as sign-off scales it; ``r1`` to ``r4`` ran in the working copy before e7d42c9 with
the change lists that its record gives (``r2``'s slack is the global route's, where it was stopped),
and the row without a suffix is the committed layout. ``signoff-012`` is ``make signoff`` for release
1.4 in clean clones: ``e3a`` and ``rel_a`` the block's run and its release run, which the kernel ended
for memory, ``p_e3a`` the test top started without its block's run, ``e3`` the block's run on all
cores, ``p_e3`` the test top after it in the same clone, and ``rel`` the release run, which had not
ended when the record was written; the own checks are in the record. ``eco3-002`` is release 1.4's ECO again,
from the changed RTL of 4093a6e: ``r1`` the change alone, and the row without a suffix the committed
layout after the second round's repair on ``r1``'s extracted wiring. ``signoff-013`` is ``make signoff`` for release
1.4's changed layout in one clean clone of 23ef86f: ``e3`` the block, ``p_e3`` the test top after it,
and ``release-005`` the release run of ``slc_eco3`` there. ``eco4-001`` is release 1.5's ECO on release 1.4's database, one round with repair on
release 1.4's extracted wiring. ``signoff-014`` is ``make signoff`` for release 1.5 in one clean clone of 783846f: ``e4``
the block, ``p_e4`` the test top after it, and ``release-006`` the release run of ``slc_eco4`` there. ``drc-extra-005`` is
the kit's extra DRC rules on release 1.5's signed GDS in that clone. ``eco5-001`` is release 1.6's ECO on
release 1.5's database, one round with repair on release 1.5's extracted wiring. ``signoff-015`` is
``make signoff`` for release 1.6 in one clean clone: ``e5a`` the first start at 6c28bb0, stopped after
its electrical check failed, ``e5`` the block at bbe6631, ``p_e5`` the test top after it, and
``release-007`` the release run of ``slc_eco5`` there.
