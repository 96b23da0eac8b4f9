# Port registers at their pins

# The first register behind every fe_*, fft_* and plc_* input and the last one before every such output
# is fixed on the free site nearest to its pin, so that global placement builds the rest around it.

# Registers behind an input that reaches them through logic (a reset gate, the ready handshake): those of
# the fewest logic levels, up to three.
proc registers_through_logic {bterm} {
  set nets [list [$bterm getNet]]
  for {set level 0} {$level <= 3} {incr level} {
    set found {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found [$inst getName]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set nets $next
  }
  return {}
}

set port_radius [um 30.0]
set placed_ports 0
set farthest 0.0
set unplaced {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {![regexp {^(fe_|fft_|plc_)} $name]} {
    continue
  }
  set flops [port_registers $bterm]
  if {![llength $flops] && [$bterm getIoType] eq "INPUT"} {
    set flops [registers_through_logic $bterm]
  }
  if {![llength $flops]} {
    lappend unplaced $name
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach flop_name [lsort -unique $flops] {
    set inst [$block findInst $flop_name]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set distance [place_on_free_site $inst $pin_x $pin_y $port_radius]
    if {$distance < 0} {
      lappend unplaced $flop_name
      continue
    }
    set farthest [expr {max($farthest, $distance / double($dbu))}]
    incr placed_ports
  }
}
if {[llength $unplaced]} {
  error "floorplan: no port register placed within 30 um for [llength $unplaced] ports or registers: [lrange $unplaced 0 9]"
}
puts [format "floorplan: %d port registers fixed at their pins, the farthest %.1f um from its pin" $placed_ports $farthest]
