# Speed grade figures at the end of a stage
set grade_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $grade_dir] clocks.tcl]
source [file join $grade_dir east_input.tcl]

# east input
report_east_input $stage

# Clock figures once the tree is built: late arrivals at the slow corner and early ones at the fast corner,
# as the timer reads them in this session, derates included.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # keep other stages' rows
  set figures_file $::env(RESULTS)/clock_figures.tsv
  set figure_lines [list "stage\tclock\tcorner\tregisters\tmin_ps\tmean_ps\tmax_ps\tskew_ps\tmemory_lead_min_ps\tmemory_lead_max_ps"]
  if {[file exists $figures_file]} {
    set in [open $figures_file]
    foreach old [lrange [split [string trim [read $in]] "\n"] 1 end] {
      if {[lindex [split $old "\t"] 0] ne $stage} {
        lappend figure_lines $old
      }
    }
    close $in
  }

  # registers and SRAMs by clock and corner
  set macros [macro_masters]
  foreach clock {clk_core clk_smp clk_ring} {
    set clock_pins [all_registers -clock $clock -clock_pins -edge_triggered]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set register_times {}
      set memory_times {}
      foreach pin $clock_pins {
        if {[get_property [$pin instance] ref_name] in $macros} {
          lappend memory_times [get_property $pin $property]
        } else {
          lappend register_times [get_property $pin $property]
        }
      }
      set low [tcl::mathfunc::min {*}$register_times]
      set high [tcl::mathfunc::max {*}$register_times]
      set average [mean $register_times]
      set lead_low -
      set lead_high -
      set lead_text ""
      if {[llength $memory_times]} {
        set lead_low [format %.1f [expr {$average - [tcl::mathfunc::max {*}$memory_times]}]]
        set lead_high [format %.1f [expr {$average - [tcl::mathfunc::min {*}$memory_times]}]]
        set lead_text ", [llength $memory_times] SRAMs $lead_low to $lead_high ps ahead"
      }
      puts [format "clocks: %s, %s at the %s corner: %d registers %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps%s" \
        $stage $clock $corner [llength $register_times] $low $average $high [expr {$high - $low}] $lead_text]
      lappend figure_lines [join [list $stage $clock $corner [llength $register_times] [format %.1f $low] [format %.1f $average] \
        [format %.1f $high] [format %.1f [expr {$high - $low}]] $lead_low $lead_high] "\t"]
    }
  }

  # write the table
  set out [open $figures_file w]
  puts $out [join $figure_lines "\n"]
  close $out
}
