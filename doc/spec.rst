Mandrel-ACQ specification
=========================

Mandrel-ACQ is the acquisition engine of one DOCSIS 3.1 OFDM downstream channel. It buffers the front-end's samples, finds
symbol timing with a cyclic-prefix correlator, forwards CP-stripped symbols to the FFT, searches the returned bins for the PLC
preamble with an array of lanes, and tracks common phase and timing drift on the scattered pilots. The chip places two copies,
one per channel. The block is built on ASAP7 with the M1-M7 stack, with its core clock at 1.1 GHz, about 50,000 placed
standard cells and nine fakeram7_2048x39 SRAMs, and is handed over as a hard block.

What the block does at its ports and registers is given in "Mandrel-ACQ interface". This document gives the structure
behind it, and derives the sizes and margins of the implementation.

Data flow
---------

Samples arrive on ``clk_smp`` at 204.8 Msps and cross into the core through a 16-entry asynchronous FIFO. The buffer writer
stores them in four SRAM banks as a circular buffer of one 8K symbol. In the same access it reads the sample one FFT length
earlier for the correlator. The correlator keeps sliding sums over the CP length, and its peak sets symbol timing. The
sequencer then forwards each symbol, without its CP, to the FFT. The FFT returns one burst of bins per symbol, which pass the
differential product unit and go to every PLC search lane. The lanes score every window on the 1 MHz grid, the shared score
path keeps the sums in two SRAMs, and a detection goes north. After detection the pilot tracker compares each scattered pilot
with the one stored a pattern period earlier, and a CORDIC and two loop filters send timing and phase corrections west.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``smp_fifo``
     - ``clk_smp`` to ``clk_core``
     - 16-entry asynchronous FIFO with Gray pointers through ``sync_cell`` synchronizers
   * - ``smp_buffer``
     - ``clk_core``
     - Four banks B0 to B3, writer with a two-entry queue, two read paths each with its own 4:1 bank mux and capture,
       forward reader, 16-entry east output FIFO with credits, tag FIFO
   * - ``cp_corr``
     - ``clk_core``
     - Product and energy terms, term memory C, sliding sums, cross-multiplied peak search
   * - ``diff_prod``
     - ``clk_core``
     - Bin port registers, burst tracking, D1 and D2, window energy, broadcast to the lanes
   * - ``plc_search``, ``plc_lane``
     - ``clk_core``
     - ``LANES`` lane accumulators, shared score path with a divider, score memories S0 and S1, detection, frames, misses
   * - ``pilot_track``, ``cordic``, ``loop_filter``
     - ``clk_core``
     - Pilot history H0 and H1, common-phase and slope sums, one shared CORDIC, two PI loop filters
   * - ``ring_node``
     - ``clk_ring``
     - Ring framing, register file, held configuration set, status synchronizers
   * - ``acq_regs``, ``acq_seq``
     - ``clk_core``
     - Core copies of the configuration, status and event handshake, acquisition sequencer
   * - ``sram_2048x39``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     -
     - Wrappers of fakeram7_2048x39, ICGx2_ASAP7_75t_L, two-flop synchronizers and reset synchronizers

Size
----

The plan put the block at about 52,500 cells before placement with 16 lanes. The first synthesis of the full RTL gave
54,209 cells at 16 lanes, and 57,009 after detailed placement and repair. A lane costs about 470 cells after synthesis, so
``LANES`` = 8 is the setting within 8 to 20 that comes nearest 50,000 placed cells. The table gives the synthesis of the
block at eight lanes (flow run in ``build/pd``, 49,102 cells and 11,696 flops, after unread registers were removed from the
RTL) against the plan's estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan estimate
     - Synthesized cells
     - Flops
   * - ``smp_fifo``
     - 1,500
     - 2,118
     - 627
   * - ``smp_buffer``
     - 3,500
     - 4,520
     - 1,208
   * - ``cp_corr``
     - 9,000
     - 9,890
     - 1,935
   * - ``diff_prod``
     - 7,000
     - 9,227
     - 2,398
   * - ``plc_search`` with 8 lanes
     - 22,000 (16 lanes)
     - 9,430
     - 2,361
   * - ``pilot_track`` with ``cordic`` and ``loop_filter``
     - 6,000
     - 10,153
     - 2,284
   * - ``ring_node``
     - 1,500
     - 2,310
     - 525
   * - ``acq_regs``, ``acq_seq``
     - 1,500
     - 967
     - 356
   * - Wrappers, reset synchronizers and top-level glue
     - 200
     - 487
     - 14

