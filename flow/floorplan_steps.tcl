# Floorplan steps shared by the release and compact layouts

# make routing tracks on M1-M7 (the kit's offsets and pitches)
proc make_kit_tracks {} {
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  set_layers
}

# keep-out in the north-east corner: no cells, no wires on M1-M5
proc make_keepout {size} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [list [expr {[$die xMax] - round($size * $::dbu)}] [expr {[$die yMax] - round($size * $::dbu)}] [$die xMax] [$die yMax]]
  odb::dbBlockage_create $block {*}$box
  set tech [ord::get_db_tech]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  }
}

# end every row that reaches above top_y at end_x (dbu)
proc end_rows {end_x top_y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $top_y || [$box xMax] <= $end_x} {
      continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set sites [expr {($end_x - $row_x) / [$site getWidth]}]
    set row_name [$row getName]
    set row_orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $row_name $site $row_x $row_y $row_orient HORIZONTAL $sites [$site getWidth]
    }
  }
}

# place pins in interface order, spread over a span of one edge
proc spread_pins {side layer ports from to} {
  set block [ord::get_db_block]
  set names {}
  foreach port $ports {
    set bterms {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regsub {\[[0-9]+\]$} $name {}] eq $port} {
        lappend bterms $name
      }
    }
    set bterms [lsort -dictionary $bterms]
    if {![llength $bterms]} {
      error "floorplan: no port $port"
    }
    lappend names {*}$bterms
  }
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count - 1, 1))}]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $::dbu}]
  set height [expr {double([$die yMax]) / $::dbu}]
  set position $from
  foreach name $names {
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $count
}

# Power grid: rails on M1 and M2, straps on M5 (vertical), M6 (horizontal) and M7 (vertical), with the
# M5 pitch and the M7 offset and spacing of the layout.
proc build_grid {m5_pitch m7_width m7_offset m7_spacing} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $m5_pitch -spacing [expr {$m5_pitch / 2 - 0.12}] -offset 2.0
  add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -spacing 2.412 -offset 2.0
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch 40.0 -spacing $m7_spacing -offset $m7_offset \
    -starts_with POWER

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Space the V6 cuts 78 nm apart, because the default array breaks the deck's via spacing.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

  # join the straps over each memory to its M4 supply pins
  define_pdn_grid -name memories -macro -cells fakeram7_2048x39 -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
  add_pdn_connect -grid memories -layers {M4 M5}

  pdngen
}

proc um {value} { expr {round($value * $::dbu)} }

# cell and macro area of the netlist, and its macros
proc netlist_areas {} {
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  list $cell_area $macro_area $macros
}

# place the one macro under a path at x (snapped to the site grid) and y, fix it and block its halo;
# returns the x it stands at
proc place_macro_row_member {macros path orientation x y halo site_width} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "${path}.*"]
  if {[llength $found] != 1} {
    error "floorplan: expected one macro under $path, found [llength $found]"
  }
  set name [lindex $found 0]
  set snapped_x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $snapped_x $y] -orientation $orientation
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
    [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]
  puts [format "floorplan: %-32s %-4s at (%.3f, %.3f)" $name $orientation $snapped_x $y]
  return $snapped_x
}
