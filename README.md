# Mandrel-ACQ

Mandrel-ACQ (`ofdm_acq`) is the acquisition engine of one DOCSIS 3.1 OFDM downstream channel, built as a hard block on
ASAP7 with the M1-M7 stack. It buffers the front-end's samples in four SRAM banks, finds symbol timing with a cyclic-prefix
correlator, forwards CP-stripped symbols to the FFT, searches the returned bins for the PLC preamble with eight lanes and a
shared score path, and tracks phase and timing drift on the scattered pilots, sending corrections back to the front-end. The
core runs at 1.1 GHz; the block has nine fakeram7_2048x39 SRAMs and about 52,000 placed standard cells.

![Routed block](runs/ofdm_acq_routed.png)

**Release 1.0.** This is release 1.0 of the block, built from commit 2b4b28c. `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of that commit, with an empty build folder, gave **SIGNOFF PASS** under the release bars (30 checks
passed, 4 with nothing to judge), and every check of the project's own passed on the same layout. Later commits change
only documents and run records. `signoff/pending` has no row. The RTL is frozen. `runs/` holds the records of every run.

## Targets and results

Every figure below comes from that release run (`runs/signoff.rst`, run so-11 in `runs/runs.csv`, the layout of run 13
built again from the checkout), `LANES` = 8.

| Target (specification) | Result | Status |
| --- | --- | --- |
| `clk_core` 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 3% setup uncertainty, 5% OCV | setup slack +51.3 ps at SS, +210.9 ps at TT, +258.1 ps at FF | met |
| Hold at FF, 8 ps uncertainty | hold slack +9.8 ps at FF, +14.7 ps at TT, +21.5 ps at SS | met |
| `clk_smp` 204.8 MHz, `clk_ring` 100 MHz, asynchronous | crossings check passes (9 of 9) | met |
| Port budgets (east 410/360 ps, west 2.2 ns/450 ps, north 400 ps, south 4.0 ns) | sdc and constrained checks pass; port registers within 9.1 ps of the mean clock arrival at SS; worst interface slack +125.0 ps (east input, `runs/critical_paths.rst`) | met |
| Modes `func` and `shift` (scan shift at 100 MHz) | both timed at SS, TT and FF; shift setup slack +5.35 ns at SS | met |
| Full scan | 16 chains (0-13 `clk_core`, 14 `clk_smp`, 15 `clk_ring`), 756-757 flops on core chains, 11,682 scan flops; shift simulation of the final netlist passes every chain | met |
| Clock gating | one gate per lane, correlator, buffer writer, tracker and score path | in the RTL |
| Outline 3:2 at 50% starting utilization | die 342.39 x 228.26 um (78,153.9 um2, the limits' goal 78,100 to 78,200), core 338.31 x 224.10 um, (cells + macros) / core = 50.09% on the frozen netlist | met, fixed at RTL freeze |
| NE keep-out 30 x 30 um: no cells, no routing on M1-M5 | 0 cells and 0 nets on M1-M5 in the square (floorplan check) | met |
| Layers M1-M7 only; no shape on M8, M9 or vias above M7 in the GDS | routing M2-M7; GDS layer check: 0 shapes on V7, M8, V8, M9, V9 | met |
| Static IR 2.5% per rail, M7 feed points at 40 um pitch, 4 mW per SRAM | VDD 1.46% (10.2 mV), VSS 1.70% (11.9 mV), 82.2 mW at TT on the workload run; the rest of the 2.5% is the chip grid's share (`doc/integration.rst`) | met |
| IR and routing close with straps on M6/M7 | 0 opens, 0 shorts, 0 router violations on 62,453 signal nets | met |
| SLVT at most 28% of cells | 5.25% (3,013 of 57,391) | met |
| Throughput: 8K symbol's search and tracking within 8,256 cycles | `symbol_cycles` 8,242 (workload run) | met |
| About 50,000 placed cells, nine fakeram7_2048x39 | 49,102 after synthesis, 52,013 after detailed placement, 57,391 routed (4,487 hold buffers); macro area 30,482.8 um2 | `LANES` = 8, the nearest setting |
| Bench, coverage, mutants (release bars: main bench alone) | 12 of 12 main runs pass; coverage 98.2% of lines, 97.5% of branches; mutants 27 of 30 and 16 of 20. The 13 extra runs also pass (coverage run of commit 2b4b28c) | met |
| DRC and LVS | the deck's 258 rules pass on the 161 of 805 windows of the release run, and on 313 distinct windows over it and four `--seed` runs (`runs/drc_windows.rst`); 58,660 markers in 14 rules that stock blocks also break are not judged. LVS passes (metal and vias traced to the cells' pins; the kit has no device-level deck) | met, with those limits |
| Gate-level simulation | every run on the synthesized and the final netlist, from three random starts and from all ones (24 of 24) | met |
| Hand-off views | the committed abstract and Liberty views equal the rebuilt ones (rebuilt, 4 of 4); each model within 0.69 ps of the routed block's own timing at SS, TT and FF, and the abstract read as the chip reads it (`make views-check`, 29 of 29) | met |

## Release 1.0

The chip's top level receives these views of the routed block. Build them all from a checkout with `make finish`, or
with the sign-off by `make signoff`. The results folder is `build/ofdm_acq/`.

| View | File | Built by |
| --- | --- | --- |
| Layout (GDS, M1-M7) | `8_final.gds` | `make finish` |
| Abstract (LEF) | `views/ofdm_acq.lef`, committed | `make views` (part of `make finish`) |
| Timing models (Liberty, SS, TT, FF) | `views/ofdm_acq_slow.lib`, `_typical.lib`, `_fast.lib`, committed | `make views` |
| Netlist | `8_final.v` | `make finish` |
| Parasitics (SPEF) | `8_final.spef`, `8_final_slow.spef`, `8_final_typical.spef`, `8_final_fast.spef` | `make finish` |
| Constraints (SDC) | `8_final.sdc` (mode `func`), `constraints/ofdm_acq_shift.sdc` (mode `shift`) | `make finish` |

The netlist, GDS and SPEF are not committed, since they are large build products that `make finish` writes again
exactly. `doc/integration.rst` tells you how to place, feed, clock and time two copies.

Not checked for this release:

- No chip-level run has read the views. `make views-check` compares them with the block alone.
- The SRAM timing comes from a typical-only view, so every path through an SRAM is an estimate.
- DRC ran on 313 of the 805 windows. The east pin edge, the west edge and the keep-out were checked least.
- LVS traces metal and vias only. There is no device-level deck for the kit.
- The IR drop is static, and power rests on 4 mW per SRAM. No dynamic drop or current density is judged.
- The shift mode has no timing model.

Open weaknesses, none of which fails a check: seven mutants of the draw survive within the bars, each traced to no
visible effect at the ports (`runs/mutants.rst`). The bin pipeline check and the lock sweep's monitor run in the extra
bench only, because they look inside the design. With the extra bench, the mutants check in CI takes about twice as
long as before, and CI took 25 minutes on commit 1364af6 against an aim of 20. A dry run (`make -n signoff`) starts the sign-off, because its recipe calls make.

## RTL freeze

The RTL is frozen at commit 4771a8f (the last change to `rtl/`). Every later change to it needs a reason from a sign-off
report, a design review row or a failing test. The outline above is the one that the 50% rule gives on the netlist of that
RTL, and `flow/floorplan.tcl` holds it fixed.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci THREADS=12

It runs the sign-off's lock, design, bench, coverage and mutants checks; applies the release 1.1 patches to a copy under
`build/eco_src/` and runs the ECO configuration's lock, design and bench checks on it; then the flow through global placement with the
equivalence check of that netlist against the RTL, the early sign-off on the placed layout, and the floorplan and scan
target check. Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place_gpl`, `place`, `cts`, `groute`, `route`, `eco`, `finish` | The flow, stage by stage; each stage writes an `.odb` and a `.def` under `build/ofdm_acq/` and reruns only when its inputs change |
| `make finish` | Routed block with GDS, netlist, SPEF and SDC, then the views for the chip (`make views`) |
| `make views-check` | Compares each corner's timing model with the routed block's own timing, and checks the abstract as the chip reads it |
| `make views-update` | Copies the built abstract and Liberty views into `views/`, to be committed with a change that moves them |
| `make signoff` | Rebuilds the block from the checkout to GDS, runs the whole sign-off and the project's own checks |
| `make paths RESULTS=FOLDER` | Worst paths of the routed block by kind (registers, SRAMs, each port interface, shift, hold) and each clock's insertion delay at SS, TT and FF, under `PATHS_DIR` |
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

The block is one flat level, so flat timing across a hierarchy does not apply.
