# Dont-touch marks of the spare cells

# The DEF carries no dont-touch mark, so the floorplan check reads them from this table.
read_db $::env(RESULTS)/8_final.odb
set block [ord::get_db_block]

# write each spare cell and each cluster's tie net with its mark
set table [open $::env(MARKS_TABLE) w]
puts $table [join {kind name dont_touch} "\t"]
set cells 0
set marked 0
set names [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]} }]
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  puts $table [join [list instance $name [$inst isDoNotTouch]] "\t"]
  incr cells
  incr marked [$inst isDoNotTouch]
}
set nets 0
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_low$} [$net getName]]} {
    puts $table [join [list net [$net getName] [$net isDoNotTouch]] "\t"]
    incr nets
  }
}
close $table
puts "checks: $cells spare cells ($marked dont-touch) and $nets tie nets written to $::env(MARKS_TABLE)"
