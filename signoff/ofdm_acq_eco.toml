include = "signoff/ofdm_acq.limits.toml"
design = "eco/design.json"

# ECO layout of release 1.1; -D results=FOLDER judges another build of it
[vars]
results = "build/ofdm_acq_eco"
release = "build/ofdm_acq"

# synth is the patched RTL synthesized again, which the ECO netlist must equal
[files]
synth = "$results/1_synth.v"
def = "$results/8_final.def"
gds = "$results/8_final.gds"

# The start is release 1.0's final layout, which make finish rebuilds from the frozen scripts. Excepted:
# the four new registers, which join the clock tree at the nearest leaf buffer of their branch, and the
# 38 cells of the old read-data cones of ring_out_data bits 0, 1 and 12, which drive nothing once those
# registers take their new cones and are swept.
[frozen]
start = "$release/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_acq_regs.event_acc[4]$_SDFF_PP0_", "u_acq_regs.stat_events[4]$_SDFFE_PP0P_", "u_acq_seq.exhausted_event$_SDFF_PP0_",
  "u_ring_node.sticky[4]$_SDFF_PP0_",
  "u_ring_node._2079_", "u_ring_node._2117_", "u_ring_node._2331_", "u_ring_node._2340_", "u_ring_node._2341_",
  "u_ring_node._2342_", "u_ring_node._2343_", "u_ring_node._2344_", "u_ring_node._2345_", "u_ring_node._2346_",
  "u_ring_node._2347_", "u_ring_node._2348_", "u_ring_node._2349_", "u_ring_node._2350_", "u_ring_node._2351_",
  "u_ring_node._2362_", "u_ring_node._2363_", "u_ring_node._2364_", "u_ring_node._2365_", "u_ring_node._2366_",
  "u_ring_node._2367_", "u_ring_node._2368_", "u_ring_node._2369_", "u_ring_node._2370_", "u_ring_node._2477_",
  "u_ring_node._2478_", "u_ring_node._2479_", "u_ring_node._2480_", "u_ring_node._2481_", "u_ring_node._2482_",
  "u_ring_node._2974_", "u_ring_node._2975_", "u_ring_node._3014_", "u_ring_node._3025_", "u_ring_node._3370_",
  "u_ring_node._3371_", "u_ring_node._3372_", "u_ring_node._3746_",
]
reason = "release 1.1 is release 1.0 changed by a functional ECO on its routed layout: new registers join the tree, and the cones that they replace are swept"

# Ceilings from the patch's size. Added: the plan copies 142 cells and 4 registers, and hold repair may
# pad each of the 15 new or changed endpoints once (4 D and 4 SI of the new registers, 3 changed D, and
# the SI of the 4 flops that now follow a new register in its chain). Routed again: every such net
# touches a pin of an added or removed cell, 536 pins on the copied cells, 20 on the registers, 30 on
# the pads and 222 on the 38 swept cells. No start cell moves or changes size.
[[goal]]
figure = "cells_added"
max = 161

[[goal]]
figure = "nets_rerouted"
max = 808

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
# reset alone in timing search and while tracking, and the lock sweep for a sample in the lock cycle. The last
# four cover SEARCH_EXHAUSTED: a search through every offset, a STICKY_CLEAR in the event's ring cycle, and RUN
# cleared or a core reset in the last offsets' frame.
[[extra_bench]]
top = "ofdm_acq_tb"
files = ["build/eco_src/tb/ofdm_acq_tb.sv", "build/eco_src/tb/ofdm_acq_probes.sv"]
plusargs = ["+test=bad_preamble", "+test=bad_preamble_hit", "+test=bad_preamble_late", "+test=cp1024_4k_full",
            "+test=cfg_during_run_full", "+test=stalls_full", "+test=rst_smp_search", "+test=rst_ring_search",
            "+test=rst_core_search", "+test=rst_smp_track", "+test=rst_ring_track", "+test=rst_core_track",
            "+test=lock_sweep", "+test=exhausted", "+test=exhausted_same_cycle", "+test=plc_search_run_cleared",
            "+test=plc_search_rst_core"]

# The chip's abstract and timing models of the ECO layout, committed under views/ beside release 1.0's
[[rebuilt]]
committed = "views/ofdm_acq_eco.lef"
built = "$results/views/ofdm_acq_eco.lef"

[[rebuilt]]
committed = "views/ofdm_acq_eco_*.lib"
built = "$results/views/ofdm_acq_eco_*.lib"
