# Scan shift mode constraints for ofdm_acq

# Check units against the first library (ASAP7 cells: ps, fF)
set_units -time ps -capacitance fF

# Clocks, every one at the 100 MHz shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_smp -period 10000 [get_ports clk_smp]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Uncertainty, setup 3% of the period
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_smp clk_ring}]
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

# Select the scan path of every flop, open the clock gates and block the SRAMs
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers so that the tester drives every reset directly
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads on every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk_core
set core_edge [at_mean_arrival clk_core]

# West corrections, east FFT, north PLC
set core_inputs [get_ports {fft_out_ready fft_bin_*}]
set core_outputs [get_ports {fe_corr_* fft_out_valid fft_out_sop fft_out_i* fft_out_q* plc_*}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Scan chains 0 to 13 and the test controls
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# clk_smp
set smp_edge [at_mean_arrival clk_smp]

# West samples and scan chain 14
set smp_inputs [get_ports {fe_smp_* scan_in[14]}]
set_input_delay {*}$smp_edge -max 4000 $smp_inputs
set_input_delay {*}$smp_edge -min 0 $smp_inputs
set_output_delay {*}$smp_edge -max 4000 [get_ports {scan_out[14]}]
set_output_delay {*}$smp_edge -min 0 [get_ports {scan_out[14]}]

# clk_ring
set ring_edge [at_mean_arrival clk_ring]

# South ring, with the ring_id strap timed like the ring's data, and scan chain 15
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_id* scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[15]}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Resets
set resets [get_ports {rst_core_n rst_smp_n rst_ring_n}]

# Resets stay asynchronous in shift. Through the bypass each one reaches the synchronous resets of
# its domain and of the domains that take a copy, so bound it by one shift period and cut hold.
set_max_delay -ignore_clock_latency 10000 -from $resets
set_false_path -hold -from $resets

# Clock crossings

# clk_smp to clk_core are asynchronous in shift too: FIFO Gray write pointer and FIFO words. Bound
# them by one shift period, and cut hold.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# clk_core to clk_smp are asynchronous in shift too: FIFO Gray read pointer. Bound it by one shift
# period, and cut hold.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# clk_ring to clk_core are asynchronous in shift too: configuration toggle, run level and held
# configuration. Bound them by one shift period, and cut hold.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# clk_core to clk_ring are asynchronous in shift too: acknowledge and event toggles, status bits and
# held status. Bound them by one shift period, and cut hold.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