The plan underestimated the tracker, whose CORDIC alone holds 16 pipelined stages of 21-bit additions, and the
differential product unit, whose two complex products are pipelined over three stages. The lanes came in at about half the
plan's cost. After placement, repair, the clock tree and hold repair the routed block holds about 54,400 cells.

Throughput
----------

The bins of a symbol arrive one per core cycle. Every stage behind them takes one bin per cycle, so an 8K symbol's search and
tracking take 8,192 cycles plus the pipeline tail. The specification's limit is 8,256 cycles from the first bin to the
correction update. The tail holds the bin pipeline (7 cycles), the score path from window close to the last score write, the
CORDIC (two angles of 17 stages each) and the loop filters. The testbench's ``workload`` run measures it and prints
``FIGURE symbol_cycles N``.

An 8K symbol with the longest CP lasts (8,192 + 1,024) / 204.8 MHz = 45 us, so the bins of one symbol always end long
before the next symbol's bins can start.

Bin pipeline
------------

The bin index that closes each window is a fixed delay of the FFT, so bin-in to lane update must be at most 8 core cycles.
The pipeline uses 7 register stages, leaving one spare. The testbench holds the pipeline to exactly 7 stages, so a change
that spends the spare stage must change that check with it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - ``fft_bin_*`` captured at the east edge
   * - 2
     - X(k - 1) and X(k - 2) from the delay line, partial products
   * - 3
     - Partial-product compression
   * - 4
     - Final add of D1 and D2
   * - 5
     - Rounding to 16 + 16 bits each, broadcast root register
   * - 6
     - One register copy for each group of four lanes
   * - 7
     - Lane accumulator: acc = (clear ? 0 : acc) + s1 D1 + s2 D2, one cycle

Lane h closes its window on a different bin from every other lane, so at most one lane closes in a cycle and one shared
score path serves them all. Even lanes keep their sums in S0 and odd lanes in S1. Two windows that close in consecutive
cycles belong to lanes of opposite parity, so each score memory sees at most one read-modify-write every two cycles, and the
odd read-to-write latency of the read-modify-write keeps a read and a write of one memory out of the same cycle. In 4K mode
with 20 lanes the pair is busy every cycle, which is the limit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Unit
     - Contents
     - Accesses
   * - B0 to B3
     - ``smp_buffer``
     - 8,192 samples of 32 bits, interleaved by address bits 1:0 (4K mode uses 4,096)
     - The forward stream reads in the bank's own slot, one cycle in four. The write of sample n and the correlator's read
       of sample n - N are one read-first access, in one of the other three slots
   * - C
     - ``cp_corr``
     - 1,024 product terms (2 x 19 bits) at addresses 0 to 1,023, 1,024 energy terms at 1,024 to 2,047
     - Four accesses per sample, about 5.37 core cycles per sample at 909 ps and 6.10 at 800 ps
   * - H0, H1
     - ``pilot_track``
     - Last pilot of every subcarrier, 2 x 9 bits and a valid bit, two per word
     - Read-modify-write per pilot, pilots at least 8 bins apart
   * - S0, S1
     - ``plc_search``
     - Up to 4,080 score sums (20 lanes x 204 candidates), at c x 10 + h / 2
     - Read-modify-write per closing window

fakeram7_2048x39 has no write mask, so a partial write is a read-modify-write. It gives its output the cycle after an access
and an unknown value after a cycle without one, so each capture register loads only in the cycle after its own access. Its
Liberty view is typical only, so every timing figure that rests on it is an estimate, and the constraints derate it by 10%.
Its chip enable is held low while ``scan_en`` is high.

