# Setup and hold slack of every timing endpoint of a routed block, one corner and mode a session
source [file join [file dirname [info script]] .. .. flow setup.tcl]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "endpoint_slacks: one corner a session, not '$corner'"
}
read_db $::env(RESULTS)/8_final.odb
read_spef $::env(RESULTS)/8_final.spef

# The mode's constraints with their own case analysis, after the parasitics. The port budgets count from
# the register nearest the mean clock arrival; with REFERENCE_PINS they count from the registers named
# there instead, so that two layouts are compared against the same reference.
set ::scan_en_free 0
set ::clock_tree_built 1
set sdc $::env(MODE_SDC)
if {[info exists ::env(REFERENCE_PINS)] && $::env(REFERENCE_PINS) ne ""} {
  set file [open $::env(REFERENCE_PINS)]
  set references [split [string trim [read $file]] "\n"]
  close $file
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach line $references {
    lassign [split $line "\t"] mode clock pin
    if {$mode eq $::env(MODE)} {
      set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    }
  }
  set sdc $::env(SLACK_TABLE).sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# the reference register of each clock's port budgets
set file [open $::env(SLACK_TABLE).references w]
foreach clock {clk_core clk_smp clk_ring} {
  set reference [at_mean_arrival $clock]
  puts $file "$::env(MODE)\t$clock\t[get_full_name [lindex $reference end]]"
}
close $file

set ends [concat [get_pins [all_registers -data_pins]] [get_ports [all_outputs]]]
set file [open $::env(SLACK_TABLE) w]
puts $file "endpoint\tsetup_ps\thold_ps"
set count 0
foreach end $ends {
  set name [get_full_name $end]
  set setup [get_property $end slack_max]
  set hold [get_property $end slack_min]
  puts $file [format "%s\t%s\t%s" $name $setup $hold]
  incr count
}
close $file
puts "endpoint_slacks: $count endpoints of $corner in mode $::env(MODE)"
