# ECO round on the routed database
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/metrics.tcl
source [file dirname [info script]]/clocks.tcl

read_db $::env(RESULTS)/6_route.odb
set_wire_estimates
set_layers
set_cell_limits

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints
set setup_before [worst_slack -max -corner slow]
set hold_before [hold_slack]
puts [format "eco: before, WNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" $setup_before $hold_before]

# repair what routing left, then route the changed nets again
set violations 0
if {$setup_before < 0 || $hold_before < $::hold_margin_eco} {
  # Pad hold first, on the extracted wires: repair_timing times on its own estimates, which after routing
  # read the clock skew between gated and free branches up to 35 ps smaller than extraction does.
  global_route -start_incremental
  pad_hold eco_hold $::hold_margin_eco
  pad_hold eco_hold_func $::hold_margin_eco {} BUFx2_ASAP7_75t_L held
  if {$setup_before < 0} {
    repair_timing -setup
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(RESULTS)/7_eco_drc.rpt
  if {[file exists $::env(RESULTS)/7_eco_drc.rpt]} {
    set report [open $::env(RESULTS)/7_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
} else {
  puts "eco: timing met at both corners, nothing to repair"
  if {[file exists $::env(RESULTS)/6_route_drc.rpt]} {
    set report [open $::env(RESULTS)/6_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
}
write_stage 7_eco

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_targets eco
puts [format "eco: after, WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner, %d violations" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [hold_slack] $violations]
check_constraints
check_macros 30.0
check_legal
check_slvt 28
check_supplies
record_metrics eco - $violations
