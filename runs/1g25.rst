Speed grade of 1.25 GHz (release 3.0): run record
=================================================

Release 3.0 is the level ``ofdm_acq_1g25``: release 2.1's function with ``clk_core`` at 800 ps, laid out again in
release 2.0's outline and pins. This record gives the trial, the RTL changes, the layout's timing, clocks, hold, IR,
power, spares and DRC windows. The layout is run g6 of ``runs/1g25_flow.rst`` (its stages, east input and hold
repair in detail); ``make 1g25 THREADS=14`` built it again on commit 0f6bd7e, in 4 minutes, with the four committed
views equal byte for byte. The bench of the grade is recorded in ``runs/grade_bench.rst``. The sign-off figures
come from the grade's whole sign-off so-g2 on that build (``runs/signoff.rst``), the paths from ``make 1g25-paths``
on it (``runs/1g25_paths.txt``, each corner in a session of its own). The release run so-19 on a clean clone of
commit 5710793, which is release 3.0, built the layout again from an empty build folder and gave SIGNOFF PASS on
``signoff/ofdm_acq_1g25.toml`` under the release bars, with the same figures as so-g2 and the committed views
(``runs/signoff.rst``, section Release 3.0 run on commit 5710793).

.. image:: 1g25_routed.png
   :width: 600

The trial
---------

``make 1g25-trial`` synthesized release 2.1's RTL (``build/metal_src``) at 800 ps, 50,380 cells, with scan flops,
clock gates, OCV and the 24 ps uncertainty in, and placed it in the compact floorplan. The failing endpoints at SS
sorted into path families by unit (``runs/1g25_trial_families.tsv``, written by ``flow/1g25/path_families.tcl``):

=========  ==================================  =========  ========  ===================================
Stage      Family (unit, register)             Endpoints  Worst     Launched from
=========  ==================================  =========  ========  ===================================
3_1_gpl    ``u_cp_corr`` ``sum_i``             18         -646.0    ``u_cp_corr.delta_i``
3_1_gpl    ``u_cp_corr`` ``delta_i``           2          -306.1    ``u_cp_corr.delta_i``
3_1_gpl    ``scan_out`` ports                  10         -267.3    ``u_smp_buffer.fwd2_valid``
3_1_gpl    ``u_cp_corr`` ``delta_e``           6          -196.4    ``u_cp_corr.energy``
3_1_gpl    ``u_smp_buffer`` ``fwd3_data``      32         -99.1     ``u_smp_buffer.fwd2_valid``
3_1_gpl    ``u_cp_corr`` ``sum_e``             13         -95.4     ``u_cp_corr.delta_e``
3_1_gpl    ``u_smp_buffer`` ``fwd3_valid``     1          -90.7     ``u_smp_buffer.fwd2_valid``
3_1_gpl    ``u_cp_corr`` ``sum_q``             11         -32.8     ``u_cp_corr.delta_q``
3_1_gpl    ``u_cp_corr`` ``u_dot.result``      1          -24.8     ``u_cp_corr.u_dot.pair_q``
3_place    none failing                        0          +53.9     worst: ``u_pilot_track.u_cordic.iter_x``
=========  ==================================  =========  ========  ===================================

Slacks are in ps at SS. At global placement the nets are not yet buffered, and the families are the correlator's
sliding sums (recurrences of one cycle), the scan outputs and the forward stage of the sample buffer, all fanout and
wire rather than logic depth. Placement with timing repair closed every one of them: no endpoint fails after
placement, and the worst path, a CORDIC iteration, has +53.9 ps, within the 40 ps that the plan asks of the period.
The peak search (stages 13 to 18 of ``cp_corr``), the bin pipeline, the CORDIC and the score read-modify-write have no
failing endpoint at any stage after placement. The east input ``fft_out_ready`` had +106.1 ps at global placement and
+87.7 ps at placement, with release 2.1's FIFO.

RTL changes
-----------

