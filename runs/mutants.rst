Mutants: first draw and the tests that followed
===============================================

The first sign-off mutants run on the full RTL (``signoff run signoff/ofdm_acq.toml --only mutants -j 8``, 1,059 s) caught
22 of 30 mutants overall and 12 of 20 in control logic, against bars of 26 and 14. The report's lines:

::

   OPEN  mutants      0 of 2 items passed, 1059 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
           fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent)

Before that run, the sign-off's bench on the RTL as its Yosys front end reads it had found no preamble in any run. The ring
node wrote its preamble rows through a part-select with a computed base, which that reader took as a write of row 1 only.
The rows became eight plain registers, and all twelve runs passed on both readings of the RTL.

Each survivor was traced to the specified behaviour that it breaks, and a check or a scenario was added to the testbench
from the interface document. The RTL was not changed for any of them.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Behaviour
     - Now
   * - 6 (``LOSS_COUNT`` clamp)
     - The mutant takes ``LOSS_COUNT`` = 2 as 1
     - Caught by ``overrun``: ``LOSS_COUNT`` = 2, one missed frame, lock kept and a correction after it
   * - 16 (correlator carry-save bit)
     - A flat metric where rounding alone picks the peak
     - Caught by ``cp192_4k``, whose first signal doubles every N samples
   * - 17 (``SMP_DROP``)
     - The FIFO's drop status was never raised
     - Caught by ``ring_access``: the core clock stops, 17 samples drop exactly one, the bit is checked and cleared
   * - 28 (h0 after a false hit)
     - h0 must not step at the end of a frame with a false hit
     - Caught by ``false_hit``: the preamble then sits at offset 1 in the next frame
   * - 97 (bad symbol in confirm)
     - A bad symbol during the confirm abandons it
     - Caught by ``overrun``: the row 8 symbol of a preamble overruns and the preamble repeats at once
   * - 100, 105 (pilot tracker)
     - Pilot order and the last pilot pair of a symbol
     - Caught by ``overrun``: strong pilots in the guard bands at both ends of the pilot comb
   * - 12
     - Energy terms of samples before n = N are added and subtracted again before the first window
     - No bench can see it
   * - 13
     - The tracker's clock gate held open changes only registers that are halted or reloaded before use
     - No bench can see it (a clock gate's test pin)
   * - 25
     - The reset synchronizer's second stage is already 0 whenever the raw reset is 0
     - No bench can see it
   * - 96, 104, 109
     - A group valid only in cycles without a bin, a candidate metric reloaded between samples that are at least four
       cycles apart, a score clock gate that opens a cycle later but before the first bin needs it
     - No bench can see them
   * - 5, 95
     - Only timing moves: the forward start and the overrun flag one commit later when a commit falls in the lock cycle,
       and ``PEAK_OFFSET`` two or three ring cycles earlier
     - Not caught; a new check of the exact forward start in eight runs did not catch 5

With those checks the same draw gave 26 of 30 overall and 15 of 20 in control (run in a separate checkout of the same RTL,
``--only mutants -j 6``), and coverage reached 98.2% of lines and 97.5% of branches. Both mutant figures sit at or just above
their bars, so a change that moves the draw can drop them below.

To keep the twelve runs near 36 s together, some coverage moved or went: ``cp1024_4k`` no longer detects the PLC after its
8K to 4K change, ``cfg_during_run`` no longer checks corrections, ``rst_smp`` and ``rst_ring`` reset right after the lock
rather than while tracking, and ``stalls`` has no detection. Every review row keeps a run. These checks now run at full
length in the sign-off's extra bench (``cp1024_4k_full``, ``cfg_during_run_full``, ``stalls_full``, ``rst_smp_track`` and
``rst_ring_track``), beside a reset of each domain in timing search, ``rst_core_track``, and three runs of second review
case S6, in which a lost preamble symbol is not counted. The run record "Full-length tests in the extra bench" lists them.

Draw of the frozen RTL
----------------------

The RTL changes before freeze moved the draw, so the numbers above belong to the earlier one. The
whole sign-off run on commit e85d6b7 caught 26 of 30 overall and 15 of 20 in control logic. Each of
its nine survivors was applied by hand to a copy of the RTL and run through all fourteen runs, and
its effect on the ports was traced from the interface document.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Finding
   * - 6
     - ``arm_commit`` stuck at 0 in the buffer's distance count
     - Seen at the ports: with a sample written in the cycle of the lock, every later forward starts
       one sample late. No run wrote a sample in that cycle. Now caught: each run with a forward start
       check pauses the samples for its own number of ``clk_smp`` cycles before sample 64, so the lock
       falls at different phases, and five runs fail on the mutant. ``lock_sweep`` in the extra bench
       catches it whatever the phase (below).
   * - 100
     - ``mid_valid`` of the buffer loses its reset
     - Seen only with a core reset of one clock edge, which only the scan bypass allows, since the
       synchronizer holds a functional reset for two edges. Now caught by ``rst_core``, which first
       resets the core for one edge with ``scan_mode`` = 1 and checks that no word leaves.
   * - 13
     - Bit 15 of an energy term before n = N
     - Not visible: each such term is added and subtracted again before the first window.
   * - 14
     - The tracker's clock gate held open
     - Not visible with ``scan_en`` at 0: every register it clocks is refreshed before use or held in
       reset outside tracking.
   * - 25
     - Reset bypass of the ring domain taken as functional
     - Not visible in any mode: an induction proof of the two versions, from a start of zeros, showed
       them equal for all inputs, since the second stage clears at once while the raw reset is low.
   * - 96
     - ``PEAK_OFFSET`` follows the core every ring cycle
     - Only timing moves, by 2 to 3 ring cycles; the interface gives no exact latency to check.
   * - 97
     - Lane 0's group valid stuck at 1
     - Not visible: the extra bins after a valid-low break are never read, and the first bin of the
       next window clears them.
   * - 105
     - The candidate metric reloaded every cycle
     - Not visible: its operands change only at stage 11, and samples are at least 5 cycles apart.
   * - 109
     - The score gate ignores ``bin_busy``
     - Not visible: the gate still opens two cycles before the first bin reaches the score path.

