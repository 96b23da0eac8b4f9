# Hold buffers by class
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocks.tcl

read_db $::env(RESULTS)/$::env(STAGE).odb
set block [ord::get_db_block]

# registers right behind input ports and right before output ports
set port_flops {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk_|rst_|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach name [port_registers $bterm] {
    dict set port_flops $name 1
  }
}

# Follow a hold buffer's output through further buffers to the pins that it pads, and name the class
# of the first: scan in, memory input, port, or register to register.
proc pad_class {inst port_flops} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        return port
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
          return memory_input
        }
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            return scan_in
          }
          if {[dict exists $port_flops [$load getName]]} {
            return port
          }
          return register
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return other
}

# Hold buffers go by the names that repair and padding give them: hold* from repair before routing,
# memory_hold* from the memory input pads, port_hold* from the delay cells at the input ports, eco_hold*
# from the pads on the extracted database.
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold\d+$} $name]} {
    set kind repair
  } elseif {[string match memory_hold* $name]} {
    set kind memory_pad
  } elseif {[string match port_hold* $name]} {
    set kind port_pad
  } elseif {[string match eco_hold* $name]} {
    set kind eco_pad
  } else {
    continue
  }
  dict incr counts "$kind [pad_class $inst $port_flops]"
}

set total 0
set out [open $::env(HOLD_CLASSES) w]
puts $out "kind\tclass\tbuffers"
foreach key [lsort [dict keys $counts]] {
  lassign $key kind class
  puts $out "$kind\t$class\t[dict get $counts $key]"
  puts "hold_classes: $kind $class [dict get $counts $key]"
  incr total [dict get $counts $key]
}
close $out
puts "hold_classes: $total hold buffers in $::env(STAGE)"
