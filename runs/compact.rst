Compact derivative (release 2.0)
================================

Runs c1 to c11 in ``runs/runs.csv`` laid out release 1.1's netlist in the derivative's floorplan. Run c11
is the layout of release 2.0. The sign-off figures below come from run so-c3 on it, which renewed the
record with 24 checks, and from the release run (``runs/signoff.rst``). The whole sign-off run so-c1 on
run c9 passed every check. Flow figures come from the flow's own reports
on extracted wires. Paths that touch an SRAM rest on its typical-only timing view
and are estimates, and so are power and IR, which take 4 mW per SRAM.

Floorplan
---------

The die is 299.865 x 199.910 um (59,946.0 um2), under the 60,000 um2 ceiling and 23% smaller than
releases 1.0 and 1.1. The floorplan derives it from the macro row (618 rows) and a south band of 107
rows, and the floorplan check holds it to the ceiling, the 3:2 aspect and the 2 um inset. Only this
floorplan was laid out: the macro row, channels and west band leave 0.7 um to the keep-out's halo, so
a smaller 3:2 die would need a narrower channel or a shorter band, and no second floorplan was tried.

.. image:: compact_placed.png
   :width: 600

Placement after repair (run c11, ``runs/compact_placed.png``): the read side fills the north end of each
channel, ``diff_prod`` and the output FIFO the column below the keep-out, and the spare lines the band.

