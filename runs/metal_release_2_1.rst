Metal-only change of release 2.1
================================

Run m1 in ``runs/runs.csv``, built by ``make metal-layout`` into ``build/ofdm_acq_metal`` from release 2.0's final
database (``build/ofdm_acq_compact/8_final.odb`` as ``make compact`` builds it, the layout of run c11). The sign-off
figures below come from run so-m1, the layout checks of ``signoff/ofdm_acq_metal.toml`` on that layout (all but the
bench's checks), unless a run is named. Timing comparisons come from ``make metal-timing``.

Change
------

Release 2.1 adds ``CTRL`` bit 2 ``HALT_ON_EXHAUST`` and reads 0xAC03 from ``ID`` (the interface description, section
PLC search). Its RTL change is ``eco/metal/rtl.patch`` on top of release 1.1's patches: the ring node holds the
bit and its copy in the held set, the core takes the copy with the configuration, and the sequencer goes to idle and
stays there while ``halted`` is set. Release 2.0's base layers are on order, so the change uses its spare cells and the
wiring on M1 to M4 alone.

Method
------

1. The new next-state functions were written against the released netlist rather than copied from a new synthesis.
   Each changed register keeps its released ``D`` net and gains one term (see the specification, section Metal-only
   change). Existing nets for every input of those terms were found by simulating the released netlist over 2,048
   random patterns, biased so that the decoded addresses occur, and comparing each net with the wanted function or
   its complement (``make metal-taps``, ``eco/metal/find_taps.py``). Among equal nets, those routed on M1 to M4 alone
   were taken, so that routing them again changes no mask above M4. The exhaustion event, the four moved ``D`` nets,
   the chain links, the scan enables and the clock leaf are the released nets on those pins, chosen by place. The change table ``eco/metal/change.tsv`` connects 29 spares (4 flops, 25 gates) and moves six pins
   of released flops.
2. ``eco/metal/apply.tcl`` applies the table on the final database. Every net that gains a pin loses its wiring
   (26 released nets and 29 new ones), and so do the five tie nets of the clusters used, whose wiring runs from pin
   to pin through the spares' inputs. The one net that only loses pins, ``clknet_leaf_79_clk_core`` (the old clock
   of the two flops moved to ``clk_ring``), keeps its wiring: ``eco/metal/wires.py`` prunes the twig to those pins
   on M1 to M3 and V1 to V3 (9 elements), and its M4 stub stays.
3. ``eco/metal/route_held.tcl`` reads that DEF in a session of its own, turns the wiring of every other net (58,690
   nets, 968,302 shapes) into special wiring of the same net, and routes the 60 changed nets on M2 to M4 with a
   spacing of one free track (0.054 um on M2 and M3, 0.072 um on M4). The router ended with no violation: 865 um of
   wire (76 on M2, 342 on M3, 446 on M4) and 1,796 vias.
4. ``wires.py splice`` puts the 60 routed nets back into the cut DEF, whose other nets are byte for byte release
   2.0's. ``eco/metal/finish.tcl`` reads it into the final database, marks the spare gates, ties and tie nets
   dont-touch again, and writes the netlist, SPEF and SDC; the GDS is streamed as for release 2.0. The chain file is
   traced again through the new netlist (``eco/metal/records.py``), and the views are written one corner a session.

The spacing was set by comparing whole routings of the change, each judged by the endpoint slack against
release 2.0 at SS (``make metal-timing``):

.. list-table::
   :header-rows: 1

   * - Spacing of the changed nets
     - Endpoints outside the change over 1 ps at SS
     - Largest move
   * - default rule
     - 63
     - 6.10 ps
   * - 0.054 / 0.072 um, signal nets only
     - 63
     - 2.00 ps
   * - 0.09 / 0.12 um, signal nets only
     - 140
     - 2.33 ps
   * - 0.072 um on M2 to M4, every changed net
     - 52
     - 2.53 ps
   * - 0.054 / 0.072 um, every changed net (kept)
     - 34
     - 1.38 ps

At default spacing the worst move came from coupling: the QN net of ``cfg_preamble[19]``, beside a new wire, gained
0.8 fF and its path 5 ps. The wider rules made longer detours through the same rows and did worse. Routing the tie
nets apart too helped, since they run through the spare clusters beside the released cells.

