# Port registers at their pins

# The first register behind every fe_*, fft_* and plc_* input and the last one before every such output
# is fixed on the free site nearest to its pin, so that global placement builds the rest around it.

# An input that reaches its registers through logic (a reset gate, the output FIFO's ready handshake)
# has as first registers every one that it reaches before any other register, up to 16 cells deep.
proc registers_through_logic {bterm} {
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth <= 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]} {
          lappend found [$inst getName]
          continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

set port_radius [um 30.0]

# A register that serves several ports (an output register behind fft_out_ready) goes to the middle
# of their pins.
set served {}
set unplaced {}
foreach bterm [$block getBTerms] {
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
    dict lappend served $flop_name [list $pin_x $pin_y]
  }
}

set placed_ports 0
set farthest 0.0
foreach flop_name [lsort [dict keys $served]] {
  set pins [dict get $served $flop_name]
  set xs [lmap pin $pins { lindex $pin 0 }]
  set ys [lmap pin $pins { lindex $pin 1 }]
  set target_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set target_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set inst [$block findInst $flop_name]
  if {[place_on_free_site $inst $target_x $target_y $port_radius] < 0} {
    lappend unplaced $flop_name
    continue
  }
  lassign [$inst getLocation] x y
  foreach pin $pins {
    lassign $pin pin_x pin_y
    set distance [expr {hypot($x - $pin_x, $y - $pin_y) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  incr placed_ports
}
if {[llength $unplaced]} {
  error "floorplan: no port register placed within 30 um for [llength $unplaced] ports or registers: [lrange $unplaced 0 9]"
}
puts [format "floorplan: %d port registers fixed at their pins, the farthest %.1f um from a pin that it serves" $placed_ports $farthest]
