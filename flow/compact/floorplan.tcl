# Floorplan of the compact derivative
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/metrics.tcl
source $flow_dir/floorplan_steps.tcl
source $flow_dir/clocks.tcl
source [file dirname [info script]]/legal_sites.tcl

read_technology
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_constraints
set_cell_limits

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum cell and macro area of the synthesized netlist
lassign [netlist_areas] cell_area macro_area macros
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# Size the die from the macro row: the memories stand in whole rows under the core top, with a south band
# of 107 rows (28.9 um, halo included) below them. The width is 1.5 times the height.
set inset 2.0
set row_height 0.270
set site_width 0.054
set band_rows 107
set macro_rows [expr {int(ceil($macro_height / $row_height))}]
set core_x0 [expr {ceil($inset / $site_width) * $site_width}]
set core_y0 [expr {ceil($inset / $row_height) * $row_height}]
set rows [expr {$band_rows + $macro_rows}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_height [expr {round(($core_y1 + $inset) * 1000) / 1000.0}]
set die_width [expr {round(1.5 * $die_height * 1000) / 1000.0}]
set core_x1 [expr {$core_x0 + floor(($die_width - $inset - $core_x0) / $site_width) * $site_width}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set die_area [expr {$die_width * $die_height}]
set die_area_ceiling 60000.0
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2 (%d macros)" $cell_area $macro_area [llength $macros]]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2), core (%.3f %.3f) to (%.3f %.3f), core area %.1f um2" \
  $die_width $die_height $die_area $core_x0 $core_y0 $core_x1 $core_y1 $core_area]
puts [format "floorplan: (cells + macros) / core = %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {$die_area > $die_area_ceiling} {
  error [format "floorplan: die area %.1f um2 over the ceiling of %.0f um2" $die_area $die_area_ceiling]
}

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# make routing tracks on M1-M7 (the kit's offsets and pitches)
make_kit_tracks

# Macro row along the north edge, west to east, in the order of the data flow. Pairs face their pins
# into a 12 um channel: R180 puts the pins east, MX keeps them west, and both bring clk and address to
# the south end and rd_out to the north end. Backs of neighbouring groups stand 1.68 um apart, which
# leaves no row between their halos.
set macro_plan {
  u_smp_buffer.u_bank0  R180
  u_smp_buffer.u_bank1  MX
  u_smp_buffer.u_bank2  R180
  u_smp_buffer.u_bank3  MX
  u_cp_corr.u_terms     R180
  u_pilot_track.u_hist0 R180
  u_pilot_track.u_hist1 MX
  u_plc_search.u_score0 R180
  u_plc_search.u_score1 MX
}
set west_band 19.0
set channel 12.0
set back_to_back 1.68
set keepout 30.0
set halo 1.0
set gaps [list $channel $back_to_back $channel $back_to_back $channel $channel $back_to_back $channel 0.0]

# The row must end west of the keep-out, whose square covers the east end of the macros' height.
set row_end [expr {$west_band + 9 * $macro_width + [tcl::mathop::+ {*}$gaps]}]
set keepout_x [expr {$die_width - $keepout}]
if {$row_end + $halo > $keepout_x} {
  error [format "floorplan: macro row ends at %.2f um, within a halo of the keep-out at %.2f um" $row_end $keepout_x]
}

# The memory is 617.04 rows tall: its foot goes on the row that brings its top within a row of the core's top.
# place_macro then moves it by up to 44 nm in y, so that its M4 pins lie on their tracks.
set macro_y [expr {$core_y1 - $macro_rows * $row_height}]
set x $west_band
set index 0
set channels {}
foreach {path orientation} $macro_plan {
  set snapped_x [place_macro_row_member $macros $path $orientation $x $macro_y $halo $site_width]
  set gap [lindex $gaps $index]
  set x [expr {$snapped_x + $macro_width + $gap}]
  if {$gap == $channel} {
    lappend channels [expr {$snapped_x + $macro_width}] $x
  }
  incr index
}
set macro_row_end [expr {$x - [lindex $gaps end]}]
puts [format "floorplan: macro row from %.3f to %.3f um, %d channels of %.1f um" \
  $west_band $macro_row_end [expr {[llength $channels] / 2}] $channel]

# keep-out in the north-east corner: no cells, no wires on M1-M5
make_keepout $keepout

# End the rows beside the keep-out at the last macro's halo: the keep-out's own halo would leave a
# 0.7 um sliver of sites there that no cell uses and no spare cluster can serve.
end_rows [um [expr {$macro_row_end + $halo}]] [um [expr {$die_height - $keepout - $halo}]]

# East pins stay below 166 um, clear of the keep-out and of M4's bar there. The PLC results leave
# north over the score memories' channel, where the score path sits.
set east_top 164.0
lassign [lrange $channels end-1 end] plc_channel_x0 plc_channel_x1
set plc_middle [expr {($plc_channel_x0 + $plc_channel_x1) / 2}]
set pins 0
incr pins [spread_pins west M4 {fe_corr_toggle fe_corr_timing fe_corr_phase} 4.0 60.0]
incr pins [spread_pins west M4 {clk_smp rst_smp_n fe_smp_valid fe_smp_i fe_smp_q} 70.0 [expr {$die_height - 6.0}]]
incr pins [spread_pins east M4 {fft_bin_valid fft_bin_index fft_bin_i fft_bin_q} 4.0 100.0]
# The output registers are also the first registers behind fft_out_ready, so each must lie within
# 30 um of its own pin and of fft_out_ready's: the group spans 44 um, and a register stands between.
incr pins [spread_pins east M4 {fft_out_ready fft_out_valid fft_out_sop fft_out_i fft_out_q} \
  [expr {$east_top - 44.0}] $east_top]
incr pins [spread_pins north M5 {plc_valid plc_bin plc_score plc_symbol} \
  [expr {$plc_middle - 15.0}] [expr {min($plc_middle + 15.0, $die_width - $keepout - 1.0)}]]
set middle [expr {$die_width / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $middle 0] -force_to_die_boundary
incr pins
incr pins [spread_pins south M5 {rst_core_n clk_ring rst_ring_n ring_in_valid ring_in_data ring_id ring_out_valid ring_out_data} \
  10.0 [expr {$middle - 4.0}]]
incr pins [spread_pins south M5 {scan_en scan_mode scan_in scan_out} [expr {$middle + 4.0}] [expr {$die_width - 10.0}]]
set ports [llength [$block getBTerms]]
if {$pins != $ports} {
  error "floorplan: placed $pins pins of $ports ports"
}
puts "floorplan: placed $pins pins"

# taps in every row, cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

source [file dirname [info script]]/pdn.tcl
source $flow_dir/scan_swap.tcl

# Port registers and spare cells take their sites before any signal cell is placed.
legal_sites_init

# Trial placements of this floorplan put the sequencer, the status registers and the ring node in the
# band between x = 47 and 152 um, the sequencer wandering most from run to run. Two lines of clusters
# 12 um apart across that stretch, in place of the band's middle line, keep the spares of a change
# like release 1.1's within reach of each of them wherever it lands.
set dense_spares {}
foreach y {7.0 25.0} {
  for {set x 40.0} {$x <= 160.0} {set x [expr {$x + 12.0}]} {
    lappend dense_spares [list $x $y]
  }
}
source [file dirname [info script]]/port_registers.tcl
source [file dirname [info script]]/spares.tcl

check_supplies -floorplanning
record_metrics floorplan

write_stage 2_floorplan
