# Free legal sites for cells placed before global placement

# Note every row segment with what already takes its sites: taps, placement blockages and fixed cells.
proc legal_sites_init {} {
  set block [ord::get_db_block]
  set ::site_rows {}
  array unset ::site_taken
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::site_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    set ::site_taken([$box yMin]) {}
  }
  set ::site_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    legal_sites_take [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    legal_sites_take [$blockage getBBox]
  }
}

proc legal_sites_take {box} {
  foreach y [array names ::site_taken] {
    if {$y + $::site_row_height > [$box yMin] && $y < [$box yMax]} {
      lappend ::site_taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

proc legal_sites_free {y x0 x1} {
  foreach interval $::site_taken($y) {
    lassign $interval a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# Place an instance on the free site nearest to (x, y) in dbu, within a radius, and fix it there.
# Returns the distance in dbu from the point to the cell's centre, or -1 when no site is free.
proc place_on_free_site {inst x y radius} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance [expr {$radius + 1}]
  set rows [lsort -real -index 0 [lmap row $::site_rows {
    lassign $row row_y
    set dy [expr {abs($row_y + $::site_row_height / 2.0 - $y)}]
    if {$dy > $radius} { continue }
    list $dy {*}$row
  }]]
  foreach row $rows {
    lassign $row dy row_y row_x0 row_x1 site orient
    if {$dy >= $best_distance} {
      break
    }
    set first [expr {$row_x0 + max(0, round(($x - $width / 2.0 - $row_x0) / double($site))) * $site}]
    for {set step 0} {$step * $site <= $radius} {incr step} {
      set found 0
      foreach candidate [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
          continue
        }
        set dx [expr {abs($candidate + $width / 2.0 - $x)}]
        if {$dx >= $best_distance} {
          continue
        }
        if {[legal_sites_free $row_y $candidate [expr {$candidate + $width}]]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $candidate $row_y $orient]
          }
          set found 1
        }
      }
      if {$found || $step * $site > $best_distance} {
        break
      }
    }
  }
  if {![llength $best]} {
    return -1
  }
  lassign $best cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus FIRM
  lappend ::site_taken($cell_y) [list $cell_x [expr {$cell_x + $width}]]
  return $best_distance
}
