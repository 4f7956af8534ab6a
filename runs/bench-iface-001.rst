Interface bench and the pair's register bench after the APB change
==================================================================

Runs of 2026-12-23 on the RTL of 1aca7a7, in which the instance decision flop also loads on every
``apb_clk`` edge while PSEL is low. The benches are those of c445ff1 (``slc_pair_apb_tb``) and
e6d303b (``slc_iface_tb``), run by the targets of ff35da3 on cores 12 to 14.

Pair register bench
-------------------

The ``apb`` run of ``slc_pair_apb_tb`` failed 11 of its 5,414 checks. Its idle-cycle check expected the
west return to keep the decision of the last setup phase while a random address stood on the idle bus::

    ERROR at 27758.3 ns, pixel cycle 3470, apb cycle 1388: idle cycle 1 after an access: PREADY 0
      PSLVERR 0 PRDATA 00000000, expected 0 0 00000003
    BENCH FAIL apb: 11 of 5414 checks failed, the first: idle cycle 1 after an access: ...

The interface description (section APB) now states that with the bus idle the response outputs follow
the idle address one edge later. The check therefore expects, one edge after each idle address,
PREADY and PSLVERR low and ``apbw_prdata`` equal to the read data register of the instance that the
address selects, and it runs 24 idle cycles after an access to each instance instead of 12.

==============  ================================  ================================
Run             before (1aca7a7 bench)            c445ff1
==============  ================================  ================================
``apb``         FAIL, 11 of 5,414 checks          pass, 5,471 checks
``resets``      pass, 1,392 checks                pass, 1,392 checks
``chain``       pass, 12,823 checks               pass, 12,823 checks
==============  ================================  ================================

The three runs pass in the sign-off command's simulator, built as the bench targets build it
(about 150 s to build, 0.06 to 0.15 s a run), and in the four-state simulator (``make bench-pair-apb``, 0.6 to
1.3 s a run). On a copy of the RTL whose decision loads only in setup phases the ``apb`` run fails 24
checks, and on one whose return follows the address without the flop while PENABLE is low it fails 25.
``make bench-slc_pair`` (``workload`` and ``chain`` of ``slc_pair_tb``) passed as well.

Interface bench
---------------

``make bench-iface`` on ff35da3, in the four-state simulator, took 5.0 to 6.4 s for the seven runs.
Built in the sign-off command's simulator (135 s), the same runs pass with the same check counts in
3.5 s together.

===============  ======  ========  =========================================================
Run              Checks  Time (s)  Observed
===============  ======  ========  =========================================================
``apb_reset``    220     0.7       CTRL at e4 (e5 from e4); SCALE 10 times at the earlier
                                   and 10 times at the later of its two edges
``pix_reset``    116     0.7       PSLVERR without wait states up to e2, data from e3 after
                                   3 or 4 wait states (3 at 40 ns)
``fsync``        320     0.4       lost at e1 and e2, ``fsync_e`` after e3, e4 and e5
``wait_states``  1,152   0.6       see below
``read_data``    288     0.4       ``inst_id`` 0
``read_data.1``  288     0.5       ``inst_id`` 1
``commit``       128     2.4       nine frames, X between 40.4 and 59.3 ns after R
===============  ======  ========  =========================================================

Readback wait states over 48 phases, as wait states and the number of reads:

==============  =========================  ===============  ===============
``apb_clk``     two or more idle cycles    one idle cycle   back to back
==============  =========================  ===============  ===============
20 ns           3: 37, 4: 11               5: 48            6: 48
40 ns           3: 48                      3: 48            4: 48
11 ns           4: 47, 5: 1                5: 48            6: 46, 7: 2
==============  =========================  ===============  ===============

Every read after idle cycles completed at the edge that the handshake gives. The bounds hold: at
20 ns the table of the interface description (3 or 4, 3 to 5, 3 to 6), at 40 ns and 11 ns
2 + ceil(3 Tpix / Tapb) after idle cycles (3 and 5) and 2 + 2 ceil(3 Tpix / Tapb) otherwise (4 and 8).
No run found a difference between the RTL and the interface description, so no miss is listed.

Checks seen to fail
-------------------

``make bench-iface-wrong`` ran the 24 runs with one expectation shifted by ``+wrong``, and each ended
with ``BENCH FAIL`` (1 to 144 failed checks, 17.2 s together). Six copies of the RTL under
``build/iface/mutants`` gave these results:

==============================  =========  =========  ========  ===========  =========  =========
RTL copy                        apb_reset  pix_reset  fsync     wait_states  read_data  commit
==============================  =========  =========  ========  ===========  =========  =========
reset synchronizers, 3 stages   fail 46    fail 18    fail 4    pass         pass       pass
data synchronizers, 3 stages    fail 40    fail 36    pass      fail 720     pass       fail 10
pixel reset state, 1 stage      pass       fail 9     pass      pass         pass       pass
read data loaded every edge     pass       pass       pass      pass         fail 49    pass
COMMIT written while armed      pass       pass       pass      pass         fail 1     fail 2
decision in setup phases only   pass       pass       pass      pass         fail 76    pass
==============================  =========  =========  ========  ===========  =========  =========

For example::

    CTRL read with setup at e-2 of an apb reset: completed at e5, expected e4
    COMMIT read with setup at X+1: 00000001, expected 0
    ROW_CYCLES read with setup at e2 of a pixel reset (apb_clk 20 ns): PSLVERR 0 after 3 wait states,
      data 00000000, expected PSLVERR, no wait state, zero

Not checked
-----------

No synchronizer resolves late in RTL simulation, so the later edges that the description allows for
one were not reached. The bench does not cover a readback that waits through both resets, reads while
``pix_clk`` is stopped or the frame-sync window of a readback. The shifted-expectation runs and the
RTL copies ran in the four-state simulator only. ``bench-iface`` is not yet part of ``make ci``.
