# Global route
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/metrics.tcl

read_db $::env(RESULTS)/4_cts.odb
set_wire_estimates
set_layers
set_cell_limits
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Keep a quarter of each layer's tracks free for the detailed router's pin access and the grid's vias.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $::env(RESULTS)/congestion.rpt

# repair on the global routes: setup at the slow corner, hold at the fast one
estimate_parasitics -global_routing
repair_timing -setup
scan_enable free
repair_timing -hold -hold_margin $::hold_margin
scan_enable held
repair_design_free

# Give the memories' inputs 20 ps of hold in hand: extraction after routing reads them up to 15 ps worse.
# Pad them with a delay cell, which the cell limits bar elsewhere, placed beside the pin in the channel.
set memory_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_inputs {*}[get_pins -filter "direction == input" "[$inst getName]/*"]
  }
}
pad_hold memory_hold 20.0 $memory_inputs HB2xp67_ASAP7_75t_L
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(RESULTS)/congestion_incremental.rpt
report_wire_length -summary -global_route

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 3
report_checks -path_delay min -corner fast -group_path_count 3
puts [format "groute: WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [hold_slack]]

check_constraints
check_macros 30.0
check_legal
check_slvt 28
check_supplies
# global_route stops with an error where overflow is left, so none is left here
record_metrics groute 0
write_stage 5_groute
write_guides $::env(RESULTS)/5_groute.guide
