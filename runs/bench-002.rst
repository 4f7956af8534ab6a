Bench and mutants after the APB decision change
================================================

Sign-off runs of the bench and mutant checks on 2026-12-23, all with ``--only bench,mutants`` and
three cores, before and after the bench changes below. The RTL is that of 1aca7a7, whose instance
decision flop loads on every ``apb_clk`` edge while PSEL is low. Every bench run passed in every
before and after run, with ``frame_cycles`` 416,000, ``latency_cycles`` 4 and ``row_cycles`` 2,725.

The first pair run (``pair_mut1``) could not count mutants. The pair's register bench failed with no
mutant on, since it still expected the west return to hold between transfers::

    error run: with no mutant on, run test=apb of slc_pair_apb_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL apb: 11 of 5414 checks failed, the first: idle cycle 1 after an access

That bench was brought in line with 1aca7a7 in c445ff1. To count the main bench alone meanwhile,
``pair_mut2`` ran a copy of the pair's configuration without its ``[[extra_bench]]`` table, kept in
the build folder only. ``pair_mut4`` ran the configuration as committed and reports the main bench
alone in its notes.

Cause and fix
-------------

Five mutants of the pair passed its main bench, and five control conditions::

    note: all: 83.333 % (at least 85), 25 of 30 caught
    note: survivor 8 (all): rtl/slc_regs.sv:203: 'tap_write & aligned' inverted ... u_f0.u_regs.tap_q
    note: survivor 13 (all): rtl/slc_readback.sv:57: u_f0.u_readback.status_snapshot[0] inverted
    note: survivor 93 (control): rtl/slc_correction.sv:172: u_f1.u_lag_intake.beat_valid stuck at 0
          in '~beat_valid', in the logic of u_f1.u_correction.idle_timeout

Both instances of the main bench ran the same taps, so a tap that also loaded on the other instance's
write kept its value, and the ``chain`` run now writes and reads every tap of both with its own value.
The toggling snapshot bit read right by chance in the few STATUS reads, which are now made four times
in different clock phases. No run had a gap of exactly the lag intake's idle limit, so both streams of
each instance now pause 1,022 cycles inside a line of the corrected frame 1. The committed configuration
(``pair_mut3``, after c445ff1) drew one mutant that the copy had not, and caught 27 of 30 by the main
bench alone. That mutant, a transfer register that reloads while the request stays high, got a frame
sync sampled during a waiting SCALE read in ``workload``.

In ``slc`` the end of the fit window at row 119 survived because the specification did not say what a
lead fault during the divider does. It now does, as the frozen RTL behaves (the fit stands), the model
takes a ``lead_fault`` line, and ``faults`` sends a stray lead beat 50,745 cycles after line 479 of its
long frame. The lanes' clock enable held on survives in every run of the sign-off command, which cannot
see it; ``stray_engine_tb`` now checks the enable against the lanes' steps in every cycle.

Each new check failed on a copy of the RTL that does what its mutant does, in ``build/tests``:

======================================  ============================================================
Copy                                    First failure
======================================  ============================================================
tap 6 loads when not written            ``chain``: register 418 reads 00ad00e3, expected 01600265
tap 48 loads when not written           ``chain``: register 4c0 reads 000c00c8, expected 03e201b9
snapshot bit 0 toggles                  ``workload``: STATUS after frame 0, read 3, reads 00000001
idle limit ignores a beat               ``workload``: 5 mismatches from pixel cycle 500,629
transfer reloads while requested        ``workload``: SCALE read across a frame sync gives ec5d0acb
fit window open past row 119            ``faults``: SCALE reads ef62f93e, expected eee0f8b3
lane clock enable held on               ``stray_engine_tb``: 1,796,735 gate errors, ``FAIL``
======================================  ============================================================

Results
-------

=================================  ========================  ========================
Figure                             Before                    After
=================================  ========================  ========================
``slc``, all modules               28 of 30, 93.3%           29 of 30, 96.7%
``slc``, control logic             16 of 20, 80.0%           16 of 20, 80.0%
pair, main bench, all modules      25 of 30, 83.3% (fail)    28 of 30, 93.3%
pair, main bench, control logic    15 of 20, 75.0%           16 of 20, 80.0%
pair, both benches                 not counted (error)       28 of 30, 16 of 20
``slc`` bench runs together        65.4 s                    56.3 s
pair bench runs together           10.8 s                    8.9 s
=================================  ========================  ========================

Before is ``slc_mut1`` and ``pair_mut2``, after is ``slc_mut2`` and ``pair_mut4``, all in
``build/tests``. The mutant checks took 41 and 19 minutes before, 23 and 17 after. The run times are
the simulator's own, summed over the runs, on a host that other jobs loaded; they vary by a third from
run to run. ``make bench-slc`` and ``make bench-slc_pair`` passed all 7 and 2 runs, in 50.6 s and 8.9 s
of simulation. The ``slc`` bench stays over the 40 s that the sign-off command asks for, mostly in
``commit`` (19.1 s), ``faults`` (11.9 s) and ``fit`` (11.5 s); the new blanking added 32 lines to
``faults``.

Survivors left
--------------

Of ``slc``: ``run_due_time[9]`` inverted, the fit read address condition held true, the lane clock
enable held on, ``in_line`` held in the correction's line start and the slot bit of the lane read
enable. Of the pair's main bench: the pixel stage of ``u_f0``'s readback request synchronizer and
``u_f1``'s ``stray_valid``, both never reset, a fit read selecting all five line-buffer macros, the row
start slot loaded while no row starts, the cadence cleared at bin row 119 while the old frame is
scheduled, and lane 4's first row loaded on every lane clock. The verification plan (Known weaknesses)
gives the reason for each. Six are equivalent under the specification's traffic by argument, and a
copy of the RTL with each passed all nine runs of both benches, but none is proved formally. The
readback synchronizer changes only the data of a read that ends with PSLVERR, and the ``in_line``
survivor shows only after a lag gap over 1,022 cycles, both outcomes that the specification leaves
open.

Not run here: the clock-gate check runs only in the unit bench, outside CI and the sign-off command,
and the coverage and gate-level checks were not repeated.
