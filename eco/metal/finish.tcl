# Metal-only change: final database, netlist, parasitics and timing from the spliced DEF
set flow [file join [file dirname [info script]] .. .. flow]
source $flow/setup.tcl
source $flow/checks.tcl
source $flow/metrics.tcl
source $flow/clocks.tcl

read_technology
read_def $::env(RESULTS)/8_final.def
set block [ord::get_db_block]
set_wire_estimates
set_layers

# A DEF carries no dont-touch: mark the spare gates, ties and tie nets again, as release 2.0's database has them
set marked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "finish: $marked spare gates and ties marked dont-touch"

check_legal
check_slvt 28
check_supplies

write_db $::env(RESULTS)/8_final.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULTS)/8_final.v

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/8_final.spef
set ::clock_tree_built 1
read_constraints
write_sdc $::env(RESULTS)/8_final.sdc
report_checks -path_delay max -corner slow -group_path_count 3
report_checks -path_delay min -corner fast -group_path_count 3
report_clock_targets metal
puts [format "finish: WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [hold_slack]]
check_constraints
record_metrics metal
