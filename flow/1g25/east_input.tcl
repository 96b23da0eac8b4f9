# East input of the speed grade

# registers behind fft_out_ready
proc ready_registers {} {
  set found {}
  foreach end [get_fanout -from [get_ports fft_out_ready] -endpoints_only] {
    if {[get_property $end is_port]} {
      continue
    }
    set inst [get_property $end instance]
    if {[llength [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]]} {
      dict set found [get_full_name $inst] $inst
    }
  }
  if {![dict size $found]} {
    error "east_input: fft_out_ready reaches no register"
  }
  dict values $found
}

# late clock arrival at the slow corner
proc clock_arrival {inst} {
  get_property [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] arrival_max_rise
}

# worst setup path from fft_out_ready
proc ready_setup {} {
  set path [lindex [find_timing_paths -from [get_ports fft_out_ready] -path_delay max -corner slow \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "east_input: no constrained path from fft_out_ready"
  }
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# report and keep a stage's east input
proc report_east_input {stage} {
  lassign [ready_setup] slack endpoint
  puts [format "east_input: %s, fft_out_ready %+.1f ps at the slow corner, into %s" $stage $slack $endpoint]
  set lag_low -
  set lag_high -

  # lag on the clk_core mean once the tree is built
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set core_mean [mean [dict values [register_arrivals clk_core]]]
    set lags [lmap inst [ready_registers] { expr {[clock_arrival $inst] - $core_mean} }]
    set lag_low [format %.1f [tcl::mathfunc::min {*}$lags]]
    set lag_high [format %.1f [tcl::mathfunc::max {*}$lags]]
    puts [format "east_input: %s, %d registers behind fft_out_ready clocked %+.1f to %+.1f ps from the clk_core mean (%.1f ps) at the slow corner" \
      $stage [llength $lags] $lag_low $lag_high $core_mean]
  }

  # replace the stage's row of the table
  set file $::env(RESULTS)/east_input.tsv
  set header "stage\tslack_ps\tendpoint\tlag_min_ps\tlag_max_ps"
  set line [join [list $stage [format %.1f $slack] $endpoint $lag_low $lag_high] "\t"]
  set lines [list $header]
  set replaced 0
  if {[file exists $file]} {
    set in [open $file]
    foreach old [lrange [split [string trim [read $in]] "\n"] 1 end] {
      if {[lindex [split $old "\t"] 0] eq $stage} {
        set old $line
        set replaced 1
      }
      lappend lines $old
    }
    close $in
  }
  if {!$replaced} {
    lappend lines $line
  }
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
}
