# Floorplan of the speed grade

# The compact floorplan writes its stage itself. It is written again below once the grade's spare flops are in.
source [file join [file dirname [file dirname [file normalize [info script]]]] compact floorplan.tcl]

# Spare flops on clk_ring and clk_smp. Release 2.1 had to move two clk_core spares onto clk_ring by metal, so
# the grade adds flops on each of the other clocks to the clusters where their logic lies. Release 2.0's placement
# and a trial of this floorplan put u_ring_node's cells around (116, 15) and (129, 17) um, in the dense lines at
# x = 112 to 136 um, and u_smp_fifo's writer at the west pins, with its storage in the first channel from y = 130
# to 186 um. Release 2.2's netlist at 909 ps puts the FIFO's centre at y = 127 um and the grade's at y = 153 um, so
# the west cluster nearest y = 140 um takes four of the six clk_smp flops and the next one two.

# pick the clusters
set ring_clusters {}
set smp_clusters {}
set west_x [expr {($core_x0 + $west_band - $halo) / 2}]
for {set index 0} {$index < [llength $centres]} {incr index} {
  lassign [lindex $centres $index] x y
  if {[lsearch -exact $dense_spares [list $x $y]] >= 0 && $x >= 110.0 && $x <= 140.0} {
    lappend ring_clusters $index
  }
  if {abs($x - $west_x) < 1e-6 && $y >= 90.0} {
    lappend smp_clusters [list [expr {abs($y - 140.0)}] $index]
  }
}
set smp_clusters [lmap entry [lrange [lsort -real -index 0 $smp_clusters] 0 1] {lindex $entry 1}]
set ring_counts [lrepeat [llength $ring_clusters] 2]
set extra_flops [list ring clk_ring $ring_clusters $ring_counts smp clk_smp $smp_clusters {4 2}]

# add the flops
foreach {kind port clusters counts} $extra_flops {
  set clock_net [[$block findBTerm $port] getNet]
  foreach index $clusters count $counts {
    lassign [lindex $centres $index] centre_x centre_y
    set low [$block findNet spare_${index}_low]

    # The tie net is dont-touch once wired, which bars new connections, so clear it while the flops join.
    $low setDoNotTouch 0
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] spare_${index}_${kind}_$number]
      if {[place_on_free_site $inst [um $centre_x] [um $centre_y] $spare_radius] < 0} {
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
    $low setDoNotTouch 1
  }
  puts [format "floorplan: %d spare flops on %s in clusters %s" [tcl::mathop::+ {*}$counts] $port [join $clusters {, }]]
}
puts [format "floorplan: %d spare cells in %d clusters" $spare_cells $cluster]

# list the spares with each flop's clock
set table [open $::env(RESULTS)/spare_cells.tsv w]
puts $table "cluster\tinstance\tmaster\tx_um\ty_um\tclock"
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]} }]] {
  set cell [$block findInst $inst]
  lassign [$cell getLocation] cell_x cell_y
  regexp {^spare_(\d+)_} $inst -> number
  set clock_pin [$cell findITerm CLK]
  set clock [expr {$clock_pin eq "NULL" ? "-" : [clock_port [$clock_pin getNet]]}]
  puts $table [format "%d\t%s\t%s\t%.3f\t%.3f\t%s" $number $inst [[$cell getMaster] getName] \
    [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}] $clock]
}
close $table

# check and write the stage again
check_supplies -floorplanning
record_metrics floorplan

write_stage 2_floorplan
