# Synthesis script
set_thread_count $::env(THREADS)

# read cells first, memories last (units come from the first file)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# keep every register of the RTL under its own name, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_keep_hierarchy -all -across
read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)
report_results
write_netlist -flat -paths $::env(SYNTH_NETLIST)

set report [open $::env(SYNTH_REPORT) w]
puts $report [report_cell_usage]
close $report
