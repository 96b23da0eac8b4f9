# Technology LEF for the M1-M7 stack

lassign $argv source_lef target_lef
set dropped {V7 M8 V8 M9 V9 Pad}

set in [open $source_lef]
set lines [split [read $in] "\n"]
close $in

# copy line by line, leaving out every layer above M7 and the vias that touch one
set kept {}
set block {}
set block_name ""
set removed {}
foreach line $lines {
  if {$block_name eq ""} {
    if {[regexp {^(LAYER|VIA|VIARULE)\s+([^\s;]+)[^;]*$} $line -> kind name]} {
      set block_name $name
      set block_kind $kind
      set block [list $line]
      continue
    }
    lappend kept $line
    continue
  }
  lappend block $line
  if {[regexp "^\\s*END\\s+$block_name\\s*$" $line]} {
    set drop [expr {$block_kind eq "LAYER" && $name in $dropped}]
    foreach inner $block {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $dropped} {
        set drop 1
      }
    }
    if {$drop} {
      lappend removed "$block_kind $block_name"
    } else {
      lappend kept {*}$block
    }
    set block_name ""
  }
}
if {$block_name ne ""} {
  error "unterminated $block_kind $block_name in $source_lef"
}

# check that nothing above M7 is left
foreach line $kept {
  foreach layer $dropped {
    if {[regexp "^\\s*LAYER\\s+$layer\\s*;?\\s*$" $line]} {
      error "layer $layer still named in the output"
    }
  }
}
foreach layer $dropped {
  if {"LAYER $layer" ni $removed} {
    error "layer $layer not found in $source_lef"
  }
}

file mkdir [file dirname $target_lef]
set out [open $target_lef w]
puts -nonewline $out [join $kept "\n"]
close $out
puts "tech_lef: removed [join $removed {, }]"
puts "tech_lef: wrote $target_lef"
