Speed grade 1.25 GHz (release 3.0), layout flow
==============================================

The speed grade ``ofdm_acq_1g25`` is release 2.1's function with ``clk_core`` at 800 ps, laid out again in
release 2.0's die of 299.865 x 199.910 um with release 2.0's pins, so that the chip's slot takes either grade.
You build it with ``make 1g25 THREADS=8``, which synthesizes the grade's patched sources (``build/grade_src``,
with the output FIFO whose ready loads only the east port register) against the grade's functional SDC and lays
them out in ``build/ofdm_acq_1g25``. Runs g1 to g6 below were made on this checkout. Run g6 is the layout whose
views are committed under ``views/ofdm_acq_1g25*``. ``make 1g25`` built it again with the same final database
and DEF after the last edits to the flow, which changed comments and raised the ready lag's floor from 2 to
4 ps (see The east input). Figures name the run that made them. Flow figures come from the stage's own
report, on estimated wires before routing and extracted wires after it.

.. image:: 1g25_routed.png
   :width: 600

Flow
----

The flow lives in ``flow/1g25/`` beside the compact one and runs the release's stage scripts with the grade's
settings and hooks. Each stage writes a database and a DEF, and reruns only when the content of its inputs
changes.

=====================  ======================================================================================
Target                 What it does
=====================  ======================================================================================
``1g25-synth``         the grade's RTL at 800 ps with the project's synthesis script, the tech LEF and the
                       memory's fast view copied into ``tech/``
``1g25-floorplan``     the compact floorplan as it stands, then 18 spare flops on ``clk_ring`` and ``clk_smp``
``1g25-place-gpl`` to  the release's stages, with the compact port nets kept after buffering, the grade's
``1g25-eco``           post-tree step, and a report of the east input and the clocks at the end of each stage
``1g25``               GDS and views, each corner's model written in a session of its own
``1g25-checks-final``  floorplan check (profile ``1g25``), pins against release 2.0's abstract, GDS layers,
                       SLVT share
``1g25-signoff``       the grade's sign-off configuration, then the checks above, the views check, the scan
                       shift simulation of ``8_final.v`` and the four-state run on the patched RTL
``1g25-trial``         release 2.1's RTL at 800 ps in the compact floorplan through placement, and
                       ``runs/1g25_trial_families.tsv``
=====================  ======================================================================================

The stage report is sourced at the end of every stage's metrics through ``STAGE_REPORT_TCL``, a hook added
to the shared metrics step. A layout that does not set it runs as before. Release 2.0 built again into
``build/hf_compact`` and release 1.0 into ``build/hf_rel`` gave all sixteen databases and DEFs of each equal
byte for byte to those in ``build/ofdm_acq_compact`` and ``build/ofdm_acq``, and release 2.0's GDS equal apart
from the dates in its library and structure headers. Releases 1.1 and 2.1 were not built again.

The trial
---------

``make 1g25-trial`` synthesizes release 2.1's RTL (``build/metal_src``) at 800 ps, 50,380 cells, and lays it
out in the compact floorplan through placement. Global placement misses by 646.0 ps (TNS -9,099.7 ps), in the
correlator's accumulators, and placement closes at +53.9 ps. The east input has +106.1 ps after global
placement and +87.7 ps after placement.

=========  =========================================  =========  ========  ========================
Stage      Family (worst first)                       Endpoints  Worst     From
=========  =========================================  =========  ========  ========================
3_1_gpl    ``u_cp_corr.sum_i``                        18         -646.0    ``u_cp_corr.delta_i``
3_1_gpl    ``u_cp_corr.delta_i``                      2          -306.1    ``u_cp_corr.delta_i``
3_1_gpl    ``scan_out`` ports                         10         -267.3    ``u_smp_buffer.fwd2_valid``
3_place    ``u_pilot_track.u_cordic.iter_x``          1          +53.9     ``u_cordic.iter_x``
3_place    ``u_pilot_track.wide_digit``               7          +62.5     ``u_pilot_track.wide_a``
=========  =========================================  =========  ========  ========================

The layout in ``build/g_trial`` holds another netlist: its ``1_synth.v`` equals release 1.1's synthesis at
909 ps (``build/ofdm_acq_eco/1_synth.v``) byte for byte, and its floorplan swaps 11,686 flops, release 1.1's
count, against the 11,690 of release 2.1. Its figures (global placement -271.4 ps, placement +78.4 ps) therefore
do not describe release 2.1 at 800 ps.

