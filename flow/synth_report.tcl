# Synthesis report
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/metrics.tcl

read_technology
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_constraints

# count cells by the instance at the top that holds them (names keep the hierarchy)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set cells {}
array set flops {}
array set macros {}
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set module "(top)"
  if {[string first . $name] > 0} {
    set module [lindex [split $name .] 0]
  }
  foreach count {cells flops macros area} {
    if {![info exists ${count}($module)]} {
      set ${count}($module) 0
    }
  }
  if {[$master isBlock]} {
    incr macros($module)
    continue
  }
  incr cells($module)
  set area($module) [expr {$area($module) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isSequential]} {
    incr flops($module)
  }
}

set out [open $::env(RESULTS)/cells_by_module.txt w]
puts $out [format "%-24s %8s %8s %7s %10s" instance cells flops macros area_um2]
set total_cells 0
set total_flops 0
set total_macros 0
set total_area 0.0
foreach module [lsort [array names cells]] {
  puts $out [format "%-24s %8d %8d %7d %10.1f" $module $cells($module) $flops($module) $macros($module) $area($module)]
  incr total_cells $cells($module)
  incr total_flops $flops($module)
  incr total_macros $macros($module)
  set total_area [expr {$total_area + $area($module)}]
}
puts $out [format "%-24s %8d %8d %7d %10.1f" total $total_cells $total_flops $total_macros $total_area]
close $out
puts "synth_report: wrote cells_by_module.txt, $total_cells cells, $total_flops flops"

# time with ideal clocks and no wires
report_checks -path_delay max -corner slow -format end -group_path_count 5
record_metrics synth
