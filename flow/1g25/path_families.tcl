# Failing setup endpoints at the slow corner, by path family
source [file join [file dirname [info script]] .. setup.tcl]

set stage $::env(STAGE)
set table $::env(FAMILY_TABLE)
set limit [expr {[info exists ::env(FAMILY_SLACK_PS)] ? $::env(FAMILY_SLACK_PS) : 0.0}]

# Time a stage after the tree with its propagated clocks.
if {[regexp {^[4-8]_} $stage]} {
  set ::clock_tree_built 1
}

read_db $::env(RESULTS)/$stage.odb
read_constraints
set_wire_estimates
set_layers
estimate_parasitics -placement

# Name a pin's family by its unit and register, without bit indices and generate labels.
proc family_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [regsub {\[[0-9]+\]$} $name {}]"
  }
  set instance [file dirname $name]
  set parts [split $instance .]
  set unit [lindex $parts 0]
  set register [regsub -all {\[[0-9]+\]} [join [lrange $parts 1 end] .] {}]
  regsub -all {\\} $register {} register
  regsub {\$.*$} $register {} register
  if {$register eq ""} {
    set register $unit
    set unit top
  }
  return "$unit $register"
}

# every endpoint under the limit, its worst path only
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
puts "path_families: [llength $paths] setup endpoints under $limit ps at the slow corner on $stage"

array set count {}
array set worst {}
array set start {}
foreach path $paths {
  set end_pin [$path pin]
  set slack [expr {[$path slack] * 1e12}]
  set start_pin [get_property $path startpoint]
  set family [family_of $end_pin]
  if {![info exists count($family)]} {
    set count($family) 0
    set worst($family) $slack
    set start($family) [family_of $start_pin]
  }
  incr count($family)
  if {$slack < $worst($family)} {
    set worst($family) $slack
    set start($family) [family_of $start_pin]
  }
}

# families from the worst
set rows {}
foreach family [array names count] {
  lappend rows [list $family $count($family) $worst($family) $start($family)]
}
set rows [lsort -real -index 2 $rows]
set file [open $table w]
puts $file "unit\tregister\tendpoints\tworst_ps\tworst_from"
foreach row $rows {
  lassign $row family number slack from
  lassign $family unit register
  puts $file [format "%s\t%s\t%d\t%.1f\t%s" $unit $register $number $slack $from]
}
close $file
puts "path_families: [llength $rows] families written to $table"
