include = "signoff/ofdm_acq.limits.toml"
design = "design.json"

# Layout folder of the flow; -D results=FOLDER judges another build of it
[vars]
results = "build/ofdm_acq"

[files]
synth = "$results/1_synth.v"
def = "$results/8_final.def"
gds = "$results/8_final.gds"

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

# Feed points on the M7 straps, 40 um apart over the die
[power]
sources.VDD = [
  ["M7", 20.0, 20.0], ["M7", 60.0, 20.0], ["M7", 100.0, 20.0], ["M7", 140.0, 20.0], ["M7", 180.0, 20.0], ["M7", 220.0, 20.0], ["M7", 260.0, 20.0], ["M7", 300.0, 20.0], ["M7", 340.0, 20.0],
  ["M7", 20.0, 60.0], ["M7", 60.0, 60.0], ["M7", 100.0, 60.0], ["M7", 140.0, 60.0], ["M7", 180.0, 60.0], ["M7", 220.0, 60.0], ["M7", 260.0, 60.0], ["M7", 300.0, 60.0], ["M7", 340.0, 60.0],
  ["M7", 20.0, 100.0], ["M7", 60.0, 100.0], ["M7", 100.0, 100.0], ["M7", 140.0, 100.0], ["M7", 180.0, 100.0], ["M7", 220.0, 100.0], ["M7", 260.0, 100.0], ["M7", 300.0, 100.0], ["M7", 340.0, 100.0],
  ["M7", 20.0, 140.0], ["M7", 60.0, 140.0], ["M7", 100.0, 140.0], ["M7", 140.0, 140.0], ["M7", 180.0, 140.0], ["M7", 220.0, 140.0], ["M7", 260.0, 140.0], ["M7", 300.0, 140.0], ["M7", 340.0, 140.0],
  ["M7", 20.0, 180.0], ["M7", 60.0, 180.0], ["M7", 100.0, 180.0], ["M7", 140.0, 180.0], ["M7", 180.0, 180.0], ["M7", 220.0, 180.0], ["M7", 260.0, 180.0], ["M7", 300.0, 180.0], ["M7", 340.0, 180.0],
  ["M7", 20.0, 220.0], ["M7", 60.0, 220.0], ["M7", 100.0, 220.0], ["M7", 140.0, 220.0], ["M7", 180.0, 220.0], ["M7", 220.0, 220.0], ["M7", 260.0, 220.0], ["M7", 300.0, 220.0], ["M7", 340.0, 220.0],
]
sources.VSS = [
  ["M7", 40.0, 20.0], ["M7", 80.0, 20.0], ["M7", 120.0, 20.0], ["M7", 160.0, 20.0], ["M7", 200.0, 20.0], ["M7", 240.0, 20.0], ["M7", 280.0, 20.0], ["M7", 320.0, 20.0],
  ["M7", 40.0, 60.0], ["M7", 80.0, 60.0], ["M7", 120.0, 60.0], ["M7", 160.0, 60.0], ["M7", 200.0, 60.0], ["M7", 240.0, 60.0], ["M7", 280.0, 60.0], ["M7", 320.0, 60.0],
  ["M7", 40.0, 100.0], ["M7", 80.0, 100.0], ["M7", 120.0, 100.0], ["M7", 160.0, 100.0], ["M7", 200.0, 100.0], ["M7", 240.0, 100.0], ["M7", 280.0, 100.0], ["M7", 320.0, 100.0],
  ["M7", 40.0, 140.0], ["M7", 80.0, 140.0], ["M7", 120.0, 140.0], ["M7", 160.0, 140.0], ["M7", 200.0, 140.0], ["M7", 240.0, 140.0], ["M7", 280.0, 140.0], ["M7", 320.0, 140.0],
  ["M7", 40.0, 180.0], ["M7", 80.0, 180.0], ["M7", 120.0, 180.0], ["M7", 160.0, 180.0], ["M7", 200.0, 180.0], ["M7", 240.0, 180.0], ["M7", 280.0, 180.0], ["M7", 320.0, 180.0],
  ["M7", 40.0, 220.0], ["M7", 80.0, 220.0], ["M7", 120.0, 220.0], ["M7", 160.0, 220.0], ["M7", 200.0, 220.0], ["M7", 240.0, 220.0], ["M7", 280.0, 220.0], ["M7", 320.0, 220.0],
]

# Runs that the main bench's twelve runs and 40 s leave no room for: the three of design review row S6 (a
# frame with a bad preamble symbol is not counted), cp1024_4k, cfg_during_run and stalls at full length, each
# reset alone in timing search and while tracking, and the lock sweep for a sample in the lock cycle
[[extra_bench]]
top = "ofdm_acq_tb"
files = ["tb/ofdm_acq_tb.sv", "tb/ofdm_acq_probes.sv"]
plusargs = ["+test=bad_preamble", "+test=bad_preamble_hit", "+test=bad_preamble_late", "+test=cp1024_4k_full",
            "+test=cfg_during_run_full", "+test=stalls_full", "+test=rst_smp_search", "+test=rst_ring_search",
            "+test=rst_core_search", "+test=rst_smp_track", "+test=rst_ring_track", "+test=rst_core_track",
            "+test=lock_sweep"]

# The chip's abstract and timing models, committed under views/ and written again by make views
[[rebuilt]]
committed = "views/ofdm_acq.lef"
built = "$results/views/ofdm_acq.lef"

# one entry a corner: a pattern for all three would also match the ECO layout's views (views/ofdm_acq_eco_*.lib)
[[rebuilt]]
committed = "views/ofdm_acq_slow.lib"
built = "$results/views/ofdm_acq_slow.lib"

[[rebuilt]]
committed = "views/ofdm_acq_typical.lib"
built = "$results/views/ofdm_acq_typical.lib"

[[rebuilt]]
committed = "views/ofdm_acq_fast.lib"
built = "$results/views/ofdm_acq_fast.lib"