The memories are not cleared by reset. After a restart the correlator treats every term as zero until it has written it
again, and takes no peak before N + L new samples. The pilot tracker writes zero words to all of H0 and H1 (2,048 cycles)
before it starts, and the first preamble symbol of each search writes its scores rather than adding them.

Clocks and modes
----------------

The three clocks are mutually asynchronous in both modes. The crossings are the sample FIFO's Gray pointers, the
configuration and status handshake toggles with the held data that they qualify, ``RUN`` and single status bits as levels,
and the reset synchronizers. Each crossing is bounded by ``set_max_delay`` of one period of the faster clock, with its hold
check removed. No path inside one clock has a multicycle or false-path exception. Units that work at the sample rate are
still pipelined at one core cycle a stage.

Every reset asserts asynchronously and releases through its own domain's ``reset_sync``. All other flops have a synchronous
reset or none, because ASAP7's scan flops have no asynchronous reset. ``scan_mode`` bypasses the reset synchronizers. Mode
``shift`` holds ``scan_en`` and ``scan_mode`` at 1 by case analysis and runs every clock at 10 ns, and ``func`` holds both at 0.

Each lane, the correlator, the buffer writer, the pilot tracker with its CORDIC, and the score path have a clock gate behind
``clock_gate``. Its test enable is ``scan_en``, and its enable is ORed with the domain's synchronized reset, so that the
synchronous resets act behind a closed gate.

Timing budget
-------------

At 909 ps the setup uncertainty is 27.3 ps, and on-chip variation is taken as 5% early and late on cells and nets. A
register-to-register stage then has about 700 ps for logic and wire at SS, 0.63 V, 100 C, which is about 16 LVT gate levels.
The RTL aims at 14.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Room inside the block
   * - East inputs (``fft_bin_*``, ``fft_out_ready``)
     - 410 ps input delay
     - 909 - 410 - 27 = 472 ps from pin to flop
   * - East outputs (``fft_out_*``)
     - 360 ps output delay
     - 909 - 360 - 27 = 522 ps from flop to pin
   * - North outputs (``plc_*``)
     - 400 ps output delay
     - 482 ps
   * - West corrections (``fe_corr_*``)
     - 450 ps output delay
     - 432 ps
   * - West samples (``fe_smp_*``, ``clk_smp``)
     - 2.2 ns input delay
     - 4,882 - 2,200 - 146 = 2,536 ps
   * - Ring (``ring_*``, ``clk_ring``)
     - 4.0 ns input and output delay
     - 10,000 - 4,000 - 300 = 5,700 ps

Port flops are placed by timing and are not held near their pins. In the routed block of run 13 the ``fft_out_*`` flops lie
140 to 287 um from their pins, the ``plc_*`` flops 170 to 237 um and the ``fe_corr_*`` flops 100 to 128 um, and the east,
north and west outputs still keep about 195 ps of setup slack at SS. The clock tree holds the port registers within 45 ps of
the mean arrival, so the tree is balanced over the whole die and not only locally.

The buffer read path is the longest path out of a memory. The SRAM clock-to-output is 218 ps in its Liberty view, 240 ps
with the 10% derate. The SRAM clock pins hang on their own branch of the tree, about 100 ps ahead of the registers' mean at
SS. That advance is buffer delay and scales with the corner, to about 55 ps at FF. Each 4:1 bank mux and its capture flops
then have about 690 ps, so they lie within about 60 um of the ``rd_out`` pins, at the north end of the channels. At FF the
advance, with the launching flop's clock-to-output, covers most of the SRAM inputs' 50 ps hold plus 8 ps of uncertainty, and
the channels leave room for one delay cell per SRAM input. The address and data paths into the SRAMs lose the 100 ps, and
they are short. In run 13 they are still the tighter side, with 373 ps of setup slack at SS against 500 ps on the read path.

Floorplan
---------

The outline follows from the synthesized netlist of the frozen RTL (RTL freeze at commit 4771a8f). The core area is set so
that standard-cell area (7,491.5 um2 after synthesis) plus the 30,482.8 um2 of the nine macros fills 50% of it, the die is a
3:2 rectangle, and the core is inset by 2 um on every side, rounded to whole rows and sites. This gives a die of 342.39 x
228.26 um (78,153.9 um2) and a core of 338.31 x 224.10 um (75,815.3 um2), at 50.09% starting utilization. The floorplan
script holds this outline fixed, and prints the height that the rule gives on the current netlist beside it.

