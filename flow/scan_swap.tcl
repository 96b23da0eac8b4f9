# Scan flop swap

# Each rising-edge flop without a reset gets its scan twin (same drive, QN only), with SE on scan_en.
# Flops with an asynchronous reset (the reset synchronizers) have no twin and stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  # note the connections, then rebuild the instance under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan_swap: $left flops left without a scan twin"
}
puts "scan_swap: $swapped flops swapped to scan flops"
