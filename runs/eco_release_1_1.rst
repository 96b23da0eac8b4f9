Functional ECO of release 1.1
=============================

Run 15 in ``runs/runs.csv``, built by ``make eco`` into ``build/ofdm_acq_eco`` from release 1.0's final
database (``build/ofdm_acq/8_final.odb`` as ``make finish`` builds it, the layout of run 13). Sign-off
figures come from the release run so-13 of release 1.1 (``runs/signoff.rst``) unless a run is named.

Change
------

Release 1.1 adds the sticky status bit ``SEARCH_EXHAUSTED`` (``STATUS`` bit 12) and reads 0xAC02 from
``ID``. The RTL change is ``eco/rtl.patch``: the sequencer registers an exhausted-search event beside
its loss event, the core collects it as a fifth event between status snapshots, and the ring node
keeps it as a fifth sticky bit, cleared by bit 12 of ``STICKY_CLEAR``. ``rtl/`` is unchanged, so make
still builds release 1.0.

Release 1.0's base layers carry no spare cells, so the change uses every layer: new cells are placed
in free sites, and the nets on their pins are routed again.

Method
------

1. Synthesis of the patched RTL, with the release's script and settings (``eco-synth``). The new
   netlist differs from the release's one well beyond the change, because synthesis optimizes the
   whole block, so its gates cannot be matched to the layout's.
2. ``eco/cone_diff.py`` compares every register, clock gate, memory and output endpoint of the two
   synthesized netlists over four rounds of 65,536 random leaf values, the same value for each
   register, memory or port of the same name. Three endpoints differ (``ring_out_data`` bits 0, 1
   and 12, the ``ID`` and ``STATUS`` read data), and four registers are new. Their fan-in cones in
   the new netlist, cut at registers, memories, ports and the seven cells that the RTL instantiates
   by name, hold 147 cells. The 5 buffers among them are left out, so 142 cells are copied. The
   equivalence checks of the sign-off then prove that no endpoint was missed.
3. ``eco/apply.tcl`` on the routed database takes the fill out, copies the cones and the four
   registers (as SDFHx1 scan flops), moves the three changed ``D`` pins onto their new cones, and
   sweeps the 38 cells of the old cones that drive nothing. Each new cell starts at the mean of the
   cells it connects to and is legalized with every released cell locked (largest move 1.7 um).
