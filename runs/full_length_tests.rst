Full-length tests in the extra bench
====================================

The main bench is held to twelve runs and 40 s in the sign-off's Verilator run, so several of its runs were
shortened, and some resets had no run at all. The sign-off's extra bench runs the same testbench (``ofdm_acq_tb``)
with the eleven new ``+test`` names below, beside ``bad_preamble`` and ``bad_preamble_hit``. Coverage and the mutants
check take both benches, while the bench check runs the main bench alone. Each case is written by the case generator
from the reference model and appears in the generated index of ``tests/cases``.

New runs
--------

All eleven runs passed on the frozen RTL, and no run is a miss. Times are the wall time of each run, built with the
sign-off's Verilator options and run four at a time on a machine shared with other jobs (load about 11 of 15 cores).

.. list-table::
   :header-rows: 1
   :widths: 18 58 10 7 7

   * - Run
     - What it checks
     - Samples
     - Simulated (us)
     - Time (s)
   * - ``cp1024_4k_full``
     - 8K with CP 256, then 4K with CP 1024 after a configuration change, a detection at bin 1807 in 4K and two
       corrections
     - 78,953
     - 414
     - 4.1
   * - ``cfg_during_run_full``
     - ``CP_LEN`` and ``LOOP_GAINS`` written in TRACK stay pending, two corrections come on the old gains, and after
       ``RUN`` is cleared and set a detection and two corrections come on the new gains with CP 512
     - 107,390
     - 543
     - 5.6
   * - ``stalls_full``
     - Random ``fft_out_ready`` stalls of 1 to 20 cycles through a detection and three corrections, then a burst with
       no forwarded symbol (``TAG_EMPTY``)
     - 56,058
     - 293
     - 3.1
   * - ``rst_smp_search``
     - ``rst_smp_n`` in the middle of the first correlator window, junk samples during it and a sample in the first
       cycle after the synchronizer, then a new lock and two symbols
     - 19,608
     - 107
     - 1.1
   * - ``rst_ring_search``
     - ``rst_ring_n`` in timing search, ``STATUS`` read in the first ring cycle after the synchronizer, registers at
       their reset values, core copies kept, configuration written again, then a new lock
     - 19,585
     - 112
     - 1.2
   * - ``rst_core_search``
     - ``rst_core_n`` in timing search after a one-edge core reset through the scan bypass, error answers during it,
       a sample and a ``CTRL`` read right after it, configuration sent again by the ring, then a new lock
     - 19,588
     - 107
     - 1.2
   * - ``rst_smp_track``
     - ``rst_smp_n`` while tracking, 200 samples before the end of the forward of received symbol 11, with a sample in
       the first cycle after the synchronizer. The symbol finishes from the buffer, tagged bad, while the next run's
       samples are written, then a new acquisition gives a detection and a correction
     - 103,320
     - 517
     - 5.3
   * - ``rst_ring_track``
     - ``rst_ring_n`` at the same point. ``RUN`` clears, the forward waits for the restart and then finishes from the
       buffer, ``STATUS`` is read right after the release, and the new acquisition detects
     - 103,405
     - 525
     - 5.1
   * - ``rst_core_track``
     - ``rst_core_n`` at the same point, after a one-edge reset through the scan bypass. The FFT drops the partial
       symbol, the ring sends the configuration again, and the new acquisition detects
     - 103,415
     - 518
     - 5.3
   * - ``bad_preamble_late``
     - Second review case S6: a detection, a missed frame, a frame with its preamble and row 5 lost to an overrun, a
       frame with its preamble and row 8 lost, and a second miss that loses the lock with ``LOSS_COUNT`` = 2. Neither
       bad frame may give a report or touch the miss count
     - 313,306
     - 1,542
     - 16.5
   * - ``lock_sweep``
     - Ten locks, each with sample W + 3 placed a different number of core edges after W, so that a sample commits in
       the lock cycle whatever the phase of ``clk_smp``, and the forward start of symbol 0 checked in each
     - 9,556 per lock
     - 539
     - 5.5

The extra bench takes about 80 s in all, ``bad_preamble`` and ``bad_preamble_hit`` included. Without the overrun
rule, the reference model gives a report in both bad frames of ``bad_preamble_late`` (sums of 26,685 and 26,735), so a
block that scored those frames would fail the run.

Resets
------

Each reset is now applied alone in timing search, during a forward and while tracking, with a transfer on its own
domain's port in the first cycle after the reset ends. For ``rst_smp_n`` this is the next sample on ``fe_smp_*``,
for ``rst_core_n`` a sample and a ``CTRL`` read, and for ``rst_ring_n`` a ``STATUS`` read whose header is taken at
the first ring edge after the synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Timing search
     - During a forward (PLC search)
     - While tracking, during a forward
   * - ``rst_smp_n``
     - ``rst_smp_search``
     - ``rst_smp``
     - ``rst_smp_track``
   * - ``rst_ring_n``
     - ``rst_ring_search``
     - none
     - ``rst_ring_track``
   * - ``rst_core_n``
     - ``rst_core_search``
     - ``rst_core``
     - ``rst_core_track``

