# Metal-only change: the changed nets routed on M2 to M4 around every other net, held as special wiring
source [file join [file dirname [info script]] .. .. flow setup.tcl]

# A database written by the flow is not read here: the session starts from the DEF.
read_technology
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

set route {}
set file [open $::env(METAL_ROUTE)]
foreach name [split [string trim [read $file]] "\n"] {
  dict set route $name 1
}
close $file

# hold every other net: its wires become special wires of the same shapes, which the router leaves alone
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal: $held nets held as $boxes special shapes, [dict size $route] nets to route"

foreach name [dict keys $route] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "metal: net $name is missing or still has wiring"
  }
}

# Route the changed nets one free track apart from other wires, so that the wires held beside them keep
# nearly the coupling that they had
create_ndr -name metal_spaced -spacing $::env(METAL_SPACING)
foreach name [dict keys $route] {
  assign_ndr -ndr metal_spaced -net $name
}
puts "metal: [dict size $route] nets routed at the spacing $::env(METAL_SPACING)"

# route on M2 to M4 alone, so that no via reaches M5
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $::env(RESULTS)/metal_route_congestion.rpt

# A further call starts from the wires that the last one left, and can clear what that one could not.
proc route_violations {path} {
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(RESULTS)/metal_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
  set violations [route_violations $::env(RESULTS)/metal_route_drc.rpt]
  puts "metal: routing call $call left $violations violations"
  if {!$violations} {
    break
  }
}

write_def $::env(RESULTS)/metal_routed.def
