# Functional mode of terek_dce (ps, fF)

# Clocks
create_clock -name clk -period 842 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 150 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift and test mode are off in functional use, so the scan muxes and clock gate test enables are held inactive.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

# Fill stream
set_input_delay {*}$core_clock -max 463 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core_clock -max 379 [get_ports fill_ready]
set_output_delay {*}$core_clock -min 0 [get_ports fill_ready]

# Offset stream
set_input_delay {*}$core_clock -max 337 [get_ports {offs_valid offs_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {offs_valid offs_data[*]}]
set_output_delay {*}$core_clock -max 379 [get_ports offs_ready]
set_output_delay {*}$core_clock -min 0 [get_ports offs_ready]

# Output stream
set_input_delay {*}$core_clock -max 463 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 379 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_data[*]}]

# Core reset
set_input_delay {*}$core_clock -max 463 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Scan data
# Chain 0 starts on the APB flops, so its input is timed to apb_pclk.
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -max 463 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$apb_clock -max 463 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max 379 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# APB and interrupt
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Clock domain crossings
# Every path between clk and apb_pclk ends on a two-flop synchronizer or on held data that a synchronized
# qualifier samples, so its hold check is dropped and its setup is bounded to one core period, which keeps
# the held data ahead of its qualifier.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] 842
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] 842
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
