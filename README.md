# Mandrel-ACQ

Mandrel-ACQ (`ofdm_acq`) is the acquisition engine of one DOCSIS 3.1 OFDM downstream channel, built as a hard block on
ASAP7 with the M1-M7 stack. It buffers the front-end's samples in four SRAM banks, finds symbol timing with a cyclic-prefix
correlator, forwards CP-stripped symbols to the FFT, searches the returned bins for the PLC preamble with eight lanes and a
shared score path, and tracks phase and timing drift on the scattered pilots, sending corrections back to the front-end. The
core runs at 1.1 GHz, or at 1.25 GHz in the speed grade; the block has nine fakeram7_2048x39 SRAMs and about 61,000
placed standard cells.

![Routed block, release 2.2](runs/fixes_routed.png)

A clone of this repository holds the main branch only and no tags, so each release is named here by its commit. `make
release-tags` creates the tags `v1.0` to `v3.1` from the table below in a clone (it reads the rows whose second column is
a commit).

| Release | Commit | Level and configuration | Built by | Verdict |
| --- | --- | --- | --- | --- |
| 1.0 | 2b4b28c | `ofdm_acq`, `signoff/ofdm_acq.toml` | `make finish` | SIGNOFF PASS (release runs so-11 to so-19) |
| 1.1 | cc4011e | `ofdm_acq`, `signoff/ofdm_acq_eco.toml` | `make eco` | SIGNOFF PASS (so-13 to so-19) |
| 2.0 | 8e2e4d0 | `ofdm_acq`, `signoff/ofdm_acq_compact.toml` | `make compact` | SIGNOFF PASS (so-15, so-17, so-19) |
| 2.1 | 69338e0 | `ofdm_acq`, `signoff/ofdm_acq_metal.toml` | `make metal-layout` | SIGNOFF PASS (so-17, so-19) |
| 3.0 | 5710793 | `ofdm_acq_1g25`, `signoff/ofdm_acq_1g25.toml` | `make 1g25` | SIGNOFF PASS (so-19) |
| 2.2 | 28fc9bf | `ofdm_acq`, `signoff/ofdm_acq_fixes.toml` | `make fixes` | SIGNOFF PASS (so-22) |
| 3.1 | 28fc9bf | `ofdm_acq_1g25`, `signoff/ofdm_acq_1g25.toml` | `make 1g25` | SIGNOFF PASS (so-22) |

The levels delivered now are releases 2.2 and 3.1. Releases 1.0 to 3.0 are built and signed off at their own commits
and all five together at commit 5710793 (release run so-19). From commit 836e31d on, `make signoff` builds and signs
off releases 2.2 and 3.1 only: the ECO scripts of release 1.1 (`eco/eco.mk`, `eco/apply.tcl`), the compact flow's own
make file of release 2.0 (`flow/compact/compact.mk`) and the metal change of release 2.1 (`eco/metal/metal.mk`,
`eco/metal/layout.mk` and their scripts) stay in the tree, outside the build and CI, and run at commit 5710793. The
patches of releases 1.1 and 2.1 (`eco/*.patch`, `eco/metal/*.patch`) are still applied under release 2.2's.

**Releases 2.2 and 3.1.** Releases 2.2 and 3.1 mend five faults that simulation found in releases 2.1 and 3.0, each
with a legal input (`doc/design_review.rst`, rows F1 to F5; `doc/interface.rst` gives each rule):

- a symbol being forwarded when `RUN` is cleared, the ring is reset, the search halts or the sequencer returns to
  timing search now goes out whole with its own samples;
- a correlator peak in the first 8 samples of its window moves symbol 0 one period later, so no symbol is overrun
  while `fft_out_ready` is high;
- the pilot sums are 29 and 31 bits wide and the CORDIC's input shift runs to 13, so no legal sum wraps;
- a burst that breaks in tracking leaves every later pilot position of its symbol without history, whatever the gap
  to the next burst (a break record per pilot class);
- the corrections and their toggle keep their values through any reset but that of all three domains together.

The mends are one patch layer, `fixes/`, applied after release 2.1's patches (and under the grade's own), with six new
bench runs, each seen failing on the RTL of releases 2.1 and 3.0 and passing on both mended levels
(`runs/fixes.rst`). The register map and `ID` 0xAC03 are unchanged. Both levels are laid out again from synthesis by
the speed grade's flow in release 2.0's outline and pins: release 2.2 (`ofdm_acq` at 909 ps) by `make fixes` into
`build/ofdm_acq_fixes/`, release 3.1 (`ofdm_acq_1g25` at 800 ps) by `make 1g25`. The break records cost about 6,000
cells, so the block now has 55,350 cells after synthesis and 61,368 placed (release 2.2) with `LANES` = 8, the
smallest setting.

