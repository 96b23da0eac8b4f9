# Mandrel-ACQ

Mandrel-ACQ (`ofdm_acq`) is the acquisition engine of one DOCSIS 3.1 OFDM downstream channel, built as a hard block on
ASAP7 with the M1-M7 stack. It buffers the front-end's samples in four SRAM banks, finds symbol timing with a cyclic-prefix
correlator, forwards CP-stripped symbols to the FFT, searches the returned bins for the PLC preamble with eight lanes and a
shared score path, and tracks phase and timing drift on the scattered pilots, sending corrections back to the front-end. The
core runs at 1.1 GHz, or at 1.25 GHz in the speed grade of release 3.0; the block has nine fakeram7_2048x39 SRAMs and
about 52,000 placed standard cells.

![Routed block, release 2.0](runs/compact_routed.png)

A clone of this repository holds the main branch only and no tags, so each release is named here by its commit. `make
release-tags` creates the tags `v1.0` to `v3.0` from the table below in a clone (it reads the rows whose second column is
a commit).

| Release | Commit | Level and configuration | Built by | Verdict |
| --- | --- | --- | --- | --- |
| 1.0 | 2b4b28c | `ofdm_acq`, `signoff/ofdm_acq.toml` | `make finish` | SIGNOFF PASS (release runs so-11, so-13, so-14, so-17, so-19) |
| 1.1 | cc4011e | `ofdm_acq`, `signoff/ofdm_acq_eco.toml` | `make eco` | SIGNOFF PASS (so-13, so-14, so-17, so-19) |
| 2.0 | 8e2e4d0 | `ofdm_acq`, `signoff/ofdm_acq_compact.toml` | `make compact` | SIGNOFF PASS (so-15, so-17, so-19) |
| 2.1 | 69338e0 | `ofdm_acq`, `signoff/ofdm_acq_metal.toml` | `make metal-layout` | SIGNOFF PASS (so-17, so-19) |
| 3.0 | 5710793 | `ofdm_acq_1g25`, `signoff/ofdm_acq_1g25.toml` | `make 1g25` | SIGNOFF PASS (so-19) |

**Release 3.0.** Release 3.0 is the 1.25 GHz speed grade, the level `ofdm_acq_1g25`: release 2.1's function and
registers (`ID` 0xAC03) with `clk_core` at 800 ps, laid out again in release 2.0's outline of 299.865 x 199.910 um
with release 2.0's pins, so that the chip's slot and its wiring take either grade (`doc/spec.rst`, section Speed
grade; `runs/1g25.rst`). One constant changes: the forward margin F is 6,866 in 8K mode and 3,441 in 4K mode, so that
the one-sample-per-cycle forward never meets the writer at 800 ps. The grade's RTL is release 2.1's patched copy with
the layer `grade/` (F, and an output FIFO whose `fft_out_ready` loads only the port register), built by `make 1g25`
with its own flow in `flow/1g25/`. A trial of release 2.1's RTL at 800 ps met timing after placement (worst +53.9 ps
at SS), so no change was made for timing and no cycle was added: `symbol_cycles` stays 8,242. The layout (run g6)
signs off with +31.1 ps of setup at SS and +9.9 ps of hold at FF, the east input `fft_out_ready` at +107.4 ps at SS,
617 hold buffers, 2.2% SLVT cells, 898 spare cells (12 flops on `clk_ring`, 6 on `clk_smp`) and a static IR drop of
1.36% on VDD and 1.47% on VSS.

**Verdicts of the release run.** Release 3.0 is commit 5710793. One release run, `make signoff
SIGNOFF_FLAGS=--release THREADS=14` on a clean clone of that commit with an empty build folder (run so-19, 142
minutes), built all five layouts and gave **SIGNOFF PASS** on each configuration under the release bars, with every
own check of the project passing on each layout (`runs/signoff.rst`, `runs/release_3_0_excerpt.txt`):

| Release | Configuration | Verdict in so-19 |
| --- | --- | --- |
| 1.0 | `signoff/ofdm_acq.toml` | SIGNOFF PASS, 29 passed |
| 1.1 | `signoff/ofdm_acq_eco.toml` | SIGNOFF PASS, 30 passed |
| 2.0 | `signoff/ofdm_acq_compact.toml` | SIGNOFF PASS, 29 passed |
| 2.1 | `signoff/ofdm_acq_metal.toml` | SIGNOFF PASS, 31 passed (mutants 27 of 30, 16 of 20) |
| 3.0 | `signoff/ofdm_acq_1g25.toml` | SIGNOFF PASS, 30 passed |

The clone has no lock at hand, so the lock check had nothing to judge there; `signoff lock` in this checkout passes
(53 locked files unchanged). Later commits change records and documents, and add `grade/four_state.patch` to the grade's own
four-state run, which the sign-off does not read.

