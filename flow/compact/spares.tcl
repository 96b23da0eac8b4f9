# Spare cells

# Every cluster has the same mix. Inputs are tied low through the cluster's own tie cell, outputs stay open.
# Spare flops are clocked by clk_core and join its tree, have no reset (a change that uses one resets it
# through a spare gate on D, as the design's own flops are reset), and stay out of the scan chains.
set spare_mix {
  SDFHx1_ASAP7_75t_L flop 2
  BUFx2_ASAP7_75t_L buffer 4
  INVx1_ASAP7_75t_L inverter 2
  NAND2x1_ASAP7_75t_L nand 2
  NOR2x1_ASAP7_75t_L nor 2
  AO22x1_ASAP7_75t_L ao 1
  OA21x2_ASAP7_75t_L oa 1
  XOR2x1_ASAP7_75t_L xor 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_radius [um 12.0]

# spread clusters evenly along a span, count chosen so that they stand at most 42 um apart
proc spread {from to pitch} {
  set count [expr {max(1, int(ceil(($to - $from) / $pitch)))}]
  set step [expr {($to - $from) / $count}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {$from + ($index + 0.5) * $step}]
  }
  return $points
}

set band_top [expr {$macro_y - $halo}]
set row_top [expr {$macro_y + $macro_rows * $row_height}]
set column_top [expr {$die_height - $keepout - $halo}]
set column_x0 [expr {$macro_row_end + $halo}]
set centres {}

# south band: one line of clusters along the middle of the band, but where the extra clusters stand
set dense_xs [lmap point $dense_spares { lindex $point 0 }]
foreach x [spread $core_x0 $core_x1 30.0] {
  if {[llength $dense_xs] && $x > [tcl::mathfunc::min {*}$dense_xs] - 10.0 && $x < [tcl::mathfunc::max {*}$dense_xs] + 10.0} {
    continue
  }
  lappend centres [list $x [expr {($core_y0 + $band_top) / 2}]]
}

# west band, every channel and the column below the keep-out: columns of clusters up their height
lappend centres {*}[lmap y [spread $macro_y $row_top 42.0] { list [expr {($core_x0 + $west_band - $halo) / 2}] $y }]
foreach {x0 x1} $channels {
  lappend centres {*}[lmap y [spread $macro_y $row_top 42.0] { list [expr {($x0 + $x1) / 2}] $y }]
}
lappend centres {*}[lmap y [spread $macro_y $column_top 42.0] { list [expr {($column_x0 + $core_x1) / 2}] $y }]

# Extra clusters where the sequencer, the status registers and the ring node are placed, so that a late
# change there finds enough spares within reach.
foreach point $dense_spares {
  lappend centres $point
}

set clock_net [[$block findBTerm clk_core] getNet]
set db [ord::get_db]
set cluster 0
set spare_cells 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set x [um $centre_x]
  set y [um $centre_y]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie]
  if {[place_on_free_site $tie $x $y $spare_radius] < 0} {
    error [format "floorplan: no free site for spare cluster %d at (%.1f, %.1f)" $cluster $centre_x $centre_y]
  }
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $low
  incr spare_cells
  foreach {master_name kind count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_${kind}_$index]
      if {[place_on_free_site $inst $x $y $spare_radius] < 0} {
        error [format "floorplan: no free site for spare %s near (%.1f, %.1f)" [$inst getName] $centre_x $centre_y]
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      incr spare_cells
    }
  }

  # Keep repair off the tie net and the gates, which it would otherwise split and buffer. The flops
  # stay free, since the tree builder must move their clock pins onto its leaves.
  foreach iterm [$low getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr cluster
}
puts [format "floorplan: %d spare cells in %d clusters" $spare_cells $cluster]

# list the clusters for a later metal-only change
set table [open $::env(RESULTS)/spare_cells.tsv w]
puts $table "cluster\tinstance\tmaster\tx_um\ty_um"
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]} }]] {
  set cell [$block findInst $inst]
  lassign [$cell getLocation] cell_x cell_y
  regexp {^spare_(\d+)_} $inst -> number
  puts $table [format "%d\t%s\t%s\t%.3f\t%.3f" $number $inst [[$cell getMaster] getName] \
    [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}]]
}
close $table
