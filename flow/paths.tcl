# Critical paths and clock figures of the routed block
source [file dirname [info script]]/setup.tcl

set corner $::env(CORNERS)
set mode $::env(MODE)
set out $::env(PATHS_DIR)
if {[llength $corner] != 1} {
  error "paths: one corner a session, not '$corner'"
}
file mkdir $out

read_db $::env(RESULTS)/8_final.odb

# A corner without a SPEF of its own reads the finish stage's, which equals the others, since the kit
# has one RC model.
set spef $::env(RESULTS)/8_final_$corner.spef
if {![file exists $spef]} {
  set spef $::env(RESULTS)/8_final.spef
}
read_spef $spef

# Read the mode's constraints with their own case analysis, after the parasitics, since the port
# budgets count from the registers' mean clock arrival.
set ::scan_en_free 0
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# register and memory sets
set memories [get_cells -filter "ref_name == fakeram7_2048x39" *]
proc flops {{clock ""}} {
  set options [list -edge_triggered -cells]
  if {$clock ne ""} {
    lappend options -clock $clock
  }
  get_cells -filter "ref_name != fakeram7_2048x39" [all_registers {*}$options]
}

# path groups of each mode: name, then the arguments that select its paths
if {$mode eq "func"} {
  set core_flops [flops clk_core]
  set groups [list \
    all {} \
    core_registers [list -from $core_flops -to $core_flops] \
    sram_read [list -from $memories] \
    sram_input [list -to $memories] \
    east_input [list -from [get_ports {fft_out_ready fft_bin_*}]] \
    east_output [list -to [get_ports {fft_out_valid fft_out_sop fft_out_i* fft_out_q*}]] \
    west_input [list -from [get_ports fe_smp_*]] \
    west_output [list -to [get_ports fe_corr_*]] \
    north_output [list -to [get_ports plc_*]] \
    south_input [list -from [get_ports {ring_in_valid ring_in_data* ring_id*}]] \
    south_output [list -to [get_ports {ring_out_valid ring_out_data*}]] \
    scan_input [list -from [get_ports {scan_in* scan_en}]] \
    scan_output [list -to [get_ports scan_out*]]]
} else {
  set all_flops [flops]
  set scan_inputs [get_pins -of_objects $all_flops -filter "lib_pin_name == SI"]
  set groups [list \
    all {} \
    scan_chains [list -from $all_flops -to $scan_inputs] \
    scan_input [list -from [get_ports scan_in*]] \
    scan_output [list -to [get_ports scan_out*]]]
}

# Report the worst path of each group, setup then hold, with one line a group in the table
set report [open $out/paths_${corner}_$mode.rpt w]
set table [open $out/paths_${corner}_$mode.tsv w]
puts $table "corner\tmode\tgroup\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  foreach {group selection} $groups {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$selection] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      puts "paths: $corner $mode $group $check: no constrained path"
      puts $table "$corner\t$mode\t$group\t$check\t-\t-\t-"
      continue
    }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts [format "paths: %s %s %-15s %-5s %9.1f ps  %s -> %s" $corner $mode $group $check $slack $start $end]
    puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $corner $mode $group $check $slack $start $end]
    puts $report "=== $group, $check, $mode mode, $corner corner"
    with_output_to_variable text {
      report_checks -path_delay $delay -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $report $text
  }
}
close $table
close $report

if {$mode ne "func"} {
  exit
}

# Clock figures without the OCV derates, counted from the tree's root, so that the constraints'
# driver on the clock pin stays out of the insertion delay
unset_timing_derate
proc arrival {pin} {
  get_property $pin arrival_max_rise
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set figures [open $out/clocks_$corner.tsv w]
puts $figures "corner\tclock\tregisters\troot_ps\tmin_ps\tmean_ps\tmax_ps\tskew_ps\tmemories\tadvance_min_ps\tadvance_max_ps"
foreach clock {clk_core clk_smp clk_ring} {
  set roots [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  set root [tcl::mathfunc::min {*}[lmap pin $roots { arrival $pin }]]

  # register clock pins, memories apart
  set arrivals {}
  set memory_arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set time [expr {[arrival $pin] - $root}]
    if {[get_property [$pin instance] ref_name] eq "fakeram7_2048x39"} {
      lappend memory_arrivals $time
    } else {
      lappend arrivals $time
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set average [mean $arrivals]

  # memory clock advance on the registers' mean
  set advance_low -
  set advance_high -
  if {[llength $memory_arrivals]} {
    set advance_low [format %.1f [expr {$average - [tcl::mathfunc::max {*}$memory_arrivals]}]]
    set advance_high [format %.1f [expr {$average - [tcl::mathfunc::min {*}$memory_arrivals]}]]
  }
  puts [format "paths: clock %s at %s: %d registers, %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps, root %.1f ps, memory advance %s to %s ps" \
    $clock $corner [llength $arrivals] $low $average $high [expr {$high - $low}] $root $advance_low $advance_high]
  puts $figures [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%s\t%s" $corner $clock [llength $arrivals] $root \
    $low $average $high [expr {$high - $low}] [llength $memory_arrivals] $advance_low $advance_high]
}
close $figures

# the tool's own skew report, for comparison
report_clock_skew -digits 1
