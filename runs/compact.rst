Compact derivative (release 2.0)
================================

Runs c1 to c9 in ``runs/runs.csv`` laid out release 1.1's netlist in the derivative's floorplan. Run c9
is the layout of release 2.0, and the sign-off figures below come from the whole sign-off run so-c1
on it (``signoff run signoff/ofdm_acq_compact.toml --record``, 10 threads). Flow figures come from the
flow's own reports on extracted wires. Paths that touch an SRAM rest on its typical-only timing view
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

Placement after repair (run c9, ``runs/compact_placed.png``): the read side fills the north end of each
channel, ``diff_prod`` and the output FIFO the column below the keep-out, and the spare lines the band.

Global routing left no overflow. The congestion map (``runs/compact_congestion.png``, built by
``make compact-pictures`` from the guides, worst layer of each 2 um bin against the tracks that the
25% adjustment leaves) has a median of 0.13 and a 99th percentile of 0.82. Twenty bins go above 1.0,
all at the channels' edges where the SRAM pins escape on M4, and the router closed them with no
violation. The router's own report gives 11.2% of the tracks used over M2 to M7, with M3 the fullest
at 21.3% (run c9 folder, global route log).

.. image:: compact_congestion.png
   :width: 600

Port registers and spares
-------------------------

Run c1 fixed 188 port registers at their pins, but the floorplan check found no register behind
``fft_bin_valid`` and ``fft_out_ready`` through buffers alone. The first is behind its reset gate and
the second feeds the output FIFO's handshake. From run c7 on, every register that such an input reaches
before another register counts. For ``fft_out_ready`` that made the ``fft_out`` output registers first
registers of two pins, 76 um apart (run c7). Run c8 put the ``fft_out`` group in 44 um of the east edge
and fixes each register midway between the pins that it serves. On run c9 the check measures 228
register and pin pairs on 194 registers, the farthest 22.3 um (``fft_out_q[15]``), against 100 to 287 um
in release 1.0.

The spare clusters of run c1 lay on a grid alone, and ``repair_design`` split their tie nets, giving
684 spare inputs a tie cell of their own. From run c5 the spare gates and tie nets are marked dont-touch
once wired. Extra clusters at the position where one trial placement put the sequencer missed it
once the sequencer moved 42 um west (run c7, 117 spare logic gates within reach against 142). Run c9
has two lines of clusters across the whole stretch of the band where trial placements put the
sequencer, the status registers and the ring node (``runs/compact_spare_cells.tsv``).

