# Abstract of the routed block for the chip

read_db $::env(RESULTS)/8_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# take out the keep-out's routing blockages, and keep their boxes by layer
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    dict lappend keepout [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![dict size $keepout]} {
  error "abstract: no keep-out blockage found at the north-east corner"
}

set path $::env(ABSTRACT_LEF)
write_abstract_lef -bloat_occupied_layers $path

# the parts of a rectangle outside a box
proc subtract {rects box} {
  lassign $box bx0 by0 bx1 by1
  set kept {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
      lappend kept $rect
      continue
    }
    set top [expr {min($by1, $y1)}]
    set bottom [expr {max($by0, $y0)}]
    foreach part [list [list $x0 $y0 $x1 $bottom] [list $x0 $top $x1 $y1] \
                    [list $x0 $bottom [expr {max($bx0, $x0)}] $top] [list [expr {min($bx1, $x1)}] $bottom $x1 $top]] {
      lassign $part px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend kept $part
      }
    }
  }
  return $kept
}

proc microns {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [string trimright [string trimright $text 0] .]
}

# The writer blocks each routing layer in use over the whole die, and the implant layers too. Keep
# the routing layers, each over the die less the keep-out where the layer is kept free, so that the
# chip can place its process monitor there.
set file [open $path]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
  error "abstract: no OBS section in $path"
}
set layers [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} [string range $text {*}$section]]
set obs "\n  OBS\n"
set blocked {}
foreach {line layer} $layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
    continue
  }
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  if {[dict exists $keepout $layer]} {
    foreach box [dict get $keepout $layer] {
      set rects [subtract $rects $box]
    }
  }
  append obs "    LAYER $layer ;\n"
  foreach rect $rects {
    append obs "     RECT  [join [lmap value $rect { microns $value }] { }] ;\n"
  }
  lappend blocked $layer
}
append obs "  END\n"
set text [string replace $text {*}$section $obs]
set file [open $path w]
puts -nonewline $file $text
close $file
puts "abstract: obstructions over the die on [join $blocked {, }], keep-out left free on [join [dict keys $keepout] {, }]"
