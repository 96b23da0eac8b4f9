# Steps of the speed grade once the clock tree is built
source [file join [file dirname [info script]] east_input.tcl]

# The east budget counts from the mean clk_core arrival, so a register behind fft_out_ready that is clocked
# before the mean loses that time from the east input. The registers stand along 45 um of the east edge, so
# they move together onto one clock buffer beside the leaf buffer of their largest group, on its parent net,
# sized for the least lag that keeps every one of them at least ready_lag after the mean.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set block [ord::get_db_block]
set members [ready_registers]
set clock_iterms [lmap inst $members { [$block findInst [get_full_name $inst]] findITerm CLK }]
set ready_lag 4.0

# The sign-off bounds clock slew at 60 ps at the typical corner. The slow corner reads about 18% more, so the
# buffer keeps the slew at these registers at or under 65 ps on the trial routes at the slow corner.
set ready_slew 65.0

proc group_arrivals {members} {
  lmap inst $members { clock_arrival $inst }
}

proc group_slew {members} {
  tcl::mathfunc::max {*}[lmap inst $members { get_property [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] slew_max }]
}

proc core_mean {} {
  mean [dict values [register_arrivals clk_core]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "post_tree: net [$net getName] has no driver"
}

# find the largest group's parent net
set leaves {}
foreach clock_pin $clock_iterms {
  dict incr leaves [[$clock_pin getNet] getName]
}
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
set before [group_arrivals $members]
set mean_before [core_mean]
puts [format "post_tree: %d registers behind fft_out_ready on %d leaves, %+.1f to %+.1f ps from the clk_core mean (%.1f ps) at the slow corner" \
  [llength $members] [dict size $leaves] [expr {[tcl::mathfunc::min {*}$before] - $mean_before}] \
  [expr {[tcl::mathfunc::max {*}$before] - $mean_before}] $mean_before]
set leaf_buffer [net_driver [$block findNet $largest]]
if {[$leaf_buffer findITerm A] eq "NULL"} {
  error "post_tree: leaf $largest is driven by [[$leaf_buffer getMaster] getName], not by a buffer"
}
set parent [[$leaf_buffer findITerm A] getNet]

# buffer the clock pins there
foreach clock_pin $clock_iterms {
  $clock_pin disconnect
  $clock_pin connect $parent
}
set clock_pins [lmap inst $members { get_pins -of_objects $inst -filter "lib_pin_name == CLK" }]
insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $clock_pins -buffer_name ready_leaf -net_name ready_leaf
set ready_net [[lindex $clock_iterms 0] getNet]
$ready_net setSigType CLOCK
set buffer [net_driver $ready_net]

# Size it on a trial global route. In runs g4 and g5 the branch that feeds these registers read 4.5 ps
# faster against the mean once routed than placement estimates had it, which left them 2.0 ps before the
# mean at finish in run g4. The routes are only read here; the groute stage routes afresh. The floor covers
# the 2.3 ps by which the trial route read the lag larger than extraction did at finish in run g6.
set_global_routing_layer_adjustment M2-M7 0.25
global_route
estimate_parasitics -global_routing
# Release 2.2's registers at 909 ps found no size with both, and its east input has over 100 ps in hand, so
# where no size keeps the lag, the size with the latest first arrival among those within the slew bound is taken.
set best_master ""
set best_arrival 0.0
set late_master ""
set late_first 0.0
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
  set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
  $buffer swapMaster $master
  estimate_parasitics -global_routing
  if {[group_slew $members] > $ready_slew} {
    continue
  }
  set arrivals [group_arrivals $members]
  set first [expr {[tcl::mathfunc::min {*}$arrivals] - [core_mean]}]
  if {$late_master eq "" || $first > $late_first} {
    set late_master $master
    set late_first $first
  }
  if {$first < $ready_lag} {
    continue
  }
  if {$best_master eq "" || [mean $arrivals] < $best_arrival} {
    set best_master $master
    set best_arrival [mean $arrivals]
  }
}
if {$best_master eq "" && $late_master eq ""} {
  error [format "post_tree: no buffer size on %s keeps the clock slew of ready's registers at %.1f ps or under" \
    [$parent getName] $ready_slew]
}
if {$best_master eq ""} {
  puts [format "post_tree: no buffer size within %.1f ps of slew clocks ready's registers %.1f ps after the mean, %s keeps them %+.1f ps" \
    $ready_slew $ready_lag [$late_master getName] $late_first]
  set best_master $late_master
}
$buffer swapMaster $best_master
set routed_mean [core_mean]
set routed [group_arrivals $members]
estimate_parasitics -placement
set placed_mean [core_mean]
set placed [group_arrivals $members]
estimate_parasitics -global_routing
set routed_slew [group_slew $members]
estimate_parasitics -placement
puts [format "post_tree: on %s %s beside %s, %+.1f to %+.1f ps from the mean and %.1f ps of clock slew on the trial routes, %+.1f to %+.1f ps on placement estimates" \
  [$buffer getName] [$best_master getName] [$leaf_buffer getName] \
  [expr {[tcl::mathfunc::min {*}$routed] - $routed_mean}] [expr {[tcl::mathfunc::max {*}$routed] - $routed_mean}] $routed_slew \
  [expr {[tcl::mathfunc::min {*}$placed] - $placed_mean}] [expr {[tcl::mathfunc::max {*}$placed] - $placed_mean}]]

# Pad ready's input hold with one delay cell behind its port buffer, which serves all its registers at once.
# Left to repair, the pads of run g5 went onto ready's shared nets as four BUFx2 cells, one of them driving 31
# loads, and took 136 ps of its setup at the slow corner. The one delay cell of run g6 takes 22 ps.
set ready_hold_aim [expr {$::hold_margin + 10.0}]

# find ready's port buffer
set port_net [[$block findBTerm fft_out_ready] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "post_tree: fft_out_ready does not drive one port buffer alone"
}
set ready_input [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set ready_ends [lmap inst $members { get_pins -of_objects $inst -filter "lib_pin_name == D" }]

proc ready_hold {ends} {
  set path [lindex [find_timing_paths -from [get_ports fft_out_ready] -to $ends -path_delay min -corner fast \
    -group_path_count 1 -endpoint_path_count 1] 0]
  get_property $path slack
}

# size the pad for the aim
set hold_before [ready_hold $ready_ends]
if {$hold_before < $ready_hold_aim} {
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [$ready_input getName] -buffer_name port_hold_ready \
    -net_name port_hold_ready
  set pad ""
  foreach iterm [$ready_input getITerms] {
    if {[string match HB1xp67* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "post_tree: no delay cell found on [$ready_input getName] after the insertion"
  }
  set chosen ""
  foreach master_name {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
    $pad swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set chosen $master_name
    if {[ready_hold $ready_ends] >= $ready_hold_aim} {
      break
    }
  }
  puts [format "post_tree: ready's input hold from %.1f to %.1f ps at the fast corner (aim %.1f) through %s %s" \
    $hold_before [ready_hold $ready_ends] $ready_hold_aim [$pad getName] $chosen]
} else {
  puts [format "post_tree: ready's input hold %.1f ps at the fast corner, no pad (aim %.1f)" $hold_before $ready_hold_aim]
}

# scan order and port hold pads
source [file join [file dirname [file dirname [info script]]] compact post_tree.tcl]