The east input
--------------

``fft_out_ready`` is the one input with logic behind it. With the grade's output FIFO it reaches 35 registers of
``u_smp_buffer.u_out_fifo``: the 34 port registers of ``fft_out_valid``, ``fft_out_sop``, ``fft_out_i`` and
``fft_out_q``, and ``moved``. Its budget counts from the mean ``clk_core`` arrival, so each of these registers has
to be clocked at or after that mean. After the tree they stood on three leaves, 1.8 to 5.3 ps before the mean.

Run g1 put a clock buffer below each of the three leaves. The smallest lag that this gives is +10.4 ps, and at
the fast corner the lag comes off ready's input hold ps for ps. Repair then padded ready's path with three hold
buffers, and the east input fell from +87.1 ps after the tree to +43.6 ps at global route. Runs g2 and g3
hung each group on a buffer beside its leaf, on the leaf buffer's parent net. A group of two registers could
not reach the mean that way (g2 stopped in the tree stage), and joined to the nearest new leaf it reached
+8.7 ps (g3). From run g4 all 35 registers share one buffer beside the leaf buffer of their largest group.

Run g4 sized that buffer on placement estimates for a lag of at least 2 ps. Global routing then read the
branch about 5 ps faster against the mean, and the registers ended 2.0 to 0.3 ps before it at finish. Run g5 raised
the floor to 7.5 ps. At finish the lag was +2.7 to +4.4 ps, but repair had stacked four BUFx2 hold buffers on
ready's shared nets, one of them driving 31 loads, and the east input fell to +15.5 ps::

  fft_out_ready (in)          12.41   724.59
  input3125/Y (BUFx2)         26.88   751.47
  hold5490/Y (BUFx2)          21.32   772.79
  u_out_fifo._2448_/Y (OR2)   24.04   796.83
  hold5290/Y (BUFx2)          24.19   821.02
  hold5391/Y (BUFx2)          25.82   846.84
  u_out_fifo._2449_/Y (INV)   12.71   859.55
  hold5131/Y (BUFx2)          65.55   925.10       (run g5, global route, slow corner)

Run g6 fixes both at their cause. The post-tree step sizes the ready buffer on a trial global route, read only for
that, with a floor of 2 ps. The trial route read the lag 2.3 ps larger than extraction did at finish, so the flow
now asks for 4 ps, which picks the same BUFx4f at +5.0 ps. It then pads ready's input hold with one delay cell
behind the port buffer, aimed at 10 ps above the hold margin, which serves all 35 registers at once and costs
22.3 ps at the slow corner::

  post_tree: on ready_leaf4433 BUFx4f_ASAP7_75t_L beside clkbuf_leaf_141_clk_core, +5.0 to +7.2 ps from the mean on the trial routes, +7.7 to +9.5 ps on placement estimates
  post_tree: ready's input hold from 5.0 to 15.8 ps at the fast corner (aim 15.0) through port_hold_ready4434 HB1xp67_ASAP7_75t_L

=============  ==============  ==================  ================  ===============  ================
Run            East after      East at global      East at finish    Lag at finish    WNS at finish
               the tree        route                                                  (slow corner)
=============  ==============  ==================  ================  ===============  ================
g1             +87.1 ps        +43.6 ps            not routed        not routed       not routed
g3             +93.8 ps        +58.7 ps            not routed        not routed       not routed
g4             +99.2 ps        +74.1 ps            +73.4 ps          -2.0 to -0.3 ps  +22.4 ps
g5             +68.0 ps        +12.4 ps            +15.5 ps          +2.7 to +4.4 ps  +15.5 ps
g6             +107.8 ps       +103.1 ps           +108.8 ps         +2.7 to +4.4 ps  +21.5 ps
=============  ==============  ==================  ================  ===============  ================

On run g6 the east input has +175.6 ps after global placement, +137.8 ps after placement, +108.8 ps after
routing, and +107.4, +186.1 and +224.6 ps at SS, TT and FF in the path report (``make 1g25-paths``, each corner
in a session of its own). Its worst hold at the fast corner is 26.2 ps, into ``fft_out_q[1]``.

Stages of run g6
----------------