**Verdicts.** The record runs so-f3 and so-g4 in this checkout (commit 11f4ef2's layouts, without the release bars)
gave SIGNOFF PASS on both configurations with every own check. The first release run, so-20 (`make signoff
SIGNOFF_FLAGS=--release THREADS=14` on a clean clone of commit b60c0ee), gave SIGNOFF FAIL on release 2.2 for the
mutant bar alone (25 of 30 caught, at least 85%), 29 checks passing, and was stopped during release 3.1's sign-off.
The next, so-21 on commit 21833b2, failed the design check at once, since it had moved two runs into the main bench,
which holds 12 at most. Commit 28fc9bf keeps twelve main runs and checks the power-up reset of the corrections at the
end of every run. The release run so-22 on a clean clone of it gave **SIGNOFF PASS** on release 2.2 under the release
bars (30 passed; mutants 26 of 30 and 16 of 20; record 16 of 16; rebuilt 4 of 4) and **SIGNOFF PASS** on release 3.1
(30 passed), with every own check of the project passing on both layouts (`make signoff` exit 0, 67 minutes).

| Release | Configuration | Verdict |
| --- | --- | --- |
| 2.2 | `signoff/ofdm_acq_fixes.toml` | so-22 SIGNOFF PASS (30 passed, release bars); so-f3 SIGNOFF PASS (record); so-20 SIGNOFF FAIL (mutants 25 of 30) |
| 3.1 | `signoff/ofdm_acq_1g25.toml` | so-22 SIGNOFF PASS (30 passed, release bars); so-g4 SIGNOFF PASS (record) |

## Targets and results

The figures come from the record runs so-f3 (release 2.2, layout f3) and so-g4 (release 3.1, layout g8) in this
checkout (`runs/signoff.rst`, `runs/fixes.rst`), both at `LANES` = 8.

| Target (specification) | Release 2.2 (`ofdm_acq`, 909 ps) | Release 3.1 (`ofdm_acq_1g25`, 800 ps) | Status |
| --- | --- | --- | --- |
| `clk_core` at SS, 0.63 V, 100 C, 3% setup uncertainty, 5% OCV | setup slack +66.3 ps at SS, +217.3 ps at TT, +271.6 ps at FF | +55.9 / +162.9 / +206.7 ps | met |
| Hold at FF, 8 ps uncertainty | +9.5 ps at FF, +13.7 ps at TT, +20.9 ps at SS | +9.9 / +14.1 / +18.9 ps | met |
| `clk_smp` 204.8 MHz, `clk_ring` 100 MHz, asynchronous | crossings 9 of 9 | the same | met |
| Port budgets (east 410/360 ps, west 2.2 ns/450 ps, north 400 ps, south 4.0 ns) | sdc 22 of 22 and constrained 19 of 19; east input `fft_out_ready` +108.6 ps at SS in the flow | the same; +69.8 ps | met |
| Modes `func` and `shift` (scan shift at 100 MHz) | both timed at SS, TT and FF; shift setup +5.33 ns at SS | the same; +5.33 ns | met |
| Full scan | 16 chains, 13,159 scan flops, stitched by clock leaf after the tree; shift simulation of the final netlist 22 of 22 | 16 chains, 13,194; 22 of 22 | met |
| Clock gating | one gate per lane, correlator, buffer writer, tracker and score path | the same RTL | in the RTL |
| Outline 3:2; compact die at most 60,000 um2 | die 299.865 x 199.910 um (59,946.0 um2), (cells + macros) / core 70.4% routed | the same outline, 70.5% | met |
| NE keep-out 30 x 30 um: no cells, no routing on M1-M5 | floorplan check 76 of 76 | 76 of 76 | met |
| Layers M1-M7 only; no shape on M8, M9 or vias above M7 in the GDS | GDS layer check 5 of 5 | 5 of 5 | met |
| Static IR 2.5% per rail (at most 1.70% from release 2.0), 4 mW per SRAM | VDD 1.23%, VSS 1.31%; 83.21 mW at TT on the workload run | VDD 1.31%, VSS 1.46%; 88.87 mW | met |
| IR and routing close with straps on M6/M7 | 0 router violations, no global route overflow | the same | met |
| SLVT at most 28% of cells | 4.78% | 2.47% | met |
| Throughput: 8K symbol's search and tracking within 8,256 cycles | `symbol_cycles` 8,242 | 8,242 | met |
| About 50,000 placed cells, nine fakeram7_2048x39 | 55,350 after synthesis, 61,368 placed and routed | 56,727, 62,227 | `LANES` = 8, the smallest setting; see the weaknesses |
| Port registers within 30 um of their pins | 228 pairs, the farthest 22.3 um | 223 pairs, 22.3 um | met |
| Bench, coverage, mutants (release bars: main bench alone) | 12 of 12 main runs and 32 extra; coverage 99.2% of lines, 98.4% of branches; mutants 86.7% and 80.0% in control logic | 12 of 12 and 34 extra; 99.2% / 98.3%; 86.7% / 80.0% | met |
| Faults planted (`[[fault]]`) | 7 of 7 caught | 7 of 7 | met |
| DRC and LVS | the deck's rules pass on the 120 of 600 windows drawn; stock-rule markers not judged; LVS passes (metal and vias) | the same | met, with those limits |
| Gate-level simulation | 24 of 24 | 24 of 24 | met |
| Hand-off views | committed views equal the rebuilt ones (4 of 4); `make fixes-views-check` 29 of 29 | 4 of 4; 29 of 29 | met |

### Release 2.2 against release 2.1, release 3.1 against release 3.0

Release 2.1's and 3.0's figures come from the release run so-19.

| Figure | Release 2.1 | Release 2.2 | Release 3.0 | Release 3.1 |
| --- | --- | --- | --- | --- |
| Setup slack, `func`, SS / TT / FF | +23.2 / +219.7 / +278.4 ps | +66.3 / +217.3 / +271.6 ps | +31.1 / +187.4 / +226.0 ps | +55.9 / +162.9 / +206.7 ps |
| Hold slack, FF | +9.9 ps | +9.5 ps | +9.9 ps | +9.9 ps |
| Cells after synthesis / placed and routed | 49,132 / 54,478 | 55,350 / 61,368 | 50,426 / 55,871 | 56,727 / 62,227 |
| Cell area, wire length | 8,915.9 um2, 338,580 um | 10,012.5 um2, 378,526 um | 9,069.7 um2, 338,011 um | 10,076.6 um2, 392,698 um |
| Static IR drop, VDD / VSS | 1.23% / 1.25% | 1.23% / 1.31% | 1.36% / 1.47% | 1.31% / 1.46% |
| Power at TT, workload run | 82.54 mW | 83.21 mW | 88.44 mW | 88.87 mW |
| SLVT share | 3.6% | 4.78% | 2.2% | 2.47% |
| Layout | release 2.0's with a metal change | new, speed grade's flow at 909 ps | own flow | the same flow, mended RTL |

## Views of the delivered levels

The chip's top level receives these views of a routed block. `make fixes` builds release 2.2's into
`build/ofdm_acq_fixes/` and `make 1g25` builds release 3.1's into `build/ofdm_acq_1g25/`; `make signoff` builds both.
Both name the cell `ofdm_acq` with release 2.0's pins and outline (the pins check compares each abstract with
`views/ofdm_acq_compact.lef`), so a chip reads one release's views. The views of releases 1.0 to 2.1 stay in `views/`
for chips that carry them; they are built at commit 5710793.