===================================  ===========  ===========  ============
Reach (60 x 54 um window + 30 um)    Flops        Buffers      Logic gates
===================================  ===========  ===========  ============
``u_acq_seq`` at (64.5, 27.6) um     32           64           144
``u_acq_regs`` at (120.2, 37.7) um   36           72           162
``u_ring_node`` at (118.1, 17.3) um  32           64           144
Needed (release 1.1's change)        4            8            142
===================================  ===========  ===========  ============

Run c9 has 816 spare cells in 51 clusters, 1.49% of its 54,702 cells, and no row segment lies more
than 20.7 um from a cluster.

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
no gap to cover, and run c3 lowered it to 5 ps. On run c9:

==================  =========  ===============================  ========  ==================
Endpoints           Count      Estimate minus extraction, mean  Median    90% within
==================  =========  ===============================  ========  ==================
Scan inputs         11,681     +0.10 ps                         +0.03 ps  0.90 ps
Register inputs     10,070     +0.42 ps                         +0.14 ps  3.03 ps
Output ports        121        +3.83 ps                         +2.97 ps  7.52 ps
Under 15 ps         505        +0.63 ps                         +0.10 ps  1.92 ps
==================  =========  ===============================  ========  ==================

The endpoints that need pads agree within 2 ps for 90% of them. The output ports read up to 7.5 ps
better on the estimate, but their hold slack is 28 ps or more. The scan class was then fixed where it
arises. Run c4 stitched each chain again once the tree is built, latest leaf first, and cut the scan
buffers to 242, but its long links loaded functional ``QN`` nets and setup fell from 24.0 to 3.5 ps.
Run c5 steps to the nearest leaf group clocked no more than 4 ps later, with eight later steps over
16 chains. The input ports, whose registers now stand at the pins, get one HB4 delay cell each in
place of two to four buffers.

====================================  ========  ========  ========  ========
Hold buffers by class                 Rel. 1.0  Run c1    Run c3    Run c9
====================================  ========  ========  ========  ========
Scan inputs                           4,137     4,526     2,278     244
Port registers                        336       562       446       447
Memory inputs                         18        14        14        22
Total                                 4,491     5,102     2,738     713
ECO pads on extracted wires           8         7         136       31
====================================  ========  ========  ========  ========

Release 1.0's figure is the script's count on its final layout (the README's 4,487 counts repair
buffers before routing). Port registers are now the largest class. Of run c9's 447, 190 are the delay
cells at the input ports; the rest pad the output registers' inputs, which come from logic across the
die. Hold at the fast corner is 10.1 ps in the flow with ``scan_en`` free and held, and 9.8 ps in the
sign-off (a shift link in ``u_plc_search.u_divider``, padded to 10.0 ps by the flow).

Power grid
----------

Run c1 kept release 1.0's straps (M5 and M6 at 5.4 um). The sign-off's IR check on it (run ir-c1) read
1.61% on VDD and 1.69% on VSS, against the derivative's goal of 1.70%. Both maps put the worst drop in
the channels whose width holds no M7 feed column (B2|B3, C's channel), where two M5 straps a rail carry
the read side's current down to the rails, while the band, fed by two rows of feed points, stayed low.
From run c6 M5 runs at 2.7 um:

=====================  ==============  ==============
Rail                   Run c1          Run c9 (so-c1)
=====================  ==============  ==============
VDD                    1.61% (11.3 mV)  1.23% (8.6 mV)
VSS                    1.69% (11.8 mV)  1.36% (9.5 mV)
Power at TT, workload  82.39 mW        82.66 mW
=====================  ==============  ==============

The maps of run c9 (``runs/compact_ir_vdd.png``, ``runs/compact_ir_vss.png``, each scaled to its own
worst drop) still peak in those channels. The IR check ran on the routed layout only. An IR run on
the floorplan before routing was not made, because a whole flow run takes about two minutes and
the sign-off's power check needs the routed netlist's parasitics.

Timing
------

===============================  ============  ============  ============
Whole sign-off so-c1, run c9     SS            TT            FF
===============================  ============  ============  ============
Setup, ``func``                  +40.2 ps      +245.8 ps     +296.3 ps
Hold, ``func``                   +12.1 ps      +13.1 ps      +9.8 ps
Setup, ``shift``                 +5.32 ns      +5.42 ns      +5.47 ns
===============================  ============  ============  ============

The worst setup path at SS in the flow's report (``make paths``) is inside the correlator's dot
product, ``u_cp_corr.u_dot.pair_q[34]`` to ``result[23]`` at +26.7 ps. The memory read paths have
406 ps at SS (``u_bank0`` ``rd_out[7]`` into the forward capture) and the memory inputs 379 ps, so the
read side in the channels keeps the budget. At FF the worst hold is a shift link at +10.1 ps and the
memory inputs have 23.6 ps.

=====================  ===========  ===================================  ==========
Clock (run c9, SS)     Registers    Insertion min / mean / max           Skew
=====================  ===========  ===================================  ==========
``clk_core``           10,702       237.9 / 255.3 / 266.6 ps            28.7 ps
``clk_smp``            570          133.7 / 142.2 / 145.6 ps            11.9 ps
``clk_ring``           530          137.0 / 140.5 / 143.0 ps            6.0 ps
=====================  ===========  ===================================  ==========

The SRAM clocks lead the ``clk_core`` mean by 98.5 to 101.5 ps at SS and 58.8 to 63.2 ps at FF.

Against release 1.1
-------------------

=========================================  ===================  ===================
Figure                                     Release 1.1 (so-13)  Release 2.0 (so-c1)
=========================================  ===================  ===================
Die area                                   78,153.9 um2         59,946.0 um2
Core area                                  75,815.3 um2         57,905.2 um2
(Cells + macros) / core, routed            52.2%                68.1%
Cell area (fill and taps excluded)         9,123.5 um2          8,942.2 um2
Cells: logic / hold / clock / spare        52,104 / 4,491 /     52,361 / 713 /
                                           912 / 0              812 / 816
Wire length (signal nets)                  326,517 um           347,492 um
Setup slack SS / TT / FF                   +51.3 / +210.6 /     +40.2 / +245.8 /
                                           +258.1 ps            +296.3 ps
Hold slack FF / SS / TT                    +9.8 / +21.9 /       +9.8 / +12.1 /
                                           +14.9 ps             +13.1 ps
Static IR, VDD / VSS                       1.46% / 1.70%        1.23% / 1.36%
Power at TT, workload                      82.19 mW             82.66 mW
SLVT share                                 5.24%                6.1%
DRC windows, release draw                  161 of 805           120 of 600
=========================================  ===================  ===================

Cell counts by kind come from ``scripts/cell_kinds.py`` on each final DEF, which sorts instances by
name (spare, hold, clock) and master (taps, fill). The wire is 6.4% longer on a die 23% smaller: the
port registers now stand at the pins, so each port's logic reaches across the die to them, and the
restitched chains step between leaf groups.

so-c1 gave SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels, faults and record had nothing
to judge (it wrote the record). Bench 17 of 17, coverage 98.2% of lines and 97.5% of branches, mutants
90% of all and 80% of the control draw (27 of 30 and 16 of 20, as in release 1.1), gate-level
simulation 24 of 24, DRC on 120 of 600 windows with no judged marker, and 42 of 42 slack items.

Not run or not met
------------------

- Only one floorplan was laid out, and it met the ceiling at the first try, so no second or third
  outline was compared.
- No IR run was made before routing (see Power grid).
- Spare cells were counted and placed, but no metal-only change was tried on them.
- The output ports' hold estimate agrees with extraction only to 7.5 ps (90%), outside the 2 ps aimed
  at, but those ports have 28 ps of hold or more.
