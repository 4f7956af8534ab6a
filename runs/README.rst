Runs
====

Each run that decided something has a record beside this file. Slacks are setup at the slow corner in
ns. Before placement they are at ideal clocks with wires by fan-out, and rest on the slow Liberty views
of the SRAMs, so they are estimates. Area is the standard-cell area without the SRAMs (1.047 mm2).

=================  ==========  =======  =========  ======  ========  =========  ========  =====  =========
Run                Date        Commit   Stage      WNS     TNS       Hold       Overflow  DRC    Area mm2
=================  ==========  =======  =========  ======  ========  =========  ========  =====  =========
synth-001          2026-12-22  031801a  synthesis  -1.236  -730.976  not timed  n/a       n/a    2.117
synth-001 RANK 3   2026-12-22  031801a  synthesis  -1.194  -262.750  not timed  n/a       n/a    1.683
synth-001 RANK 2   2026-12-22  031801a  synthesis  -1.231  -228.460  not timed  n/a       n/a    1.238
=================  ==========  =======  =========  ======  ========  =========  ========  =====  =========

``synth-001`` is at ``RANK`` 4. Its two further rows are the same commit at ``RANK`` 3 and 2.
