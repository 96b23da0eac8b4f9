Bench of the 1.25 GHz speed grade (release 3.0)
===============================================

This record covers the bench work for release 3.0, level ``ofdm_acq_1g25``. Release 3.0 is release 2.1's function with
``clk_core`` at 800 ps. The work covers the cases that depend on the forward margin F, a check that the forward keeps
one sample per cycle, a main-bench test for release 2.1's surviving mutant 111, the grade's extra runs, and the grade's
sign-off function checks and faults. The runs were made on commit 3bbf28a with the working-tree changes listed below.
The later commits d0dcd41 and 2e9303d change only the layout flow, CI and the make targets that sign off, none of the
files that these runs read.

``runs/grade_bench_excerpt.txt`` holds the sign-off lines of each run, and ``runs/grade_gap_check_bad_input.txt`` the
failing run of the new check.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``grade/src.mk``
     - ``GRADE_CASES``: release 2.1's five cases and the 19 other cases whose files depend on F
   * - ``grade/tb.patch`` (new)
     - The one-sample-per-cycle check. The stalls run commits a sample in the lock cycle. New run ``backlog_lock``
       with its write issue monitor in ``ofdm_acq_probes.sv``. New plusarg ``+core_period_ns``. Cases read from
       ``build/grade_src``. The patch only adds checks and stimulus: no check is removed or loosened.
   * - ``eco/metal/tb_halt.patch`` (new)
     - The ring access run writes ``CTRL`` bit 2 and then each other configuration register with bit 2 of the
       other polarity, reading ``CTRL`` back after every write. This applies to release 2.1 and to the grade.
   * - ``grade/faults/*.patch`` (new)
     - The seven faults of ``eco/metal/faults/``, patching ``build/grade_src``
   * - ``signoff/ofdm_acq_1g25.toml``
     - Two extra runs, ``[[fault]]`` entries pointing at ``grade/faults/``, and their comments
   * - ``runs/grade_gap_check_bad_input.txt``
     - The new check failing on the released F at 800 ps

Cases that depend on F
----------------------

In the model, F sets two things. It decides whether a symbol is forwarded at all (``s + F`` must lie inside the
samples). It also sets the hold point ``s + F``, word 43 of ``meta.hex``, where the bench checks that a forward has not
started before that sample and has started after it.

Two full generations were compared: one with the grade's model and one with the released F, both with every patch of
release 2.1. They differ in word 43 of 23 cases and in nothing else. No forwarded symbol enters or leaves any case.
Those 23 cases are ``exhausted``, ``plc_search_run_cleared``, ``plc_search_rst_core`` and ``halt``, which are already
in release 2.1's list, and the 19 added to ``GRADE_CASES``:

* ``workload``, ``cp192_4k``, ``cp1024_4k``, ``offset_frame2``, ``stalls``, ``overrun``
* ``cfg_during_run``, ``false_hit``, ``bad_preamble``, ``bad_preamble_hit``, ``bad_preamble_late``
* ``cp1024_4k_full``, ``cfg_during_run_full``, ``stalls_full``
* ``rst_smp_track``, ``rst_ring_track``, ``rst_core_track``, ``rst_ring_search``, ``lock_sweep``

Six cases have no hold point and need no new files: ``rst_smp``, ``rst_core``, ``rst_ring``, ``rst_smp_search``,
``rst_core_search`` and ``ring_access``, which has no samples. ``ring_access`` is regenerated anyway because it is in
release 2.1's list.

Generation time:

* 24 cases: 9.1 to 9.7 s.
* All 29 cases: 8.9 s. The signal of every case is built whatever ``--only`` asks for.
* ``make grade-src`` from an empty build folder (a copy of the checkout with no ``build/`` contents): 9.9 s,
  exit 0. The result equals ``build/grade_src``.

Without ``grade/tb.patch``, the bench read ``build/metal_src/tests/cases``, whose hold points belong to the released F.
The patch points it at ``build/grade_src/tests/cases``.

One sample per cycle inside a symbol
------------------------------------

The check runs on every clk_core edge in a symbol, from the transfer with ``fft_out_sop`` to the N-th transfer. If
``fft_out_valid`` is low while ``fft_out_ready`` is high, the run fails with a MISMATCH, reported once per symbol.

A symbol is not judged when the front-end had a gap while it was forwarded. A gap is a ``clk_smp`` cycle without a
sample, or with junk, or in a reset. The gap must fall no earlier than 64 core cycles before the symbol's first sample.
In run 1, where the model's n* gives the symbol's samples, the gap must also fall before the symbol's last sample was
driven.

This matches the interface description as now written: valid stays high while the front-end sends a sample in every
cycle, and a gap may let the forward catch up with the writer. The sample compare is unchanged and still looks only at
transfers.

Results at 800 ps:

* **Released F.** The check fails in ``workload``: eight symbols drop valid after sample 7,993 of 8,192. It also fails
  in ``cp192_4k``: symbol 0 drops valid after sample 4,006 of 4,096. Every other check of both runs passes. The same
  build passes at 909 ps. The bad copy, the commands and the output lines are in
  ``runs/grade_gap_check_bad_input.txt``.
* **Grade's F.** All twelve main runs pass. 127 symbols were judged and 14 were not. The 14 are:

  * the hold point's symbol of each run, which has 392 to 396 cycles of valid low after the bench's 500-cycle stop;
  * symbols forwarded across a pause or a reset;
  * symbol 0 of ``stalls``, which starts while that run places its lock-cycle sample.

Release 2.1's mutant 111
------------------------

Mutant 111 inverts the ``ADDR_CTRL`` match in the next state of ``ctrl_halt_on_exhaust``. The ring access frames could
not catch it: they write the same bit 2 to ``CTRL`` and to the registers after it.

``eco/metal/tb_halt.patch`` adds the test inside ``ring_access``, so the main bench keeps twelve runs. Applied by hand to
the RTL, the mutant gives 30 MISMATCH lines, both on release 2.1 at 909 ps and on the grade at 800 ps, for example::

   MISMATCH CTRL reads 0000 after 5a5a was written to register 01, expected 0004 (HALT_ON_EXHAUST 1)

Release 2.1 commands::

   make metal-src
   signoff run signoff/ofdm_acq_metal.toml --only mutants -j 4 --out build/hb_mut21        (1,732 s)
   signoff run signoff/ofdm_acq_metal.toml --only bench,coverage -j 4 --out build/hb_bc21   (98 s + 119 s)

.. list-table::
   :header-rows: 1

   * - Release 2.1
     - All mutants (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - Before (release run so-17)
     - 27 of 30
     - 15 of 20
     - 13, 14, 25, 96, 97, 105, 109, 111
   * - After (``build/hb_mut21``)
     - 27 of 30 (main bench alone 90%)
     - 16 of 20 (main bench alone 80%)
     - 13, 14, 25, 96, 97, 105, 109

The ``mutants/mutants.csv`` line for 111::

   111,control,caught,test=ring_access,"...ring_node.sv:182: the case match for 'ADDR_CTRL: begin' inverted, in the logic of u_ring_node.ctrl_halt_on_exhaust"

Release 2.1's bench and coverage still pass: 17 of 17 bench items, twelve main runs, 18.8 s of simulation. Coverage is
98.5% of lines and 97.9% of branches, or 98.0% and 97.3% with the main bench alone. All 26 extra runs pass in the
coverage run.

Grade runs at 800 ps
--------------------

Command: ``signoff run signoff/ofdm_acq_1g25.toml --only design,bench,coverage,mutants,faults -j 4 --out build/hb_grade``.

The sources were ``build/grade_src`` with every patch, ``grade/rtl_ready.patch`` included. Every check passed:

* **design:** 14 of 14 items.
* **bench:** 17 of 17 items. All twelve main runs pass at 800 ps, with 24.3 s of simulation.
  ``FIGURE symbol_cycles 8242``.
* **coverage:** 98.5% of lines (1,752 of 1,779) and 97.8% of branches (743 of 760). With the main bench alone, 98.0%
  and 97.2%. All 40 runs pass in the coverage run: 12 main and 28 extra. These are release 2.1's 26 extra runs with
  the bin-pipeline probe, ``backlog_lock``, and the workload at 909 ps, whose log shows ``clk_core period 0.909 ns``
  even though ``+period_ns=0.8`` comes last on its command line.
* **mutants:** 27 of 30 and 16 of 20, the same with the main bench alone.
* **faults:** 7 of 7 caught by the main bench, by ``ring_access``, ``workload`` (twice), ``rst_core``, ``rst_smp``,
  ``false_hit`` and ``cp192_4k``.

Mutants of the grade. The grade's draw differs from release 2.1's, because ``rtl_ready.patch`` changes the numbering.
Its 111 is another mutant, which ``rst_core`` catches. "Before" is release 2.1's bench, without ``tb_halt.patch`` and
without the grade's bench, reading the grade's cases on the grade's RTL. It was run in a separate copy of the checkout
(``build/hb_pre_mut`` there, 2,396 s).

.. list-table::
   :header-rows: 1

   * - Grade
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Mutant 6 (``arm_commit`` stuck at 0)
   * - Before
     - 27 of 30; 26 of 30 main bench alone (86.7%)
     - 16 of 20
     - only ``lock_sweep`` (extra)
   * - After
     - 27 of 30; 27 of 30 main bench alone (90%)
     - 16 of 20
     - ``stalls`` (main)

At 909 ps, five main runs catch mutant 6, because some of them commit a sample in the lock cycle. At 800 ps none does,
at any phase before sample 64: a sweep of 16 phases in four runs, counted by the lock commit monitor, found none.
``grade/tb.patch`` therefore makes the ``stalls`` run place sample W + 3 as ``lock_sweep`` does, 22 core edges after W
to W + 2, aligned to the buffer's bank slot. The lock commit monitor counts one commit in the lock cycle at 800 and at
909 ps. Applied by hand, the mutant then fails ``stalls`` at both periods with::

   MISMATCH forward of symbol 1 not started 500 core cycles after sample 12496 (its s + F)

The survivors on the grade are release 2.1's seven, traced in ``runs/mutants.rst``:

* **13:** bit 15 of an energy term before n = N, which is added and subtracted again.
* **14:** the tracker's clock gate test pin.
* **25:** the ring reset bypass, proved equal from zeros.
* **96:** ``PEAK_OFFSET`` following the core every ring cycle; only timing moves.
* **97:** lane 0's group valid stuck at 1.
* **106:** the candidate metric reloaded every cycle, release 2.1's 105.
* **110:** ``bin_busy`` stuck at 0 in the score clock enable, release 2.1's 109.

Mutant 99 is the one mutant in ``rtl_ready.patch``'s new logic: ``~ahead_valid`` stuck at 1 in the prefetch refill. It
is caught, by ``rst_smp`` before and by ``stalls`` after.

Extra runs, the backlog run and 909 ps
--------------------------------------

The same extra runs were also run outside the sign-off, with the sign-off's Verilator options, at 800 ps. All 28 pass.

``backlog_lock`` uses the workload case. From n* - 256 it stops ``clk_core`` every 64 samples and puts 10 samples into the
sample FIFO, so that the writer drains them one every five cycles while the correlator's metric rises to the lock. The
metric, M(n) / E(n) from the model, rises from 0.08 at n* - 240 to 1.00 at n*. 212 of the 300 samples before n* are
each a new best of the window. The last push holds n* itself. The lock at the model's n* (8,748) is checked by the
forwarded samples of symbol 0, which start at n* + 1 + L. The run's lines::

   backlog: 5 pushes of 10 samples with clk_core stopped, every 64 samples from 8492 to 8811 (the model's n* is 8748)
   backlog: 320 writes issued from sample 8492 to 8811, 264 of them five core cycles after the last

No existing run does this at 800 ps. A scratch copy of the monitor counted, in every main and extra run, the writes
issued five cycles after the previous one while the front-end drove samples n* - L to n* + 16. At 800 ps every run has
isolated ones, about 22% of its writes, where the bank slot delays an issue by a cycle. None has two in a row, so there
is no backlog in the FIFO. ``lock_sweep`` has at most two in a row, and only at the window's end, where the metric has
passed its peak. At 909 ps, ``workload`` and ``cp192_4k`` reach five in a row near the lock. ``backlog_lock`` has 219 of
259 and a run of 51.

The workload at 909 ps on the grade's RTL is ``+test=workload +core_period_ns=0.909``. It passes, with
``FIGURE symbol_cycles 8242``. Of its symbols, 9 are judged by the burst check and 1 is not; the hold symbol shows no
valid drop at 909 ps.

The bin pipeline probe checked between 24,585 and 540,490 lane accumulator updates per extra run at 800 ps, and all
passed.

Four-state run
--------------

Command: ``make -f scripts/checks.mk four-state FOUR_STATE_RTL=build/grade_src/rtl FOUR_STATE_TB=build/grade_src/tb
FOUR_STATE_OUT=build/four_state/grade``.

Result: exit 0, 18 passed and 0 failed. ``ID`` reads ac03, the lock was reached, and no control output was ever unknown
after reset. ``tb/four_state_tb.sv`` runs ``clk_core`` at 909 ps with fixed delays, so this run checked the grade's
RTL at release 2.1's period, not at 800 ps, and so did the release run so-19 on commit 5710793.

After release 3.0, ``grade/four_state.patch`` sets the grade's copy of the four-state bench to a ``clk_core`` of
800 ps (400 ps high, 400 ps low) and changes nothing else. The same command, with ``FOUR_STATE_OUT=build/four_state/1g25``
as the grade's sign-off target uses, on the commit that adds the patch: exit 0, 18 passed and 0 failed. ``ID`` reads
ac03, ``STATUS`` reads 0406 at the end (64,840 ns, against 73,550 ns at 909 ps), and no control output was ever
unknown after reset; 4,096 forwarded samples with ``fft_out_valid`` had no unknown bit (6,781 at 909 ps, where the run
is longer). The grade's sign-off so-g3 on commit ed60b7f ran it again with the same result (``runs/signoff.rst``).

Second review's runs at 800 ps
------------------------------

The rows of the design review's section Second review that name main runs are judged by these runs, all passing at
800 ps: S1, the false row 1 hit, by ``false_hit``; S3, the bad symbol's pilots marked invalid, by ``overrun``, whose six corrections after the bad symbol
match the model; S4 and S5, the configuration sent again after ``rst_core_n`` and the core reset in mid-symbol, by
``rst_core``,
with ``rst_core_track``, ``rst_core_search`` and ``plc_search_rst_core`` in the extra bench.

Correction checks at 800 ps
---------------------------

Sixteen correction updates of the main runs are compared with the
model: ``workload`` 1, ``offset_frame2`` 1, ``overrun`` 6, ``rst_core`` 1 and ``false_hit`` 7. Release 2.1's extra runs
compare 96 more, and ``backlog_lock`` and the 909 ps workload 1 each. Every 8K update is held to 8,256 cycles. ``FIGURE symbol_cycles`` is 8,242 at 800 ps
(main ``workload``) and 8,242 at 909 ps (extra ``workload`` with ``+core_period_ns=0.909``). ``backlog_lock`` also gives
8,242.
