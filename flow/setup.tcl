# Common set-up of every layout stage
set_thread_count $::env(THREADS)

# read the technology and the cells where no database carries them
proc read_technology {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
}

# read the slow and fast corners (or those in CORNERS), memories last
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# read the constraints of the functional mode, failing on any object that matches nothing
# Read scan_en free, then hold it at 0 by default as the functional mode does. Hold repair and the
# buffering of scan_en free it again, so that the shift paths (QN to the next SI) get hold repair too.
set ::scan_en_free 1
proc scan_enable {state} {
  if {$state eq "held"} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}

# Worst hold slack at the fast corner, shift paths included. Timing with scan_en held by case analysis
# reads the full adders' CI to SN arcs up to 20 ps faster than with it free, so take the worse of both.
proc hold_slack {} {
  set held [worst_slack -min -corner fast]
  scan_enable free
  set free [worst_slack -min -corner fast]
  scan_enable held
  return [expr {min($held, $free)}]
}

# Repair slew, load and fanout with scan_en and scan_mode free. Repair passes over a net that case
# analysis holds constant, and scan_mode's net reaches the bypass of every reset synchronizer.
proc repair_design_free {} {
  scan_enable free
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_mode]
  scan_enable held
}

proc read_constraints {} {
  with_output_to_variable messages { read_sdc $::env(SDC_FUNC) }
  puts -nonewline $messages
  set unmatched [regexp -all -line {not found\.|does nothing} $messages]
  if {$unmatched} {
    error "checks: $unmatched constraints of $::env(SDC_FUNC) match nothing"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  scan_enable held
}

# set wire estimates (M1-M7 from the kit's correlation figures)
proc set_wire_estimates {} {
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
  foreach via {V1 V2 V3} {
    set_layer_rc -via $via -resistance 1.72E-02
  }
  foreach via {V4 V5} {
    set_layer_rc -via $via -resistance 1.18E-02
  }
  set_layer_rc -via V6 -resistance 8.20E-03
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
  # The clock is routed on M4 and M5, so its wires take M5's figures, not the kit's 51 ohm/um.
  set_wire_rc -clock -layer M5
}

# limit routing to M2-M7, clocks to M4-M7
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# bar cells without use here (weak xp cells, latches, flops without a scan twin)
proc set_cell_limits {} {
  set_dont_use $::env(DONT_USE)
}

# follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Hold kept in hand at the fast corner, in ps. A block's hold reads a few ps worse inside a chip's flat
# timing than alone, so repair aims above zero: HOLD_MARGIN for repair_timing before routing, and
# HOLD_MARGIN_ECO for the pads of the routed database.
set ::hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 15.0}]
set ::hold_margin_eco [expr {[info exists ::env(HOLD_MARGIN_ECO)] ? $::env(HOLD_MARGIN_ECO) : 10.0}]

# Pad hold at the fast corner: one cell in front of each end under the margin per round, where the slow
# corner leaves room for it. Ends are all (empty list) or the pins given, timed with scan_en free or
# held. The new nets stay unannotated until the caller estimates or extracts again.
proc pad_hold {name margin {ends {}} {cell BUFx2_ASAP7_75t_L} {scan free}} {
  scan_enable $scan
  for {set round 0} {$round < 4} {incr round} {
    set padded 0
    set options [list -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends]} {
      lappend options -to $ends
    }
    foreach path [find_timing_paths {*}$options] {
      set pin [$path pin]
      if {[get_property $pin slack_max] < 40.0} {
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name ${name}_${round} -net_name ${name}_${round}
      incr padded
    }
    puts "$name: round $round padded $padded hold ends"
    if {!$padded} {
      break
    }
  }
  scan_enable held
}

# write a stage's database and DEF
proc write_stage {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
  puts "stage: wrote $name.odb and $name.def"
}