| View | Release 2.2 | Release 3.1 |
| --- | --- | --- |
| Layout (GDS, M1-M7) | `build/ofdm_acq_fixes/8_final.gds` | `build/ofdm_acq_1g25/8_final.gds` |
| Abstract (LEF), committed | `views/ofdm_acq_fixes.lef` | `views/ofdm_acq_1g25.lef` |
| Timing models (Liberty, SS, TT, FF), committed | `views/ofdm_acq_fixes_slow.lib`, `_typical.lib`, `_fast.lib` | `views/ofdm_acq_1g25_slow.lib`, `_typical.lib`, `_fast.lib` |
| Netlist | `8_final.v` in the results folder | the same |
| Parasitics (SPEF) | `8_final.spef`, `8_final_slow.spef`, `8_final_typical.spef`, `8_final_fast.spef` | the same |
| Constraints (SDC) | `8_final.sdc` from `constraints/ofdm_acq_func.sdc` (909 ps), `constraints/ofdm_acq_shift.sdc` (mode `shift`) | `8_final.sdc` from `constraints/ofdm_acq_1g25_func.sdc` (800 ps); `shift` the same |
| Scan chains | `scan_chains_ordered.tsv`, stitched again by clock leaf | the same |
| Spare cells | `runs/fixes_spare_cells.tsv`, with each flop's clock | `runs/1g25_spare_cells.tsv` |

