The kit's extra DRC rules on release 1.3's ECO: not finished
============================================================

The sign-off runs leave the kit's extra DRC rules out (``[decks] extra_rules = false``), and they run
on their own as a decks run of the sign-off command,
``signoff run signoff/slc_eco2_extra.toml --only drc --out build/signoff/slc_eco2_extra``.

* On the GDS of ``eco2-002`` (working copy, ECO DEF ``63642e4d``), started at 15:23 on one core as
  soon as that GDS existed. It was stopped at 16:26 after 63 minutes, unfinished, to free its 7 GB
  for the sign-off runs beside it (``signoff-009``); that layout was then replaced.
* On the final GDS, in part A's clean clone of f0f4c2d (ECO DEF ``0b42188b``), on three cores
  (``taskset -c 12-14``, ``-j 3``), started at 20:01 when memory allowed beside three sign-off runs
  (``signoff-010``). The command splits the rules into parts; by 21:00 its six rule parts and the
  wells part had ended with empty reports (0 markers), and its tiled part was still running. The run
  was stopped at the session's landing, unfinished, so it has no verdict.

So the extra rules have not judged release 1.3's GDS: this stays open, with no verdict, until a run
of its own ends. Release 1.2's GDS, whose cells and wires the ECO keeps but for its 404 added cells
and 849 rerouted nets, passed them with 0 markers (``drc-extra-002``).