``rst_ring`` of the main bench resets the ring after the lock with the block quiet, so for ``rst_ring_n`` only the
tracking run has a forward in progress. In ``rst_smp_track`` the next run's writer starts again at address 0 while
the last 200 samples of the symbol are still read from the buffer. The case generator rejects a case in which those
reads would wrap round the buffer, so that the writer, which is slower than the reader, never overwrites one of them
first and the expected samples stay those of the model.

Bin pipeline check
------------------

Every extra run now also checks that a lane accumulator changes only with the bin that the pin register took six clock
edges earlier, seven register stages from the pins as the stage table gives them. An accumulator change must equal
s1 D1 + s2 D2 of that bin for some signs s1 and s2 in -1, 0 and 1 (or be that sum after a clear), with D1 and D2
computed from the bins on the pins. The check is bound into ``plc_search`` by module type, so it runs on the RTL
only: in the netlist builds of the gate-level and mutants checks no ``plc_search`` is instantiated and the bench
compiles without it. Because it looks inside the design, which the main testbench must not do, it stands in a file of
its own (``tb/ofdm_acq_probes.sv``, with the lock sweep's monitor) that only the extra bench compiles. The main bench
therefore does not run it. With the check in every run, the 25 runs of both benches checked 3,970,826 accumulator
updates in all (``ring_access`` returns no bins).

With one extra register in front of the ``fft_bin_*`` port registers, ``cp1024_4k`` failed on the first active bin,
while the same copy of the RTL passed ``cp1024_4k``, ``workload``, ``offset_frame2`` and ``rst_core`` with the
testbench before the check. With the check moved to the extra bench's file, the extra run ``cp1024_4k_full`` fails on
the same copy (``runs/pipeline_bound_bad_input.txt``).

The specification's section "Bin pipeline" limits bin-in to lane update to at most 8 core cycles, and its stage
table uses 7 register stages, "leaving one spare". Read that way, one added stage still meets the limit. The check
follows the stage table and fails on the added stage, so it is one stage tighter than the limit as written. Either
the limit or the check must change if the spare stage is ever used.

Main bench and sign-off
-----------------------

The main bench keeps its twelve runs and every check. Word 45 of ``meta.hex`` and arrays of twice the size
(``bad_preamble_late`` has 313,306 samples) are the only changes that its runs see, besides the bin pipeline check.
The final check, ``signoff run signoff/ofdm_acq.toml --only bench,coverage -j 4``, passed on the frozen RTL,
and every run of both benches ended in ``BENCH PASS`` in its coverage builds::

   PASS  bench        17 of 17 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 133 s
   SIGNOFF PARTIAL ofdm_acq (not signed off): 2 passed; not run: lock, design, mutants, gatesim, ...

Coverage over both benches reached 98.285% of lines and 97.603% of branches, against 98.2% and 97.5% for the main
bench alone. The main bench took 38.7 s in that run (35.5 s in the bench check alone before this change), on a
machine at a load average of 11 to 14 on 15 cores. Run side by side four at a time, the twelve runs took 37.9 and
37.2 s of processor time without the bin pipeline check and 37.0 and 37.2 s with it, since the check skips the lanes
while no bin is in the pipeline. The margin to 40 s is about 1 s and depends on the load of the machine.

Gaps in the specification
-------------------------

No run found the model, the RTL and the specification at odds. Two cases are not settled by "Mandrel-ACQ
interface", and the runs follow the RTL's behaviour in both:

- ``RUN`` cleared during a forward, directly or by ``rst_ring_n``. The sequencer goes to idle and the core drops the
  samples, so the symbol in progress cannot be completed. The RTL holds it until the next restart and then finishes
  it from the buffer, tagged bad, as after ``rst_smp_n``. The section "Symbol output to the FFT" says only that
  forwarding stops after the symbol in progress.
- Samples written while a forward finishes after ``rst_smp_n``. The section "Clocks and resets" says that the forward
  ignores the committed pointer, but not which samples it then reads where the new writer reaches them first.

Mutants and netlists
--------------------

The sign-off's mutants check ran on both benches (27 of 30 and 16 of 20, as before). In its build of the flattened
RTL, which has neither bound module, all 25 runs passed with no mutant on. It took 1,858 s with four jobs, against
1,250 s with four jobs in an earlier run of continuous integration that had only the two earlier extra runs, so the
longer extra bench adds about ten minutes to every landing.

The gate-level check was not run, so the eleven runs have not been seen on a synthesized or routed netlist. The bench
was compiled, but not run, against an earlier final netlist of the frozen RTL, and it elaborated with neither bound
module. "Test vectors" does not yet describe word 45, pause actions 5 and 6 or the lock sweep, and several extra runs
share a pause count before sample 64 with a main run. Case S6 of the second review in "Design review" still says that
no run has a later row lost.