=========  ========  ==========  =========  ========  =====  ======  =====  ====
Stage      WNS SS    TNS SS      Hold FF    Overflow  DRC    Cells   SLVT   Time
=========  ========  ==========  =========  ========  =====  ======  =====  ====
synth      -32.0     -63.9       -20.7                       50,426  0.0%   8 s
floorplan  -44.5     -105.3      -19.2                       51,324  0.0%   3 s
place_gpl  -276.7    -1,135.2    -14.3                       53,634  3.3%   11 s
place      +51.3     0.0         -14.6                       54,581  2.4%   12 s
cts        +31.2     0.0         -1.9                        55,474  2.3%   31 s
groute     +33.9     0.0         +0.8       0                55,850  2.2%   15 s
route      +21.5     0.0         +0.7                 0      55,850  2.2%   13 s
eco        +21.5     0.0         +10.3                0      55,871  2.2%   10 s
finish     +21.5     0.0         +10.3                       55,871  2.2%   10 s
=========  ========  ==========  =========  ========  =====  ======  =====  ====

Slacks are in ps. Times are the stage's wall time in ``make``. The GDS merge took 12 s and each view 5 to
6 s, and the whole of ``make 1g25`` took 2 min 1 s. Hold at the fast corner is the worse of ``scan_en`` free
and held. The ECO round padded 21 ends on the extracted wires and left no router violation.

The worst setup path at the slow corner is a carry chain of the correlator's accumulator,
``u_cp_corr.sum_e[11]`` to ``sum_e[30]``, at +21.5 ps. Its launch flop's ``QN`` drives eight loads at 68 ps
of slew, and the capture leaf stands 40 ps ahead of the launch leaf in the gated correlator tree, of which CRPR
gives back 26 ps. It meets, and no change was made for it.

Global routing left no overflow. The congestion map (``runs/1g25_congestion.png``, worst layer of each 2 um bin
against the tracks that the 25% adjustment leaves) has a median of 0.13 and a 99th percentile of 0.89. Thirty
bins go above 1.0, at the channels' edges where the SRAM pins escape on M4, as in release 2.0, and the router
closed them with no violation. The router's report gives 10.9% of the tracks used over M2 to M7, M3 the fullest
at 20.6%, and 338,002 um of routed signal wire.

.. image:: 1g25_congestion.png
   :width: 600

.. image:: 1g25_placed.png
   :width: 600

Clocks
------

The path report gives each clock at each corner without the OCV derates, counted from the tree's root (run g6):

==========  ======  =========  ==========================  =======  ================
Clock       Corner  Registers  Insertion min / mean / max  Skew     SRAM lead
==========  ======  =========  ==========================  =======  ================
clk_core    SS      10,747     233.6 / 247.9 / 263.6 ps    30.0 ps  95.9 to 99.5 ps
clk_core    FF      10,747     137.9 / 147.3 / 159.0 ps    21.1 ps  58.3 to 62.9 ps
clk_smp     SS      576        127.1 / 133.8 / 138.4 ps    11.3 ps
clk_smp     FF      576        75.3 / 81.8 / 86.6 ps       11.2 ps
clk_ring    SS      544        123.9 / 128.5 / 129.8 ps    5.9 ps
clk_ring    FF      544        75.7 / 77.4 / 79.2 ps       3.5 ps
==========  ======  =========  ==========================  =======  ================

The stages print the same figures with derates and latency from the port (``clock_figures.tsv``). At finish
``clk_core`` reads 266.0 / 281.0 / 297.5 ps at SS, with the SRAMs 100.7 to 104.5 ps ahead, and
135.7 / 142.7 / 152.6 ps at FF, with the SRAMs 52.2 to 56.2 ps ahead.

Hold
----

Hold is repaired at its cause as in release 2.0: the chains are stitched again by clock leaf after the tree,
each input port gets one delay cell at its register, and ready gets its own pad as above.

========================  ===================  ===============
Hold buffers by class     Release 2.0 (c11)    Run g6
========================  ===================  ===============
Scan inputs               287                  271
Port registers            303                  342
Memory inputs             9                    4
Total                     599                  617
ECO pads (in the total)   23                   21
========================  ===================  ===============

Run g6's counts come from ``make 1g25-hold-classes`` on the final database: 500 repair buffers (252 on scan
inputs, 244 on port registers, 4 at the memories), 96 port pads (94 on port registers, 2 on scan inputs) and 21
ECO pads (17 on scan inputs, 4 on port registers). Ready's delay cell counts among the port pads.

Spares and port registers
-------------------------

