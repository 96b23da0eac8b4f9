# Mandrel-ACQ

Mandrel-ACQ (`ofdm_acq`) is the acquisition engine of one DOCSIS 3.1 OFDM downstream channel, built as a hard block on
ASAP7 with the M1-M7 stack. It buffers the front-end's samples in four SRAM banks, finds symbol timing with a cyclic-prefix
correlator, forwards CP-stripped symbols to the FFT, searches the returned bins for the PLC preamble with eight lanes and a
shared score path, and tracks phase and timing drift on the scattered pilots, sending corrections back to the front-end. The
core runs at 1.1 GHz; the block has nine fakeram7_2048x39 SRAMs and about 52,000 placed standard cells.

![Routed block](runs/ofdm_acq_routed.png)

**Status: not signed off.** The figures below come from the runs named in each row; `runs/` has their records, and
`signoff/pending` lists every open item with its figure.

## Targets and results

Timing, IR and DRC figures come from `signoff run` on the routed block of run 8 in `runs/runs.csv` (checks drc, ir,
electrical, slack, clocks and routing), and the remaining layout, timing, deck and logic checks from run 7, which differs
in its grid and port buffers. Cell counts and the project's own checks (floorplan and scan, GDS layers, SLVT share) come
from the latest layout of the same flow (commit 7f64054, `LANES` = 8). Bench, coverage and mutants come from the sign-off's
function checks in a clean clone of commit 6497116.

| Target (specification) | Result | Status |
| --- | --- | --- |
| `clk_core` 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 3% setup uncertainty, 5% OCV | setup slack +49.1 ps at SS, +209.9 ps at TT, +263 ps at FF | met |
| Hold at FF, 8 ps uncertainty | hold slack +5.8 ps at FF, +18.4 ps at SS | met |
| `clk_smp` 204.8 MHz, `clk_ring` 100 MHz, asynchronous | crossings bounded by one period of the faster clock; crossings check passes (run 7) | met |
| Port budgets (east 410/360 ps, west 2.2 ns/450 ps, north 400 ps, south 4.0 ns) | sdc and constrained checks pass (run 7); port registers within 11.7 ps of the mean arrival | met |
| Modes `func` and `shift` (scan shift at 100 MHz) | both timed; shift setup slack +5.34 ns at SS | met |
| Full scan | 16 chains (0-13 `clk_core`, 14 `clk_smp`, 15 `clk_ring`), 756-757 flops on core chains, 11,682 scan flops | met (floorplan and scan check) |
| Clock gating | one gate per lane, correlator, buffer writer, tracker and score path, enables ORed with reset | in the RTL |
| Outline 3:2 at 50% starting utilization | die 342.39 x 228.26 um (78,154 um2), (cells + macros) / core = 50.09% | met; fixed at RTL freeze, which is not declared yet |
| NE keep-out 30 x 30 um: no cells, no routing on M1-M5 | 0 cells, 0 nets on M1-M5 in the square, obstructions on M1-M5 | met |
| Layers M1-M7 only; no shape on M8, M9 or vias above M7 in the GDS | routing M2-M7; GDS layer check: 0 shapes on M8, M9, V7, V8, V9 | met |
| Static IR 2.5% per rail, M7 feed points at 40 um pitch, 4 mW per SRAM | 1.65% (11.5 mV) on the worse rail | met |
| IR and routing close with straps on M6/M7 | IR met, 0 router violations, 0 DRC markers | met |
| SLVT at most 28% of cells | 5.44% (3,003 of 55,166) | met |
| Throughput: 8K symbol's search and tracking within 8,256 cycles | `symbol_cycles` 8,242 (workload run) | met |
| About 50,000 placed cells, nine fakeram7_2048x39 | 52,012 after detailed placement, 55,166 routed; macro area 30,482.8 um2 | LANES = 8, the nearest setting |
| Bench, coverage, mutants | 12 of 12 runs pass; coverage 98.2% lines, 97.5% branches; mutants 26 of 30 and 15 of 20 | met |
| DRC and LVS | 0 DRC markers (run 8); LVS passes (run 7) | met |
| Gate-level simulation, whole sign-off in one run | whole run on run 9: 25 passed, 4 failed; gatesim (96 of 96 runs), goals and record failed only on stale open rows, electrical on the scan_mode net's slew (536 ps). Run 11 fixes the slew, and the sign-off's 12 layout, timing, logic and deck checks pass on it (setup +50.0 ps, hold +3.1 ps, IR 1.46% and 1.68%) | open: no whole run on run 11 yet |

What is open: no single sign-off run has yet passed every check at once (`runs/signoff.rst`), so the block is not signed off; the RTL is not
frozen; and the hand-off Liberty views are written per corner but have not been checked by a top-level run.
`signoff/pending` lists each open item with its figure.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with the
equivalence check of that netlist against the RTL, the early sign-off on the placed layout, and the floorplan and scan
target check. Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place_gpl`, `place`, `cts`, `groute`, `route`, `eco`, `finish` | The flow, stage by stage; each stage writes an `.odb` and a `.def` under `build/ofdm_acq/` and reruns only when its inputs change |
| `make finish` | Routed block with GDS, abstract LEF, netlist, SPEF and SDC |
| `make signoff` | Rebuilds the block from the checkout to GDS, runs the whole sign-off and the project's own checks |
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
