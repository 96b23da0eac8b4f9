# Metal-only change: spare cells connected on release 2.0's final database
set flow [file join [file dirname [info script]] .. .. flow]
source $flow/setup.tcl
source $flow/checks.tcl

read_db $::env(METAL_START)
set block [ord::get_db_block]
set results $::env(RESULTS)

# names in the database escape the brackets of bus bits
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "metal: no instance $name in release 2.0's database"
  }
  return $inst
}

# existing nets carry @, new nets are made once by name
set new_nets {}
proc signal_net {signal} {
  set block [ord::get_db_block]
  if {[string index $signal 0] eq "@"} {
    set net [$block findNet [db_name [string range $signal 1 end]]]
    if {$net eq "NULL"} {
      error "metal: no net [string range $signal 1 end] in release 2.0's database"
    }
    return $net
  }
  set net [$block findNet [db_name $signal]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $signal]]
    $net setSigType SIGNAL
    dict set ::new_nets [$net getName] 1
  } elseif {![dict exists $::new_nets [$net getName]]} {
    error "metal: new net $signal already exists in release 2.0's database"
  }
  return $net
}

# record each pin that leaves or joins a net
set gained {}
set lost {}
set record [open $results/metal_changes.tsv w]
puts $record "change\tinstance\tmaster\tpin\tfrom\tto\tfunction"

proc reconnect {inst pin signal function} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set net [signal_net $signal]
  set from -
  if {$old ne "NULL"} {
    if {[$old getId] == [$net getId]} {
      return
    }
    set from [$old getName]
    $old setDoNotTouch 0
    dict lappend ::lost [$old getName] [list [$inst getName] $pin]
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict lappend ::gained [$net getName] [list [$inst getName] $pin]
  puts $::record "connected\t[$inst getName]\t[[$inst getMaster] getName]\t$pin\t$from\t[$net getName]\t$function"
}

# apply the change table
set spares_used 0
set table [open $::env(METAL_CHANGE)]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] kind name connections function
  set inst [find_inst $name]
  switch $kind {
    gate - flop {
      if {![string match spare_* $name]} {
        error "metal: $name is no spare cell"
      }
      incr spares_used
    }
    move {}
    default { error "metal: unknown change '$kind'" }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach connection $connections {
    lassign [split $connection =] pin signal
    reconnect $inst $pin $signal $function
  }
  $inst setDoNotTouch $dont_touch
}
close $table
close $record

# The nets that gain a pin are routed again, and so are the spares' tie nets, whose wiring runs from pin to
# pin. The other nets that only lose a pin keep their wiring but the twig to it.
set reroute [dict keys $gained]
set cut {}
foreach name [lsort [dict keys $lost]] {
  if {[dict exists $gained $name]} {
    continue
  }
  if {[string match spare_*_low $name]} {
    lappend reroute $name
  } else {
    lappend cut $name
  }
}
set reroute [lsort $reroute]

# Every net routed again must lie on M1 to M4, so that no mask above M4 changes
set held_layers {M5 M6 M7 V4 V5 V6}
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach name $reroute {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers {}
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend layers [$layer getName]
      }
    } else {
      set layers [[$shape getTechLayer] getName]
    }
    foreach layer $layers {
      if {$layer in {M5 M6 M7}} {
        error "metal: net $name, routed again, has wiring on $layer"
      }
    }
  }
  odb::dbWire_destroy $wire
}

# tables for the cut and the routing session
set file [open $results/metal_reroute.txt w]
puts $file [join $reroute "\n"]
close $file
set file [open $results/metal_cut.tsv w]
puts $file "net\tinstance\tpin\tstate\tlayer\txmin\tymin\txmax\tymax"

# each pin shape of a net that is cut, in the die's coordinates
proc pin_shapes {file net_name iterm state} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [$box getBox]
      $transform apply $rect
      puts $file "$net_name\t[$inst getName]\t[[$iterm getMTerm] getName]\t$state\t[[$box getTechLayer] getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
    }
  }
}

foreach name $cut {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    pin_shapes $file $name $iterm kept
  }
  foreach pin [dict get $lost $name] {
    lassign $pin inst_name pin_name
    pin_shapes $file $name [[$block findInst $inst_name] findITerm $pin_name] lost
  }
}
close $file

puts "metal: $spares_used spares connected, [dict size $new_nets] new nets, [llength $reroute] nets to route, [llength $cut] nets cut"
write_db $results/7_metal.odb
write_def $results/7_metal.def
