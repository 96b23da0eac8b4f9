# Timing views of the routed block, one corner a session
source [file dirname [info script]]/setup.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner a session, not '$corner'"
}

read_db $::env(RESULTS)/8_final.odb
set_wire_estimates

# extract the routed wires; the kit has one RC model, so each corner's SPEF comes from the same rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/8_final_$corner.spef

# time against the built tree in the functional mode
set ::clock_tree_built 1
read_constraints
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

# The model is written from an SDC without set_driving_cell, because the driver's delay would
# otherwise go into every arc from a port.
write_timing_model -corner $corner -library_name ofdm_acq_$corner -cell_name $::env(DESIGN) \
  $::env(RESULTS)/8_final_$corner.lib
puts "views: wrote 8_final_$corner.lib and 8_final_$corner.spef"
