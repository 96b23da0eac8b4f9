# Clock arrival at the sinks of given leaf nets against the mean of their clock, one corner a session
source [file join [file dirname [info script]] .. .. flow setup.tcl]

set corner $::env(CORNERS)
read_db $::env(RESULTS)/8_final.odb
read_spef $::env(RESULTS)/8_final.spef
set ::scan_en_free 0
set ::clock_tree_built 1
read_sdc constraints/ofdm_acq_func.sdc
set_propagated_clock [all_clocks]

set file [open $::env(ARRIVAL_TABLE) w]
puts $file "net\tsink\tlate_ps\tearly_ps\tclock_mean_ps"
foreach name $::env(LEAF_NETS) {
  set net [get_nets $name]
  set clock [expr {[string match *clk_ring $name] ? "clk_ring" : "clk_core"}]
  set mean [format %.2f [mean_clock_arrival $clock]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set late [format %.2f [get_property $pin arrival_max_rise]]
    set early [format %.2f [get_property $pin arrival_min_rise]]
    puts $file "$name\t[get_full_name $pin]\t$late\t$early\t$mean"
  }
}
close $file
puts "leaf_arrivals: $corner written"