Mapping
-------

The table is ``runs/metal_spare_map.tsv`` (written by ``make metal-records``), with each cell's connections.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 8 14

   * - Function
     - Cell
     - Spare
     - Cluster
     - Place (um)
   * - ctrl_halt_on_exhaust (clk_ring)
     - SDFHx1
     - ``spare_39_flop_0``
     - 39
     - 111.35, 7.02
   * - held_halt_on_exhaust (clk_ring)
     - SDFHx1
     - ``spare_39_flop_1``
     - 39
     - 111.35, 6.48
   * - in_data[2] inverted
     - INVx1
     - ``spare_39_inverter_0``
     - 39
     - 111.73, 7.29
   * - CTRL write or hold, inverted
     - AO22x1
     - ``spare_39_ao_0``
     - 39
     - 112.16, 6.21
   * - ring reset
     - NOR2x1
     - ``spare_39_nor_0``
     - 39
     - 111.83, 6.21
   * - copy on send or hold, inverted
     - AO22x1
     - ``spare_40_ao_0``
     - 40
     - 124.15, 6.21
   * - ring reset
     - NOR2x1
     - ``spare_39_nor_1``
     - 39
     - 111.83, 7.56
   * - read of CTRL
     - NAND2x1
     - ``spare_40_nand_0``
     - 40
     - 124.15, 7.29
   * - CTRL bit 2 read
     - NOR2x1
     - ``spare_40_nor_0``
     - 40
     - 123.82, 6.21
   * - ring_out_data[2] with bit 2
     - NOR2x1
     - ``spare_38_nor_0``
     - 38
     - 99.85, 6.21
   * - ring_out_data[2] next
     - INVx1
     - ``spare_38_inverter_0``
     - 38
     - 99.47, 6.75
   * - read of ID
     - NAND2x1
     - ``spare_40_nand_1``
     - 40
     - 123.39, 7.29
   * - ring_out_data[0] of release 2.0, inverted
     - INVx1
     - ``spare_38_inverter_1``
     - 38
     - 100.12, 7.29
   * - ring_out_data[0] next, ID bit 0 set
     - NAND2x1
     - ``spare_38_nand_0``
     - 38
     - 99.52, 7.29
   * - cfg_halt_on_exhaust (clk_core)
     - SDFHx1
     - ``spare_50_flop_0``
     - 50
     - 111.35, 25.11
   * - halted (clk_core)
     - SDFHx1
     - ``spare_50_flop_1``
     - 50
     - 111.35, 24.57
   * - take or hold, inverted
     - AO22x1
     - ``spare_51_ao_0``
     - 51
     - 123.34, 24.30
   * - core reset
     - NOR2x1
     - ``spare_50_nor_0``
     - 50
     - 111.46, 25.38
   * - taken bit
     - INVx1
     - ``spare_50_inverter_0``
     - 50
     - 111.94, 25.38
   * - halt flag
     - INVx1
     - ``spare_50_inverter_1``
     - 50
     - 111.78, 25.38
   * - halt flag kept while RUN
     - NAND2x1
     - ``spare_51_nand_1``
     - 51
     - 124.09, 25.38
   * - halt set on exhaustion, kept while RUN
     - NAND2x1
     - ``spare_50_nand_1``
     - 50
     - 112.10, 25.38
   * - exhaustion with the bit set
     - NAND2x1
     - ``spare_50_nand_0``
     - 50
     - 111.83, 24.30
   * - sequencer idle
     - NOR2x1
     - ``spare_50_nor_1``
     - 50
     - 112.16, 24.30
   * - idle and halted
     - NAND2x1
     - ``spare_49_nand_0``
     - 49
     - 99.85, 24.30
   * - stay in or go to idle
     - NAND2x1
     - ``spare_51_nand_0``
     - 51
     - 123.82, 24.30
   * - stay in or go to idle, inverted
     - INVx1
     - ``spare_51_inverter_0``
     - 51
     - 123.93, 25.38
   * - state[0] next
     - OA21x2
     - ``spare_50_oa_0``
     - 50
     - 111.83, 25.65
   * - restart next
     - OA21x2
     - ``spare_51_oa_0``
     - 51
     - 123.82, 25.65

