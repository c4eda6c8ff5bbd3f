# Scan shift mode of terek_dce (ps, fF)

# Clocks
# Both clock ports carry the 100 MHz shift clock in phase, and chains cross between the two domains,
# so the clocks are timed together here.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name apb_pclk -period 10000 -waveform {0 5000} [get_ports apb_pclk]
set_clock_uncertainty -setup 150 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode selects the scan inputs of every flop and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Core clock ports
set core_inputs [get_ports {rst_n fill_valid fill_data[*] offs_valid offs_data[*] out_ready scan_in[*]}]
set core_outputs [get_ports {fill_ready offs_ready out_valid out_data[*] scan_out[*]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_clock -max 3000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 3000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