The netlists, GDS and SPEF are not committed, since they are large build products that make writes again exactly.
`doc/integration.rst` tells you how to place, feed, clock, time and test two copies, and what differs between the
releases.

Not checked:

- No chip-level run has read the views. `make fixes-views-check` and `make 1g25-views-check` compare them with the
  block alone.
- The SRAM timing comes from a typical-only view, so every path through an SRAM is an estimate.
- DRC ran on the sign-off's draw of 120 of 600 windows on each layout of releases 2.2 and 3.1, and on no `--seed`
  draw; the keep-out's nine windows were not drawn. Earlier releases' wider draws are in `runs/drc_windows.rst`.
- LVS traces metal and vias only. There is no device-level deck for the kit.
- The IR drop is static, and power rests on 4 mW per SRAM. No dynamic drop or current density is judged.
- The shift mode has no timing model.
- The mended writer's branch for an FFT size changed while a symbol of the old size finishes in idle was never
  simulated; it rests on reasoning.

Open weaknesses, none of which fails a check:

- Cells: the break records of the pilot tracker (1,408 flops, about 6,000 cells) take the placed count to 61,368
  (release 2.2) and 62,227 (release 3.1), about a fifth over the 50,000 of the brief, with `LANES` already at its
  smallest setting. A packed table of 896 bits, sized per `PILOT_LOG2`, would save about a third of it; it was not
  built.
- Seven mutants of each draw survive within the bars, each traced to no visible effect at the ports
  (`runs/mutants.rst`). The release run so-20 on release 2.2 drew two more in the mended logic, survivors 0 (the
  break record read from the wrong class) and 26 (no power-up reset of the corrections), and failed the mutant bar
  with 25 of 30. Five main runs now catch survivor 26. Survivor 0 is caught by `pilot_break` alone, an extra run,
  since the main bench holds 12 runs and none breaks a tracked burst (`runs/mutants.rst`).
- The mended runs: fault 1 is run with `RUN` low, a ring reset and a loss of lock, but the halt and the exhausted search
  only in short runs outside the bench; fault 2 in 4K mode only; fault 3 with the angle-0 input only.
  `fwd_loss_restart` relies on the loss falling in symbol 24's forward, which no check in the bench confirms.
- Symbol 0 tolerates a shorter stall of the FFT than the table's, as little as a few samples when the peak lies just
  past the first 8 samples of its window (`doc/interface.rst`, section Symbol output to the FFT).
- The 31-bit slope-sum adder is not pipelined; it meets timing at both periods in these layouts.
- Release 2.2's ready registers sit +4.0 ps after the `clk_core` mean on the trial routes, the slew bound having
  ruled out the larger buffers; its east input has over 100 ps of slack, so the lag serves no budget there.
- The bin pipeline check and the lock sweep's monitor run in the extra bench only, because they look inside the
  design. The release bars count the main bench alone, and the runs of releases 1.1, 2.1 and 2.2 are in the extra
  bench.
- `build/fixes_src/` and `build/grade_src/` are copies that the targets of both levels and `make ci` share, so two of
  them must not run at once in one checkout; two layouts built side by side also race on the shared technology hash.
- A dry run (`make -n signoff`) starts the sign-off, because its recipe calls make.

CI (`.ci/run`, which runs `make ci THREADS=12`) runs three steps for the two delivered levels. On a clean clone of
commit f9ac869 with an empty `HOME` it passed all three in 2,358 s (39 minutes, run ci-9 in `runs/runs.csv`), at nice
10 beside the record runs, which misses the aim of 20 minutes. No CI run of these steps has run alone on the machine,
so whether they meet the aim is open.

## RTL freeze

