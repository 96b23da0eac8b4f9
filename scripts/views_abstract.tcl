# The abstract as the chip's router reads it

set table_path $::env(VIEWS_TABLE)

# read the M1-M7 technology and the cells, then the abstract alone
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
with_output_to_variable messages { read_lef $::env(VIEWS_LEF) }
puts -nonewline $messages

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "views_check: $::env(VIEWS_LEF) holds no macro $::env(DESIGN)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  format %.4f [expr {double($value) / $::dbu}]
}

proc box_fields {box} {
  set layer [$box getTechLayer]
  list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

# write what was read: size, each pin's shapes, each obstruction, and the reader's messages
set table [open $table_path w]
puts $table [join {kind name direction layer x_min y_min x_max y_max} "\t"]
puts $table [join [list size [$master getName] [$master getType] - 0 0 [microns [$master getWidth]] \
  [microns [$master getHeight]]] "\t"]
set shapes 0
foreach mterm [$master getMTerms] {
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {![llength $boxes]} {
    puts $table [join [list pin [$mterm getName] [$mterm getIoType] - - - - -] "\t"]
  }
  foreach box $boxes {
    puts $table [join [list pin [$mterm getName] [$mterm getIoType] {*}[box_fields $box]] "\t"]
    incr shapes
  }
}
foreach box [$master getObstructions] {
  puts $table [join [list obstruction - - {*}[box_fields $box]] "\t"]
  incr shapes
}
foreach line [split [string trim $messages] "\n"] {
  if {[string trim $line] ne ""} {
    puts $table [join [list message [string map {"\t" " "} $line] - - - - - -] "\t"]
  }
}
close $table
puts "views_check: read [llength [$master getMTerms]] pins and $shapes shapes of [$master getName], wrote $table_path"