==========================  ===================================================  =========================  ======
Change                      Path                                                 Slack at SS                Cycles
==========================  ===================================================  =========================  ======
``grade/rtl.patch``         none (F = 6,866 / 3,441, a constant)                 no timing change           0
``grade/rtl_ready.patch``   ``fft_out_ready`` into the output FIFO (review S2)   +87.7 ps (trial placed)    0
                                                                                 to +137.8 ps (g6 placed),
                                                                                 +107.4 ps at sign-off
==========================  ===================================================  =========================  ======

No change was made for timing, since the trial met after placement. ``grade/rtl_ready.patch`` is the plan's change
for the east input: ready loads only the port register, and the pointer and credits advance from the registered
take. It adds no cycle between an 8K symbol's first bin and its last score write and pilot update (the bin side is
untouched); a forward burst's first sample leaves one cycle later, which is outside that count. ``symbol_cycles`` is
8,242 at 800 ps and at 909 ps (bound 8,256). Synthesis maps to LVT; the flow's repair took SLVT to 3.3% at global
placement and 2.2% at finish (the plan's budget about 20% before routing, the limit 28%).

Timing per corner
-----------------

Stage figures of run g6 on estimated wires before routing and extracted wires after it:

=========  =========  ==========  =========  ========  =======
Stage      WNS SS     TNS SS      Hold FF    Overflow  Cells
=========  =========  ==========  =========  ========  =======
place_gpl  -276.7     -1,135.2    -14.3                53,634
place      +51.3      0.0         -14.6                54,581
cts        +31.2      0.0         -1.9                 55,474
groute     +33.9      0.0         +0.8       0         55,850
route      +21.5      0.0         +0.7                 55,850
finish     +21.5      0.0         +10.3                55,871
=========  =========  ==========  =========  ========  =======

Worst path of each kind after routing, mode ``func`` (``runs/1g25_paths.txt``), in ps:

=================  ========  ========  ========  ========  ========  ========
Kind               Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
=================  ========  ========  ========  ========  ========  ========
Core registers     +21.5     +246.9    +366.2    +26.3     +14.8     +10.3
SRAM read          +380.2    +425.5    +448.1    +69.8     +96.9     +111.6
SRAM input         +321.7    +434.9    +496.8    +88.8     +50.2     +26.8
East input         +107.4    +186.1    +224.6    +55.8     +36.5     +21.2
East output        +214.7    +283.3    +314.4    +68.6     +54.1     +36.3
West output        +168.1    +208.6    +239.8    +71.6     +37.4     +24.1
North output       +121.8    +209.7    +244.3    +55.7     +51.6     +33.0
Scan input         +208.3    +280.9    +320.6    +50.0               +20.1
Scan output        +155.7    +241.0    +286.9    +84.7               +40.3
=================  ========  ========  ========  ========  ========  ========

The worst setup path at SS is the correlator's energy accumulator, ``u_cp_corr.sum_e[11]`` to ``sum_e[30]``, a carry
chain whose capture leaf stands 40 ps ahead of the launch leaf in the gated correlator tree. The worst hold paths run
into scan inputs (``SI``) of core flops. The west and south inputs have nanoseconds of setup, and the shift mode has
+5.37 ns of setup at SS.

The sign-off so-g2 judged every corner in its own session:

=================  ============  ============  ============
Sign-off so-g2     SS            TT            FF
=================  ============  ============  ============
Setup, ``func``    +31.1 ps      +187.4 ps     +226.0 ps
Hold, ``func``     +25.6 ps      +14.5 ps      +9.9 ps
=================  ============  ============  ============

The east input
--------------

``fft_out_ready`` reaches the 35 registers of the output FIFO's port (``fft_out_valid``, ``fft_out_sop``,
``fft_out_i``, ``fft_out_q`` and ``moved``) through its port buffer and two levels of logic. The flow hangs them on
one clock buffer after the tree, sized for a lag of at least 4 ps behind the mean ``clk_core`` arrival, and pads
ready's input hold with one delay cell behind the port buffer. Its slack at SS: +175.6 ps after global placement,
+137.8 after placement, +107.8 after the tree, +103.1 at global route, +108.8 after routing and +107.4 in the path
report, with the registers +2.7 to +4.4 ps after the mean at finish. Its hold at FF is +26.2 ps.

