Project's own checks on the latest layout
=========================================

Run on the routed block in build/pd (flow of commit 7f64054, LANES = 8) and on the RTL of commit 2836379.
Each block below is the end of the check's output.

Floorplan and scan targets
--------------------------

::

  PASS chains/12: 756 flops on clk_core, stitched from scan_in[12] to scan_out[12] in the DEF, polarities as listed
  PASS chains/13: 757 flops on clk_core, stitched from scan_in[13] to scan_out[13] in the DEF, polarities as listed
  PASS chains/14: 566 flops on clk_smp, stitched from scan_in[14] to scan_out[14] in the DEF, polarities as listed
  PASS chains/15: 525 flops on clk_ring, stitched from scan_in[15] to scan_out[15] in the DEF, polarities as listed
  PASS layers/tracks: tracks on M1, M2, M3, M4, M5, M6, M7
  PASS layers/def: the DEF names no layer above M7
  53 passed, 0 failed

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

  PASS slvt: 3003 of 55166 cells, 5.44% (at most 28%)
  1 passed, 0 failed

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

  PASS ring_out_valid: 7316 samples, 0 unknown
  PASS scan_out: 80492 samples, 0 unknown
  PASS fe_corr_timing: 80492 samples, 0 unknown
  PASS fe_corr_phase: 80492 samples, 0 unknown
  PASS ring_out_data: 7316 samples, 0 unknown
  PASS fft_out_i and fft_out_q with fft_out_valid: 7270 samples, 0 unknown
  18 passed, 0 failed
