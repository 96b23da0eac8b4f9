# Clock arrival figures

# names of the macro masters, whose clock pins stay out of the register figures
proc macro_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# arrival of each register clock pin of one clock at the slow corner, macros aside
proc register_arrivals {clock} {
  set macros [macro_masters]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] in $macros} {
      continue
    }
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# find the registers right behind input ports and right before output ports, through buffers and inverters
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {$output != [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] != $output && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# memory instances of the block
proc memory_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

# Report the clock targets of a stage: each memory's lead on its clock's register mean at the slow corner,
# the port registers' distance from that mean, and every memory input's hold slack at the fast corner.
# The full list goes to RESULTS/clock_targets_STAGE.rpt.
proc report_clock_targets {stage} {
  set report [open $::env(RESULTS)/clock_targets_$stage.rpt w]

  # register spread by clock
  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set values [dict values [register_arrivals $name]]
    if {![llength $values]} {
      continue
    }
    dict set means $name [mean $values]
    set line [format "clock %s: registers from %.1f to %.1f ps, mean %.1f ps at the slow corner" \
      $name [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $means $name]]
    puts $report $line
    puts "clocks: $line"
  }

  # memory clock pins against their clock's mean
  set leads {}
  foreach name [memory_instances] {
    set pin [get_pins $name/clk]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set arrival [get_property $pin arrival_max_rise]
    set lead [expr {[dict get $means $clock] - $arrival}]
    lappend leads $lead
    puts $report [format "memory %s: clock at %.1f ps, %.1f ps ahead of the %s mean" $name $arrival $lead $clock]
  }
  if {[llength $leads]} {
    puts [format "clocks: %d memories %.1f to %.1f ps ahead of their registers' mean at the slow corner (aim 100)" \
      [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }

  # port registers against their clock's mean
  set port_flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(clk_|rst_|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach name [port_registers $bterm] {
      dict set port_flops [string map {\\ {}} $name] 1
    }
  }
  set spread 0.0
  set worst ""
  dict for {clock clock_mean} $means {
    dict for {pin arrival} [register_arrivals $clock] {
      set inst [string map {\\ {}} [join [lrange [split $pin /] 0 end-1] /]]
      if {[dict exists $port_flops $inst] && abs($arrival - $clock_mean) > $spread} {
        set spread [expr {abs($arrival - $clock_mean)}]
        set worst $pin
      }
    }
  }
  puts $report [format "port registers: within %.1f ps of their clock's mean, worst %s" $spread $worst]
  puts [format "clocks: port registers within %.1f ps of their clock's mean at the slow corner (aim 45)" $spread]

  # hold at every memory input at the fast corner, shift paths included
  scan_enable free
  set inputs {}
  foreach name [memory_instances] {
    lappend inputs {*}[get_pins -filter "direction == input" $name/*]
  }
  set paths [find_timing_paths -path_delay min -corner fast -to $inputs -group_path_count [llength $inputs] \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst_by_memory {}
  puts $report "memory input hold at the fast corner (library hold 50 ps)"
  foreach path $paths {
    set pin [get_full_name [$path pin]]
    set slack [get_property $path slack]
    set memory [join [lrange [split $pin /] 0 end-1] /]
    if {![dict exists $worst_by_memory $memory] || $slack < [lindex [dict get $worst_by_memory $memory] 0]} {
      dict set worst_by_memory $memory [list $slack $pin]
    }
    puts $report [format "  %-48s %7.1f ps" $pin $slack]
  }
  scan_enable held
  set short 0
  dict for {memory worst} $worst_by_memory {
    lassign $worst slack pin
    puts [format "clocks: memory %s worst input hold %.1f ps at %s" $memory $slack [lindex [split $pin /] end]]
    if {$slack < 0} {
      incr short
    }
  }
  puts "clocks: [llength $paths] memory inputs timed for hold, $short memories short"
  close $report
}