With these checks, ``signoff run signoff/ofdm_acq.toml --only bench,coverage,mutants,gatesim -j 8``
on the layout of the whole run gave 27 of 30 overall and 16 of 20 in control logic, the seven
survivors being those found not visible above. Coverage stayed at 98.2% of lines and 97.5% of
branches, and all 24 gate-level items passed.

Survivor 6 and the phase of the lock
------------------------------------

In the main runs the catch of mutant 6 depends on where the lock falls against the sample clock, and
the pauses were chosen by running the mutant. The extra bench's ``lock_sweep`` run takes the sample
clock out of it. The lock comes a fixed number of core cycles after the writer issues W, the last
sample of the first window. The run holds ``clk_core`` low while samples W to W + 2 enter the sample
FIFO and lets it run again, so that W issues a fixed number of core edges after the restart, give or
take the one cycle that the bank slot can cost. After a set number of core edges it holds ``clk_core``
again and puts W + 3 into the FIFO. One lock is taken for each edge count from 18 to 27, and each
attempt checks the forward start of symbol 0 (s + F = 8,794, after the lock), then clears ``RUN``.
Depending on the bank slot, the attempts with 22 to 24 edges commit W + 3 in the lock cycle.

In RTL builds of the extra bench a monitor bound into the buffer (``tb/ofdm_acq_probes.sv``) counts the lock cycles with a commit, and the run fails
if no attempt had one. A later change of the lock latency that moves the hit out of the sweep then
fails the run instead of losing the catch in silence. Netlist builds have no such monitor, and the
catch does not need it. The monitor's check was seen to fail on a copy of the RTL whose sequencer takes
the lock six core cycles late (six registers on ``lock_valid`` in ``acq_seq``). Every forward start
still passed, and the run ended with::

   [   539.261 us] MISMATCH lock sweep: no attempt committed a sample in the lock cycle

``arm_commit`` was stuck at 0 by hand in a copy of the RTL (``arm_commit <= 1'b0``). ``lock_sweep``
then failed with each pause of 0 to 11 ``clk_smp`` cycles before sample 64 (``+smp_pause=N``), each
time in the one to three attempts that committed a sample in the lock cycle::

   [   314.675 us] MISMATCH forward of symbol 0 not started 500 core cycles after sample 8794 (its s + F)

On the unchanged RTL the same twelve pauses passed, with one or two lock-cycle commits each. Of the
other 24 runs, ``workload``, ``cp192_4k``, ``cp1024_4k``, ``offset_frame2``, ``stalls`` and
``rst_core_track`` failed on the mutant and the rest passed.

``signoff run signoff/ofdm_acq.toml --only mutants -j 4`` with both benches then gave the same draw
and result as before, in 1,858 s on a shared machine::

   PASS  mutants      2 of 2 items passed, 1858 s
           all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
           control pass 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

The seven survivors are those found not visible above. Mutant 6 was caught there by ``stalls``, the
first run to fail, and ``lock_sweep`` alone, run on that check's mutated netlist with
``+signoff_mutant=6``, failed in the same two attempts as on the copy of the RTL.

Release 2.2's draw
------------------

The record run so-f3 on ``signoff/ofdm_acq_fixes.toml`` in this checkout caught 26 of 30 (86.7%) and 16 of 20 in
control logic, with one survivor in the mended logic. The release run so-20 on a clean clone of commit b60c0ee drew
from paths that differ from the checkout's (the copy under ``build/`` is a link here and a folder in a clone) and
caught 25 of 30, under the bar:

::

  FAIL  mutants      1 of 2 items passed, 1408 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
          note: survivor 0 (all): build/fixes_src/rtl/pilot_track.sv:275: u_pilot_track.pilot_class[0] stuck at 1 in 'break_record[pilot_class]', ...
          note: survivor 26 (all): build/fixes_src/rtl/ofdm_acq.sv:495: core_rst stuck at 0 in 'core_rst & smp_rst_core', in the logic of u_pilot_track.block_rst

.. list-table::
   :header-rows: 1

   * - Survivor
     - Behaviour
     - Now
   * - 0 (break record read)
     - A break is looked up in the record of the next pilot class, so the positions after it keep stale history
     - Caught by ``pilot_break`` in the extra bench (1 mismatch with the mutation made by hand). The main bench holds
       at most 12 runs, and none of them breaks a tracked burst, so it stays a survivor of the draw
   * - 26 (power-up reset of the corrections)
     - The corrections are never reset, which looks right in a simulation that starts registers at 0
     - Every run that ends with a nonzero correction now asserts all three resets and needs the toggle and both
       corrections at 0; with ``block_rst`` tied to 0, five of the twelve main runs fail (``workload``,
       ``offset_frame2``, ``overrun``, ``rst_core``, ``false_hit``). ``corr_rst_core`` also holds them through
       ``rst_smp_n`` and ``rst_ring_n`` together

A first attempt moved ``pilot_break`` and ``corr_rst_core`` into the main bench; the release run so-21 on commit 21833b2
failed the design check at once (``bench/runs: 14 runs (at most 12)``) and was stopped.

The seven survivors of the earlier draws stay as traced above (13, 14, 25, 96, 97, 105 and 109 in this draw).
