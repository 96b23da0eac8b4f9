# Global placement and scan stitch
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/metrics.tcl

read_db $::env(RESULTS)/2_floorplan.odb
read_constraints
set_wire_estimates
set_layers
set_cell_limits

global_placement -timing_driven -density 0.60

# Move cells off the keep-out to its west edge. The placer's timing repair adds buffers that may land
# there, since a blockage only lowers the density that the placer sees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "place_gpl: no placement blockage in the north-east corner"
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
    $inst setLocation [expr {[$keepout xMin] - [$box dx] - $dbu}] [$box yMin]
    incr moved
  }
}
puts "place_gpl: moved $moved cells off the keep-out"

source [file dirname [info script]]/scan_stitch.tcl

estimate_parasitics -placement
report_checks -path_delay max -corner slow -format end -group_path_count 5
check_constraints
check_macros 30.0
check_supplies -floorplanning
record_metrics place_gpl

write_stage 3_1_gpl
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS)/3_1_gpl.v

# Write a copy of the netlist without the scan outputs, which the RTL ties low, and without spare
# cells, which it lacks, for the equivalence check.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
set spare_nets [lmap net [$block getNets] { expr {[string match spare_*_low [$net getName]] ? $net : [continue]} }]
foreach net $spare_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $spare_nets {
  odb::dbNet_destroy $net
}
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS)/3_1_gpl_equiv.v
