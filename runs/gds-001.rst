GDS checksum of the hand-off
============================

Runs of 2026-12-23 on the working tree of 0dee5ae, on release 1.0's final DEF (SHA-256 ``b6cbaa77``)
and on the first ECO's DEF (``840bf457``). In ``views-002`` the hand-off's GDS had another sum than
the built layout's, and the cause was not examined.

Cause
-----

The GDS writer stamps the library header and every cell header with the time of writing. Two streams
of release 1.0's DEF, written by ``flow/gds.py`` with the arguments of the flow's own rule 4 s apart,
have the same length (112,814,598 bytes) and differ in 712 bytes. Decoded, these are the seconds of
the modification and access times in the one BGNLIB record and in all 355 BGNSTR records. No other
record differs::

    22  24  30
    34  24  30
    78  24  30
    differing records by type {'BGNLIB': 1, 'BGNSTR': 355}
    (6, 'BGNLIB', (2026, 12, 23, 15, 48, 20, ...), (2026, 12, 23, 15, 48, 24, ...))

With the times of those two record types set to zero, both streams, the GDS in the build folder and
the GDS that the macro's sign-off run read have the same sum (``76fc4f78``).

A new stream is written whenever a make run reaches the writer again, and ``make handoff`` depended on
the GDS and through it on the whole flow. Two ways were seen:

* A stage script that changes after the layout is built. The checksum files of ``flow/route.tcl`` and
  ``flow/eco.tcl`` were rewritten when the ECO stage landed, and the next make run routed again,
  rewrote ``final.*`` and streamed a new GDS. The DEF came out the same (``b6cbaa77``), but the macro's
  sign-off report had recorded ``final.gds`` as ``12f8a2bd`` and the file then held ``e3ad08e5``.
* The ECO stage's path with nothing to repair copies the routed files with Tcl's ``file copy``,
  which keeps their time in whole seconds. ``final.odb`` (15:40:15.000) is then older than
  ``7_route.odb`` (15:40:15.327), so every make run that needs ``final.odb`` runs the ECO stage again.
  On a copy of the build folder with the same file times and the tools replaced by stubs, each call
  printed ``update target 'build/slc/final.odb' due to: build/slc/7_route.odb``. The copy keeps the
  old time, so this alone does not write a new GDS. It is why ``views-002`` gave make ``-o`` for
  ``final.odb`` and ``final.gds``.

Fix
---

``make handoff`` no longer has the layout among its prerequisites. It takes the GDS and DEF that the
level's sign-off configuration names (``HANDOFF_LAYOUT=eco1`` by default, ``final`` for release 1.0)
and stops when these are not the level's own files. The GDS's sum must equal the one that the sign-off
report recorded when it read the file, and the copy's sum must equal the source's. The MANIFEST gives
the source and its sum. ``HANDOFF_REPORT=`` leaves out the comparison with the report, and the MANIFEST
then says so. ``make gds-xor`` streams the level's DEF again into ``build/gds_check/rebuild`` and
compares it with the signed GDS by ``scripts/gds_xor.py``.

The ECO stage's rule now dates the final files when the stage ends (351c7c4), so a make call no longer
runs the stage again, and nothing behind ``final.odb`` is rebuilt by date alone. A clean checkout of
923dcf8 then rebuilt release 1.0's final DEF and netlist with the same sums as before (``b6cbaa77``,
``216ad4ff``), on other cores with the same eight threads.

=======================================  ==============================  =================================
Item                                     Before                          After
=======================================  ==============================  =================================
Source of ``slc.gds``                    ``final.gds``, rebuilt when     ``files.gds`` of the level's
                                         make found the flow stale       configuration, never built
Level                                    release 1.0                     ``eco1`` (``final`` by variable)
Sum checked against                      nothing                         the sign-off report and the copy
=======================================  ==============================  =================================

XOR
---

``scripts/gds_xor.py`` runs on 3 threads pinned to three cores, with the XOR on the hierarchy that
both layouts share and the texts compared flat. Every layer set-up takes a few seconds, and the two
text layers with 2.6 and 1.6 million flat texts take most of the rest.

==========================================  =====================  ================================  ======
Layouts                                     Sums                   Result                            Time
==========================================  =====================  ================================  ======
two streams of release 1.0's DEF            differ                 0 of 36 layers differ, exit 0     362 s
the same with one box added on Metal2       differ                 1 of 36, one shape, exit 1        344 s
``eco1.gds`` against ``make gds-xor``'s     ``d864d14f``,          0 of 36 layers differ, exit 0     438 s
stream                                      ``a3883a79``
==========================================  =====================  ================================  ======

The box (10/0, 0.4 x 0.2 um at 1,000 um, 1,000 um) was reported with its place::

   10/0   DIFFERS   3671750 and   3671751 shapes, 1 differ (0.0800 um2); 0 and 0 texts, 0 differ; 29.4 s
      shape (1000.000, 1000.000) (1000.400, 1000.200)

On a small two-level test layout the script also exited 1 for a box added in the child cell (six
placements reported), a layer found in one file only, a moved text, another top cell, a missing file
and a truncated file. The rebuilt ECO stream differs from ``eco1.gds`` in the same 356 time stamps,
and with them zeroed both have the sum ``a32bd3bb``.

Hand-off runs
-------------

``make handoff`` ran on a copy of the working tree and build folder, with the views that the build
folder held at the time. With release 1.0's signed GDS restored (``12f8a2bd``) it passed in 3 min 15 s,
the views checks included::

    gds build/slc/final.gds 12f8a2bd0e16..., read by build/signoff/slc/report.json
    handoff: build/handoff/slc_func.sdc, 580 checks compared, 0 differ
    handoff: build/handoff/slc_shift.sdc, 580 checks compared, 0 differ

It failed on the GDS that the route rerun had rewritten (``final.gds has sum e3ad08e5...,
build/signoff/slc/report.json read 12f8a2bd...``), on the ECO level without a sign-off report of its
own, when the views came from another database than the level's, and when the copy was altered
(``build/handoff/slc.gds differs from build/slc/eco1.gds``). On the ECO's layout with
``HANDOFF_REPORT=`` it passed, with both constraint files timing 580 checks without a difference.

After sign-off
--------------

``make handoff`` then ran in the clean clone of ``signoff-006`` at d97dcd8, whose tracked files differed
only in the rows that ``--record`` had added to ``runs/signoff.csv``. It took 2 min 23 s, and copied the
ECO's GDS that the sign-off run of ``slc_eco1`` had read::

    gds build/slc/eco1.gds 934f6dc9b6096ccd..., read by build/signoff/slc_eco1/report.json
    934f6dc9b6096ccd89897a074b780d20573b0cb92bd68e704df4bd9e8cf5f03c  slc.gds
    handoff: build/handoff/slc_shift.sdc, 580 checks compared, 0 differ

Open
----

The ECO's GDS is written by the same writer, so it carries time stamps too, and any later stream of
``eco1.def`` has another sum; the hand-off then stops until the level is signed off again.
