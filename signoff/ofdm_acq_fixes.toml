include = "signoff/ofdm_acq_compact.limits.toml"
design = "fixes/design.json"

# Release 2.2: release 2.1's function with the mends of fixes/, laid out again at 909 ps in release 2.0's outline and
# pins by the speed grade's flow; -D results=FOLDER judges another build of it
[vars]
results = "build/ofdm_acq_fixes"

# synth is release 2.2's patched RTL synthesized at 909 ps
[files]
synth = "$results/1_synth.v"
def = "$results/8_final.def"
gds = "$results/8_final.gds"


# Each rail keeps its static drop at or under release 1.0's worse rail (VSS, 1.70%), as releases 2.0 to 3.1 do
[[goal]]
figure = "ir_drop_pct"
max = 1.70

[[mode]]
name = "func"
sdc = ["constraints/ofdm_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofdm_acq_shift.sdc"]

# The flow writes the kit's technology LEF without the layers above M7
[platform]
lef = ["$results/tech/asap7_tech_m1_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so the RTL has scan ports with outputs tied low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_ring_n"]
modes = ["func"]
reason = "each raw reset asserts asynchronously and is released through a reset_sync in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_fifo.write_gray", "u_smp_fifo.read_gray", "u_smp_fifo.drop_toggle"]
reason = "sample FIFO Gray pointers and the drop toggle, each through a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.run", "u_ring_node.cfg_pending", "u_ring_node.cfg_req", "u_ring_node.stat_ack", "u_acq_regs.cfg_ack", "u_acq_regs.stat_req"]
reason = "run and pending levels, and the configuration and status handshake toggles, each through a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_acq_regs.stat_cfg_valid", "u_acq_regs.stat_timing_lock", "u_acq_regs.stat_plc_lock", "u_acq_regs.stat_tracking"]
reason = "independent status levels, each read by the ring node through a sync_cell; the interface leaves their combination in one STATUS read free, up to 600 ns apart"

[[crossing]]
scheme = "qualified"
from = ["u_smp_fifo.storage"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_*"]
reason = "the held configuration is taken only after its request toggle has passed a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_acq_regs.stat_state", "u_acq_regs.stat_plc_pos", "u_acq_regs.stat_peak_offset", "u_acq_regs.stat_events"]
reason = "held status is taken only after its request toggle has passed a sync_cell"

# Feed points on the M7 straps, 40 um apart on each rail: VDD at (3 + 40i, 20 + 40j) and VSS at
# (17 + 40i, 20 + 40j), so that both rails have feeds within 20 um of every edge of the 299.9 x 199.9 um die
[power]
sources.VDD = [
  ["M7", 3.0, 20.0], ["M7", 43.0, 20.0], ["M7", 83.0, 20.0], ["M7", 123.0, 20.0], ["M7", 163.0, 20.0], ["M7", 203.0, 20.0], ["M7", 243.0, 20.0], ["M7", 283.0, 20.0],
  ["M7", 3.0, 60.0], ["M7", 43.0, 60.0], ["M7", 83.0, 60.0], ["M7", 123.0, 60.0], ["M7", 163.0, 60.0], ["M7", 203.0, 60.0], ["M7", 243.0, 60.0], ["M7", 283.0, 60.0],
  ["M7", 3.0, 100.0], ["M7", 43.0, 100.0], ["M7", 83.0, 100.0], ["M7", 123.0, 100.0], ["M7", 163.0, 100.0], ["M7", 203.0, 100.0], ["M7", 243.0, 100.0], ["M7", 283.0, 100.0],
  ["M7", 3.0, 140.0], ["M7", 43.0, 140.0], ["M7", 83.0, 140.0], ["M7", 123.0, 140.0], ["M7", 163.0, 140.0], ["M7", 203.0, 140.0], ["M7", 243.0, 140.0], ["M7", 283.0, 140.0],
  ["M7", 3.0, 180.0], ["M7", 43.0, 180.0], ["M7", 83.0, 180.0], ["M7", 123.0, 180.0], ["M7", 163.0, 180.0], ["M7", 203.0, 180.0], ["M7", 243.0, 180.0], ["M7", 283.0, 180.0],
]
sources.VSS = [
  ["M7", 17.0, 20.0], ["M7", 57.0, 20.0], ["M7", 97.0, 20.0], ["M7", 137.0, 20.0], ["M7", 177.0, 20.0], ["M7", 217.0, 20.0], ["M7", 257.0, 20.0], ["M7", 297.0, 20.0],
  ["M7", 17.0, 60.0], ["M7", 57.0, 60.0], ["M7", 97.0, 60.0], ["M7", 137.0, 60.0], ["M7", 177.0, 60.0], ["M7", 217.0, 60.0], ["M7", 257.0, 60.0], ["M7", 297.0, 60.0],
  ["M7", 17.0, 100.0], ["M7", 57.0, 100.0], ["M7", 97.0, 100.0], ["M7", 137.0, 100.0], ["M7", 177.0, 100.0], ["M7", 217.0, 100.0], ["M7", 257.0, 100.0], ["M7", 297.0, 100.0],
  ["M7", 17.0, 140.0], ["M7", 57.0, 140.0], ["M7", 97.0, 140.0], ["M7", 137.0, 140.0], ["M7", 177.0, 140.0], ["M7", 217.0, 140.0], ["M7", 257.0, 140.0], ["M7", 297.0, 140.0],
  ["M7", 17.0, 180.0], ["M7", 57.0, 180.0], ["M7", 97.0, 180.0], ["M7", 137.0, 180.0], ["M7", 177.0, 180.0], ["M7", 217.0, 180.0], ["M7", 257.0, 180.0], ["M7", 297.0, 180.0],
]