Clocks
------

From the path report, without derates, counted from each clock's root:

==========  ======  =========  ==========================  =======  =================
Clock       Corner  Registers  Insertion min / mean / max  Skew     SRAM lead on mean
==========  ======  =========  ==========================  =======  =================
clk_core    SS      10,747     233.6 / 247.9 / 263.6 ps    30.0 ps  95.9 to 99.5 ps
clk_core    TT      10,747     172.8 / 183.3 / 196.0 ps    23.1 ps  72.0 to 75.9 ps
clk_core    FF      10,747     137.9 / 147.3 / 159.0 ps    21.1 ps  58.3 to 62.9 ps
clk_smp     SS      576        127.1 / 133.8 / 138.4 ps    11.3 ps
clk_smp     FF      576        75.3 / 81.8 / 86.6 ps       11.2 ps
clk_ring    SS      544        123.9 / 128.5 / 129.8 ps    5.9 ps
clk_ring    FF      544        75.7 / 77.4 / 79.2 ps       3.5 ps
==========  ======  =========  ==========================  =======  =================

Hold buffers by class
---------------------

``make 1g25-hold-classes`` on the final database counts 617 hold buffers, against about 1,000 allowed and release
2.0's 599: 271 on scan inputs, 342 on port registers and 4 at memory inputs. They are 500 repair buffers (252 scan,
244 port, 4 memory), 96 port pads (94 port, 2 scan) and 21 ECO pads on extracted wires (17 scan, 4 port). Hold is
repaired at its cause as in release 2.0: chains are stitched again by clock leaf after the tree, and each input port
gets one delay cell at its register.

IR drop and power
-----------------

The sign-off's IR check on the routed block, with release 2.0's 40 feed points a rail on M7 (``runs/1g25_ir_vdd.png``,
``runs/1g25_ir_vss.png``):

========  ======================  =========================
Rail      Release 3.0 (so-g2)     Release 2.1 (so-17)
========  ======================  =========================
VDD       1.36% (9.53 mV)         1.23%
VSS       1.47% (10.28 mV)        1.25%
========  ======================  =========================

The goal of the grade's configuration is 1.70% a rail. Power at TT on the workload run is 88.4 mW at 800 ps, against
82.5 mW for release 2.1 at 909 ps: 7% more, where the clock is 14% faster, since the SRAMs' 36 mW is a fixed figure
per macro and does not scale with the clock.

Spares
------

Release 2.0's 880 spare cells in 55 clusters stay, and 18 flops are added (``runs/1g25_spare_cells.tsv``):

===================================  ==================================================================
Spare figure (run g6)                Value
===================================  ==================================================================
Cells, clusters, share               898 in 55 clusters, 1.61% of 55,871 standard cells
Flops by clock                       110 on ``clk_core``, 12 on ``clk_ring``, 6 on ``clk_smp``
``clk_ring`` flops                   12 within 30 um of ``u_ring_node``'s centre
``clk_smp`` flops                    6 in the west band, within 45 um of ``u_smp_fifo``'s centre
===================================  ==================================================================

Port registers stand within 22.3 um of their pins (223 register and pin pairs, floorplan check).

DRC windows
-----------

The sign-off's DRC ran the deck on 120 of the die's 600 windows of 10 x 10 um in so-g2 and passed; 65,951 markers
lie in the 15 rules that stock blocks break too and are not judged. On the layout that the release run so-19 built,
its own draw and three ``--seed`` runs each passed, and together checked 242 of the 600 windows (68 of the 80 in the
logic band, 8 of the 135 over a macro, none of the keep-out's nine); 358 windows are unchecked
(``runs/drc_windows.rst``, section Release 3.0).

Pictures
--------

``runs/1g25_placed.png`` (placement), ``runs/1g25_routed.png`` (routed layout), ``runs/1g25_congestion.png`` (global
route use of each 2 um bin: median 0.13, 99th percentile 0.89, no overflow) and the IR maps above, all of run g6.