Clusters 38 to 40 stand on the south spare line at y = 6.8 um beside the ring node's registers, and 49 to 51 on the
line at y = 24.9 um beside the sequencer and the core-side registers. ``spare_50_ao_0`` was tried first for the halt
flag's next state, and for the take of the held bit in a second try; both times the router left end-of-line
violations between the nets on its ``B1`` and ``B2`` pins, which sit too close for two new nets beside the held wiring
there. The halt flag's next state is built from two NAND2 cells instead, and that AO22 stays unused.

Nets
----

The change connects 61 nets: 29 new nets, 26 released nets that gain a pin (among them ``clknet_leaf_14_clk_ring``,
the scan enables ``net580`` and ``net576``, the two chain links, the four moved ``D`` nets and the taps), five spare
tie nets and one clock leaf net that lose pins. The sign-off counts 61 nets routed again (``nets_rerouted``, goal at
most 122).

Clock and scan
--------------

The two ``clk_ring`` flops (``spare_39_flop_0`` and ``_1``) sit 0.9 um from a sink of ``clknet_leaf_14_clk_ring``, an
ungated leaf of the ring tree, so their branch needs no long hop. Their clock arrives with the leaf's other sinks:

.. list-table::
   :header-rows: 1

   * - Corner
     - Moved flops (ps)
     - Other sinks of the leaf (ps)
     - ``clk_ring`` mean (ps)
   * - SS
     - 161.4
     - 159.0 to 161.8
     - 147.0
   * - TT
     - 119.3
     - 116.9 to 119.7
     - 108.8
   * - FF
     - 95.6
     - 93.1 to 96.0
     - 87.3

The leaf's other 20 sinks arrive 0.8 to 2.5 ps later at SS than in release 2.0, and the 9 sinks left on
``clknet_leaf_79_clk_core`` 1.5 ps earlier. ``[frozen]`` lists the two moved flops under ``except``. Each pair of new
flops joins a chain of its own clock between two neighbours: chain 15 between ``held_preamble[60]`` and
``held_preamble[114]``, chain 4 between ``cfg_valid`` and ``raw_cp_len[10]``. Two more inversions keep each chain's
polarity, so the flops after them keep theirs. ``SE`` comes from the scan enable net of the nearest flops that is
routed on M1 to M4.

Masks
-----

