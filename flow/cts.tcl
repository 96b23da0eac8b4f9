# Clock tree
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/metrics.tcl

read_db $::env(RESULTS)/3_place.odb
read_constraints
set_wire_estimates
set_layers
set_cell_limits

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx4_ASAP7_75t_L
set memory_advance 100.0

# Take the memories' clock pins off their nets, so that the tree balances the registers alone.
# They get a branch of their own below, about 100 ps ahead of the registers at the slow corner.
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

# mean arrival and spread of the registers of one clock at the slow corner, memories aside
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] in $::macro_masters} {
      continue
    }
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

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
  set chain [add_buffer "clk_memory_head_$branch" BUFx12f_ASAP7_75t_L $source_x $source_y $source $branch_net]
  foreach pin $clock_pins {
    $pin connect $branch_net
  }

  clock_tree_synthesis -clk_nets "clk_memory_$branch" -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L
  set_propagated_clock [all_clocks]

  set stages 0
  while 1 {
    estimate_parasitics -placement
    set arrivals [lmap pin $clock_pins {
      get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise
    }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$latest >= $target - 10.0 || $stages >= 40} {
      break
    }
    set chain_net [odb::dbNet_create $block "clk_memory_chain_${branch}_$stages"]
    [$chain findITerm A] disconnect
    [$chain findITerm A] connect $chain_net
    set chain [add_buffer "clk_memory_chain_buffer_${branch}_$stages" $clock_buffer $source_x $source_y $source $chain_net]
    incr stages
  }
  puts [format "cts: memory branch %d from %s, %d delay buffers, memories at %.1f to %.1f ps, registers' mean %.1f ps" \
    $branch $source_name $stages [tcl::mathfunc::min {*}$arrivals] $latest [expr {$target + $memory_advance}]]
  incr branch
}
detailed_placement

# report the spread of each clock's registers, and of the port registers against the mean
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [register_arrivals $name]
  if {![dict size $arrivals]} {
    continue
  }
  set values [dict values $arrivals]
  puts [format "cts: %s registers from %.1f to %.1f ps, mean %.1f ps" \
    $name [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}

# find the registers right behind input ports and right before output ports (scan, clocks and resets aside)
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {$output != [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] != $output && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk_|rst_|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach name [port_registers $bterm] {
    dict set port_registers $name 1
  }
}

# report how far the port registers lie from their clock's mean arrival
set port_spread 0.0
foreach clock [all_clocks] {
  set arrivals [register_arrivals [get_name $clock]]
  if {![dict size $arrivals]} {
    continue
  }
  set clock_mean [mean [dict values $arrivals]]
  dict for {pin arrival} $arrivals {
    set inst [join [lrange [split $pin /] 0 end-1] /]
    if {[dict exists $port_registers [string map {\\ {}} $inst]]} {
      set port_spread [expr {max($port_spread, abs($arrival - $clock_mean))}]
    }
  }
}
puts [format "cts: port registers within %.1f ps of their clock's mean at the slow corner (aim 45 ps)" $port_spread]

# time against the tree from here on, then repair setup at the slow corner and hold at the fast one
# Read the constraints again once wires are estimated: the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
repair_timing -setup
scan_enable free
repair_timing -hold
scan_enable held
detailed_placement
optimize_mirroring

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 3
report_checks -path_delay min -corner fast -group_path_count 3
report_clock_skew
puts [format "cts: WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [hold_slack]]

check_constraints
check_macros 30.0
check_legal
check_slvt 28
check_supplies
record_metrics cts
write_stage 4_cts
