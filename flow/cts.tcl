# Clock tree
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/metrics.tcl
source [file dirname [info script]]/clocks.tcl

read_db $::env(RESULTS)/3_place.odb
read_constraints
set_wire_estimates
set_layers
set_cell_limits

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx4_ASAP7_75t_L
# Aim the memories 108 ps ahead of the registers on estimated wires, because extraction after routing
# reads the advance 8 to 9 ps smaller, and the target is 100 ps at the slow corner.
set memory_advance 108.0

# Take the memories' clock pins off their nets, so that the tree balances the registers alone.
# They get a branch of their own below, ahead of the registers by the advance.
set memory_sources {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  dict lappend memory_sources [$net getName] $clock_pin
  $clock_pin disconnect
}

# build the register trees
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# make a buffer at a place, input and output on the nets given
proc add_buffer {name master_name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# latest arrival of a branch's memories at the slow corner
proc memory_arrivals {clock_pins} {
  lmap pin $clock_pins { get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise }
}
proc memory_latest {clock_pins} {
  tcl::mathfunc::max {*}[memory_arrivals $clock_pins]
}

# One branch for each source net: a head buffer at the source, a tree of its own over the memories, and a
# delay chain ahead of the head until the memories reach the target.
set branch 0
dict for {source_name clock_pins} $memory_sources {
  set source [$block findNet $source_name]
  set clock [clock_port $source]
  set target [expr {[mean [dict values [register_arrivals $clock]]] - $memory_advance}]

  set source_driver [lindex [lmap iterm [$source getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$source_driver ne ""} {
    lassign [$source_driver getAvgXY] found source_x source_y
  } else {
    lassign [[lindex [$source getBTerms] 0] getFirstPinLocation] found source_x source_y
  }
  set branch_net [odb::dbNet_create $block "clk_memory_$branch"]
  set head [add_buffer "clk_memory_head_$branch" BUFx12f_ASAP7_75t_L $source_x $source_y $source $branch_net]
  set chain $head
  foreach pin $clock_pins {
    $pin connect $branch_net
  }

  clock_tree_synthesis -clk_nets "clk_memory_$branch" -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L
  set_propagated_clock [all_clocks]

  # Add delay buffers ahead of the head while that brings the latest memory closer to the target.
  set stages 0
  estimate_parasitics -placement
  set latest [memory_latest $clock_pins]
  while {$latest < $target && $stages < 40} {
    set chain_net [odb::dbNet_create $block "clk_memory_chain_${branch}_$stages"]
    [$chain findITerm A] disconnect
    [$chain findITerm A] connect $chain_net
    set previous $chain
    set chain [add_buffer "clk_memory_chain_buffer_${branch}_$stages" $clock_buffer $source_x $source_y $source $chain_net]
    estimate_parasitics -placement
    set later [memory_latest $clock_pins]
    if {abs($later - $target) >= abs($latest - $target)} {
      odb::dbInst_destroy $chain
      [$previous findITerm A] disconnect
      [$previous findITerm A] connect $source
      odb::dbNet_destroy $chain_net
      set chain $previous
      estimate_parasitics -placement
      break
    }
    set latest $later
    incr stages
  }

  # size the last delay buffer, then the head, for a finer step than a delay buffer
  foreach inst [expr {$chain eq $head ? [list $head] : [list $chain $head]}] {
    set best_master [$inst getMaster]
    foreach size {24 16f 12f 10 8 6f 5 4 3 2} {
      set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
      $inst swapMaster $master
      estimate_parasitics -placement
      set later [memory_latest $clock_pins]
      if {abs($later - $target) < abs($latest - $target)} {
        set latest $later
        set best_master $master
      }
    }
    $inst swapMaster $best_master
  }
  estimate_parasitics -placement
  set arrivals [memory_arrivals $clock_pins]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "cts: memory branch %d from %s, %d delay buffers, head %s, memories at %.1f to %.1f ps, registers' mean %.1f ps" \
    $branch $source_name $stages [[$head getMaster] getName] [tcl::mathfunc::min {*}$arrivals] $latest [expr {$target + $memory_advance}]]
  incr branch
}
detailed_placement

# a layout's own step once the tree is built, such as the compact derivative's scan order
if {[info exists ::env(POST_TREE_TCL)]} {
  source $::env(POST_TREE_TCL)
}

# time against the tree from here on, then repair setup at the slow corner and hold at the fast one
# Read the constraints again once wires are estimated: the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
repair_timing -setup
scan_enable free
repair_timing -hold -hold_margin $::hold_margin
scan_enable held
repair_design_free
detailed_placement
optimize_mirroring

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 3
report_checks -path_delay min -corner fast -group_path_count 3
report_clock_skew
report_clock_targets cts
puts [format "cts: WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [hold_slack]]

check_constraints
check_macros 30.0
check_legal
check_slvt 28
check_supplies
record_metrics cts
write_stage 4_cts
