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
rather than while tracking, and ``stalls`` has no detection. Every review row keeps a run. A lost preamble symbol that is bad,
and therefore not counted as a miss (second review, case S6), is in no run yet.
