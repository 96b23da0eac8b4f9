# Scan chain order by clock arrival

# Shift paths run from QN straight to the next SI, so a link whose capture flop is clocked later than
# its launch flop loses the skew from its hold slack, and such links took most of release 1.0's hold
# buffers. Once the tree is built, each chain is stitched again one clock leaf group after another:
# it starts at its latest group and steps to the nearest group clocked no more than 4 ps later, so
# that few links capture late and most stay short. The chains keep their flops, lengths and polarities.
set block [ord::get_db_block]
estimate_parasitics -placement

# read the chains that global placement stitched
set chains {}
set table [open $::env(RESULTS)/scan_chains.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] number position name clock polarity
  if {[string match scan_out* $name]} {
    continue
  }
  dict lappend chains $number $name
}
close $table

# every register's clock arrival at the slow corner, by instance name
set clock_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_arrivals [string map {\\ {}} [get_full_name [$pin instance]]] [get_property $pin arrival_max_rise]
}

# The buffer that hangs scan_out on a chain's last flop: walk back from the port through buffers that
# drive nothing else, and return the input pin of the last one (or the port itself).
proc scan_out_hook {bterm} {
  set hook $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $hook
    }
    if {[llength $loads] + [llength [$net getBTerms]] != 1} {
      return $hook
    }
    set hook [[$driver getInst] findITerm A]
    set net [$hook getNet]
  }
  return $hook
}

set out [open $::env(RESULTS)/scan_chains_ordered.tsv w]
puts $out "chain\tposition\tinstance\tclock\tpolarity"
set moved_links 0
set later_steps 0
set arrival_tolerance 4.0
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}
dict for {number names} $chains {
  set flops {}
  foreach name $names {
    if {![dict exists $scan_flops $name]} {
      error "scan_order: chain $number names $name, which is no scan flop of the database"
    }
    lappend flops [dict get $scan_flops $name]
  }

  # group by leaf net in the chain's own order, with each group's mean arrival and centre
  set groups {}
  set arrivals {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf $flop
    dict lappend arrivals $leaf [dict get $clock_arrivals [string map {\\ {}} [$flop getName]]]
  }
  set arrival {}
  set centre {}
  dict for {leaf members} $groups {
    dict set arrival $leaf [mean [dict get $arrivals $leaf]]
    set xs [lmap flop $members { lindex [$flop getLocation] 0 }]
    set ys [lmap flop $members { lindex [$flop getLocation] 1 }]
    dict set centre $leaf [list [mean $xs] [mean $ys]]
  }

  # Start at the latest group, then go to the nearest group clocked no more than the tolerance later
  # than the current one. Only where none is left does the chain step to a later group.
  set remaining [dict keys $groups]
  set current [lindex $remaining 0]
  foreach leaf $remaining {
    if {[dict get $arrival $leaf] > [dict get $arrival $current]} {
      set current $leaf
    }
  }
  set order {}
  while {1} {
    lappend order {*}[dict get $groups $current]
    set remaining [lsearch -all -inline -not -exact $remaining $current]
    if {![llength $remaining]} {
      break
    }
    lassign [[lindex $order end] getLocation] last_x last_y
    set limit [expr {[dict get $arrival $current] + $arrival_tolerance}]
    set pool [lmap leaf $remaining { expr {[dict get $arrival $leaf] <= $limit ? $leaf : [continue]} }]
    if {![llength $pool]} {
      set pool $remaining
      incr later_steps
    }
    set best ""
    set best_distance 0
    foreach leaf $pool {
      lassign [dict get $centre $leaf] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set current $best
  }

  # keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  for {set back $last} {$back >= 0 && [string match *stage1* [[lindex $order $back] getName]]} {incr back -1} {}
  if {$back != $last} {
    set order [concat [lreplace $order $back $back] [list [lindex $order $back]]]
  }

  # the net that feeds the first SI now, and where scan_out hangs on the last QN
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  set hook [scan_out_hook [$block findBTerm "scan_out\[$number\]"]]

  # stitch in the new order
  set net $first_net
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $net} {
      incr moved_links
    }
    $si disconnect
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_order${number}_$position"]
      $qn connect $net
    }
    puts $out [join [list $number $position [string map {\\ {}} [$flop getName]] [clock_port [[$flop findITerm CLK] getNet]] \
      [expr {$position % 2 ? "-" : "+"}]] "\t"]
    incr position
  }

  # hang scan_out on the new last QN
  $hook disconnect
  $hook connect $net

  puts $out [join [list $number $position "scan_out\[$number\]" [clock_port [[[lindex $order 0] findITerm CLK] getNet]] \
    [expr {$position % 2 ? "-" : "+"}]] "\t"]
  puts "scan_order: chain $number, [llength $order] flops in [dict size $groups] leaf groups"
}
close $out
puts "scan_order: $moved_links links changed, $later_steps steps to a group clocked more than $arrival_tolerance ps later"
