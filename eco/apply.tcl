# Functional ECO on the routed release database
set flow [file join [file dirname [info script]] .. flow]
source $flow/setup.tcl
source $flow/checks.tcl
source $flow/metrics.tcl
source $flow/clocks.tcl

read_db $::env(ECO_START)
set_wire_estimates
set_layers
set_cell_limits

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(RESULTS)/eco_changes.tsv w]
puts $record "change\tobject\tmaster\tdetail"

# names in the database escape the brackets of bus bits
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released database"
  }
  return $inst
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no master $name"
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# read the plan
set leaves {}
set cells {}
set registers {}
set endpoints {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    leaf { lappend leaves [lrange $fields 1 end] }
    cell { lappend cells [lrange $fields 1 end] }
    register { lappend registers [lrange $fields 1 end] }
    endpoint { lappend endpoints [lrange $fields 1 end] }
    default { error "eco: unknown plan line '$line'" }
  }
}
close $plan
puts "eco: plan of [llength $cells] cells, [llength $registers] registers, [llength $endpoints] changed endpoints"

# take the fill out; the finish stage fills the rows again
remove_fillers
global_route -start_incremental

# nets touched by the change, for routing again
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getId] $net
  }
}

# new registers: scan flops of the drive that synthesis chose
set new_insts {}
set new_registers {}
foreach register $registers {
  lassign $register name cell reference connections
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $cell -> drive]} {
    error "eco: register $name is a $cell, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [master SDFHx${drive}_ASAP7_75t_L] [db_name $name]]
  lappend new_insts $inst
  lappend new_registers [list $inst [find_inst $reference] $connections]
  puts $record "added\t$name\tSDFHx${drive}_ASAP7_75t_L\tnew register"
}

# map the plan's nets: leaves to the released nets, the rest to new nets
set net_map {}
foreach leaf $leaves {
  lassign $leaf net kind owner pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm [db_name $owner]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no net on port $owner"
    }
    dict set net_map $net [$bterm getNet]
    continue
  }
  set iterm [[find_inst $owner] findITerm $pin]
  set target [$iterm getNet]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block "eco_net_[dict size $net_map]"]
    $iterm connect $target
  }
  dict set net_map $net $target
}

proc mapped_net {net} {
  if {![dict exists $::net_map $net]} {
    dict set ::net_map $net [odb::dbNet_create $::block "eco_net_[dict size $::net_map]"]
  }
  return [dict get $::net_map $net]
}

# copy the new cones
set index 0
foreach cell $cells {
  lassign $cell name cell_master connections
  set inst [odb::dbInst_create $block [master $cell_master] "eco_cell_$index"]
  incr index
  lappend new_insts $inst
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $cell_master has no pin $pin"
    }
    $iterm connect [mapped_net $net]
  }
  puts $record "added\t[$inst getName]\t$cell_master\tcopy of $name"
}

# data pins of the new registers
foreach entry $new_registers {
  lassign $entry inst reference connections
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [mapped_net $net]
  }
}

# move each changed endpoint onto its new cone, keeping the old net for the sweep
set old_nets {}
foreach endpoint $endpoints {
  lassign $endpoint name pin net
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  lappend old_nets $old
  touch $old
  $iterm disconnect
  $iterm connect [mapped_net $net]
  puts $record "reconnected\t$name/$pin\t[[[$iterm getInst] getMaster] getName]\tnew cone"
}

# sweep the cells that now drive nothing, back from the old nets
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set work {}
foreach net $old_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend work [[$iterm getInst] getName]
    }
  }
}
set swept 0
while {[llength $work]} {
  set name [lindex $work 0]
  set work [lrange $work 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![drives_nothing $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    touch $net
    if {![$iterm isOutputSignal]} {
      lappend inputs $net
    }
  }
  puts $record "removed\t$name\t[[$inst getMaster] getName]\tdrives nothing after the change"
  odb::dbInst_destroy $inst
  incr swept
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend work [[$iterm getInst] getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getId]
    odb::dbNet_destroy $net
  }
}
puts "eco: swept $swept cells that drive nothing"

# start each new cell at the mean of the released cells it connects to, then of its new neighbours
set placed_before {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set placed_before [$inst getId] [$inst getPlacementStatus]
  }
}
set position {}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $placed_before [$neighbour getId]]} {
          lassign [center $neighbour] x y
        } elseif {[dict exists $position [$neighbour getId]]} {
          lassign [dict get $position [$neighbour getId]] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set position [$inst getId] [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    }
  }
}

# legalize the new cells alone, every released cell held in place
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  if {![dict exists $position [$inst getId]]} {
    error "eco: no position for [$inst getName]"
  }
  lassign [dict get $position [$inst getId]] x y
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getId]] x y
  lassign [center $inst] placed_x placed_y
  puts [format "eco: placed %s %.2f um from its start" [$inst getName] \
    [expr {hypot($placed_x - $x, $placed_y - $y) / double($dbu)}]]
}

# the root of a register's clock: the port or clock gate output above its leaf buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: clock tree deeper than 32 levels"
}

