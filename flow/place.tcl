# Detailed placement and repair
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/metrics.tcl

read_db $::env(RESULTS)/3_1_gpl.odb
read_constraints
set_wire_estimates
set_layers
set_cell_limits

# Put a buffer on every port but the clocks, because repair leaves some ports (the resets, a scan
# output that shares its flop's output with logic) wired straight to logic.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# a layout's own step once the ports have their buffers, such as the compact derivative's port nets
if {[info exists ::env(POST_PORT_BUFFERS_TCL)]} {
  source $::env(POST_PORT_BUFFERS_TCL)
}

# legalize, then repair slew, load and fanout
detailed_placement
estimate_parasitics -placement
repair_design_free

# repair setup at the slow corner, then place the new cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# repair slew again, since setup repair rebuffers nets that timing does not see
repair_design_free
detailed_placement
optimize_mirroring

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 3
report_design_area
lassign [cell_figures] cells area slvt
puts [format "place: WNS %.1f ps, TNS %.1f ps at the slow corner" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "place: utilization %.1f%% (%.1f of %.1f um2)" [expr {100 * $used / $core_area}] $used $core_area]

check_constraints
check_macros 30.0
check_legal
check_slvt 28
check_supplies
record_metrics place
write_stage 3_place
