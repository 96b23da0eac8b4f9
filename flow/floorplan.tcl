# Floorplan
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/metrics.tcl
source [file dirname [info script]]/floorplan_steps.tcl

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

# size the die: 3:2, core inset 2 um, (cells + macros) at 50% of the core
set utilization 0.50
set inset 2.0
set row_height 0.270
set site_width 0.054
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height_rule [expr {(5 * $inset + sqrt(25 * $inset ** 2 - 6 * (4 * $inset ** 2 - $core_target))) / 3}]
# The outline is fixed at RTL freeze: the rule above gave 342.39 x 228.26 um on the frozen netlist. The rule's
# height on the current netlist is printed beside it, so that a later change of the cell area shows.
set die_height 228.26
puts [format "floorplan: the rule gives a die height of %.3f um on this netlist before rounding to whole rows, the frozen outline %.3f um" \
  $die_height_rule $die_height]

# The core starts on the first row and site at or beyond the inset, and ends on the top of its last row,
# 2 um under the die's top edge. 1.5 times such a height still lies on the 1 nm grid.
set core_x0 [expr {ceil($inset / $site_width) * $site_width}]
set core_y0 [expr {ceil($inset / $row_height) * $row_height}]
set rows [expr {round(($die_height - $inset - $core_y0) / $row_height)}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_height [expr {round(($core_y1 + $inset) * 1000) / 1000.0}]
set die_width [expr {round(1.5 * $die_height * 1000) / 1000.0}]
set core_x1 [expr {$core_x0 + floor(($die_width - $inset - $core_x0) / $site_width) * $site_width}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2 (%d macros)" $cell_area $macro_area [llength $macros]]
puts [format "floorplan: die %.3f x %.3f um, core (%.3f %.3f) to (%.3f %.3f), core area %.1f um2" \
  $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1 $core_area]
puts [format "floorplan: (cells + macros) / core = %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# make routing tracks on M1-M7 (the kit's offsets and pitches)
make_kit_tracks

# Macro row along the north edge, west to east. Pairs face their pins into a 14 um channel:
# R180 puts the pins east, MX keeps them west, and both bring clk and address to the south end.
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
set west_band 22.0
set channel 14.0
set back_to_back 1.68
set group_gap 6.0
set north_pin_band 18.0
set keepout 30.0

# gaps after each macro: channel, back-to-back, channel, group, channel + group, channel, group, channel
set gaps [list $channel $back_to_back $channel $group_gap [expr {$channel + $group_gap}] $channel $group_gap $channel 0.0]
set row_end [expr {$west_band + 9 * $macro_width + [tcl::mathop::+ {*}$gaps]}]
set east_limit [expr {$die_width - $keepout - $north_pin_band}]

# shrink the west band, then the group gaps, where the die is too narrow for the plan's spacing
if {$row_end > $east_limit} {
  set excess [expr {$row_end - $east_limit}]
  set west_cut [expr {min($excess, $west_band - 10.0)}]
  set west_band [expr {$west_band - $west_cut}]
  set excess [expr {$excess - $west_cut}]
  if {$excess > 0} {
    set group_cut [expr {min($excess / 3.0, $group_gap - 2.0)}]
    set gaps [lmap gap $gaps { expr {$gap == $group_gap ? $gap - $group_cut :
                                     $gap == $channel + $group_gap ? $gap - $group_cut : $gap} }]
    set excess [expr {$excess - 3 * $group_cut}]
  }
  if {$excess > 0} {
    set band_cut [expr {min($excess, $north_pin_band - 8.0)}]
    set north_pin_band [expr {$north_pin_band - $band_cut}]
    set excess [expr {$excess - $band_cut}]
  }
  if {$excess > 1e-6} {
    error "floorplan: macro row does not fit the die ($excess um over)"
  }
  puts [format "floorplan: die too narrow for the plan's spacing: west band %.2f, north pin band %.2f um" \
    $west_band $north_pin_band]
}

# The memory is 617.04 rows tall: its foot goes on the row that brings its top within a row of the core's top.
# place_macro then moves it by up to 44 nm in y, so that its M4 pins lie on their tracks.
set macro_y [expr {$core_y1 - ceil($macro_height / $row_height) * $row_height}]
set x $west_band
set index 0
set halo 1.0
foreach {path orientation} $macro_plan {
  set snapped_x [place_macro_row_member $macros $path $orientation $x $macro_y $halo $site_width]
  set x [expr {$snapped_x + $macro_width + [lindex $gaps $index]}]
  incr index
}
set macro_row_end $x

# keep-out in the north-east corner: no cells, no wires on M1-M5
make_keepout $keepout

# end the rows under the keep-out one halo short of it
end_rows [um [expr {$die_width - $keepout - $halo}]] [um [expr {$die_height - $keepout - $halo}]]

set pins 0
incr pins [spread_pins west M4 {fe_corr_toggle fe_corr_timing fe_corr_phase} 4.0 60.0]
incr pins [spread_pins west M4 {clk_smp rst_smp_n fe_smp_valid fe_smp_i fe_smp_q} 70.0 [expr {$die_height - 6.0}]]
incr pins [spread_pins east M4 {fft_bin_valid fft_bin_index fft_bin_i fft_bin_q} 4.0 100.0]
incr pins [spread_pins east M4 {fft_out_ready fft_out_valid fft_out_sop fft_out_i fft_out_q} 104.0 190.0]
incr pins [spread_pins north M5 {plc_valid plc_bin plc_score plc_symbol} \
  [expr {$macro_row_end + 1.0}] [expr {$die_width - $keepout - 1.0}]]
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
source [file dirname [info script]]/scan_swap.tcl

check_supplies -floorplanning
record_metrics floorplan

write_stage 2_floorplan