The RTL is frozen at commit 4771a8f (the last change to `rtl/`). Every later change to it needs a reason from a sign-off
report, a design review row or a failing test. The outline above is the one that the 50% rule gives on the netlist of that
RTL, and `flow/floorplan.tcl` holds it fixed. Release 1.1's change is not in `rtl/`: it is the patch `eco/rtl.patch`
(with `eco/tb.patch`, `eco/model.patch` and `eco/four_state.patch` for the bench, the model and the four-state run),
which `make eco-src` applies to a copy under `build/eco_src/`. Release 2.1's change is the patches in `eco/metal/`,
applied after release 1.1's, and release 2.2's the patches in `fixes/` after those (`make fixes-src`, under
`build/fixes_src/`); the grade's patches in `grade/` come last (`make grade-src`, under `build/grade_src/`).

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci THREADS=12

It applies the patches of releases 1.1, 2.1 and 2.2 to a copy under `build/fixes_src/` and runs release 2.2's
configuration's lock, design, bench, coverage and mutants checks (`ci-signoff`); then release 2.2's flow through global
placement with the early sign-off, the floorplan and scan target check and the equivalence of that netlist with the
patched RTL (`ci-flow`); and the speed grade's lock, design and bench on `build/grade_src/`, its flow through global
placement with the early sign-off and floorplan check, and the equivalence of that netlist with the grade's RTL
(`ci-1g25`). Other targets:

| Target | What it does |
| --- | --- |
| `make fixes` | Release 2.2: its sources (`make fixes-src`), synthesis at 909 ps and the speed grade's flow (`flow/1g25/`) to GDS and views under `build/ofdm_acq_fixes/`; `fixes-synth` to `fixes-finish` run single stages |
| `make fixes-signoff` | The configuration `signoff/ofdm_acq_fixes.toml` on that layout, then the project's own checks on it (`fixes-checks-final` with the pins check against release 2.0's abstract, `fixes-views-check`, scan shift and four-state runs) |
| `make 1g25` | Release 3.1: the grade's sources (`make grade-src`: the patches of releases 1.1, 2.1 and 2.2, then `grade/*.patch`, under `build/grade_src/`), synthesis at 800 ps and the same flow to GDS and views under `build/ofdm_acq_1g25/` |
| `make 1g25-signoff` | The grade's configuration `signoff/ofdm_acq_1g25.toml` on that layout, then the same own checks |
| `make signoff` | Builds releases 2.2 and 3.1 from the checkout and runs `fixes-signoff` and `1g25-signoff` |
| `make fixes-paths`, `fixes-hold-classes`, `fixes-pictures`, `fixes-spare-table`, `fixes-views-update`, `fixes-equiv`, and the same with `1g25-` | Worst paths by kind and clock figures per corner; hold buffers by class; pictures and spare table in `runs/`; views into `views/`; equivalence of the synthesis with the patched RTL |
| `make 1g25-trial` | Release 2.1's RTL at 800 ps in the compact floorplan with the path family table (release 3.0's trial) |
| `make synth` to `make finish`, `make views-check`, `make paths RESULTS=FOLDER`, `make hold-classes HOLD_RESULTS=FOLDER STAGE=8_final` | Release 1.0's flow on the frozen RTL under `build/ofdm_acq/`, stage by stage, with its views and checks; worst paths and hold buffers of any routed folder |
| `make release-tags` | Creates the tags `vX.Y` from the release table at the top of this file |
| `make -f scripts/checks.mk scan-sim` | Shifts a pattern through every scan chain of the final netlist |
| `make -f scripts/checks.mk four-state` | Four-state run: no control output unknown after reset |
| `python3 model/gen_cases.py` | Regenerates the testbench's cases in `tests/cases/` from the reference model (`--check` tests the model itself) |

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh clone.

## Tools

The project needs the installed sign-off command `signoff`, which judges every check (configuration in `signoff/`, with the
specification's limits in the locked `signoff/*.limits.toml`; releases 2.2 and 3.1 use `ofdm_acq_compact.limits.toml`
and `ofdm_acq_1g25.limits.toml`). Synthesis, place and route, simulation and equivalence run on the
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
- `runs/fixes.rst`: releases 2.2 and 3.1: the bench before and after the mends, the layouts and their fixes, the
  sign-off figures.
- `runs/1g25.rst`: the speed grade of release 3.0: trial, RTL changes, timing per corner, clocks, hold, IR, power, spares
  and DRC windows; `runs/1g25_flow.rst` its layout runs and `runs/grade_bench.rst` its bench.

The block is one flat level, so flat timing across a hierarchy does not apply.