**Release 2.1.** Release 2.1 is release 2.0 with one metal-only change: `CTRL` bit 2 `HALT_ON_EXHAUST`, which stops
the block in idle after an exhausted PLC search until software clears `RUN`, and `ID` 0xAC03 (`doc/interface.rst`,
section PLC search). It is built from commit 69338e0 by `make metal-layout`, which connects 29 of release
2.0's spare cells (4 SDFHx1, 8 NAND2x1, 6 INVx1, 6 NOR2x1, 3 AO22x1 and 2 OA21x2) on release 2.0's final database and
routes the 60 changed nets on M2 to M4 around every other net (`runs/metal_release_2_1.rst`). No cell was added,
removed, moved or resized, fill included, and only the masks of M1 to M4 and V1 to V3 changed; M5 to M7 and V4 to V6
are release 2.0's. One release run covers every release: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 69338e0,
with an empty build folder, built all four layouts and gave **SIGNOFF PASS** on `signoff/ofdm_acq.toml` (release 1.0),
`signoff/ofdm_acq_eco.toml` (release 1.1), `signoff/ofdm_acq_compact.toml` (release 2.0) and
`signoff/ofdm_acq_metal.toml` (release 2.1), with every own check passing on each layout (run so-17,
`runs/signoff.rst`). Two items stay open (see the open weaknesses below): at SS, 34 endpoints outside the change move
by up to 1.38 ps, over the plan's 1 ps, and one mutant in the new logic survived the main bench in that run; a ring
access test added for release 3.0 now catches it (`runs/grade_bench.rst`), and release 2.1's configuration runs that
test too: in the release run so-19 it caught 27 of 30 mutants and 16 of 20 in control logic.

**Release 2.0.** Release 2.0 is the compact derivative of release 1.1 for the cost-reduced chip: release 1.1's function,
pins and interfaces (cell `ofdm_acq`, `ID` 0xAC02) laid out again in a die of 299.865 x 199.910 um, 59,946.0 um2 against
release 1.0's 78,153.9 um2 (23% less). Its port registers stand within 22.3 um of their pins, and 880 spare cells in 55
clusters wait in the base layers for a metal-only change. It is built by `make compact` from the same checkout
(`runs/compact.rst`, `doc/spec.rst` section Compact derivative). A clean checkout of commit 8e2e4d0 gave
**SIGNOFF PASS** on `signoff/ofdm_acq_compact.toml` under the release bars (`make compact-signoff SIGNOFF_FLAGS=--release`,
run so-15: 30 passed, 4 with nothing to judge), and every own check passed on its layout.

Releases 1.0 and 1.1 still build from this checkout and sign off: the release run so-14 on commit da57fe8 gave SIGNOFF
PASS on both, under the release bars and with every own check passing. Its third configuration, an earlier compact
layout, failed one port-buffer item, which the next two commits fixed in the compact flow alone. Both releases' layouts
and views rebuilt from commit 8e2e4d0 equal so-14's (`runs/signoff.rst`). Release 2.1's release run covers all four
configurations on one commit.