The nine macros (20.33 x 166.6 um each) stand in one row along the north edge, flush with the core's top, and take 74% of the
core height. Each pair faces its pins into a 14 um channel. A macro mirrored about X (MX) has its pins on the west, and one
turned by 180 degrees (R180) on the east, so that ``clk``, the address and the enables are at the south end near the logic and
``rd_out`` is at the north end. The read-side logic (both bank muxes with their captures, and the score and history
read-modify-writes) is placed at the north end of the channels.

.. list-table::
   :header-rows: 1

   * - x from west (um)
     - Object
   * - 0 to 22
     - West band: sample FIFO, sample input flops, correction output flops, the ``clk_smp`` domain
   * - 22 to 133
     - B0 (R180), channel, B1 (MX), B2 (R180), channel, B3 (MX)
   * - 139 to 174
     - C (R180), channel with the correlator's memory side
   * - 180 to 235
     - H0 (R180), channel, H1 (MX)
   * - 241 to 296
     - S0 (R180), channel, S1 (MX)
   * - 296 to 314
     - North pins ``plc_*`` with their output flops
   * - 314 to 344, y 200 to 230
     - Keep-out for the chip's process monitor: placement blockage and routing obstructions on M1 to M5

The logic band along the south edge is about 55 um tall. From west to east it holds the buffer writer and the correlator's
arithmetic, the sequencer and registers, the pilot tracker and CORDIC, then the lanes and the score path, with ``diff_prod``
against the east edge at the ``fft_bin_*`` pins. The forwarded samples run east along the band through one pipeline stage
near the middle into the output FIFO at the ``fft_out_*`` pins. Pins sit on M4 on the west and east edges and on M5 on the
north and south edges, in side order by interface, and the east pins stay below y = 195 um, clear of the keep-out.

Power grid
----------

The rails are on M1 and M2. M5 straps run vertically over the core and over the macros, where they meet the macros' M4
power pins. M6 straps run horizontally. M7 straps run vertically through the chip's feed points, VDD at (20 + 40i, 20 + 40j)
um and VSS at (40 + 40i, 20 + 40j) um from the die's origin, so both rails have feed rows at y = 20 and 60 um inside the logic
band. M5 straps stop at the keep-out, while M6 and M7 may cross it. With M8 and M9 gone, the M6 and M7 straps take tracks from
the long buses, so their widths and pitches are set from a static IR run at 2.5% per rail, with 4 mW per SRAM, while leaving
M6 and M7 tracks for the buses. The block's drop is measured from ideal sources at the feed points. The chip's grid adds
its own drop above them, so the 2.5% is shared between the two, and the integration notes give the share left to the chip.

Clock tree
----------

The ``clk_core`` pin sits at the middle of the south edge. The tree's trunk runs along the logic band with branches up each
channel. The macros' clock pins hang on their own branch, balanced about 100 ps ahead of the registers at SS. Port registers
on all three sides stay within 45 ps of the mean. The tree is built at the slow corner and checked at all three.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 lays out release 1.1's function (``ID`` 0xAC02) again in a 3:2 die of at most 60,000 um2, with port registers
at their pins and spare cells. Its floorplan is its own, and its later stages are release 1.0's scripts.

The memories, 166.6 um tall, take 618 whole rows under the core's top, above a south band of 107 rows (28.9 um with
their 1 um halo). The core is inset by 2 um on the row and site grid, and the width is 1.5 times the height.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
   * - Die
     - 342.39 x 228.26 um, 78,153.9 um2
     - 299.865 x 199.910 um, 59,946.0 um2 (23% less)
   * - Core
     - 338.31 x 224.10 um
     - (2.052, 2.160) to (297.864, 197.910) um, 57,905.2 um2
   * - (Cells + macros) / core after synthesis
     - 50.1%
     - 65.6% (7,484.8 + 30,482.8 um2)

