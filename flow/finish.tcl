# Finish: fill, final database, netlist and views
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/metrics.tcl
source [file dirname [info script]]/clocks.tcl

read_db $::env(RESULTS)/7_eco.odb
set_wire_estimates
set_layers

# fill the gaps in the rows, then join the fillers' supply pins
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_legal
check_slvt 28
check_supplies

write_stage 8_final
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULTS)/8_final.v

# Take the keep-out's routing obstructions out before the abstract, which would otherwise show the
# corner blocked on M1-M5 to the chip. The database and DEF above keep them.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $::env(RESULTS)/8_final.lef

# The abstract also copies the cells' threshold-voltage implants as obstructions; a chip routes only on
# metal, so keep the obstructions of the routing layers alone.
proc keep_routing_obstructions {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {![regexp {^M[1-7]$} $layer]}]
    }
    if {$skip} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "finish: $dropped lines of implant obstructions left out of the abstract"
}
keep_routing_obstructions $::env(RESULTS)/8_final.lef

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/8_final.spef
set ::clock_tree_built 1
read_constraints
write_sdc $::env(RESULTS)/8_final.sdc
report_checks -path_delay max -corner slow -group_path_count 3
report_checks -path_delay min -corner fast -group_path_count 3
report_clock_targets finish
puts [format "finish: WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [hold_slack]]
check_constraints
record_metrics finish