# the leaf nets of the branch under a root, with their driver
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV|HB)} $name] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# clock each new register from the nearest leaf buffer of its reference register's branch, and
# take scan_en from the nearest scan flop
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_insts $inst] < 0} {
    lappend scan_flops $inst
  }
}
foreach entry $new_registers {
  lassign $entry inst reference connections
  set root [clock_root [[$reference findITerm CLK] getNet]]
  set best ""
  foreach leaf [leaf_nets $root] {
    set driver [driver_inst $leaf]
    if {$driver eq ""} {
      continue
    }
    set cost [distance $driver $inst]
    if {$best eq "" || $cost < $best_cost} {
      set best $leaf
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: no leaf net under [$root getName] for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  touch $best
  puts $record "clocked\t[$inst getName]\t-\t[$best getName] from [[driver_inst $best] getName], branch [$root getName]"

  set nearest ""
  foreach flop $scan_flops {
    set cost [distance $flop $inst]
    if {$nearest eq "" || $cost < $nearest_cost} {
      set nearest $flop
      set nearest_cost $cost
    }
  }
  set enable [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable
}

# insert each new register into the nearest chain of its clock, after the nearest flop with a successor
set chain_rows {}
set chain_successors {}
set table [open $::env(ECO_CHAINS_IN)]
gets $table header
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] chain position name clock polarity
  dict lappend chain_rows $chain [list $name $clock]
}
close $table

proc chain_successor_sink {net target} {
  # the sink on net that leads to target's SI, directly or through hold buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $target && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [chain_successor_sink $out $target] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

foreach entry $new_registers {
  lassign $entry inst reference connections
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set best ""
  dict for {chain rows} $chain_rows {
    for {set row 0} {$row < [llength $rows] - 2} {incr row} {
      lassign [lindex $rows $row] name row_clock
      if {$row_clock ne $clock} {
        break
      }
      set flop [find_inst $name]
      set cost [distance $flop $inst]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $chain $row]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain on $clock for [$inst getName]"
  }
  lassign $best chain row
  set rows [dict get $chain_rows $chain]
  set previous [find_inst [lindex $rows $row 0]]
  set next [find_inst [lindex $rows [expr {$row + 1}] 0]]
  set chain_net [[$previous findITerm QN] getNet]
  set sink [chain_successor_sink $chain_net $next]
  if {$sink eq ""} {
    error "eco: chain $chain does not run from [$previous getName] to [$next getName]"
  }
  set own_net [[$inst findITerm QN] getNet]
  if {$own_net eq "NULL"} {
    set own_net [odb::dbNet_create $block "eco_scan_[$inst getId]"]
    [$inst findITerm QN] connect $own_net
  }
  $sink disconnect
  $sink connect $own_net
  lappend chain_successors [$next getName]
  [$inst findITerm SI] connect $chain_net
  touch $chain_net
  touch $own_net
  dict set chain_rows $chain [linsert $rows [expr {$row + 1}] [list [string map {\\ {}} [$inst getName]] $clock]]
  puts $record "chained\t[$inst getName]\t-\tchain $chain after [$previous getName]"
  puts "eco: [$inst getName] on chain $chain after [$previous getName], clocked from [[[$inst findITerm CLK] getNet] getName]"
}

# the new chain file, polarity from the flops' inversions
set table [open $::env(RESULTS)/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock\tpolarity"
dict for {chain rows} $chain_rows {
  set position 0
  foreach row $rows {
    lassign $row name clock
    puts $table [join [list $chain $position $name $clock [expr {$position % 2 ? "-" : "+"}]] "\t"]
    incr position
  }
  if {[incr position -1] >= 1000} {
    error "eco: chain $chain holds $position flops"
  }
}
close $table

# every net on a new cell's pin is routed again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}
global_connect

# route the touched nets again, from the incremental global route that is open
set rerouted {}
proc route_touched {} {
  dict for {id net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $id [$net getName]
  }
  set ::touched {}
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(RESULTS)/7_eco_drc.rpt
  set violations 0
  if {[file exists $::env(RESULTS)/7_eco_drc.rpt]} {
    set report [open $::env(RESULTS)/7_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  return $violations
}
set violations [route_touched]

# Pad hold on the new and changed endpoints, on extracted wires, and route the pads. The released
# endpoints keep their margin, and repair elsewhere would move released cells.
set ends {}
foreach entry $new_registers {
  set name [[lindex $entry 0] getName]
  lappend ends {*}[get_pins [list $name/D $name/SI]]
}
foreach endpoint $endpoints {
  lappend ends {*}[get_pins [list "[db_name [lindex $endpoint 0]]/[lindex $endpoint 1]"]]
}
foreach name $chain_successors {
  lappend ends {*}[get_pins [list $name/SI]]
}
set ::clock_tree_built 1
read_constraints

# The sign-off reads these short scan paths about 1 ps worse than the router's timing, and the
# release's worst end stands at 9.8 ps there, so the new ends aim 2 ps above the ECO margin.
set new_end_margin [expr {$::hold_margin_eco + 2.0}]
for {set round 0} {$round < 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  scan_enable free
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -corner fast -to $ends -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  scan_enable held
  puts [format "eco: hold round %d, worst hold %.1f ps on the new and changed endpoints" $round $worst]
  if {$worst >= $new_end_margin} {
    break
  }
  global_route -start_incremental
  set before [llength [$block getInsts]]
  pad_hold eco_pad_${round} $new_end_margin $ends
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match eco_pad_${round}_* [$inst getName]]} {
      lappend pads $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pads $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $pads {
    lappend new_insts $inst
    puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]\thold pad"
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
  global_connect
  set violations [route_touched]
}
dict for {id name} $rerouted {
  puts $record "rerouted\t$name\t-\tpins changed"
}
close $record
puts "eco: [llength $new_insts] cells added, $swept removed, [dict size $rerouted] nets routed again"
write_stage 7_eco

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "eco: after, WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner, %d violations" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [hold_slack] $violations]
check_legal
check_supplies
record_metrics eco - $violations