The macros keep release 1.0's order by data flow and its orientations, flush with the core's top at y = 31.050 um and
85% of its height. The 30 x 30 um keep-out at the north-east corner, with no cells and no routing on M1 to M5, lies over
their east end, so the row must end west of it. It ends at x = 267.164 um with a 19 um west band, 12 um channels (10 um
placeable) for the facing pairs and for C, and 1.68 um between backs, where no row fits.

.. table::

   ===========  ======  ======  ======  =======  =======  =======  =======  =======  =======
   Macro        B0      B1      B2      B3       C        H0       H1       S0       S1
   Orientation  R180    MX      R180    MX       R180     R180     MX       R180     MX
   x (um)       19.008  51.354  73.386  105.732  127.764  160.110  192.456  214.488  246.834
   ===========  ======  ======  ======  =======  =======  =======  =======  =======  =======

A memory has 94 pins on M4 along its long edge (39 ``rd_out``, 39 ``wd_in``, 11 address, ``we``, ``ce``, ``clk`` and
supplies), and a channel serves two such edges. The read side (bank muxes and captures, score and history
read-modify-writes) stays in the channels near ``rd_out``, 100 um and more above the south band. The column of about
30 x 139 um below the keep-out takes ``diff_prod``, the output FIFO and the east port registers.

Pins keep release 1.0's edges, layers and order, with the east pins below the keep-out.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
   * - West, M4
     - ``fe_corr_*``, then ``clk_smp``, ``rst_smp_n``, ``fe_smp_*``
     - y = 4 to 60, 70 to 193.9
   * - East, M4
     - ``fft_bin_*``, then ``fft_out_ready``, ``fft_out_*``
     - y = 4 to 84, 88 to 164
   * - North, M5
     - ``plc_*``, centred on the S0 and S1 channel
     - x = 225.8 to 255.8
   * - South, M5
     - resets and ``ring_*``, ``clk_core``, ``scan_*``
     - x = 10 to 145.9, 149.9, 153.9 to 289.9

M7 runs through 40 feed points a rail, VDD at (3 + 40i, 20 + 40j) um and VSS at (17 + 40i, 20 + 40j) um with i = 0 to 7
and j = 0 to 4. The rails stand 14 and 26 um apart in turn, since no 20 um interleave gives both a feed within 20 um of the
west and the east edge. M5 runs at 2.7 um, half the released pitch, because the first IR run found both rails' worst drop
in the channels whose width holds no M7 column. M6 and the rails are as released. Each rail's static drop must stay at or
under 1.70%, a goal on ``ir_drop_pct`` in the derivative's sign-off configuration.

The clock tree is built as released, with the memories about 100 ps ahead of the registers' mean at SS and the port
registers within 45 ps of it. The farthest register is about 344 um from ``clk_core`` (395 um in release 1.0).

