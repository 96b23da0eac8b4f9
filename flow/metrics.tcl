# Stage figures

set ::stage_start [clock seconds]

# count standard cells and their area, leaving out taps and fillers
proc cell_figures {} {
  set cells 0
  set area 0.0
  set slvt 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $cells $area $slvt
}

# write the stage's line into metrics.tsv, in place of an earlier one
proc record_metrics {stage {overflow -} {drc -}} {
  # setup in the functional mode, hold with the shift paths too
  set wns [format %.1f [worst_slack -max -corner slow]]
  set tns [format %.1f [total_negative_slack -max -corner slow]]
  set hold [format %.1f [hold_slack]]
  lassign [cell_figures] cells area slvt
  set slvt_share [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
  set seconds [expr {[clock seconds] - $::stage_start}]
  set file $::env(RESULTS)/metrics.tsv
  set header "stage\twns_ps\ttns_ps\thold_wns_ps\toverflow\tdrc\tarea_um2\tcells\tslvt_pct\tseconds"
  set line [join [list $stage $wns $tns $hold $overflow $drc [format %.1f $area] $cells $slvt_share $seconds] "\t"]
  set lines [list $header]
  set replaced 0
  if {[file exists $file]} {
    set in [open $file]
    foreach old [lrange [split [string trim [read $in]] "\n"] 1 end] {
      if {[lindex [split $old "\t"] 0] eq $stage} {
        set old $line
        set replaced 1
      }
      lappend lines $old
    }
    close $in
  }
  if {!$replaced} {
    lappend lines $line
  }
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
  puts "metrics: $line"

  # a layout's own figures of the stage, such as the speed grade's east input and clocks
  if {[info exists ::env(STAGE_REPORT_TCL)]} {
    source $::env(STAGE_REPORT_TCL)
  }
}