The floorplan keeps release 2.0's 880 spare cells in 55 clusters and adds 18 flops: two on ``clk_ring`` in each
of the six dense clusters at x = 112 to 136 um (clusters 39 to 41 and 50 to 52), and three on ``clk_smp`` in each
of the two west-band clusters above y = 120 um (clusters 7 and 8). Their tie inputs go to the cluster's tie cell,
and each flop hangs on its clock's tree beside the ring node's or the sample FIFO's registers. The table is
``spare_cells.tsv`` in the results folder, with a clock column, and ``runs/1g25_spare_cells.tsv``.

===================================  ==================================================================
Spare figure (run g6, final DEF)     Value
===================================  ==================================================================
Cells, clusters, share               898 in 55 clusters, 1.61% of 55,871 standard cells
Flops by clock                       110 on ``clk_core``, 12 on ``clk_ring``, 6 on ``clk_smp``
``clk_ring`` flops                   12 of 12 within 30 um of ``u_ring_node``'s centre at (120.0, 15.8) um
``clk_smp`` flops                    6 of 6 in the west band, within 45 um of ``u_smp_fifo``'s centre at
                                     (44.1, 155.0) um
Reach of ``u_acq_seq``               64 flops, 104 buffers, 234 logic gates
Reach of ``u_acq_regs``              48 flops, 72 buffers, 162 logic gates
Reach of ``u_ring_node``             52 flops, 80 buffers, 180 logic gates
Farthest row from a cluster          20.7 um
===================================  ==================================================================

The floorplan fixes 189 port registers at their pins. The floorplan check measures 223 register and pin pairs,
the farthest 22.3 um (``fft_out_q[15]``).

Checks and sign-off
-------------------

``make 1g25-checks-final`` passed on run g6: the floorplan check 76 of 76 (outline equal to release 2.0's,
spare flop clocks and places, port registers), the pins check 5 of 5 (269 pins and 283 shapes equal to
``views/ofdm_acq_compact.lef``), the GDS layer check and the SLVT check. ``make 1g25-views-check`` passed 29 of
29, each model within 0.63 ps of the routed block. ``make 1g25-ci-flow`` passed its early sign-off (lock,
placement, exceptions, constrained, sdc) and the floorplan check on the placed DEF. The scan shift simulation of
``8_final.v`` passed 22 of 22, and the four-state run on ``build/grade_src`` 18 of 18.

The sign-off run hf_so (``--only slack,electrical,clocks,ir`` on run g6) passed all four checks:

=======================  ============  ============  ============
Sign-off hf_so, run g6   SS            TT            FF
=======================  ============  ============  ============
Setup, ``func``          +31.1 ps      +187.4 ps     +226.0 ps
Hold, ``func``           +25.6 ps      +14.5 ps      +9.9 ps
Setup, ``shift``         +5.39 ns      +5.49 ns      +5.54 ns
=======================  ============  ============  ============

Clock skew 28.4 ps, port register skew 16.2 ps and clock slew 43.1 ps (clocks 22 of 22), electrical 13 of 13,
slack 42 of 42. The static IR drop is 1.36% on VDD (9.53 mV) and 1.47% on VSS (10.28 mV) at 88.4 mW, against the
goal of 1.70%, with the worst drop in the channels as in release 2.0 (``runs/1g25_ir_vdd.png``,
``runs/1g25_ir_vss.png``).

Each own check was seen to fail on a bad input: the pins check on run g6's abstract with one pin moved 48 nm,
one on another layer and one left out (``runs/pins_check_bad_input.txt``), and the floorplan check's profile
``1g25`` on run g6's DEF and table with the ``clk_smp`` flops moved out of the west band and two ``clk_ring``
flops listed on ``clk_core`` (``runs/check_floorplan_1g25_bad_input.txt``).

Not run or not met
------------------

- No whole sign-off ran on the grade. Design, bench, coverage, mutants, gate-level simulation, equivalence,
  crossings, DRC, LVS, antenna, rebuilt views and the rest are unchecked on run g6.
- The grade has no equivalence target of its own yet, so run g6's netlist was not proved equal to the patched
  RTL.
- The ready registers are 2.7 to 4.4 ps after the mean at finish, but only run g6 measured how far the trial
  route's lag moves by finish (2.3 ps). The floor of 4 ps rests on that one run.
- Only one floorplan was laid out, release 2.0's, as the grade requires.
