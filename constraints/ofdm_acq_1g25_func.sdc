# Functional mode constraints for ofdm_acq, 1.25 GHz speed grade

# Check units against the first library (ASAP7 cells: ps, fF)
set_units -time ps -capacitance fF

# Clocks
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name clk_smp -period 4882 [get_ports clk_smp]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Uncertainty, setup 3% of the period
set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -setup 146.5 [get_clocks clk_smp]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_smp clk_ring}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% because their Liberty view is typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# Hold scan shift off. A flow that sets ::scan_en_free leaves scan_en free, so that its
# repair also covers the shift paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode keeps the reset synchronizers in the path, so scan_mode is held low
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads on every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk_core
set core_edge [at_mean_arrival clk_core]

# West, timing and phase corrections
set_output_delay {*}$core_edge -max 450 [get_ports fe_corr_*]
set_output_delay {*}$core_edge -min 0 [get_ports fe_corr_*]

# East, FFT neighbor
set fft_inputs [get_ports {fft_out_ready fft_bin_*}]
set fft_outputs [get_ports {fft_out_valid fft_out_sop fft_out_i* fft_out_q*}]
set_input_delay {*}$core_edge -max 410 $fft_inputs
set_input_delay {*}$core_edge -min 0 $fft_inputs
set_output_delay {*}$core_edge -max 360 $fft_outputs
set_output_delay {*}$core_edge -min 0 $fft_outputs

# North, PLC decoder
set_output_delay {*}$core_edge -max 400 [get_ports plc_*]
set_output_delay {*}$core_edge -min 0 [get_ports plc_*]

# Scan chains 0 to 13 and the test controls, 40% of the period
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_edge -max 320 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 320 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# clk_smp
set smp_edge [at_mean_arrival clk_smp]

# West, front-end samples
set_input_delay {*}$smp_edge -max 2200 [get_ports fe_smp_*]
set_input_delay {*}$smp_edge -min 0 [get_ports fe_smp_*]

# Scan chain 14, 40% of the period
set_input_delay {*}$smp_edge -max 1952.8 [get_ports {scan_in[14]}]
set_input_delay {*}$smp_edge -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$smp_edge -max 1952.8 [get_ports {scan_out[14]}]
set_output_delay {*}$smp_edge -min 0 [get_ports {scan_out[14]}]

# clk_ring
set ring_edge [at_mean_arrival clk_ring]

# South, register ring. ring_id is a strap that the chip ties differently on its two copies. It is
# registered at the pin like the ring's data, so it gets the ring's budget and no exception.
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Scan chain 15, 40% of the period
set_input_delay {*}$ring_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# Resets
set resets [get_ports {rst_core_n rst_smp_n rst_ring_n}]

# Each reset asserts asynchronously and reaches only the reset synchronizers, one of them in clk_core.
# Bound it by one clk_core period for recovery, and leave removal to the synchronizers' second stage.
set_max_delay -ignore_clock_latency 800 -from $resets
set_false_path -hold -from $resets

# Clock crossings

# clk_smp to clk_core are asynchronous: FIFO Gray write pointer into its synchronizer and FIFO words
# read under the synchronized pointer. Bound them by one clk_core period, and cut hold.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# clk_core to clk_smp are asynchronous: FIFO Gray read pointer into its synchronizer. Bound it by one
# clk_core period, and cut hold.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# clk_ring to clk_core are asynchronous: configuration request toggle and run level into synchronizers,
# and the held configuration taken under the synchronized toggle. Bound them by one clk_core period, and cut hold.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# clk_core to clk_ring are asynchronous: acknowledge and event toggles and status bits into
# synchronizers, and held status taken under a synchronized toggle. Bound them by one clk_core period, and cut hold.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
