include = "signoff/ofdm_acq_1g25.limits.toml"
design = "grade/design.json"

# The 1.25 GHz speed grade (release 3.1), laid out again in release 2.0's outline; -D results=FOLDER judges another build of it
[vars]
results = "build/ofdm_acq_1g25"

# synth is the grade's patched RTL synthesized at 800 ps
[files]
synth = "$results/1_synth.v"
def = "$results/8_final.def"
gds = "$results/8_final.gds"


# Each rail keeps its static drop at or under release 1.0's worse rail (VSS, 1.70%), as releases 2.0 and 2.1 do
[[goal]]
figure = "ir_drop_pct"
max = 1.70

[[mode]]
name = "func"
sdc = ["constraints/ofdm_acq_1g25_func.sdc"]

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

# Runs that the main bench's twelve runs and 40 s leave no room for, as in release 2.1's configuration, all at the
# grade's 800 ps with the grade's cases (build/grade_src). The bench of the grade (grade/tb.patch) adds to every run
# the check that fft_out_valid stays high inside a symbol while fft_out_ready is high and the front-end sends a
# sample in every clk_smp cycle, which the forward margin F of 6,866 and 3,441 keeps at 800 ps. After release 2.1's
# 26 runs come two of the grade's own: backlog_lock, the workload case with a backlog in the sample FIFO, written one
# sample every five core cycles, while the correlator's metric rises to the lock at the model's n* (its write issue
# monitor is in ofdm_acq_probes.sv); and the workload at release 2.1's 909 ps on the grade's RTL, through the
# bench's own +core_period_ns, which wins over the +period_ns that the sign-off adds last to every run. Last come the
# six runs of release 2.2's mends, which release 3.1 carries.
[[extra_bench]]
top = "ofdm_acq_tb"
files = ["build/grade_src/tb/ofdm_acq_tb.sv", "build/grade_src/tb/ofdm_acq_probes.sv"]
plusargs = ["+test=bad_preamble", "+test=bad_preamble_hit", "+test=bad_preamble_late", "+test=cp1024_4k_full",
            "+test=cfg_during_run_full", "+test=stalls_full", "+test=rst_smp_search", "+test=rst_ring_search",
            "+test=rst_core_search", "+test=rst_smp_track", "+test=rst_ring_track", "+test=rst_core_track",
            "+test=lock_sweep", "+test=exhausted", "+test=exhausted_same_cycle", "+test=plc_search_run_cleared",
            "+test=plc_search_rst_core", "+test=halt", "+test=halt_rst_core", "+test=halt_rst_core_idle",
            "+test=last_frame_run_low", "+test=last_frame_run_low_halt", "+test=last_frame_rst_smp",
            "+test=last_frame_rst_smp_halt", "+test=last_frame_rst_core", "+test=last_frame_rst_core_halt",
            "+test=backlog_lock", "+test=workload +core_period_ns=0.909", "+test=fwd_run_low", "+test=fwd_loss_restart",
            "+test=lock_first_sample", "+test=pilot_full_scale", "+test=pilot_break", "+test=corr_rst_core"]

# Faults of release 2.1, planted in the grade's patched RTL of build/grade_src (grade/faults/, the same changes as
# eco/metal/faults/, which patch build/metal_src) and caught by the grade's main bench at 800 ps. The copies lack
# the case files over 1 MB unless a fault needs them.

# CTRL reads bit 2 as 0, which the ring access run reads back
[[fault]]
patch = "grade/faults/halt_bit_not_read.patch"
fails = "bench"
needs = ["build/grade_src/tests/cases/*/*.hex"]

# A CTRL write takes FFT_MODE from bit 2, the wrong tap of a metal change, so the 8K runs run in 4K
[[fault]]
patch = "grade/faults/halt_bit_into_fft_mode.patch"
fails = "bench"
needs = ["build/grade_src/tests/cases/*/*.hex"]

# Clearing RUN sets the halt instead of ending it, so no run starts
[[fault]]
patch = "grade/faults/halt_set_by_run_low.patch"
fails = "bench"
needs = ["build/grade_src/tests/cases/*/*.hex"]

# A core reset leaves the sequencer halted, so the core reset run with RUN set never starts again
[[fault]]
patch = "grade/faults/halt_after_core_reset.patch"
fails = "bench"
needs = ["build/grade_src/tests/cases/*/*.hex"]

# A sample reset in PLC search sets SEARCH_EXHAUSTED, which the sample reset run reads
[[fault]]
patch = "grade/faults/exhausted_on_sample_reset.patch"
fails = "bench"
needs = ["build/grade_src/tests/cases/*/*.hex"]

# A loss of lock sets SEARCH_EXHAUSTED, which the false hit run reads after its loss
[[fault]]
patch = "grade/faults/exhausted_on_loss.patch"
fails = "bench"
needs = ["build/grade_src/tests/cases/*/*.hex"]

# Clearing RUN in PLC search sets SEARCH_EXHAUSTED, which the configuration change runs read
[[fault]]
patch = "grade/faults/exhausted_on_run_cleared.patch"
fails = "bench"
needs = ["build/grade_src/tests/cases/*/*.hex"]

# The chip's abstract and timing models of the speed grade's layout, committed under views/ beside the releases'
[[rebuilt]]
committed = "views/ofdm_acq_1g25.lef"
built = "$results/views/ofdm_acq_1g25.lef"

[[rebuilt]]
committed = "views/ofdm_acq_1g25_*.lib"
built = "$results/views/ofdm_acq_1g25_*.lib"
