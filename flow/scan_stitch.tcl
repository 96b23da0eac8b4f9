# Scan stitch by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 1000
set chain_plan {clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13} clk_smp {14} clk_ring {15}}

# sort flops on a serpentine through bands of 10 um, bottom to top
proc serpentine {flops} {
  set band_height [expr {10 * $::dbu}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# collect the scan flops by clock
array set by_clock {}
foreach inst [$block getInsts] {
  # spare flops stay out of the chains
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port', which has no chain"
  }
  lappend by_clock($port) $inst
}

# split each clock's flops into vertical strips of equal count, one chain each
set chains {}
dict for {clock numbers} $chain_plan {
  if {![info exists by_clock($clock)]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $by_clock($clock)]
  set count [llength $flops]
  set chain_count [llength $numbers]
  # Longer chains are stitched all the same, so that placement goes on, and the overrun is reported.
  if {$count > $chain_count * $chain_limit} {
    puts "scan_stitch: $count flops on $clock need more than $chain_count chains of $chain_limit, chains run long"
  }
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set end [expr {($index + 1) * $count / $chain_count}]
    dict set chains [lindex $numbers $index] [list $clock [serpentine [lrange $flops $start [expr {$end - 1}]]]]
    set start $end
  }
}

# Move a synchronizer's first stage away from the end of a chain: its output may be metastable.
proc ends_badly {flop} {
  string match *stage1* [$flop getName]
}

# join an instance pin or port to a net, making the net where there is none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set tied_nets {}
set table [open $::env(RESULTS)/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock\tpolarity"
dict for {number chain} $chains {
  lassign $chain clock flops
  set last [expr {[llength $flops] - 1}]
  for {set back $last} {$back >= 0 && [ends_badly [lindex $flops $back]]} {incr back -1} {}
  if {$back < 0} {
    error "scan_stitch: chain $number holds only first synchronizer stages"
  }
  if {$back != $last} {
    set flops [concat [lreplace $flops $back $back] [list [lindex $flops $back]]]
  }

  # scan_in to the first flop
  set in_port [$block findBTerm "scan_in\[$number\]"]
  if {$in_port eq "NULL"} {
    error "scan_stitch: no port scan_in\[$number\]"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $in_port connect $net
  }

  # each flop's QN to the next SI; the bit flips at every flop, since SDFH has QN only
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN] "scan_chain${number}_$position"]
    puts $table [join [list $number $position [string map {\\ {}} [$flop getName]] $clock [expr {$position % 2 ? "-" : "+"}]] "\t"]
    incr position
  }

  # the last QN to scan_out, in place of the RTL's tie
  set out_port [$block findBTerm "scan_out\[$number\]"]
  if {$out_port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$number\]"
  }
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  puts $table [join [list $number $position "scan_out\[$number\]" $clock [expr {$position % 2 ? "-" : "+"}]] "\t"]
  if {$tied ne "NULL"} {
    lappend tied_nets $tied
  }
  puts "scan_stitch: chain $number on $clock, [llength $flops] flops, scan_out [expr {$position % 2 ? {inverted} : {true}}]"
}
close $table

# remove the tie cells and buffers that drove the scan outputs and now drive nothing
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set work {}
foreach net $tied_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend work [$iterm getInst]
    }
  }
}
set removed 0
while {[llength $work]} {
  set inst [lindex $work 0]
  set work [lrange $work 1 end]
  if {[lsearch -exact [$block getInsts] $inst] < 0 || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![drives_nothing $inst]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend work [$iterm getInst]
      }
    }
  }
}
puts "scan_stitch: removed $removed cells that tied the scan outputs"