Global routing left no overflow. The congestion map (``runs/compact_congestion.png``, built by
``make compact-pictures`` from the guides, worst layer of each 2 um bin against the tracks that the
25% adjustment leaves) has a median of 0.13 and a 99th percentile of 0.83. Twenty-six bins go above 1.0,
all at the channels' edges where the SRAM pins escape on M4, and the router closed them with no
violation. The router's own report gives 10.9% of the tracks used over M2 to M7, with M3 the fullest
at 20.7% (run c11's global route log).

.. image:: compact_congestion.png
   :width: 600

Port registers and spares
-------------------------

Run c1 fixed 188 port registers at their pins, but the floorplan check found no register behind
``fft_bin_valid`` and ``fft_out_ready`` through buffers alone. The first is behind its reset gate and
the second feeds the output FIFO's handshake. From run c7 on, every register that such an input reaches
before another register counts. For ``fft_out_ready`` that made the ``fft_out`` output registers first
registers of two pins, 76 um apart (run c7). Run c8 put the ``fft_out`` group in 44 um of the east edge
and fixes each register midway between the pins that it serves. On run c11 the check measures 228
register and pin pairs on 194 registers, the farthest 22.3 um (``fft_out_q[15]``), against 100 to 287 um
in release 1.0.

The spare clusters of run c1 lay on a grid alone, and ``repair_design`` split their tie nets, giving
684 spare inputs a tie cell of their own. From run c5 the spare gates and tie nets are marked dont-touch
once wired. Extra clusters at the position where one trial placement put the sequencer missed it
once the sequencer moved 42 um west (run c7, 117 spare logic gates within reach against 142). Run c9
has two lines of clusters 15 um apart across the whole stretch of the band where trial placements put
the sequencer, the status registers and the ring node, and passed with 144 gates. CI's check of its
placed layout, where the sequencer stood 3 um further west, counted 126. From run c10 the lines stand
12 um apart (``runs/compact_spare_cells.tsv``).

===================================  ===========  ===========  ============
Reach (60 x 54 um window + 30 um)    Flops        Buffers      Logic gates
===================================  ===========  ===========  ============
``u_acq_seq`` at (62.4, 27.9) um     36           72           162
``u_acq_regs`` at (118.9, 32.0) um   40           80           180
``u_ring_node`` at (116.5, 15.3) um  40           80           180
Needed (release 1.1's change)        4            8            142
===================================  ===========  ===========  ============

Run c11 has 880 spare cells in 55 clusters, 1.62% of its 54,478 cells, and no row segment lies more
than 20.7 um from a cluster. The reach figures are the same on its placed layout.

Hold
----

Release 1.0's flow, run again on the smaller die (run c1), needed 5,102 hold buffers. The buffer class
script (``make hold-classes``, which follows each buffer to the pin that it pads) put 4,526 of them on
scan inputs. A shift link runs from ``QN`` straight to the next ``SI``, with some 31 ps of clock to
output and 5 ps of hold at the fast corner. Where the capture flop hangs on a later clock leaf than the
launch flop, the skew between leaves (up to 15 ps at the fast corner, more with OCV) takes the slack:

::

  u_smp_fifo.storage[3][28] (leaf 26) -> u_smp_fifo.storage[3][31] (leaf 24)   launch 89.7 ps, capture 105.0 ps
  clock to QN 30.9 ps, uncertainty 8.0 ps, library hold 5.0 ps                  slack 8.8 ps against 15 ps asked

Global routing's estimate was measured against extraction per endpoint (``make compact-hold-gap``, which
times every endpoint within 60 ps of hold at the fast corner on the global routes and again on the
extracted routed database). On this flow the two agree closely, so the 15 ps target before routing had
no gap to cover, and run c3 lowered it to 5 ps. On run c11:

==================  =========  ===============================  ========  ==================
Endpoints           Count      Estimate minus extraction, mean  Median    90% within
==================  =========  ===============================  ========  ==================
Scan inputs         11,675     +0.10 ps                         +0.03 ps  0.93 ps
Register inputs     10,352     +0.39 ps                         +0.17 ps  2.69 ps
Output ports        127        +0.00 ps                         -0.20 ps  1.92 ps
Under 15 ps         408        +0.23 ps                         +0.07 ps  1.30 ps
==================  =========  ===============================  ========  ==================

The endpoints that need pads agree within 1.3 ps for 90% of them, and no class is off by more than
0.4 ps on average. On run c10, before its port nets were kept, the output ports differed by up to
8.2 ps (90%). The scan class was then fixed where it
arises. Run c4 stitched each chain again once the tree is built, latest leaf first, and cut the scan
buffers to 242, but its long links loaded functional ``QN`` nets and setup fell from 24.0 to 3.5 ps.
Run c5 steps to the nearest leaf group clocked no more than 4 ps later, with eight later steps over
16 chains. The input ports, whose registers now stand at the pins, get one HB4 delay cell each in
place of two to four buffers.

====================================  ========  ========  ========  ========
Hold buffers by class                 Rel. 1.0  Run c1    Run c3    Run c11
====================================  ========  ========  ========  ========
Scan inputs                           4,137     4,526     2,278     287
Port registers                        336       562       446       303
Memory inputs                         18        14        14        9
Total                                 4,491     5,102     2,738     599
ECO pads on extracted wires           8         7         136       23
====================================  ========  ========  ========  ========

Release 1.0's figure is the script's count on its final layout (the README's 4,487 counts repair
buffers before routing). Port registers are now the largest class. Of run c11's 303, 94 are the
delay cells at the input ports; the rest pad the output registers' inputs, which come from logic
across the die. Hold at the fast corner is 10.0 ps in the flow with ``scan_en`` free and held, and
9.8 ps in the sign-off (a shift link padded to 10.0 ps by the flow).

Power grid
----------

Run c1 kept release 1.0's straps (M5 and M6 at 5.4 um). The sign-off's IR check on it (run ir-c1) read
1.61% on VDD and 1.69% on VSS, against the derivative's goal of 1.70%. Both maps put the worst drop in
the channels whose width holds no M7 feed column (B2|B3, C's channel), where two M5 straps a rail carry
the read side's current down to the rails, while the band, fed by two rows of feed points, stayed low.
From run c6 M5 runs at 2.7 um:

=====================  ================  ================
Rail                   Run c1            Run c11 (so-c3)
=====================  ================  ================
VDD                    1.61% (11.3 mV)   1.23% (8.6 mV)
VSS                    1.69% (11.8 mV)   1.25% (8.7 mV)
Power at TT, workload  82.39 mW          82.55 mW
=====================  ================  ================

The maps of run c11 (``runs/compact_ir_vdd.png``, ``runs/compact_ir_vss.png``, each scaled to its own
worst drop) still peak in those channels. An IR run before routing was tried on the placed layout of
run c10 (run ir-cp) and stopped in the power check, which needs extracted routed nets ("extraction
found no routed net"). The first IR run is therefore ir-c1 on the first routed layout, two minutes
of flow after its floorplan, and no IR figure exists for a floorplan alone.

Timing
------

===============================  ============  ============  ============
Sign-off so-c3, run c11          SS            TT            FF
===============================  ============  ============  ============
Setup, ``func``                  +23.2 ps      +219.9 ps     +278.9 ps
Hold, ``func``                   +26.2 ps      +14.4 ps      +9.8 ps
Setup, ``shift``                 +5.34 ns      +5.45 ns      +5.51 ns
===============================  ============  ============  ============

The sign-off's worst setup path at SS is the pilot tracker's common-phase sum,
``u_pilot_track.sum_first`` to ``common_i[27]``, a carry chain of full adders, majority and AOI gates,
at +23.2 ps. Its worst hold at FF is a shift link in the status registers at +9.8 ps
(``runs/compact_timing_excerpt.txt``). The flow's own report (``make paths``) gives the same path at
+12.4 ps. The memory read paths have 430 ps at SS (``u_bank0`` ``rd_out[6]`` into the forward
capture) and the memory inputs 354 ps, so the read side in the channels keeps the budget. At FF the
memory inputs have 24.5 ps of hold.

===================  =========  ==========================  =======
Clock (run c11, SS)  Registers  Insertion min / mean / max  Skew
===================  =========  ==========================  =======
``clk_core``         10,710     247.3 / 260.2 / 271.4 ps    24.2 ps
``clk_smp``          570        122.7 / 134.1 / 137.5 ps    14.9 ps
``clk_ring``         530        128.8 / 132.7 / 134.3 ps    5.5 ps
===================  =========  ==========================  =======

The SRAM clocks lead the ``clk_core`` mean by 100.3 to 103.4 ps at SS and 60.8 to 64.3 ps at FF. On
run c10 the lead was 89.8 to 93.0 ps: the tree step aims 108 ps ahead on estimated wires, and how much
extraction takes off varies from one tree to the next (8 to 16 ps over these runs).

Port buffers
------------

The release run so-14 on commit da57fe8 built run c10 again and failed it on one item of the sign-off's
``electrical`` check::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_ring_n

Setup repair in the placement stage had rebuffered ``rst_ring_n`` and left the port wired to its two
synchronizers and the scan bypass. Runs c1 to c9 happened to keep that buffer, and run so-c2 had not
run ``electrical``. From run c11 the compact flow marks every net that joins a port to its buffer alone
as dont-touch as soon as the ports are buffered, so repair works behind the buffer. ``scan_en`` and
``scan_mode``, which the port buffering passes over, keep their inverter trees as in release 1.0. On
run c11 every other port drives its buffer alone, and ``electrical`` passed 13 of 13 (so-c3).

Against release 1.1
-------------------

=========================================  ===================  ===================
Figure                                     Release 1.1 (so-13)  Release 2.0 (so-c3)
=========================================  ===================  ===================
Die area                                   78,153.9 um2         59,946.0 um2
Core area                                  75,815.3 um2         57,905.2 um2
(Cells + macros) / core, routed            52.2%                68.0%
Cell area (fill and taps excluded)         9,123.5 um2          8,915.9 um2
Cells: logic / hold / clock / spare        52,104 / 4,491 /     52,035 / 599 /
                                           912 / 0              964 / 880
Wire length (signal nets)                  326,517 um           337,920 um
Setup slack SS / TT / FF                   +51.3 / +210.6 /     +23.2 / +219.9 /
                                           +258.1 ps            +278.9 ps
Hold slack FF / SS / TT                    +9.8 / +21.9 /       +9.8 / +26.2 /
                                           +14.9 ps             +14.4 ps
Static IR, VDD / VSS                       1.46% / 1.70%        1.23% / 1.25%
Power at TT, workload                      82.19 mW             82.55 mW
SLVT share                                 5.24%                3.6%
DRC windows, release draw                  161 of 805           120 of 600
=========================================  ===================  ===================

Cell counts by kind come from ``scripts/cell_kinds.py`` on each final DEF, which sorts instances by
name (spare, hold, clock) and master (taps, fill). The wire is 3.5% longer on a die 23% smaller: the
port registers now stand at the pins, so each port's logic reaches across the die to them, and the
restitched chains step between leaf groups.

On run c9, so-c1 gave SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels, faults and record had nothing
to judge (it wrote the record). Bench 17 of 17, coverage 98.2% of lines and 97.5% of branches, mutants
90% of all and 80% of the control draw (27 of 30 and 16 of 20, as in release 1.1), gate-level
simulation 24 of 24, DRC on 120 of 600 windows with no judged marker, and 42 of 42 slack items.

Not run or not met
------------------

- Only one floorplan was laid out, and it met the ceiling at the first try, so no second or third
  outline was compared.
- No IR figure exists before routing: the sign-off's power check stopped on the placed layout (see
  Power grid).
- Spare cells were counted and placed, but no metal-only change was tried on them.
- The output ports' hold estimate agrees with extraction only to 7.5 ps (90%), outside the 2 ps aimed
  at, but those ports have 28 ps of hold or more.