The first register behind every ``fe_*``, ``fft_*`` and ``plc_*`` input and the last before every such output must lie
within 30 um of its pin, from the flop's centre, as the floorplan check measures it. Registers are traced through
buffers and inverters. An input with logic before its registers (``fft_bin_valid`` behind its reset gate,
``fft_out_ready`` behind the output FIFO's handshake) has as first registers all that it reaches before any other
register. The floorplan fixes each register on the free site nearest the middle of the pins that it serves, before any
other cell. The ``fft_out`` output registers serve their own pin and ``fft_out_ready``'s, so that group spans 44 um.
Once the ports are buffered, each net between a port and its buffer is kept from repair, so that no port meets logic
directly.

Spare cells come in clusters of 16 LVT cells (two SDFHx1, four BUFx2, two each of INVx1, NAND2x1 and NOR2x1, one each of
AO22x1, OA21x2 and XOR2x1, and a TIELOx1 that ties every input low), fixed outside the keep-out before any signal cell
and kept from repair. Clusters stand at most 30 um apart along the middle of the south band and 42 um apart up the west
band, the channels and the column, so that no row is more than about 20 um from one. Between x = 40 and 160 um two lines
of clusters 12 um apart take the place of the band's middle line. Trial placements put the sequencer, the status
registers and the ring node there, so a change of release 1.1's size (4 flops, 142 logic cells and 8 hold pads within
60 x 54 um) finds enough spare gates within 30 um of its window. Its flops do not all fit as placed, though: release
1.1 added a ``clk_ring`` flop (bit 4 of the ring node's sticky set), and every spare flop is clocked by ``clk_core``.
Such a flop must be moved by metal onto a ``clk_ring`` leaf net, as release 2.1 does. Spare flops join the
``clk_core`` tree, have no reset (a change that uses one resets it through a spare gate on D) and are on no scan chain. The floorplan
lists the clusters with their cells and positions (``runs/compact_spare_cells.tsv``).

Hold is repaired at its cause. Once the tree is built, each scan chain is stitched again one clock leaf group after
another, stepping to the nearest group clocked no more than 4 ps later, so that shift links no longer capture after a
late leaf. Paths from the input ports, which have almost no wire now that their registers stand at the pins, get one
delay cell each. Repair then aims at 5 ps before routing, and the ECO stage pads what extraction leaves under 10 ps, with
``scan_en`` free and held. The target is low because global routing's estimate agrees with extraction on this flow
(``runs/compact.rst``).


Metal-only change (release 2.1)
-------------------------------

Release 2.1 adds ``HALT_ON_EXHAUST`` (``CTRL`` bit 2, see the interface description) to release 2.0 without touching its
base layers. Four flops and 25 gates are taken from the spares of six clusters beside the ring node (y = 6.8 um) and the
core-side registers (y = 24.9 um). The change is written as a table of spare connections (``eco/metal/change.tsv``)
rather than copied from a new synthesis, because each new next-state function is the released one with one term added
or removed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Next state in release 2.1
   * - ``ctrl_halt_on_exhaust`` (``clk_ring``)
     - ``in_data[2]`` on a ``CTRL`` write, else kept; 0 in reset
   * - ``held_halt_on_exhaust`` (``clk_ring``)
     - ``ctrl_halt_on_exhaust`` when the held set is sent, else kept; 0 in reset
   * - ``cfg_halt_on_exhaust`` (``clk_core``)
     - ``held_halt_on_exhaust`` when the core takes the held set, else kept; 0 in reset
   * - ``halted`` (``clk_core``)
     - set when the last frame ends with the taken bit set (the released ``exhausted_event`` input E), kept while the
       synchronized ``RUN`` is high; 0 in reset
   * - sequencer ``state[0]`` and ``restart``
     - the released next state, forced to 0 by E with the taken bit, or by idle with ``halted``
   * - ``ring_out_data[0]`` and ``[2]``
     - the released next state, with bit 0 set on a read of ``ID`` and bit 2 set to ``ctrl_halt_on_exhaust`` on a read of
       ``CTRL``

Every other register keeps its next-state function, so the two ``state`` bits only lose a transition and the outputs
decoded from the next state (search, track and forward enables) stay as they are. The taps are existing nets found by
simulation of the released netlist (the read and write decodes, the send and take enables, the resets and the
sequencer's state), chosen among equal nets for wiring on M1 to M4 alone. The two ``clk_ring`` flops are spare flops
moved by metal from their ``clk_core`` leaf to the ``clk_ring`` leaf beside them; the old branch is cut below M4 and
its M4 stub stays. Each pair of new flops joins a chain of its own clock between two neighbours, so each chain keeps its
polarity. The changed nets are routed on M2 to M4 in a session where every other net is held as special wiring, one
free track from the held wires, and the new wiring is spliced back into release 2.0's DEF. Only M1 to M4 and V1 to V3
change. The run record of release 2.1 (``runs/metal_release_2_1.rst``) gives the mapping, timing and masks.

Speed grade (releases 3.0 and 3.1)
----------------------------------

Release 3.0 is the level ``ofdm_acq_1g25``: release 2.1's function with ``clk_core`` at 800 ps (1.25 GHz), laid out again
in release 2.0's outline of 299.865 x 199.910 um with release 2.0's pins, so that the chip's slot and its wiring take
either grade. The register map, ``ID`` 0xAC03 included, is release 2.1's. Only one interface constant changes, the
forward margin F. The RTL is release 2.1's with a patch layer of the grade's own (``grade/``), applied to a copy in a build
folder of its own, and the layout has its own flow (``flow/1g25/``).

Forward margin
~~~~~~~~~~~~~~

The reader forwards one sample per core cycle, while the writer commits one sample per sample period. Forwarding of a symbol
starts once sample s + F is committed, so the reader reaches sample s + N - 1 after N core cycles, by which time the writer
has committed F + N x (core period / sample period) samples past s. The reader never waits for the writer when that is at
least N, and 16 samples are kept in hand for the FIFO and the synchronizer:

.. list-table::
   :header-rows: 1

   * - Core clock
     - Cycles per sample
     - F in 8K mode
     - F in 4K mode
     - Stall tolerated before overrun (8K)
   * - 909 ps (releases 1.0 to 2.1)
     - 5.37
     - 6,683
     - 3,350
     - 1,509 samples (7.4 us)
   * - 800 ps (release 3.0)
     - 6.10
     - 6,866
     - 3,441
     - 1,326 samples (6.5 us)

With the released F at 800 ps the reader meets the committed pointer near sample 7,993 of an 8K symbol (4,006 in 4K) and
``fft_out_valid`` drops inside the symbol. The grade's F starts later, which is safe at any slower core clock, so a part
whose core runs at 909 ps works with it too. The cost is the stall that the FFT may apply before an overrun, 183 samples
fewer in 8K mode. The reference model's patch for the grade changes F alone.

Timing budget at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~

The setup uncertainty is 24 ps (3%), the hold uncertainty 8 ps, and on-chip variation 5% as in the other releases. A
register-to-register stage keeps about 600 ps for logic and wire at SS after uncertainty, the flop's setup time and
clock-to-output and the derates, about 12 LVT gate levels against the 14 that the RTL aims at. The port budgets stay in ns,
so the room inside the block shrinks by the 109 ps that the period loses:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Room inside the block at 800 ps
   * - East inputs (``fft_bin_*``, ``fft_out_ready``)
     - 410 ps input delay
     - 800 - 410 - 24 = 366 ps from pin to flop
   * - East outputs (``fft_out_*``)
     - 360 ps output delay
     - 800 - 360 - 24 = 416 ps from flop to pin
   * - North outputs (``plc_*``)
     - 400 ps output delay
     - 376 ps
   * - West corrections (``fe_corr_*``)
     - 450 ps output delay
     - 326 ps
   * - Scan ports of chains 0 to 13
     - 40% of the period, 320 ps
     - 456 ps

Paths fall into three kinds. Recurrences cannot take a register: the lane accumulators (one cycle, kept resolved as
``lane_acc_i`` and ``lane_acc_q``), the correlator's sliding sums, the tracker's common-phase and slope sums, and the
correlator's peak search, stages 13 to 18 of ``cp_corr``, a loop of five cycles that closes because the buffer writer
issues at most one sample every five cycles. That loop must stay within five cycles, by a lookahead on the sign or a second
bypass and never by a plain register. Feed-forward paths can take a register, but the CORDIC takes each direction from the
sign of the exact y, so a failing iteration is retimed within its stage (both x + y >>> i and x - y >>> i formed, the
registered sign selecting), and the score read-modify-write keeps an odd read-to-write latency and a resolved sum, since
it saturates at 32,767. The bin pipeline stays at 7 stages, and ``symbol_cycles`` may grow by at most 14 cycles.

The east input ``fft_out_ready`` cannot take a register, because it advances the output FIFO in the same cycle. In release
3.0 it drives only the load enable of the port register (``fft_out_valid``, ``fft_out_sop``, ``fft_out_i``, ``fft_out_q``
and the registered take ``moved``). The port register loads the sample after its own from a prefetch register, or from
the FIFO head in the cycle after a take, selected by ``moved``. The read pointer, the prefetch register and the credits
advance from ``moved``, one cycle after the take. The FIFO holds 16 entries behind the prefetch and port registers, so the
credits are unchanged, and the first sample of a burst leaves one cycle later than in release 2.1. The flow hangs the port
register on a clock leaf at or after the mean ``clk_core`` arrival.

Closure at 800 ps
~~~~~~~~~~~~~~~~~

A trial synthesized release 2.1's RTL at 800 ps and placed it in the compact floorplan with scan flops, clock gates, OCV
and uncertainty in. Before timing repair, the failing endpoints at SS were the correlator's sliding sums (worst
-646 ps, on unbuffered nets), the scan outputs and the sample buffer's forward stage; after placement with repair none
failed, and the worst path, a CORDIC iteration, had +53.9 ps. The grade's RTL therefore changes nothing for timing: the
peak search, the bin pipeline (seven stages), the CORDIC and the score read-modify-write are release 2.1's, no cycle is
added between an 8K symbol's first bin and its last score write and pilot update, and ``symbol_cycles`` stays 8,242 at
800 and at 909 ps. The only RTL change besides F is the output FIFO's ready path above. The run record of the grade
(``runs/1g25.rst``) gives the family table, the layout's timing per corner, the clock figures, hold buffers, IR drop,
power and spare cells.

Scan
----

Every flop except the reset synchronizers' is replaced by a scan flop after the floorplan. Sixteen chains are stitched by
location after the first global placement: 0 to 13 on ``clk_core``, 14 on ``clk_smp`` and 15 on ``clk_ring``. The count
follows from the flops: about 10,800 on ``clk_core`` at eight lanes need at least 11 chains under the limit of 1,000 flops,
and 14 leave room for growth at about 780 each. None ends on a synchronizer's first stage. ASAP7's scan flops have only an inverted output, so the flow
records each chain's polarity.

Mended RTL (releases 2.2 and 3.1)
---------------------------------

Releases 2.2 and 3.1 mend five faults of releases 2.1 and 3.0 with one patch layer (``fixes/``), applied after release
2.1's patches and, in the speed grade, before the grade's own. The register map and ``ID`` stay as they were, and no
cycle is added to a symbol (``symbol_cycles`` 8,242).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``smp_buffer`` writer
     - Accepts samples while the reader is active, whatever the sequencer state. A restart while a symbol is forwarded
       keeps the write address, the queue and the writes in flight, and a per-sample flag keeps the samples of the
       old symbol out of the correlator and the committed count. A base register holds the buffer address of the new
       search's sample 0, and each start address is the forward index plus that base. The flush that read unwritten
       addresses is left to the sample reset alone.
   * - ``cp_corr``
     - A flag marks a candidate in the first 8 samples of its window and follows it to the best. With the flag set, the
       lock index handed to the sequencer is n* + (N + L). The first read of s_0 comes 27 to 30 core cycles after the
       commit of the window's last sample, and the writer, at one write every five cycles, overwrites s_0 at the
       earliest 5(d + 2) - 1 cycles after it, so d >= 5 would do and 8 keeps four samples in hand.
   * - ``pilot_track``, ``cordic``
     - Common sums of 29 bits and slope sums of 31 bits, sized for 1,024 pilots of \|p\| <= 256. The CORDIC's input
       shift (0 to 13) is picked one cycle ahead from the sums, off the CORDIC's input path. A table of 128 break
       records, one per pilot class (the class is the pilot offset under the ``PILOT_LOG2`` mask), holds the first
       pilot position past the break of the last symbol of that class, or none. A request at or past that position
       forms no z. A tracked symbol that ends whole sets its record to none, and the halt sets every record to none.
       The table replaces the sweep that the next burst's first bin cut short.
   * - ``pilot_track`` port flops
     - The corrections and their toggle are reset only when the core, sample and ring resets are all high in the same
       ``clk_core`` cycle, as at power-up.

The break table is 1,408 flops, about 6,000 cells with its read and write logic, and it takes the synthesized netlist
from 49,132 to 55,350 cells (release 2.2, 909 ps). Release 2.2 is laid out by the speed grade's flow at 909 ps in release
2.0's outline and pins (``make fixes``), and release 3.1 by the same flow at 800 ps (``make 1g25``).

Hierarchy
---------

The block is one flat level. At about 50,000 cells and nine macros a flat run takes minutes in placement, and the only
replication, the lanes, is small. A flat level keeps the whole IR budget and the port budgets in one place. Flat timing across
a hierarchy therefore does not apply.
