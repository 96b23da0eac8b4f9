# Port arcs of the routed block or of its timing model

set side $::env(VIEWS_SIDE)
set corner $::env(CORNERS)
set table_path $::env(VIEWS_TABLE)

# input slew (ps) and output load (fF) at which both sides are timed
set boundaries {{0 4} {40 1}}

# inputs left out, each with the reason
set untimed {
  {^rst_(core|smp|ring)_n$} "set_max_delay -ignore_clock_latency, which a setup arc cannot carry"
  {^scan_(en|mode)$} "held at 0 by case analysis"
}

proc progress {message} {
  puts "views_check: $message"
}

# read the model's port names and directions from its Liberty text
proc liberty_ports {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set ports {}
  foreach {match name direction} [regexp -all -inline {\n\s*pin\("([^"]+)"\)\s*\{\s*\n\s*direction\s*:\s*(\w+)\s*;} $text] {
    lappend ports $name $direction
  }
  if {![llength $ports]} {
    error "views_check: no pin found in $path"
  }
  return $ports
}

# write a wrapper that places the model once, each port on a top port of the same name
proc write_wrapper {path cell ports} {
  set widths {}
  set directions {}
  foreach {name direction} $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set low [expr {[dict exists $widths $base] ? min([lindex [dict get $widths $base] 0], $index) : $index}]
      set high [expr {[dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $index) : $index}]
      dict set widths $base [list $low $high]
      dict set directions $base $direction
    } else {
      dict set directions $name $direction
    }
  }
  set file [open $path w]
  puts $file "module views_wrapper ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? " \[[lindex [dict get $widths $name] 1]:[lindex [dict get $widths $name] 0]\]" : ""}]
    puts $file "  $direction$range $name;"
  }
  set pins [lmap name [dict keys $directions] { format ".%s(%s)" $name $name }]
  puts $file "  $cell u_block ([join $pins {, }]);"
  puts $file "endmodule"
  close $file
}

# the clocks of the constraints, each with its period
proc constraint_clocks {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set lines [regexp -all -inline -line {^create_clock .*$} $text]
  if {![llength $lines]} {
    error "views_check: $sdc creates no clock"
  }
  return $lines
}

proc untimed_reason {name} {
  foreach {pattern reason} $::untimed {
    if {[regexp $pattern $name]} {
      return $reason
    }
  }
  return ""
}

proc data_ports {direction} {
  set names {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne $direction || [regexp {^clk_} $name] || [untimed_reason $name] ne ""} {
      continue
    }
    lappend names $name
  }
  return [lsort -dictionary $names]
}

# Each arc is the requirement at the port against the clock's edge at its own port: setup and hold
# of an input, the latest and earliest clock-to-output of an output, all in ps.
proc record_arcs {table boundary port check edge ends} {
  set found 0
  foreach end $ends {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    if {$start_clock eq "" || $end_clock eq ""} {
      continue
    }
    set launch [get_name $start_clock]
    set capture [get_name $end_clock]
    if {$launch ne $capture} {
      puts $table [join [list {*}$boundary $port $launch $check $edge "cross:$capture"] "\t"]
      incr found
      continue
    }
    set arrival [get_property $end arrival]
    set required [get_property $end required]
    set start_arrival [get_property [lindex [get_property $end points] 0] arrival]
    set period [get_property $end_clock period]
    switch $check {
      setup { set value [expr {($arrival - $start_arrival) - ($required - $period)}] }
      hold { set value [expr {$required - ($arrival - $start_arrival)}] }
      late - early { set value $arrival }
    }
    puts $table [join [list {*}$boundary $port $launch $check $edge [format %.3f $value]] "\t"]
    incr found
  }
  return $found
}

# keep the paths of one clock, or all where none is named
proc keep_clock {ends property clock} {
  if {$clock eq ""} {
    return $ends
  }
  set kept {}
  foreach end $ends {
    set found [get_property $end $property]
    if {$found ne "" && [get_name $found] eq $clock} {
      lappend kept $end
    }
  }
  return $kept
}

proc time_ports {table boundary {clock ""}} {
  set arcs 0
  foreach port [data_ports input] {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1]
        set ends [keep_clock $ends endpoint_clock $clock]
        incr arcs [record_arcs $table $boundary $port $check $edge $ends]
      }
    }
  }
  foreach port [data_ports output] {
    foreach edge {rise fall} {
      foreach {check delay} {late max early min} {
        set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1]
        set ends [keep_clock $ends startpoint_clock $clock]
        incr arcs [record_arcs $table $boundary $port $check $edge $ends]
      }
    }
  }
  return $arcs
}

# load the routed block with its SPEF and the views' constraints, or the model in a wrapper
if {$side eq "flat"} {
  source [file join [file dirname [info script]] .. flow setup.tcl]
  read_db $::env(RESULTS)/8_final.odb
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_constraints
} elseif {$side eq "model"} {
  set ports [liberty_ports $::env(VIEWS_LIB)]
  set wrapper [file rootname $table_path].v
  write_wrapper $wrapper $::env(DESIGN) $ports
  read_liberty $::env(VIEWS_LIB)
  read_verilog $wrapper
  link_design views_wrapper
  foreach line [constraint_clocks $::env(SDC_FUNC)] {
    eval $line
  }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] { list -group $clock }]]
} else {
  error "views_check: VIEWS_SIDE is flat or model, not '$side'"
}

# Uncertainty is the chip's to add, once, so it stays out of both sides. Derates stay in the flat side,
# because the model is meant to carry them.
set_clock_uncertainty 0 [all_clocks]

set table [open $table_path w]
puts $table [join {slew_ps load_ff port clock check edge value_ps} "\t"]
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
  set reason [untimed_reason $port]
  if {$reason ne ""} {
    puts $table [join [list - - $port - untimed - $reason] "\t"]
  }
}
foreach boundary $boundaries {
  lassign $boundary slew load
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]
  if {$side eq "flat"} {
    set arcs [time_ports $table $boundary]
  } else {
    set arcs 0
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
      set_input_delay 0 -clock $clock [get_ports [data_ports input]]
      set_output_delay 0 -clock $clock [get_ports [data_ports output]]
      incr arcs [time_ports $table $boundary $clock]
    }
  }
  progress "$side $corner: $arcs arcs at $slew ps input slew and $load fF load"
}
close $table
progress "$side $corner: wrote $table_path"
