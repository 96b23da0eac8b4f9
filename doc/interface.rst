Mandrel-ACQ interface
=====================

Mandrel-ACQ (top module ``ofdm_acq``) takes the front-end's samples of one DOCSIS 3.1 OFDM downstream channel, finds symbol
timing, forwards cyclic-prefix-stripped symbols to the FFT, searches the returned bins for the PLC preamble and tracks the
scattered pilots. This document gives everything that is seen at its ports and registers. You can verify the block from it
alone. Where two requests can meet on one address or resource, the outcome is stated, or the order is stated to be free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``clk_core``
     - 909 ps (1.1 GHz), 800 ps (1.25 GHz) in the speed grade ``ofdm_acq_1g25``
     - 10 ns
     - Everything but the sample FIFO's write side and the ring node
   * - ``clk_smp``
     - 4.882 ns (204.8 MHz)
     - 10 ns
     - Sample FIFO write side
   * - ``clk_ring``
     - 10 ns
     - 10 ns
     - Ring node and register file

The three clocks are mutually asynchronous. Each domain has its own active-low reset, which asserts asynchronously and is
released through the domain's two-flop reset synchronizer. A reset of one domain alone behaves as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_smp_n``
     - The FIFO's write side resets and drops every sample while the reset lasts. Its synchronized assertion in the core
       domain resets the FIFO's read side, the buffer writer and the correlator, and the sequencer restarts timing search. A
       forward in progress completes at full length, ignoring the writer's committed pointer, and is tagged bad. No new
       forward starts before it is done.
   * - ``rst_core_n``
     - All acquisition state and the core copies of the configuration reset, and ``CFG_VALID`` clears. Its synchronized
       assertion holds the FIFO's write side in reset, so samples are dropped. The ring node keeps forwarding frames and
       answers every access to this node with the error flag until the core is out of reset, and for up to 8 ``clk_ring``
       cycles after ``rst_core_n`` rises. An access whose answer leaves within 3 ``clk_ring`` cycles after ``rst_core_n``
       asserts may be answered either way. If a configuration register has been written since the last ring reset, the
       ring node then marks the whole configuration pending and sends it again, the core takes it, and a ``RUN`` that is
       still set starts acquisition without any register being written again. After power-up, with all three resets,
       ``CFG_VALID`` reads 0 until the first configuration write has been taken. ``PLC_POS`` and ``PEAK_OFFSET`` are set
       to 0. ``fe_corr_timing``, ``fe_corr_phase`` and ``fe_corr_toggle`` keep their values (from release 2.2). The FFT
       channel that serves this block must be reset with ``rst_core_n``. It drops partial input and pending
       bins and starts again at the next ``fft_out_sop``.
   * - ``rst_ring_n``
     - The ring node and its registers return to their reset values, ``CFG_PENDING`` clears and the core side of the
       configuration handshake resets. The core copies and ``CFG_VALID`` keep their values until the next configuration
       write. ``PLC_POS`` and ``PEAK_OFFSET`` keep their values in the core, but read 0 until the first status snapshot
       after the reset. The node drops every word while it is in reset, other nodes' frames included, and takes the
       first word after it as a header, so a frame cut by the release is read from its data word (a data word with bit
       14 clear and this copy's id in bits 11:8 is executed as an access). Keep ``ring_in_valid`` low at this copy from
       the assertion of its ``rst_ring_n`` until the third ``clk_ring`` edge after the release.

No port accepts a transfer while the logic behind it is in reset: ``fe_smp_valid`` is ignored while either
``rst_smp_n`` or the synchronized ``rst_core_n`` holds the write side, ``fft_bin_valid`` and ``fft_out_ready`` are ignored while
the core is in reset, and ``ring_in_valid`` is ignored while the ring node is in reset. The first transfer in the first cycle
after a reset ends is accepted. A reset ends at the second edge of its domain's clock after the pin rises, so a transfer at
the third edge is accepted, and one at the first or second edge may be dropped.

The corrections ``fe_corr_timing``, ``fe_corr_phase`` and ``fe_corr_toggle`` keep their values through a reset of one
or two domains. They are set to 0 only when ``rst_core_n``, ``rst_smp_n`` and ``rst_ring_n`` are all low across a
``clk_core`` edge, as at power-up (from release 2.2).

Ports
-----

Every input has a register right behind it and every output comes from a register, with no logic between pin and flop.
The one exception is ``fft_out_ready``, which advances the output FIFO in the same cycle, as valid/ready needs. Budgets are
given against the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Side
     - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - West
     - ``clk_smp``, ``rst_smp_n``
     - in
     - 1
     -
     -
   * - West
     - ``fe_smp_valid``, ``fe_smp_i``, ``fe_smp_q``
     - in
     - 1, 16, 16
     - ``clk_smp``
     - input 2.2 ns
   * - West
     - ``fe_corr_toggle``, ``fe_corr_timing``, ``fe_corr_phase``
     - out
     - 1, 16, 16
     - ``clk_core``
     - output 450 ps
   * - East
     - ``fft_out_valid``, ``fft_out_sop``, ``fft_out_i``, ``fft_out_q``
     - out
     - 1, 1, 16, 16
     - ``clk_core``
     - output 360 ps
   * - East
     - ``fft_out_ready``
     - in
     - 1
     - ``clk_core``
     - input 410 ps
   * - East
     - ``fft_bin_valid``, ``fft_bin_index``, ``fft_bin_i``, ``fft_bin_q``
     - in
     - 1, 13, 16, 16
     - ``clk_core``
     - input 410 ps
   * - North
     - ``plc_valid``, ``plc_bin``, ``plc_score``, ``plc_symbol``
     - out
     - 1, 13, 20, 8
     - ``clk_core``
     - output 400 ps
   * - South
     - ``clk_core``, ``rst_core_n``, ``clk_ring``, ``rst_ring_n``
     - in
     - 1
     -
     -
   * - South
     - ``ring_in_valid``, ``ring_in_data``, ``ring_id``
     - in
     - 1, 16, 4
     - ``clk_ring``
     - input 4.0 ns
   * - South
     - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``clk_ring``
     - output 4.0 ns
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1, 1, 16
     - see Test
     - 40% of the chain's clock in ``func``, 4.0 ns in ``shift``
   * - South
     - ``scan_out``
     - out
     - 16
     - see Test
     - as ``scan_in``

Samples are 16-bit two's complement I and Q. ``ring_id`` is a strap that the chip ties differently on its two copies of the
block.

Sample input
------------

The front-end drives one sample per ``clk_smp`` cycle in which ``fe_smp_valid`` is high. Valid may be low for any number of
cycles. The samples pass a 16-entry asynchronous FIFO. The core reads at most one sample per cycle, about one in 5.37 cycles
on average at 909 ps and one in 6.10 at 800 ps, so the FIFO never fills in operation. If it does fill, the sample is dropped and the sticky status bit
``SMP_DROP`` is set.

While the sequencer is idle and no symbol is being forwarded, the core reads samples from the FIFO and drops them. While a
symbol is being forwarded, every sample that the core reads is written to the buffer for that symbol, whatever the
sequencer state. After a restart, sample index n = 0 is the first sample that the core reads once the sequencer is in
timing search. If the FFT size was changed while a symbol of the old size was still being forwarded, n = 0 is the first
sample read after that symbol has been read out. A restart is any reset, any return to timing search,
and any change of FFT size or CP length taken from the configuration.

Symbol output to the FFT
------------------------

The stream ``fft_out_*`` follows valid/ready: a sample is transferred in a cycle with ``fft_out_valid`` and
``fft_out_ready`` both high. Valid is never withdrawn before the transfer. ``fft_out_sop`` is high with a symbol's first
sample. Each symbol is exactly N samples (N = 4096 in 4K mode, 8192 in 8K mode). While the front-end sends a sample in
every ``clk_smp`` cycle, ``fft_out_valid`` stays high within a symbol, from its first sample to its last, whenever
``fft_out_ready`` is high, so the FFT receives the symbol at one sample per cycle unless it stalls the stream itself. A gap
in the front-end's samples can let the forward catch up with the writer, and valid then drops until the next sample is
written. A sample that the block has taken from ``fe_smp_*`` can be forwarded 150 ns later.

With the correlator's peak at sample n* (see Timing search) in the window that starts at sample w, symbol 0 starts at
s_0 = n* + 1 + L if n* >= w + 8. A peak in the first 8 samples of its window leaves symbol 0 too little time to be read
before the writer reaches it, so then s_0 = n* + 1 + L + (N + L) (from release 2.2). Symbol k = 0, 1, 2, and so on covers
samples s_k = s_0 + k(N + L) to s_k + N - 1, where L is the CP length, and symbol numbers count from the first forwarded
symbol. The block starts to forward symbol k once sample
s_k + F has been written to its buffer, within 200 ns of that write, and never reads a sample before it has been written. Forwarding stops after the
symbol in progress when the sequencer returns to timing search or to idle (``RUN`` cleared, a ring reset, a halt). That
symbol goes out at full length with its own samples, at one per cycle while the front-end sends every cycle, and after a
return to timing search it is marked bad. Only ``rst_smp_n`` finishes a symbol from the buffer, since its samples stop.

F is set so that a reader taking one sample per core cycle never reaches the writer before the symbol's end. It is
N - N x (core period / sample period) + 16, rounded up, for the grade's core clock.

.. list-table::
   :header-rows: 1

   * - Release
     - Core clock
     - F in 8K mode
     - F in 4K mode
     - Stall tolerated before overrun (8K)
   * - 1.0 to 2.2
     - 909 ps
     - 6,683
     - 3,350
     - 1,509 samples (7.4 us)
   * - 3.0 and 3.1 (``ofdm_acq_1g25``)
     - 800 ps
     - 6,866
     - 3,441
     - 1,326 samples (6.5 us)

A later start is safe at any slower core clock, so the speed grade's F also serves a part whose core runs at 909 ps. The
stall tolerance is that of a symbol that starts at s_k + F. Symbol 0 starts as soon as the lock is taken, with more of it
written, and tolerates a shorter stall, as little as a few samples when the peak lies just past the first 8 samples of its
window.

If ``fft_out_ready`` stays low so long that the writer reaches a sample of the current symbol that has not been read, the
symbol still goes out at full length, the overwritten samples go out as they are then read, the symbol is marked bad and the
sticky status bit ``OVERRUN`` is set. With ``fft_out_ready`` high, no symbol is overrun, symbol 0 included. The FFT must return the bins of every symbol, bad or not.

Bin input from the FFT
----------------------

The FFT returns one burst of N bins per forwarded symbol, in the order that the symbols were sent. A burst is N consecutive
cycles with ``fft_bin_valid`` high and ``fft_bin_index`` counting 0 to N - 1. Bin k is subcarrier k, with no shift. A
burst's first bin must come 32 or more core cycles after the last bin of the one before, that is with 31 cycles or more of
``fft_bin_valid`` low between them, because the search decides what the next symbol is scored against from the end of the
last one. A bin with
index 0 always starts a burst. A break (valid low, or an index that does not follow the last) ends the burst early, and the
rest of that symbol is treated as bad. Each burst counts as one received symbol, bad or not, except that a burst that returns
while the sequencer is idle or in timing search is ignored and not counted, since it belongs to a symbol sent before the
restart. The received-symbol index counts from 0 after each restart. The block pairs each burst with the flags of the symbol it
forwarded. At most four forwarded symbols can wait for their bins, so the FFT must start each symbol's burst before the
block starts to forward the fourth symbol after it. A burst that arrives with no forwarded symbol waiting, a fifth
symbol's burst included, is treated as bad and sets the sticky status bit ``TAG_EMPTY``, in every sequencer state.

Timing search
-------------

The correlator forms p(n) = r(n) r*(n - N) for n >= N and keeps sliding sums over the last L terms, after the
cyclic-prefix method that the paper "An OFDM Timing Synchronization Method Based on Averaging the Correlations of Preamble
Symbol" reviews in Section 2.2. The sums are built from rounded terms.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - Product term
     - tI = sat19((pI + 2^13) >>> 14), tQ likewise, with pI = i(n) i(n - N) + q(n) q(n - N) and
       pQ = q(n) i(n - N) - i(n) q(n - N)
   * - Energy term
     - e(n) = min(2^20 - 1, (i(n)^2 + q(n)^2 + i(n - N)^2 + q(n - N)^2 + 2^14) >> 15)
   * - Sums
     - PI(n), PQ(n) and E(n) are the sums of tI, tQ and e over samples n - L + 1 to n. A term of a sample before n = N, or
       not yet written since the last restart, counts as zero.
   * - Metric
     - M(n) = max(\|PI\|, \|PQ\|) + (min(\|PI\|, \|PQ\|) >> 1), compared with the energy E(n)

The first search window is samples N + L to 2(N + L) - 1. In the window, sample n replaces the best b if
M(n) E(b) > M(b) E(n), compared at full width. The first sample of the window with E(n) > 0 is the first best. Ties keep the
earlier sample. A sample with E(n) = 0 never wins, and a window in which every E is zero gives no peak, so the next window is searched. At the
end of the first window with a peak, n* = b, and the sequencer moves to PLC search.

After the lock the correlator keeps searching windows of N + L samples, aligned to the first. Each window's peak offset
d = b - (n* + j(N + L)) is shown in the status register ``PEAK_OFFSET``, clamped to 16-bit signed.

PLC search
----------

Differential products are formed from adjacent bins X(k): D1(k) = X(k) X*(k - 1) and D2(k) = X(k) X*(k - 2), each component
rounded as sat16((v + 2^15) >>> 16). D1(0), D2(0) and D2(1) are zero. This cancels the phase ramp that residual timing leaves
across subcarriers, as the averaged differential correlation of the paper above does in time (Section 3.1).

The preamble sign table has eight rows of 16 BPSK signs, b_r(j), in ``PREAMBLE_1`` to ``PREAMBLE_8`` (bit j set means -1). A
window holds W = 8 bins in 4K mode (signs 0 to 7 of each row) and W = 16 in 8K mode. The lag signs are
s1_r(j) = b_r(j) b_r(j - 1) for j >= 1 and s2_r(j) = b_r(j) b_r(j - 2) for j >= 2, and zero below.

Lane h tests the offset o = h0 + h, if o < G, with the grid spacing G = 20 bins in 4K mode and 40 in 8K mode (1 MHz). Its
windows start at k0 = cG + o for candidates c = 0 to 203. In each window it accumulates
A = sum over j of s1_r(j) D1(k0 + j) + s2_r(j) D2(k0 + j). The score of a window is

  score = min(4095, floor(2048 Mag(A) / Ew)), or 0 when Ew = 0,

with Mag(A) = max(\|AI\|, \|AQ\|) + (min(\|AI\|, \|AQ\|) >> 1), and Ew the sum of the bin energies
min(65535, (xi^2 + xq^2 + 2^15) >> 16) over the window's W bins.

Scores are summed per window over the eight preamble symbols, saturating at 32,767. The search runs as follows.

1. Every received good symbol is scored against row 1. If any window's score reaches ``DET_THRESH``, the symbol is a row 1
   candidate (a hit).
2. The next seven received symbols are scored against rows 2 to 8 and added. A bad symbol among them ends the attempt.
3. After the row 8 symbol, the window with the largest sum is taken, the lowest bin first on a tie. If its sum reaches
   ``SUM_THRESH``, it is a detection: ``plc_valid`` pulses for one cycle with ``plc_bin`` = cG + o of that window,
   ``plc_score`` = its sum and ``plc_symbol`` = the row 1 symbol's received-symbol index modulo 256. ``plc_valid`` comes
   within N + 64 core cycles of the first bin of the row 8 symbol, here and in the lock frames.
4. If the sum falls short (a false hit), the row 1 search resumes with the next symbol, and h0 is not stepped at the end of
   the current frame, because the false hit may have hidden the preamble.

A PLC frame before detection is ``PLC_FRAME`` received symbols from the start of the search. h0 steps by the number of
lanes at the end of a frame in which no row 1 hit was taken and no attempt ended (a false hit, or a bad symbol among the
rows 2 to 8), and only while no attempt is running. An attempt whose rows run past a frame's end therefore keeps h0 at that
end and at the end of the next frame. Once h0 reaches G, every offset has been tried, and the
sequencer returns to timing search.

From release 1.1, this return sets the sticky status bit ``SEARCH_EXHAUSTED``. Only the end of the offsets sets it. A
return to timing search or to idle for any other reason (a loss of lock, ``RUN`` cleared, a sample-domain reset, a core
reset, or a new configuration, which the core can only take while idle) leaves it as it was. Where one of these falls in
the same core cycle as the end of the last offset's frame, it decides the next state and the bit is not set: a
synchronized ``RUN`` low sends the sequencer to idle, a synchronized ``rst_smp_n`` restarts timing search as a sample reset,
and a core reset resets the sequencer and drops the event. A loss of lock cannot coincide with it, since it happens only
while tracking. A ``RUN`` write or a reset that reaches the block within 150 ns of the last bin of that frame can fall on
either side of its end.

Halt on an exhausted search (from release 2.1). ``CTRL`` bit 2 ``HALT_ON_EXHAUST`` is part of the configuration: a write
of it sets ``CFG_PENDING`` like any other configuration write, and the core takes the bit with the rest of the held set
while idle. While the taken bit is 1, the end of the last offset's frame, which sets ``SEARCH_EXHAUSTED`` as above, sends
the sequencer to idle instead of timing search, and the sequencer stays idle, halted, for as long as ``RUN`` stays set.
Forwarding stops as for any return to idle, and no restart is made. The halt ends in two ways only:

* ``RUN`` cleared. The sequencer is idle already; setting ``RUN`` again starts acquisition from idle as usual, with any
  configuration that the core took while halted (the core takes a configuration while idle, halted or not).
* A core reset. It resets the sequencer and ends the halt; the core then takes the configuration again and, since
  ``RUN`` is still set, starts a new acquisition. Software that must stay halted through a core reset clears ``RUN``
  before it asserts ``rst_core_n``: while the core is in reset the ring refuses every access, so ``RUN`` cannot be
  cleared then.

A sample-domain reset while halted leaves the sequencer halted. The same-cycle rules above stand with the bit set: a
synchronized ``RUN`` low, a synchronized ``rst_smp_n`` or a core reset in the cycle of the last frame's end decides the
next state as above, and neither ``SEARCH_EXHAUSTED`` nor the halt is set. With the bit 0, every behaviour is that of
release 2.0.

``STATUS`` has no halt bit. Software knows a halt by the pattern idle (bits 10:9 = 0) with ``RUN`` set, ``CFG_VALID``
and ``SEARCH_EXHAUSTED`` all together. Idle with ``RUN`` and ``CFG_VALID`` alone is no halt: it also shows after every
start, because the sequencer state in ``STATUS`` changes only with the next status snapshot, a few ring cycles after
the core left idle. Software therefore clears ``SEARCH_EXHAUSTED`` through ``STICKY_CLEAR`` before it sets ``RUN``
again, and before it asserts ``rst_core_n`` with ``RUN`` set, since the core then starts again from idle too. A halt
is then never read where there is none.

After the first detection the block is locked. h0 stays where it is. Symbols f ``PLC_FRAME`` + t after the row 1 symbol, with
t = 0 to 7, carry rows 1 to 8, and each frame's preamble is scored at those symbols. A frame whose best sum reaches
``SUM_THRESH`` gives a ``plc_valid`` report and clears the miss count. A frame that falls short is a miss. A frame in which
any of the eight preamble symbols was bad is not counted either way: it gives no report, whatever its sum, and leaves the
miss count as it was. ``LOSS_COUNT`` consecutive misses set the sticky status bit ``LOSS_OF_LOCK`` and return the
sequencer to timing search. A PLC report or a correction not yet issued when the sequencer leaves PLC search or tracking
may be dropped.

Pilot tracking and corrections
------------------------------

Tracking starts only after the first detection. The pilot history is cleared in the 2,048 core cycles after the
detection's ``plc_valid`` pulse, and both loop filters are reset. Tracking then takes the first received symbol with t >= 8
after the row 1 symbol of the detection whose first bin comes after the clear. A symbol whose first bin comes within 8
cycles of the clear's end may or may not be taken.

Subcarrier k is a scattered pilot in the symbol t symbols after the row 1 symbol if
(k - plc_bin - t ``PILOT_STEP``) mod 2^``PILOT_LOG2`` = 0, with ``plc_bin`` and the row 1 symbol of the detection, whatever
later lock frames report. Preamble symbols (t mod ``PLC_FRAME`` < 8) carry no pilots. Each
pilot is quantized to 9-bit I and Q, p = sat9((x + 2^6) >>> 7), and compared with the last pilot stored for the same
subcarrier, h. If h is valid, z = p h* (19-bit components) is added to the common sum CS, and if the previous pilot of the same
symbol also gave a z, (rnd(z) rnd(z_prev)* + 128) >>> 8 is added to the slope sum SS, with rnd(v) = (v + 4) >>> 3. The pilot then
replaces h. As a bad symbol's bins return, the history of each of its pilot positions is marked invalid and nothing is summed,
so a later pilot is never compared with one two pattern periods old. A burst that breaks keeps the pilots before the break
as history, marks every later pilot position of that symbol invalid, whatever the gap to the next burst, and gives no
correction. CS and SS never wrap, since a symbol carries at most 1,024 pilots: \|CS\| <= 2^27 and \|SS\| < 2^30.

After the last bin of a good symbol that gave at least one z, and after the symbol's last score has been written, a CORDIC
takes the angles of CS and SS, two loop filters update, and the corrections are issued: ``fe_corr_phase`` and
``fe_corr_timing`` change and ``fe_corr_toggle`` flips in the same cycle. This happens at most once per symbol, and within
N + 64 core cycles of the symbol's first bin (8,256 in 8K mode). The values stay stable until the next update, so the front-end can
take them through its own synchronizer on the toggle.

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
   * - CORDIC input
     - (x, y) = CS (29-bit signed) or SS (31-bit signed), shifted right arithmetically by the smallest s in 0 to 13 that
       makes both fit in 18-bit signed (28-bit signed and s in 0 to 10 before release 2.2)
   * - Quadrant
     - if x < 0: x, y = -x, -y and a = 32768, else a = 0 (angle unit 2^16 per turn)
   * - Iterations
     - i = 0 to 15: if y >= 0 then x += y >>> i, y -= x >>> i, a += T(i), else x -= y >>> i, y += x >>> i, a -= T(i), with
       T(i) = round(atan(2^-i) 65536 / 2 pi), x and y 21-bit signed, both updates from the old x and y
   * - Angle
     - e = a modulo 2^16, as a 16-bit signed value
   * - Loop filter
     - integ = sat24(integ + ((e <<< 8) >>> KI)), out = sat16((integ >>> 8) + (e >>> KP)), with the integ just updated
   * - Outputs
     - ``fe_corr_phase`` = out of the filter on angle(CS), ``fe_corr_timing`` = out of the filter on angle(SS)

Register ring
-------------

The register ring is a daisy chain on ``clk_ring``. A frame is two consecutive words with ``ring_in_valid`` high: a header,
then a data word. Every word leaves on ``ring_out_*`` exactly three ``clk_ring`` cycles after it arrived, unchanged unless this
block answers it.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15
     - write (1) or read (0)
   * - 14
     - response, set by the answering node
   * - 13
     - error
   * - 12
     - 0
   * - 11:8
     - node id
   * - 7:0
     - register address

The block answers a frame whose node id equals ``ring_id`` and whose response bit is 0. A write sets the register and the
response bit. A read replaces the data word with the register value and sets the response bit. An unknown address, a write to
a read-only register, a read of ``STICKY_CLEAR``, or any access while the core is in reset, is answered with response and error set, no write, and data 0.
A header whose next cycle has ``ring_in_valid`` low is forwarded unchanged and is not executed. Frames to other nodes pass
unchanged. A register reads back its fields as written and 0 in every other bit. The clamps of ``CP_LEN``, ``PLC_FRAME``,
``LOSS_COUNT`` and ``PILOT`` act on the core's copy only, so ``CP_LEN`` reads 1,044 after 1,044 was written and taken as
1,024.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - rw
     - 0x0000
     - bit 0 ``RUN``, bit 1 ``FFT_MODE`` (0 4K, 1 8K), bit 2 ``HALT_ON_EXHAUST`` (from release 2.1)
   * - 0x01
     - ``CP_LEN``
     - rw
     - 192
     - bits 10:0, clamped to 192 to 1,024 when taken
   * - 0x02
     - ``PLC_FRAME``
     - rw
     - 128
     - bits 7:0, clamped to 16 to 255 when taken
   * - 0x03
     - ``DET_THRESH``
     - rw
     - 2048
     - bits 11:0
   * - 0x04
     - ``SUM_THRESH``
     - rw
     - 16384
     - bits 14:0
   * - 0x05
     - ``LOSS_COUNT``
     - rw
     - 3
     - bits 3:0, 0 taken as 1
   * - 0x06
     - ``PILOT``
     - rw
     - 0x0017
     - bits 2:0 ``PILOT_LOG2`` (clamped to 3 to 7), bits 7:4 ``PILOT_STEP`` (0 taken as 1)
   * - 0x07
     - ``LOOP_GAINS``
     - rw
     - 0x8484
     - phase KP 3:0 and KI 7:4, timing KP 11:8 and KI 15:12
   * - 0x10 to 0x17
     - ``PREAMBLE_1`` to ``PREAMBLE_8``
     - rw
     - 0x0000
     - bit j is sign j of the row
   * - 0x20
     - ``STATUS``
     - ro
     -
     - bit 0 ``CFG_PENDING``, 1 ``CFG_VALID``, 2 ``TIMING_LOCK``, 3 ``PLC_LOCK``, 4 ``TRACKING``, 5 ``OVERRUN``,
       6 ``LOSS_OF_LOCK``, 7 ``SMP_DROP``, 8 ``TAG_EMPTY``, 10:9 sequencer state (0 idle, 1 timing search, 2 PLC
       search, 3 tracking), 12 ``SEARCH_EXHAUSTED`` (from release 1.1). Bits 5 to 8 and 12 are sticky. Other bits read 0.
       ``TIMING_LOCK`` is set while the sequencer is in PLC search or tracking, ``PLC_LOCK`` while it is tracking, and
       ``TRACKING`` once the history clear after the detection is done.
   * - 0x21
     - ``PLC_POS``
     - ro
     -
     - ``plc_bin`` of the last ``plc_valid`` report, the lock frames' reports included
   * - 0x22
     - ``PEAK_OFFSET``
     - ro
     -
     - last post-lock peak offset, signed
   * - 0x23
     - ``STICKY_CLEAR``
     - wo
     -
     - writing 1 to bit 5, 6, 7, 8 or 12 clears that sticky bit of ``STATUS``
   * - 0x3F
     - ``ID``
     - ro
     - 0xAC03
     - 0xAC03 from release 2.1 (releases 2.2, 3.0 and 3.1 too), 0xAC02 in releases 1.1 and 2.0, 0xAC01 in release 1.0

``ID`` names the register map. Releases 2.2 and 3.1 mend faults without a change of the map, and the speed grade keeps
release 2.1's map, so all read 0xAC03 and the chip's own device identifier tells the grades and releases apart.

Status bits cross from the core through synchronizers, so ``STATUS`` follows the core by up to 600 ns. Bits 1 to 4 each
cross on their own, and bits 5 to 12 and the state field with the status snapshot, so one read can combine values up to
that far apart, for example ``PLC_LOCK`` set with ``TIMING_LOCK`` clear, or state 3 with ``PLC_LOCK`` clear, in a read
during a loss of lock. The sticky events, ``SEARCH_EXHAUSTED`` among them, are collected in the core between snapshots and reach the ring node together on
the snapshot handshake, so an event is never lost between snapshots. A sticky event that arrives in the same ring cycle
as a ``STICKY_CLEAR`` write of its bit stays set. The sticky bits reset with ``rst_ring_n`` only. An event still
collected in the core when ``rst_core_n`` asserts is lost.

Configuration
-------------

Registers 0x00 to 0x17, except ``RUN``, are the configuration. The core works from its own copies of them, which it takes
only while the sequencer is idle. A write to any configuration register sets ``CFG_PENDING``. The ring node then copies the
whole configuration into a held set and offers it to the core. An idle core takes the held set within 600 ns and
acknowledges, and ``CFG_PENDING`` clears unless another write came after the copy, in which case the next copy is offered.
A configuration write during acquisition therefore shows ``CFG_PENDING`` until you clear ``RUN``. A ``CTRL`` write that
sets ``RUN`` also sends the configuration, and the core leaves idle only once it has taken it, so the acquisition starts
with the values of that write and ``CFG_PENDING`` clears before the block leaves idle.

``RUN`` crosses on its own and is taken at any time. Setting it starts acquisition from idle, once a configuration has been
taken since the last core reset (``CFG_VALID``). Clearing it returns the sequencer to idle from any state, and ends a
halt after an exhausted search (from release 2.1).

Test
----

``scan_mode`` high bypasses the reset synchronizers, so the scan controls every reset. ``scan_en`` high selects the scan
path of every scan flop, opens every clock gate and holds every SRAM chip enable low. There are sixteen chains: 0 to 13
on ``clk_core``, 14 on ``clk_smp`` and 15 on ``clk_ring``, none longer than 1,000 flops. They are inserted in layout, so the RTL ties ``scan_out`` low. Each
chain's polarity (an odd number of inversions through ASAP7's QN-only scan flops) is listed in the chain file that the flow
writes.

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. Mode ``shift`` holds both at 1, with every clock at 10 ns.