**Release 1.1.** Release 1.1 is release 1.0 with one functional ECO: `STATUS` bit 12 `SEARCH_EXHAUSTED`, a sticky
bit set when the PLC search has tried every offset without a detection, and `ID` 0xAC02 (`doc/interface.rst`, section
Register ring). It is built from commit cc4011e by `make eco`, which changes release 1.0's final database with the
patches in `eco/` (`runs/eco_release_1_1.rst`). `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that
commit, with an empty build folder, rebuilt release 1.0 and the ECO layout and gave **SIGNOFF PASS** on both configurations under the release bars:
`signoff/ofdm_acq.toml` on release 1.0's layout (30 checks passed, 4 with nothing to judge) and `signoff/ofdm_acq_eco.toml`
on the ECO layout (31 passed, 3 with nothing to judge). Every check of the project's own passed on both layouts in the same
run (so-13, `runs/signoff.rst`).

**Release 1.0** (commit 2b4b28c) is still built by `make finish` from the frozen RTL in `rtl/`, which the ECO
leaves unchanged, and still signs off in the same run. `signoff/pending` has no row. `runs/` holds the records of every
run.

## Targets and results

The table gives release 1.0's figures from its release run (`runs/signoff.rst`, run so-11 in `runs/runs.csv`, the layout
of run 13 built again from the checkout) and release 2.0's from its release run so-15 on the layout of run c11 (`runs/compact.rst`), both at
`LANES` = 8. Release 2.0's sign-off figures come from its release run so-15. Release 1.1 meets the same targets with the figures in the next section.

| Target (specification) | Release 1.0 | Release 2.0 | Status |
| --- | --- | --- | --- |
| `clk_core` 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 3% setup uncertainty, 5% OCV | setup slack +51.3 ps at SS, +210.9 ps at TT, +258.1 ps at FF | +23.2 ps at SS, +219.9 ps at TT, +278.9 ps at FF | met |
| Hold at FF, 8 ps uncertainty | hold slack +9.8 ps at FF, +14.7 ps at TT, +21.5 ps at SS | +9.8 ps at FF, +14.4 ps at TT, +26.2 ps at SS | met |
| `clk_smp` 204.8 MHz, `clk_ring` 100 MHz, asynchronous | crossings check passes (9 of 9) | the same | met |
| Port budgets (east 410/360 ps, west 2.2 ns/450 ps, north 400 ps, south 4.0 ns) | sdc and constrained checks pass; port registers within 9.1 ps of the mean clock arrival at SS; worst interface slack +125.0 ps (east input, `runs/critical_paths.rst`) | sdc and constrained checks pass; worst interface slack +111.5 ps in the flow's report (east input, `fft_out_ready`) | met |
| Modes `func` and `shift` (scan shift at 100 MHz) | both timed at SS, TT and FF; shift setup slack +5.35 ns at SS | the same; +5.34 ns at SS | met |
| Full scan | 16 chains (0-13 `clk_core`, 14 `clk_smp`, 15 `clk_ring`), 756-757 flops on core chains, 11,682 scan flops; shift simulation of the final netlist passes every chain | 16 chains, 11,686 scan flops, stitched again by clock leaf after the tree; shift simulation passes every chain (22 of 22) | met |
| Clock gating | one gate per lane, correlator, buffer writer, tracker and score path | the same RTL | in the RTL |
| Outline 3:2 at 50% starting utilization; release 2.0: die at most 60,000 um2 | die 342.39 x 228.26 um (78,153.9 um2, the limits' goal 78,100 to 78,200), core 338.31 x 224.10 um, (cells + macros) / core = 50.09% on the frozen netlist | die 299.865 x 199.910 um (59,946.0 um2), core 295.81 x 195.75 um, (cells + macros) / core = 65.6% on the synthesized netlist, 68.0% routed | met, fixed at RTL freeze; release 2.0 under its ceiling |
| NE keep-out 30 x 30 um: no cells, no routing on M1-M5 | 0 cells and 0 nets on M1-M5 in the square (floorplan check) | the same | met |
| Layers M1-M7 only; no shape on M8, M9 or vias above M7 in the GDS | routing M2-M7; GDS layer check: 0 shapes on V7, M8, V8, M9, V9 | the same | met |
| Static IR 2.5% per rail, M7 feed points at 40 um pitch, 4 mW per SRAM; release 2.0 at most 1.70% per rail | VDD 1.46% (10.2 mV), VSS 1.70% (11.9 mV), 82.2 mW at TT on the workload run; the rest of the 2.5% is the chip grid's share (`doc/integration.rst`) | VDD 1.23% (8.6 mV), VSS 1.25% (8.7 mV), 82.5 mW; 40 feed points a rail | met |
| IR and routing close with straps on M6/M7 | 0 opens, 0 shorts, 0 router violations on 62,453 signal nets | 0 opens, 0 shorts, 0 router violations, no global route overflow | met |
| SLVT at most 28% of cells | 5.25% (3,013 of 57,391) | 3.6% | met |
| Throughput: 8K symbol's search and tracking within 8,256 cycles | `symbol_cycles` 8,242 (workload run) | the same RTL and bench: 8,242 | met |
| About 50,000 placed cells, nine fakeram7_2048x39 | 49,102 after synthesis, 52,013 after detailed placement, 57,391 routed (4,487 hold buffers); macro area 30,482.8 um2 | 48,927 after synthesis, 54,478 routed: 52,035 logic, 599 hold, 964 clock, 880 spare | `LANES` = 8, the nearest setting |
| Port registers within 30 um of their pins (release 2.0) | 100 to 287 um | 228 register and pin pairs, the farthest 22.3 um (floorplan check) | met in release 2.0 |
| Bench, coverage, mutants (release bars: main bench alone) | 12 of 12 main runs pass; coverage 98.2% of lines, 97.5% of branches; mutants 27 of 30 and 16 of 20. The 13 extra runs also pass (coverage run of commit 2b4b28c) | release 1.1's bench on its patched RTL: 12 of 12 and the 17 extra runs; coverage 98.2% / 97.5%; mutants 27 of 30 and 16 of 20 (so-15) | met |
| DRC and LVS | the deck's 258 rules pass on the 161 of 805 windows of the release run, and on 313 distinct windows over it and four `--seed` runs (`runs/drc_windows.rst`); 58,660 markers in 14 rules that stock blocks also break are not judged. LVS passes (metal and vias traced to the cells' pins; the kit has no device-level deck) | DRC passes on the 120 of 600 windows of so-15 and on 229 over it and three `--seed` runs; 67,694 markers in the 15 stock rules not judged; LVS passes | met, with those limits |
| Gate-level simulation | every run on the synthesized and the final netlist, from three random starts and from all ones (24 of 24) | 24 of 24 | met |
| Hand-off views | the committed abstract and Liberty views equal the rebuilt ones (rebuilt, 4 of 4); each model within 0.69 ps of the routed block's own timing at SS, TT and FF, and the abstract read as the chip reads it (`make views-check`, 29 of 29) | rebuilt 4 of 4; `make compact-views-check` passes (29 of 29), each model within 0.62 ps | met |

### Release 1.1 against release 1.0

The ECO added the new logic in free sites of release 1.0's layout and moved no released cell, so release 1.1 keeps
release 1.0's outline, pins, placement, power grid and clock tree, and its worst paths are release 1.0's own. Release
1.1's figures come from its release run so-13 on commit cc4011e (`runs/signoff.rst`), and the record of the change
is `runs/eco_release_1_1.rst`, with a picture of the area that changed (`runs/eco_area.png`).

| Figure | Release 1.0 | Release 1.1 |
| --- | --- | --- |
| Setup slack, `func`, SS / TT / FF | +51.3 / +210.9 / +258.1 ps | +51.3 / +210.6 / +258.1 ps |
| Hold slack, FF / SS | +9.8 / +21.5 ps | +9.8 / +21.9 ps |
| Static IR drop, worst rail | 1.70% (VSS) | 1.70% (VSS) |
| Power at TT, workload run | 82.18 mW | 82.19 mW |
| Cells after synthesis / placed and routed | 49,102 / 57,391 | 48,927 (patched RTL) / 57,507 |
| Cell area, wire length | 9,113.7 um2, 325,235 um | 9,123.5 um2, 326,517 um |
| Scan flops, longest chain | 11,682, 757 | 11,686, 758 |
| SLVT share | 5.25% | 5.24% |
| Bench, coverage, mutants (main bench) | 12 of 12; 98.2% / 97.5%; 27 of 30, 16 of 20 | 12 of 12; 98.17% / 97.47%; 27 of 30, 16 of 20; the four new runs pass in the extra bench |
| ECO against release 1.0 (`frozen` and goals) | | 154 cells added (ceiling 161), 38 removed, 0 resized, 0 moved; 348 nets with new wiring (ceiling 808); ports, pins, pin order, outline, placement and clock tree unchanged but for the listed cells |

### Release 2.1 against release 2.0

Release 2.1 changed release 2.0's final layout in metal alone, so it keeps release 2.0's outline, pins, placement,
fill, power grid and clock tree (but for the two spare flops moved onto `clk_ring`), and its worst paths are release
2.0's own. The figures come from runs so-m1 and so-m2 on layout m1 (`runs/signoff.rst`), which the release run built
again; the record of the change is `runs/metal_release_2_1.rst`, with a picture of the changed area
(`runs/metal_area.png`).

| Figure | Release 2.0 | Release 2.1 |
| --- | --- | --- |
| Setup slack, `func`, SS / TT / FF | +23.2 / +219.9 / +278.9 ps | +23.2 / +219.7 / +278.4 ps |
| Hold slack, FF / SS / TT | +9.8 / +26.2 / +14.4 ps | +9.9 / +26.2 / +14.4 ps |
| Changed endpoints (new and moved pins): setup at SS, hold at FF | | +324.2 ps or more, +16.6 ps or more; no hold pad |
| Endpoints outside the change, largest move SS / TT / FF | | 1.38 / 0.96 / 0.62 ps (34 over 1 ps at SS) |
| Static IR drop, VDD / VSS | 1.23% / 1.25% | 1.23% / 1.25% (goal at most 1.70%) |
| Power at TT, workload run | 82.55 mW | 82.54 mW |
| Cells (synthesized / placed and routed) | 48,927 / 54,478 | 49,132 (patched RTL) / 54,478, of which 29 spares now in use |
| Frozen against release 2.0 | | 0 cells added, removed, moved or resized; 61 nets routed again (at most 122); M5 to M7 and V4 to V6 unchanged |
| Masks that differ from release 2.0's GDS | | M1, M2, M3, M4, V1, V2, V3 |
| Scan | 16 chains, 11,686 scan flops | 16 chains, 11,690; chains 4 and 15 two flops longer; shift simulation 22 of 22 |
| Bench, coverage, mutants (main bench) | 12 of 12; 98.2% / 97.5%; 27 of 30, 16 of 20 | 12 of 12 and 26 extra runs (nine new); coverage passes; 27 of 30, 15 of 20 in so-17 (one survivor in the new logic); 16 of 20 in so-19 with the ring access test |
| Faults planted (`[[fault]]`) | | 7 of 7 caught: 4 in the halt logic, 3 in release 1.1's bit 12 logic |

### Release 3.0 against release 2.1

Release 3.0 runs release 2.1's function at 800 ps in release 2.0's outline and pins, laid out again from synthesis
with its own flow, so its paths, tree and hold repair are its own. Its figures come from the grade's sign-off so-g2
and the path report of layout g6 (`runs/1g25.rst`, `runs/1g25_paths.txt`); the release run so-19 rebuilt that layout
and gave the same sign-off figures (`runs/signoff.rst`). Release 2.1's come from so-m1, so-m2 and the release runs
so-17 and so-19.

| Figure | Release 2.1 | Release 3.0 |
| --- | --- | --- |
| `clk_core` period, setup uncertainty | 909 ps, 27.3 ps | 800 ps, 24 ps |
| Setup slack, `func`, SS / TT / FF (sign-off) | +23.2 / +219.7 / +278.4 ps | +31.1 / +187.4 / +226.0 ps |
| Hold slack, FF / SS / TT (sign-off) | +9.9 / +26.2 / +14.4 ps | +9.9 / +25.6 / +14.5 ps |
| East input `fft_out_ready`, setup at SS | +111.5 ps (release 2.0's flow report) | +107.4 ps (path report), +108.8 ps in the flow |
| `clk_core` insertion at SS, skew, SRAM lead | | 247.9 ps mean, 30.0 ps, 95.9 to 99.5 ps |
| Forward margin F, 8K / 4K | 6,683 / 3,350 | 6,866 / 3,441 |
| `symbol_cycles` (bound 8,256) | 8,242 | 8,242, no cycle added |
| Cells placed and routed, SLVT share | 54,478, 3.6% | 55,871, 2.2% |
| Hold buffers (scan inputs / port registers / memories) | 599 (release 2.0) | 617 (271 / 342 / 4) |
| Spare cells (flops on `clk_core` / `clk_ring` / `clk_smp`) | 880 (all 110 flops on `clk_core`), 29 in use | 898 (110 / 12 / 6) |
| Static IR drop, VDD / VSS (goal 1.70%) | 1.23% / 1.25% | 1.36% / 1.47% |
| Power at TT, workload run | 82.54 mW | 88.4 mW |
| Port registers from their pins | 22.3 um | 22.3 um (223 pairs) |
| Bench, coverage, mutants (main bench) | 12 of 12; 98.0% / 97.3%; 27 of 30, 16 of 20 with the new ring access test | 12 of 12 at 800 ps and 28 extra runs; 98.0% / 97.2%; 27 of 30, 16 of 20 |

## Views of each release

The chip's top level receives these views of a routed block. `make finish` builds release 1.0's into `build/ofdm_acq/`,
`make eco` builds release 1.1's into `build/ofdm_acq_eco/`, `make compact` builds release 2.0's into
`build/ofdm_acq_compact/` and `make metal-layout metal-views` builds release 2.1's into `build/ofdm_acq_metal/` and `make 1g25` builds release 3.0's
into `build/ofdm_acq_1g25/`; `make signoff` builds all five. All name the cell `ofdm_acq` with the same pins, so a chip
reads one release's views. Releases 1.0 and 1.1 share an outline, and releases 2.0, 2.1 and 3.0 share another.

| View | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Release 3.0 |
| --- | --- | --- | --- | --- | --- |
| Layout (GDS, M1-M7) | `build/ofdm_acq/8_final.gds` | `build/ofdm_acq_eco/8_final.gds` | `build/ofdm_acq_compact/8_final.gds` | `build/ofdm_acq_metal/8_final.gds` | `build/ofdm_acq_1g25/8_final.gds` |
| Abstract (LEF), committed | `views/ofdm_acq.lef` | `views/ofdm_acq_eco.lef` | `views/ofdm_acq_compact.lef` | `views/ofdm_acq_metal.lef` | `views/ofdm_acq_1g25.lef` |
| Timing models (Liberty, SS, TT, FF), committed | `views/ofdm_acq_slow.lib`, `_typical.lib`, `_fast.lib` | `views/ofdm_acq_eco_slow.lib`, `_typical.lib`, `_fast.lib` | `views/ofdm_acq_compact_slow.lib`, `_typical.lib`, `_fast.lib` | `views/ofdm_acq_metal_slow.lib`, `_typical.lib`, `_fast.lib` | `views/ofdm_acq_1g25_slow.lib`, `_typical.lib`, `_fast.lib` |
| Netlist | `8_final.v` in the results folder | the same | the same | the same | the same |
| Parasitics (SPEF) | `8_final.spef`, `8_final_slow.spef`, `8_final_typical.spef`, `8_final_fast.spef` | the same | the same | the same | the same |
| Constraints (SDC) | `8_final.sdc` (mode `func`), `constraints/ofdm_acq_shift.sdc` (mode `shift`) | the same | the same | the same | `8_final.sdc` from `constraints/ofdm_acq_1g25_func.sdc` (800 ps); `shift` the same |
| Scan chains | `scan_chains.tsv` in the results folder | the same; chains 1, 2 and 15 are longer | `scan_chains_ordered.tsv`, stitched again by clock leaf | `scan_chains.tsv`; chains 4 and 15 are two flops longer than release 2.0's | `scan_chains_ordered.tsv`, stitched again by clock leaf |
| Spare cells | none | none | `runs/compact_spare_cells.tsv` | `runs/metal_spare_cells.tsv`, the 29 used ones marked | `runs/1g25_spare_cells.tsv`, with each flop's clock |

The netlists, GDS and SPEF are not committed, since they are large build products that make writes again exactly.
`doc/integration.rst` tells you how to place, feed, clock, time and test two copies, and what differs between the
releases.

Not checked for any release:

- No chip-level run has read the views. `make views-check` and `make compact-views-check` compare them with the block
  alone.
- The SRAM timing comes from a typical-only view, so every path through an SRAM is an estimate.
- DRC ran on a sample of windows: 313 of 805 distinct windows over release 1.0's release run and four `--seed` runs, the
  windows of release 1.1's release run, and 229 of 600 over release 2.0's release run and three `--seed` runs. None
  of release 2.0's nine keep-out windows was drawn in seven draws (`runs/drc_windows.rst`).
- LVS traces metal and vias only. There is no device-level deck for the kit.
- The IR drop is static, and power rests on 4 mW per SRAM. No dynamic drop or current density is judged. Release 2.0's
  IR ran on routed layouts only: on its placed layout the sign-off's power check stops without routed nets.
- The shift mode has no timing model.
- Release 2.1's DRC: ten draws (the release draw of run so-m1 and nine `--seed` runs) checked 297 of 600 windows and
  13 of the 14 windows that the new wiring crosses; window (11, 3), at x 110 to 120 um and y 30 to 40 um, was never
  drawn (`runs/metal_release_2_1.rst`).
- Release 3.0's DRC: the release run so-19's draw and three `--seed` runs on its layout checked 242 of 600 windows,
  none of the keep-out's nine (`runs/drc_windows.rst`).

Open weaknesses, none of which fails a check:

- Releases 1.0 and 1.1 keep their port registers far from their pins (`fft_out_*` 140 to 287 um, `plc_*` 170 to 237 um,
  `fe_corr_*` 100 to 128 um) and have no spare cells. Release 2.0 fixes both in its new layout.
- Release 2.1 misses the plan's 1 ps limit at SS: 34 endpoints outside the change move by 1.0 to 1.38 ps, from
  coupling to the new wiring. 26 are in the ring node, with 8.9 ns of setup slack or more, and 8 on `clk_core` with
  406 ps or more. At TT and FF every endpoint outside the change stays within 1 ps (`runs/metal_release_2_1.rst`).
- After release 2.1, the spares left within reach of the sequencer, the status registers and the ring node are 146 to
  155 logic gates, 32 to 36 flops and 72 to 80 buffers. One of them, `spare_50_ao_0`, could not take two new nets on
  its `B1` and `B2` pins beside the held wiring. Every spare flop is still on `clk_core`, so a later change that needs
  a `clk_ring` or `clk_smp` flop moves one by metal, as release 2.1 did.
- Release 2.1's new runs are in the extra bench, which the sign-off's bench check does not run; its coverage and mutants
  checks run them. Seven faults that the main bench catches stand as `[[fault]]` entries; eight more, which only the
  new runs catch, were seen caught but cannot be entries. Only one
  floorplan of release 2.0 was laid out; it met the area ceiling at once, so no other was compared.
- Seven mutants of the draw survive within the bars, each traced to no visible effect at the ports (`runs/mutants.rst`),
  the same in all five configurations (renumbered 13, 14, 25, 96, 97, 106 and 110 in the grade's draw). Release 2.1's
  release run added an eighth, in the new logic: survivor 111, the `ADDR_CTRL` match inverted in the next state of
  `ctrl_halt_on_exhaust`. The ring access run now writes `CTRL` bit 2 against the other registers' and catches it, on
  release 2.1 (27 of 30, 16 of 20) and on the grade (`runs/grade_bench.rst`). No mutant of the draw falls in release 1.1's new logic; it was tested by the new
  runs and by hand-made faults only.
- The bin pipeline check and the lock sweep's monitor run in the extra bench only, because they look inside the design.
  The release bars count the main bench alone, and release 1.1's new runs are all in the extra bench.
- Release 1.1's bench: the same-cycle run (`exhausted_same_cycle`) finds the snapshot's ring cycle by the `SMP_DROP`
  sticky bit and then places bit 12's clear there; `RUN` cleared or a sample reset in the exact cycle of the last
  offsets' frame end is specified in `doc/interface.rst` but not run; bit 12 is checked at `STATUS` reads, not on the ring
  node's register.
- `build/eco_src/` is one folder that `make eco`, `make compact`, `make ci` and the sign-off targets share, and
  `build/metal_src/` another, so two of them must not run at once in one checkout.
- A dry run (`make -n signoff`) starts the sign-off, because its recipe calls make.
- Release 3.0: in the release run the four-state run's bench had `clk_core` fixed at 909 ps, so it ran the grade's
  RTL at release 2.1's period. A later commit adds `grade/four_state.patch`, which runs the grade's copy at 800 ps
  (18 of 18 pass, `runs/grade_bench.rst`); the grade's own sign-off under the release bars on commit
  ed60b7f (so-g3) passed with it, but no release run over all five configurations has used it yet. `build/grade_src/` is a third shared copy. The ready registers' lag behind the mean (+2.7 to +4.4 ps at
  finish) rests on one measured shift between the trial route and extraction. The grade was laid out in the one
  floorplan that it requires, release 2.0's.

CI (`.ci/run`, which runs `make ci THREADS=12`) passed all 8 steps, `ci-compact` and `ci-1g25` among them, on a
clean clone of commit 791fb6f with an empty `HOME`, alone on the machine, in 864 s (14 minutes; run ci-8 in
`runs/runs.csv`), inside the aim of 20 minutes. Two runs on commit 5710793 passed but missed that aim: 1,374 s
beside the release run (ci-7, 22.9 minutes), and 1,407 s in the CI service's own run (23.5 minutes). The earlier run ci-6 on commit 70c0e9d had
failed `ci-compact`, which commit 01e7554 fixed.

## RTL freeze

The RTL is frozen at commit 4771a8f (the last change to `rtl/`). Every later change to it needs a reason from a sign-off
report, a design review row or a failing test. The outline above is the one that the 50% rule gives on the netlist of that
RTL, and `flow/floorplan.tcl` holds it fixed. Release 1.1's change is not in `rtl/`: it is the patch `eco/rtl.patch`
(with `eco/tb.patch`, `eco/model.patch` and `eco/four_state.patch` for the bench, the model and the four-state run),
which `make eco-src` applies to a copy under `build/eco_src/`. Release 2.0 synthesizes that same patched copy and needed
no further RTL change: its die is set by the macro row, not by the cell area, and `flow/compact/floorplan.tcl` fails if
it exceeds 60,000 um2. Release 2.1's change is the patches in `eco/metal/`, which `make metal-src` applies after release
1.1's to a copy of its own under `build/metal_src/`.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci THREADS=12

It runs the sign-off's lock, design, bench, coverage and mutants checks; applies the release 1.1 patches to a copy under
`build/eco_src/` and runs the ECO configuration's lock, design and bench checks on it; then the flow through global placement with the
equivalence check of that netlist against the RTL, the early sign-off on the placed layout, and the floorplan and scan
target check; and last the compact derivative's lock, its flow through global placement with its early sign-off and
floorplan check, and the equivalence of that netlist with the patched RTL; and release 2.1's lock, design and bench on
its patched copy, with the equivalence of its synthesis with the patched RTL (`ci-metal`); and the speed grade's lock,
design and bench on `build/grade_src/`, its flow through global placement with the early sign-off and floorplan check,
and the equivalence of that netlist with the grade's RTL (`ci-1g25`). Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place_gpl`, `place`, `cts`, `groute`, `route`, `eco`, `finish` | The flow, stage by stage; each stage writes an `.odb` and a `.def` under `build/ofdm_acq/` and reruns only when its inputs change |
| `make finish` | Routed block with GDS, netlist, SPEF and SDC, then the views for the chip (`make views`) |
| `make views-check` | Compares each corner's timing model with the routed block's own timing, and checks the abstract as the chip reads it |
| `make views-update` | Copies the built abstract and Liberty views into `views/`, to be committed with a change that moves them |
| `make signoff` | Rebuilds release 1.0 from the checkout to GDS, then the ECO layout of release 1.1, the compact layout of release 2.0, the metal-only layout of release 2.1 and the speed grade of release 3.0, and runs the five sign-off configurations and the project's own checks on each layout |
| `make eco` | Release 1.1: applies the patches in `eco/` to a copy under `build/eco_src/`, synthesizes it, and changes release 1.0's final database into the ECO layout with its GDS, netlist, SPEF, SDC, chain file and views, under `build/ofdm_acq_eco/` (`eco-synth`, `eco-apply` run its first steps alone) |
| `make eco-signoff` | The ECO configuration `signoff/ofdm_acq_eco.toml` on the ECO layout, then the project's own checks on it (`eco-checks-final`, `eco-views-check`, scan shift and four-state runs on the patched copy); `make signoff` ends with it |
| `make eco-views-update`, `make eco-picture` | Copies the ECO's views into `views/`; draws the area that the ECO changed (`runs/eco_area.png`) |
| `make compact` | Release 2.0: release 1.1's netlist through the compact floorplan (`flow/compact/`) and the release's later stages to GDS and views under `build/ofdm_acq_compact/`; `compact-floorplan` to `compact-eco` run single stages |
| `make compact-signoff` | The compact configuration `signoff/ofdm_acq_compact.toml` on that layout, then the project's own checks on it (`compact-checks-final`, `compact-views-check`, scan shift and four-state runs); `make signoff` ends with it |
| `make compact-views-update`, `compact-pictures`, `compact-spare-table` | Copies the derivative's views into `views/`; draws its placement, routed layout, congestion and IR maps into `runs/`; writes the spare cluster table `runs/compact_spare_cells.tsv` |
| `make metal-layout` | Release 2.1: applies `eco/metal/change.tsv` to release 2.0's final database, cuts the moved clock twig, routes the changed nets on M2 to M4 with every other net held, splices the wiring back and writes the final database, GDS, netlist, SPEF, chain file and spare table under `build/ofdm_acq_metal/` (`metal-apply`, `metal-route` run its first steps) |
| `make metal-signoff` | The configuration `signoff/ofdm_acq_metal.toml` on that layout, then the project's own checks on it; `make signoff` ends with it |
| `make metal-timing`, `metal-masks`, `metal-records` | Every endpoint's slack against release 2.0 at each corner and mode; the GDS layers that differ from release 2.0's; the mapping, marked spare table and picture in `runs/` |
| `make compact-hold-gap`, `make hold-classes HOLD_RESULTS=FOLDER STAGE=8_final` | Hold per endpoint on global routing's estimate against extraction, by class; hold buffers of a layout by the class of endpoint that they pad |
| `make paths RESULTS=FOLDER` | Worst paths of the routed block by kind (registers, SRAMs, each port interface, shift, hold) and each clock's insertion delay at SS, TT and FF, under `PATHS_DIR` |
| `make 1g25` | Release 3.0: the grade's sources (`make grade-src`: release 2.1's patches and `grade/*.patch` under `build/grade_src/`), synthesis at 800 ps and the flow of `flow/1g25/` to GDS and views under `build/ofdm_acq_1g25/`; `1g25-synth` to `1g25-finish` run single stages |
| `make 1g25-signoff` | The grade's configuration `signoff/ofdm_acq_1g25.toml` on that layout, then the project's own checks on it (`1g25-checks-final` with the pins check against release 2.0's abstract, `1g25-views-check`, scan shift and four-state runs); `make signoff` ends with it |
| `make 1g25-trial`, `1g25-paths`, `1g25-hold-classes`, `1g25-pictures`, `1g25-spare-table`, `1g25-views-update`, `1g25-equiv` | Release 2.1's RTL at 800 ps in the compact floorplan with the path family table; worst paths by kind and clock figures per corner; hold buffers by class; pictures and spare table in `runs/`; views into `views/`; equivalence of the grade's synthesis with its RTL |
| `make release-tags` | Creates the tags `vX.Y` from the release table at the top of this file |
| `make -f scripts/checks.mk scan-sim` | Shifts a pattern through every scan chain of the final netlist |
| `make -f scripts/checks.mk four-state` | Four-state run: no control output unknown after reset |
| `python3 model/gen_cases.py` | Regenerates the testbench's cases in `tests/cases/` from the reference model (`--check` tests the model itself) |

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh clone.

## Tools

The project needs the installed sign-off command `signoff`, which judges every check (configuration in `signoff/`, with the
specification's limits in `signoff/ofdm_acq.limits.toml`). Synthesis, place and route, simulation and equivalence run on the
tools named in `tools/README.rst`, with their versions and the step each one runs; every command that names them is in
`tools/`. The layout scripts in `flow/` use OpenROAD's commands. Pictures use OpenROAD and the GDS merge uses KLayout.

## Documents

- `doc/spec.rst`: the specification, with data flow, memories, clocks, timing budgets, floorplan, power grid and clock tree.
- `doc/interface.rst`: every port, register and protocol rule, enough to verify the block from.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `doc/integration.rst`: notes for the chip's top-level owner.
- `tests/README.rst`: the reference model's signal and the case file formats.
- `runs/eco_release_1_1.rst`: the ECO of release 1.1, its method, changes, frozen figures and timing before and after.
- `runs/compact.rst`: the compact derivative's runs, hold repair, grid, timing and comparison with release 1.1.
- `runs/metal_release_2_1.rst`: the metal-only change of release 2.1, its mapping onto spares, masks, frozen figures,
  timing against release 2.0 and DRC windows.
- `runs/1g25.rst`: the speed grade of release 3.0: trial, RTL changes, timing per corner, clocks, hold, IR, power, spares
  and DRC windows; `runs/1g25_flow.rst` its layout runs and `runs/grade_bench.rst` its bench.

The block is one flat level, so flat timing across a hierarchy does not apply.
