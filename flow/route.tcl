# Detailed route
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/metrics.tcl
source [file dirname [info script]]/clocks.tcl

read_db $::env(RESULTS)/5_groute.odb
set_wire_estimates
set_layers
set_cell_limits

read_guides $::env(RESULTS)/5_groute.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(RESULTS)/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# count the router's violations from its report
set violations 0
if {[file exists $::env(RESULTS)/6_route_drc.rpt]} {
  set report [open $::env(RESULTS)/6_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $violations violations left by the router"
report_wire_length -summary -detailed_route
write_stage 6_route

# time on extracted wires (after writing, since extraction drops the router's patches)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints
report_checks -path_delay max -corner slow -group_path_count 3
report_checks -path_delay min -corner fast -group_path_count 3
report_clock_targets route
puts [format "route: WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [hold_slack]]

check_constraints
check_macros 30.0
check_legal
check_slvt 28
check_supplies
record_metrics route - $violations