``scripts/gds_layer_diff.py`` compared release 2.1's GDS with release 2.0's, layer by layer (``make metal-masks``). It
was seen to report M5 alone when one M5 shape of release 2.0 was moved (``runs/gds_layer_diff_bad_input.txt``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in release 2.0
     - Removed
     - Added
   * - M1
     - 183,371
     - 157
     - 180
   * - M2
     - 651,766
     - 737
     - 1,298
   * - M3
     - 545,089
     - 594
     - 2,554
   * - M4
     - 225,201
     - 86
     - 1,492
   * - V1
     - 2,589,683
     - 157
     - 180
   * - V2
     - 316,819
     - 275
     - 552
   * - V3
     - 121,745
     - 52
     - 900
   * - M5, M6, M7, V4, V5, V6
     - 129,497, 32,465, 10,074, 145,044, 24,941, 24,225
     - 0
     - 0

The masks that change are M1 to M4 and V1 to V3. M1 changes only where a new via lands on a pin (the vias' M1
enclosures), and no cell's own M1 changes.

No cell placement and no cell's contents differ, so the base layers, fill included, are release 2.0's. The sign-off's
``frozen`` check agrees: 0 cells added, removed, moved or resized, and layers M5 to M7 and V4 to V6 unchanged (14 of
14 items).

Timing
------

Sign-off figures, release 2.0 (so-15) against release 2.1 (so-m1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup slack, ``func``, SS / TT / FF
     - +23.2 / +219.9 / +278.9 ps
     - +23.2 / +219.7 / +278.4 ps
   * - Hold slack, FF / SS / TT
     - +9.8 / +26.2 / +14.4 ps
     - +9.9 / +26.2 / +14.4 ps
   * - Shift setup at SS
     - +5.34 ns
     - +5.34 ns
   * - Power at TT
     - 82.55 mW
     - 82.54 mW

``make metal-timing`` reads every endpoint's setup and hold slack in both layouts, one corner and mode a session.
The port budgets count from the register nearest the mean clock arrival; that register changes between the two
layouts (for ``clk_core`` at SS, ``small_product[15]`` in release 2.0 and ``cand_first`` in release 2.1, both within
0.3 ps of the mean), which moved every output budget by up to 13 ps. Release 2.1 is therefore timed against release
2.0's reference registers. The change reaches 752 endpoints: those of the new and changed registers, and every
endpoint downstream of a net that it connects, the clock leaves included.

.. list-table::
   :header-rows: 1

   * - Corner
     - Endpoints outside the change
     - Largest move, setup / hold
     - Over 1 ps
     - Reached by the change: worst setup / hold
   * - SS
     - 35,288
     - 1.38 / 1.08 ps
     - 34
     - +118.8 / +36.5 ps
   * - TT
     - 35,288
     - 0.96 / 0.72 ps
     - 0
     - +333.8 / +21.3 ps
   * - FF
     - 35,288
     - 0.62 / 0.55 ps
     - 0
     - +448.2 / +12.4 ps

The figures are the same in modes ``func`` and ``shift``. The changed endpoints (SS setup in ``func``, FF hold in
``shift``; ``build/ofdm_acq_metal/timing/direct_*.tsv``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, release 2.0 / 2.1
     - Hold at FF, release 2.0 / 2.1
   * - ``u_acq_seq.state[0]/D``
     - +451.2 / +325.6 ps
     - +40.4 / +58.5 ps
   * - ``u_acq_seq.restart/D``
     - +457.3 / +324.2 ps
     - +40.2 / +61.3 ps
   * - ``u_ring_node.ring_out_data[0]/D``
     - +9,032.6 / +8,999.0 ps
     - +78.8 / +86.7 ps
   * - ``u_ring_node.ring_out_data[2]/D``
     - +8,977.7 / +8,933.5 ps
     - +61.3 / +63.8 ps
   * - ``u_acq_regs.raw_cp_len[10]/SI``
     - +782.2 / +791.5 ps
     - +20.1 / +16.6 ps
   * - ``u_ring_node.held_preamble[114]/SI``
     - +9,596.8 / +9,569.2 ps
     - +19.9 / +28.2 ps
   * - ``spare_50_flop_0`` and ``_1`` (``D``, ``SI``)
     - new: +369.6 ps or more
     - new: +19.8 ps or more
   * - ``spare_39_flop_0`` and ``_1`` (``D``, ``SI``)
     - new: +9,100.4 ps or more
     - new: +19.7 ps or more

The changed endpoints proper (the new flops' pins, the four moved ``D`` pins and the two moved chain links) have
setup slack of +324.2 ps or more at SS (``u_acq_seq.state[0]/D``, +451.2 ps in release 2.0), against the block's worst
path of +23.2 ps, and hold slack of +16.6 ps or more at FF (``raw_cp_len[10]/SI``). Every endpoint that the change
reaches holds +12.4 ps or more at FF, so no hold pad was needed and no spare buffer is used.

**Miss.** At SS, 34 endpoints outside the change move by more than 1 ps, at most 1.38 ps
(``build/ofdm_acq_metal/timing/over_slow_func.tsv``). 26 are in the ring node, mostly the data inputs of the preamble
registers ``g_preamble[1]`` and ``[2]``, with 8.9 ns of setup slack or more. 8 are on ``clk_core``
(``u_cp_corr.term_addr`` and ``stage[9]``, and two in the tracker's CORDIC), with 406 ps or more. Their paths run
beside the new wiring, whose coupling adds a few hundredths of a fF to many of their nets; on the worst path at
default spacing the OR3 output ``u_ring_node._2144_`` gained 0.06 fF. At TT the worst move is 0.96 ps and at FF
0.62 ps, so the 1 ps limit holds at those two corners and not at SS.

Power
-----

Static IR on the routed layout (so-m1): VDD 1.23% (8.61 mV), VSS 1.25% (8.73 mV), against 1.23% and 1.25% in release
2.0 and the goal of 1.70%. No new cell draws current that release 2.0 did not plan for, since every spare was
already placed and powered.

DRC
---

The sign-off's DRC check runs the deck on a draw of 120 of the die's 600 windows of about 10 um. The wiring of the
60 changed nets crosses 14 windows in columns 9 to 13 and rows 0 to 3 (x 90 to 140 um, y 0 to 40 um).
``scripts/drc_windows.py --nets`` lists which of them each draw checked (it was seen to fail on a net that the DEF
does not have, ``runs/drc_windows_bad_input.txt``). Ten draws ran on layout m1: the default seed in so-m1 and seeds
1 to 9 (runs so-dm1 to so-dm9, ``signoff run signoff/ofdm_acq_metal.toml --only drc --seed N``, two or three threads
at low priority beside other work, 19 to 79 minutes each). Every draw passed, with no violation outside the 15 stock
rules, and together they checked 297 distinct windows.

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - Draws that checked it (seed)
   * - (9, 0)
     - default, 3, 4
   * - (9, 2)
     - default, 2, 3, 4, 5, 8
   * - (10, 0)
     - default, 7, 8, 9
   * - (10, 1)
     - 2, 4, 8, 9
   * - (10, 2)
     - 1, 3, 4, 5, 6, 8
   * - (11, 0)
     - 1, 2, 3, 5, 9
   * - (11, 1)
     - default, 1, 2, 3, 5, 6, 7, 8, 9
   * - (11, 2)
     - default, 1, 2, 3, 5, 6, 7, 8
   * - (11, 3)
     - none
   * - (12, 0)
     - 1, 4, 5, 6, 8
   * - (12, 1)
     - default, 1, 2, 3, 4, 5, 6
   * - (12, 2)
     - 5, 7, 9
   * - (12, 3)
     - 5
   * - (13, 2)
     - default, 3, 5, 6, 9

Window (11, 3), x 110 to 120 um and y 30 to 40 um, where the new wiring reaches above the upper spare line, was in
none of the ten draws, so the deck never ran on that part of the new wiring. The draws stopped at ten, as planned.
Over the whole die the ten draws left the keep-out's 9 windows undrawn, as release 2.0's seven did.

Spares left
-----------

``runs/metal_spare_cells.tsv`` is the spare table again, with a ``used`` column. Counted in the windows that the
floorplan check uses around each unit (60 um around its cells' centre):

.. list-table::
   :header-rows: 1

   * - Window
     - Used
     - Left: flops, buffers, logic gates
   * - Sequencer (62.4, 27.9 um)
     - 4 flops, 15 gates
     - 32, 72, 146 (of 36, 72, 162)
   * - Core-side registers (118.9, 32.0 um)
     - 4 flops, 25 gates
     - 36, 80, 155 (of 40, 80, 180)
   * - Ring node (116.5, 15.3 um)
     - 4 flops, 25 gates
     - 36, 80, 155 (of 40, 80, 180)

By type, the change used 4 SDFHx1, 8 NAND2x1, 6 INVx1, 6 NOR2x1, 3 AO22x1 and 2 OA21x2. ``spare_50_ao_0`` counts as
left but could not take two new nets on ``B1`` and ``B2`` here.

Picture
-------

``runs/metal_area.png`` shows the changed area, 37 x 32 um from (93.5, 0.2) um: the used spares in red and the
wiring routed again by layer (``make metal-picture``).

Not done
--------

- The 1 ps limit at SS (above).
- The project's own equivalence run (``make metal-equiv``) pairs registers by name, and on the final netlist it ended
  undecided, with no partner for the four spare flops. It runs on a copy of the netlist in which each used spare flop
  carries the name of the register it holds, and that copy is equal to the patched RTL. The sign-off's ``equiv``
  check passes on the final netlist itself (6 of 6).
- Mutants: the release run so-17 caught 27 of 30 and 15 of 20 in control logic (bars 85% and 70%). Seven survivors
  are release 2.0's, in older logic; survivor 111 is new, the ``ADDR_CTRL`` match inverted in the next state of
  ``ctrl_halt_on_exhaust``, which the main bench does not catch. It needs a better main-bench test.
- Eight further faults, caught by the new extra runs alone, are not ``[[fault]]`` entries: the sign-off's bench check
  runs the main bench only, and its coverage check counts a failing run as an error rather than a failure.
