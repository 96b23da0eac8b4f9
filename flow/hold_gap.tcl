# Hold per endpoint, estimated or extracted
source [file dirname [info script]]/setup.tcl

read_db $::env(RESULTS)/$::env(STAGE).odb
set_wire_estimates
set_layers
set ::clock_tree_built 1
if {$::env(HOLD_GAP_PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -global_routing
}
read_constraints

# every endpoint within 60 ps of hold at the fast corner, shift paths included
scan_enable free
set slacks {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 500000 -endpoint_path_count 1 -slack_max 60] {
  dict set slacks [get_full_name [$path pin]] [get_property $path slack]
}
scan_enable held
set out [open $::env(HOLD_GAP_TABLE) w]
dict for {pin slack} $slacks {
  puts $out "$pin\t$slack"
}
close $out
puts "hold_gap: [dict size $slacks] endpoints of $::env(STAGE) with $::env(HOLD_GAP_PARASITICS) parasitics"

# Against the other table: the difference of this reading from it, by class of endpoint
proc endpoint_class {pin} {
  if {[string match */SI $pin]} {
    return scan_in
  }
  if {[string match */u_ram/* $pin]} {
    return memory_input
  }
  if {[string first / $pin] < 0} {
    return port
  }
  return register
}

if {[info exists ::env(HOLD_GAP_REFERENCE)]} {
  set reference {}
  set in [open $::env(HOLD_GAP_REFERENCE)]
  while {[gets $in line] >= 0} {
    lassign [split $line "\t"] pin slack
    dict set reference $pin $slack
  }
  close $in
  set differences {}
  dict for {pin slack} $slacks {
    if {[dict exists $reference $pin]} {
      dict lappend differences [endpoint_class $pin] [expr {[dict get $reference $pin] - $slack}]
      if {$slack < 15.0} {
        dict lappend differences "under_15_ps" [expr {[dict get $reference $pin] - $slack}]
      }
    }
  }
  dict for {class values} $differences {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set absolute [lsort -real [lmap value $values { expr {abs($value)} }]]
    puts [format "hold_gap: %-13s %6d endpoints, reference minus this reading: mean %+.2f ps, median %+.2f ps, 90%% within %.2f ps" \
      $class $count [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $sorted [expr {$count / 2}]] \
      [lindex $absolute [expr {int(0.9 * ($count - 1))}]]]
  }
}
