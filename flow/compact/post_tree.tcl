# Steps of the compact derivative once the clock tree is built
source [file dirname [info script]]/scan_order.tcl

# Pad hold from the input ports with delay cells. The port registers stand at their pins, so the paths
# from the ports have almost no wire, and repair would stack two to four buffers on each of them.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set port_ends {}
scan_enable free
foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner fast -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max $::hold_margin] {
  lappend port_ends [$path pin]
}
scan_enable held
puts "post_tree: [llength $port_ends] ends behind input ports under $::hold_margin ps of hold"
pad_hold port_hold $::hold_margin $port_ends HB4xp67_ASAP7_75t_L
detailed_placement
