# Timing views of the routed block, one corner a session
source [file dirname [info script]]/setup.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner a session, not '$corner'"
}

read_db $::env(RESULTS)/8_final.odb
set_wire_estimates

# extract the routed wires; the kit has one RC model, so each corner's SPEF comes from the same rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/8_final_$corner.spef

# time against the built tree in the functional mode
set ::clock_tree_built 1
read_constraints
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

# The model is written from an SDC without set_driving_cell, because the driver's delay would
# otherwise go into every arc from a port.
write_timing_model -corner $corner -library_name ofdm_acq_$corner -cell_name $::env(DESIGN) \
  $::env(RESULTS)/8_final_$corner.lib

# scale the delay tables of every clock-to-output arc, early ones by the early derate
proc derate_output_arcs {path derates} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  set depth 0
  set scaled 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth == 0} {
      lappend kept $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set text [join $group "\n"]
    if {[regexp {timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $text]} {
      set factor [dict get $derates [expr {[regexp {sdf_cond\s*:} $text] ? "early" : "late"}]]
      set table ""
      set group [lmap row $group {
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $row -> table]} {
          set row
        } elseif {$table in {cell_rise cell_fall} && [regexp {^\s*values\(|^\s*"} $row]} {
          scale_numbers $row $factor
        } else {
          set row
        }
      }]
      incr scaled
    }
    lappend kept {*}$group
    set group {}
  }
  if {!$scaled} {
    error "views: no clock-to-output arc found in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  return $scaled
}

proc scale_numbers {row factor} {
  set scaled ""
  while {[regexp -indices -- {-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?} $row match]} {
    lassign $match first last
    set value [format %.2f [expr {[string range $row $first $last] * $factor}]]
    if {[string first . $value] >= 0} {
      set value [string trimright [string trimright $value 0] .]
    }
    append scaled [string range $row 0 $first-1] $value
    set row [string range $row $last+1 end]
  }
  return $scaled$row
}

# The writer leaves the constraints' derates out of the clock-to-output arcs, though its setup and
# hold arcs carry them, and it keeps the early arcs in the groups with an sdf_cond. Scale those arcs
# by the design-wide derates, so that the model reads as the block does alone.
set file [open $::env(SDC_FUNC)]
set sdc [read $file]
close $file
set derates {}
foreach side {early late} {
  set found [regexp -all -inline -line "^set_timing_derate -$side (\\S+)\\s*$" $sdc]
  if {[llength $found] != 2} {
    error "views: $::env(SDC_FUNC) sets no single design-wide -$side derate"
  }
  dict set derates $side [lindex $found 1]
}
set scaled [derate_output_arcs $::env(RESULTS)/8_final_$corner.lib $derates]
puts "views: $scaled clock-to-output arcs derated by [dict get $derates early] early and [dict get $derates late] late"
puts "views: wrote 8_final_$corner.lib and 8_final_$corner.spef"