4. Each new register is clocked from the nearest leaf buffer of its reference register's branch
   (``clknet_leaf_98``, ``_101`` and ``_102`` of ``clk_core`` for the three core registers,
   ``clknet_leaf_3_clk_ring`` for the ring node's), takes ``scan_en`` from the nearest scan flop, and
   joins the nearest chain of its clock after the nearest flop (chains 1, 2, 2 and 15). The new chain
   file is ``build/ofdm_acq_eco/scan_chains.tsv``; the longest chain holds 758 flops.
5. Every net on a new cell's pin, and every net that lost one, has its wires destroyed and is routed
   again by incremental global and detailed routing. The router ended with no violation.
6. Hold on the new and changed endpoints and on the four flops that now follow a new register in
   their chain is read on extracted wires: -4.3 ps, on the new registers' ``SI``. Eight hold pads
   (BUFx2) took it to +18.1 ps, and a second round of routing placed them. The new ends aim at 12 ps
   in the router's timing, 2 ps above the release's own ECO margin, because the sign-off reads these
   short scan paths about 1 ps worse and the release's worst end stands at 9.8 ps there. A first
   build that padded to the release margin of 10 ps left ``u_acq_regs.event_acc[4]/SI`` as the
   block's worst hold end, at +9.1 ps in the sign-off (run so-e1).
7. ``flow/finish.tcl`` fills the rows again and writes the final database, DEF, netlist, SPEF and
   SDC, and the views are written one corner a session as for release 1.0, under their own names.
   Fill comes back with the same names in the same places wherever the rows did not change, so
   the frozen check sees no fill cell moved.

Every run of ``make eco`` is the same: a second build in another folder gave the same synthesized
netlist, plan, DEF, netlist, chain file, change list and views.

Changes
-------

``build/ofdm_acq_eco/eco_changes.tsv`` lists every cell and net. In sum:

===================================  =======
Change                               Count
===================================  =======
Cells added (copied cones)           142
Registers added (scan flops)         4
Hold pads added                      8
Cells removed (swept)                38
Cells resized                        0
Released cells moved                 0
Nets routed again (by the ECO)       295
Nets with changed wiring (frozen)    348
===================================  =======

The frozen check counts 53 more nets with changed wiring than the ECO destroyed: the detailed
router also moved the wires of neighbours while it cleared its 43 first-pass violations.

.. image:: eco_area.png

The picture shows the area that changed, 60 x 54 um from (117, 9) um: released cells in grey, added
cells in red, and the wires routed again by layer. The core-domain registers sit beside the
sequencer and status registers in the north-west of the area, and the ring node's read-data cones in
the south-east.

Timing and power, before and after
----------------------------------

Release 1.0's figures come from its release run so-11, and the ECO layout's from the release run so-13,
which built both layouts again from a clean checkout (release 1.0's figures in so-13 equal so-11's).

=========================================  ===============  ===============
Figure                                     Release 1.0      ECO layout
=========================================  ===============  ===============
Setup slack at SS, ``func``                +51.3 ps         +51.3 ps
Setup slack at TT, ``func``                +210.9 ps        +210.6 ps
Setup slack at FF, ``func``                +258.1 ps        +258.1 ps
Hold slack at SS                           +21.5 ps         +21.9 ps
Hold slack at TT                           +14.7 ps         +14.9 ps
Hold slack at FF                           +9.8 ps          +9.8 ps
Setup slack at SS, ``shift``               +5.35 ns         +5.35 ns
Static IR drop, worst rail                 1.70%            1.70%
Power at TT on the workload run            82.18 mW         82.19 mW
Placed cells                               57,391           57,507
Wire length                                325,235 um       326,517 um
=========================================  ===============  ===============

The worst setup and hold paths are the release's own: the tracker multiply at SS and the
``scan_in[0]`` path into ``u_pilot_track.fe_corr_timing[2]`` at FF. In the router's timing with the final SPEF, the new
and changed endpoints have at least 578 ps of setup slack at SS in the core domain and 34.5 ps of
hold slack at FF on their ``D`` pins.

Frozen figures
--------------

The ECO configuration ``signoff/ofdm_acq_eco.toml`` compares the final layout with release 1.0's
final DEF. Ports, pins, pin order and outline have no change. Placement and the clock tree pass
with the 38 swept cells and the 4 new registers listed under ``except``. The goals hold the
figures to the patch's size: cells_added 154 (ceiling 161), nets_rerouted 348 (ceiling 808),
cells_moved 0 and cells_resized 0 (ceiling 0 each).

Sign-off
--------

The release run so-13 (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit cc4011e
with an empty build folder) ran the ECO configuration in full under the release bars: SIGNOFF PASS, 31
checks passed and 3 with nothing to judge (antenna, levels, faults). It includes the bench on the
patched RTL and both netlists (gatesim 24 of 24), coverage (98.17% of lines, 97.47% of branches) and
mutants (27 of 30, 16 of 20) on the main bench, equiv, crossings (9 of 9), DRC on 161 windows, LVS,
and the frozen and goals checks with the figures above. The project's own checks passed on the ECO
layout in the same run: floorplan and scan with the new chain file (56 of 56), GDS layers (5 of 5),
SLVT (5.24%), views check (29 of 29), scan shift simulation (22 of 22) and the four-state run on the
patched copy (18 of 18, ``ID`` reads ac02). ``runs/signoff_excerpt_1_1.txt`` holds the lines.

The mutant draw of the ECO configuration found the same seven survivors as release 1.0's, and none
of its mutants falls in the new logic, which the new runs of the extra bench and hand-made faults
test (``runs/eco_bench_bad_input.txt``).