# Runs that the main bench's twelve runs and 40 s leave no room for: release 2.1's 26, then the six runs of the mends
# of release 2.2 (tests/README.rst, section Release 2.2 cases)
[[extra_bench]]
top = "ofdm_acq_tb"
files = ["build/fixes_src/tb/ofdm_acq_tb.sv", "build/fixes_src/tb/ofdm_acq_probes.sv"]
plusargs = ["+test=bad_preamble", "+test=bad_preamble_hit", "+test=bad_preamble_late", "+test=cp1024_4k_full",
            "+test=cfg_during_run_full", "+test=stalls_full", "+test=rst_smp_search", "+test=rst_ring_search",
            "+test=rst_core_search", "+test=rst_smp_track", "+test=rst_ring_track", "+test=rst_core_track",
            "+test=lock_sweep", "+test=exhausted", "+test=exhausted_same_cycle", "+test=plc_search_run_cleared",
            "+test=plc_search_rst_core", "+test=halt", "+test=halt_rst_core", "+test=halt_rst_core_idle",
            "+test=last_frame_run_low", "+test=last_frame_run_low_halt", "+test=last_frame_rst_smp",
            "+test=last_frame_rst_smp_halt", "+test=last_frame_rst_core", "+test=last_frame_rst_core_halt",
            "+test=fwd_run_low", "+test=fwd_loss_restart",
            "+test=lock_first_sample", "+test=pilot_full_scale", "+test=pilot_break", "+test=corr_rst_core"]

# Faults of release 2.1, planted in release 2.2's patched RTL of build/fixes_src (fixes/faults/, the same changes as
# eco/metal/faults/, which patch build/metal_src) and caught by the main bench. The copies lack the case files over
# 1 MB unless a fault needs them.

# CTRL reads bit 2 as 0, which the ring access run reads back
[[fault]]
patch = "fixes/faults/halt_bit_not_read.patch"
fails = "bench"
needs = ["build/fixes_src/tests/cases/*/*.hex"]

# A CTRL write takes FFT_MODE from bit 2, the wrong tap of a metal change, so the 8K runs run in 4K
[[fault]]
patch = "fixes/faults/halt_bit_into_fft_mode.patch"
fails = "bench"
needs = ["build/fixes_src/tests/cases/*/*.hex"]

# Clearing RUN sets the halt instead of ending it, so no run starts
[[fault]]
patch = "fixes/faults/halt_set_by_run_low.patch"
fails = "bench"
needs = ["build/fixes_src/tests/cases/*/*.hex"]

# A core reset leaves the sequencer halted, so the core reset run with RUN set never starts again
[[fault]]
patch = "fixes/faults/halt_after_core_reset.patch"
fails = "bench"
needs = ["build/fixes_src/tests/cases/*/*.hex"]

# A sample reset in PLC search sets SEARCH_EXHAUSTED, which the sample reset run reads
[[fault]]
patch = "fixes/faults/exhausted_on_sample_reset.patch"
fails = "bench"
needs = ["build/fixes_src/tests/cases/*/*.hex"]

# A loss of lock sets SEARCH_EXHAUSTED, which the false hit run reads after its loss
[[fault]]
patch = "fixes/faults/exhausted_on_loss.patch"
fails = "bench"
needs = ["build/fixes_src/tests/cases/*/*.hex"]

# Clearing RUN in PLC search sets SEARCH_EXHAUSTED, which the configuration change runs read
[[fault]]
patch = "fixes/faults/exhausted_on_run_cleared.patch"
fails = "bench"
needs = ["build/fixes_src/tests/cases/*/*.hex"]

# The chip's abstract and timing models of release 2.2's layout, committed under views/ beside the releases'
[[rebuilt]]
committed = "views/ofdm_acq_fixes.lef"
built = "$results/views/ofdm_acq_fixes.lef"

[[rebuilt]]
committed = "views/ofdm_acq_fixes_*.lib"
built = "$results/views/ofdm_acq_fixes_*.lib"
