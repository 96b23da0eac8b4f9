Project's own checks on the release layout
==========================================

Run by ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 2b4b28c, on the routed
block of that checkout (layout of run 13, LANES = 8), after the release sign-off run. Each block
below is the end of the check's output. The first release run, on commit 6fac893, gave the same
lines.

Floorplan and scan targets
--------------------------

The items of single chains and pins, and those of inputs and settings, are left out here.

::

  -- outline
  PASS outline/aspect: die 342.390 x 228.260 um, 1.5000:1 (3:2)
  PASS outline/core_inset: insets 2.052 2.160 2.028 2.000 um (plan 2.0)
  PASS outline/utilization: (7491.5 cells + 30482.8 macros) / 75815.3 um2 core = 50.09% (target 50 +- 3)
  -- keep-out
  PASS keepout/cells: 0 instances in the north-east 30 um square
  PASS keepout/placement_blockage: a placement blockage covers the square
  PASS keepout/obstructions: obstructions on M1, M2, M3, M4, M5
  PASS keepout/wires: 0 of 62194 routed nets wired on M1-M5 in the square
  -- pins
  -- macros
  PASS macros/count: 9 macros (fakeram7_2048x39), plan 9 fakeram7_2048x39
  PASS macros/u_smp_buffer.u_bank0: R180 at (21.762, 59.408) um, FIRM, 0.252 um below the core top
  PASS macros/u_smp_buffer.u_bank1: MX at (56.106, 59.408) um, FIRM, 0.252 um below the core top
  PASS macros/u_smp_buffer.u_bank2: R180 at (78.138, 59.408) um, FIRM, 0.252 um below the core top
  PASS macros/u_smp_buffer.u_bank3: MX at (112.482, 59.408) um, FIRM, 0.252 um below the core top
  PASS macros/u_cp_corr.u_terms: R180 at (138.834, 59.408) um, FIRM, 0.252 um below the core top
  PASS macros/u_pilot_track.u_hist0: R180 at (179.172, 59.408) um, FIRM, 0.252 um below the core top
  PASS macros/u_pilot_track.u_hist1: MX at (213.516, 59.408) um, FIRM, 0.252 um below the core top
  PASS macros/u_plc_search.u_score0: R180 at (239.868, 59.408) um, FIRM, 0.252 um below the core top
  PASS macros/u_plc_search.u_score1: MX at (274.212, 59.408) um, FIRM, 0.252 um below the core top
  PASS macros/order: west to east as planned
  -- scan chains
  PASS chains/count: 16 chains numbered 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11 and 4 more (plan 0 to 15)
  PASS chains/complete: 11682 of 11682 scan flops in chains
  PASS chains/unscanned: 14 flops with an asynchronous reset stay out of the chains
  -- feed points
  PASS feed/read: VDD 54 points, VSS 48 points
  PASS feed/VDD: 54 of 54 points on a VDD strap
  PASS feed/VSS: 48 of 48 points on a VSS strap
  -- routing layers
  PASS layers/tracks: tracks on M1, M2, M3, M4, M5, M6, M7
  PASS layers/def: the DEF names no layer above M7
  56 passed, 0 failed

GDS layers
----------

::

  PASS V7: 0 shapes
  PASS M8: 0 shapes
  PASS V8: 0 shapes
  PASS M9: 0 shapes
  PASS V9: 0 shapes
  5 passed, 0 failed

SLVT share
----------

::

  PASS slvt: 3013 of 57391 cells, 5.25% (at most 28%)
  1 passed, 0 failed

Hand-off views
--------------

``make views-check``: each corner's model against the routed block's own timing, then the abstract
(the per-group lines are left out)::

  PASS slow/tolerance: largest difference +0.62 ps, late of plc_bin[1] fall at 40 ps, 1 fF (tolerance 1.0 ps)
  PASS fast/tolerance: largest difference +0.49 ps, late of fft_out_i[7] rise at 40 ps, 1 fF (tolerance 1.0 ps)
  PASS typical/tolerance: largest difference +0.69 ps, late of plc_bin[1] fall at 40 ps, 1 fF (tolerance 1.0 ps)
  PASS abstract/read: 1 reader messages on build/ofdm_acq/views/ofdm_acq.lef, 0 warnings or errors
  PASS abstract/shapes_read: 296 shapes in the file, 296 read
  PASS abstract/layers: layers M1, M2, M3, M4, M5, M6, M7, none above M7
  PASS abstract/size: ofdm_acq class BLOCK, 342.390 x 228.260 um, die 342.390 x 228.260 um
  PASS abstract/ports: 267 signal pins, 267 Liberty pins
  PASS abstract/pins: 267 pins, east 81, north 42, south 76, west 68
  PASS abstract/supplies: VDD on M7, VSS on M7
  PASS abstract/obstruction_M1: 2 rectangles, 0.000 um2 free outside the keep-out, 0.000 um2 blocked inside it
  PASS abstract/obstruction_M2: 2 rectangles, 0.000 um2 free outside the keep-out, 0.000 um2 blocked inside it
  PASS abstract/obstruction_M3: 2 rectangles, 0.000 um2 free outside the keep-out, 0.000 um2 blocked inside it
  PASS abstract/obstruction_M4: 2 rectangles, 0.000 um2 free outside the keep-out, 0.000 um2 blocked inside it
  PASS abstract/obstruction_M5: 2 rectangles, 0.000 um2 free outside the keep-out, 0.000 um2 blocked inside it
  PASS abstract/obstruction_M6: 1 rectangles, 0.000 um2 of the die free
  PASS abstract/obstruction_M7: 1 rectangles, 0.000 um2 of the die free
  views_check: 29 checks, 0 failed

Scan shift simulation
---------------------

::

  PASS chain 10: clk_core, length 756, scan_out true, 822 bits compared, 0 mismatches (0 unknown)
  PASS chain 11: clk_core, length 757, scan_out inverted, 821 bits compared, 0 mismatches (0 unknown)
  PASS chain 12: clk_core, length 756, scan_out true, 822 bits compared, 0 mismatches (0 unknown)
  PASS chain 13: clk_core, length 757, scan_out inverted, 821 bits compared, 0 mismatches (0 unknown)
  PASS chain 14: clk_smp, length 566, scan_out true, 1012 bits compared, 0 mismatches (0 unknown)
  PASS chain 15: clk_ring, length 525, scan_out inverted, 1053 bits compared, 0 mismatches (0 unknown)
  22 passed, 0 failed

Four-state run
--------------

::

  PASS plc_valid: 80492 samples, 0 unknown
  PASS ring_out_valid: 7316 samples, 0 unknown
  PASS scan_out: 80492 samples, 0 unknown
  PASS fe_corr_timing: 80492 samples, 0 unknown
  PASS fe_corr_phase: 80492 samples, 0 unknown
  PASS ring_out_data: 7316 samples, 0 unknown
  PASS fft_out_i and fft_out_q with fft_out_valid: 7270 samples, 0 unknown
  18 passed, 0 failed
