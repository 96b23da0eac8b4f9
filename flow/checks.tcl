# Stage checks

# fail on endpoints without a constraint, unclocked registers, loops and lost generated clocks
proc check_constraints {} {
  set failed 0
  foreach check {-unconstrained_endpoints -no_clock -loops -generated_clocks} {
    with_output_to_variable report { check_setup -verbose $check }
    if {[string trim $report] ne ""} {
      puts $report
      incr failed
    }
  }
  # gaps in port delays are listed, and judged by the sign-off
  with_output_to_variable report { check_setup -no_input_delay -no_output_delay -multiple_clock }
  puts -nonewline $report
  if {$failed} {
    error "checks: check_setup found $failed kinds of unconstrained or unclocked paths"
  }
  puts "checks: constraints cover every endpoint"
}

# fail on a supply pin off its net or a supply net whose shapes are not joined
proc check_supplies {args} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
      }
    }
  }
  if {$open} {
    error "checks: $open supply pins are on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args -error_file $::env(RESULTS)/power_grid_$net.rpt} message]} {
      error "checks: supply net $net is not joined ($message)"
    }
  }
  puts "checks: every supply pin is on VDD or VSS, and both grids are joined"
}

# fail on an illegal placement of cells or macros
proc check_legal {} {
  if {[catch {check_placement -verbose -report_file_name $::env(RESULTS)/placement_faults.rpt} message]} {
    error "checks: placement is not legal ($message)"
  }
  puts "checks: placement is legal"
}

# fail on a macro off the grid, outside the core, over another or over the keep-out
proc check_macros {keepout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set keepout_x [expr {[$die xMax] - round($keepout * $dbu)}]
  set keepout_y [expr {[$die yMax] - round($keepout * $dbu)}]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend problems "outside the core"
    }
    # x on the site grid; y as place_macro put it, with the M4 pins on their tracks, within a row of the row grid
    if {($x0 - $row_x) % $site_width || abs($y0 - round(double($y0) / $row_height) * $row_height) > $row_height / 4} {
      lappend problems "off the placement grid"
    }
    if {$x1 > $keepout_x && $y1 > $keepout_y} {
      lappend problems "over the keep-out"
    }
    foreach {other other_box} $boxes {
      lassign $other_box ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend problems "over $other"
      }
    }
    lappend boxes $name [list $x0 $y0 $x1 $y1]
    if {[llength $problems]} {
      puts "checks: macro $name [join $problems {, }]"
      incr faults
    }
  }
  if {$faults} {
    error "checks: $faults macros are placed illegally"
  }
  puts "checks: [expr {[llength $boxes] / 2}] macros on the grid, inside the core, apart and clear of the keep-out"
}

# fail where repair has swapped more than the allowed share of the cells to SLVT
proc check_slvt {limit_pct} {
  lassign [cell_figures] cells area slvt
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > $limit_pct} {
    error [format "checks: %.1f%% of the cells are SLVT, over %.0f%%" $share $limit_pct]
  }
  puts [format "checks: %.1f%% of the cells are SLVT (at most %.0f%%)" $share $limit_pct]
}
