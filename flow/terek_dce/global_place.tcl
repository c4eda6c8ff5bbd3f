# Terek-DCE global placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads

read_db $build_dir/2_floorplan.odb
read_timing_views
set_parasitic_estimates
set_cell_restrictions

# Constraints
read_constraints $func_sdc
check_constraints 3_1_gpl
if {[get_property [get_clocks clk] period] != $clock_period} {
    error "the SDC clocks clk at [get_property [get_clocks clk] period] ps, the block at $clock_period ps"
}

# The tree will clock the SRAMs one buffer level ahead of the registers, so their clock pins get
# that advance here. Hold repair then leaves the SRAM inputs to the tree's skew rather than to
# thousands of delay buffers.
advance_macro_clocks $sram_masters $sram_clock_advance

# Scan enable and test mode are freed while placing and repairing, so the ports get buffers and
# the shift paths from flop to flop get hold repair. They are held again for the reports.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow $keep_resize_overflow -pad_left $cell_padding -pad_right $cell_padding

# Cells are not on their rows until legalization, so only the supply connections are checked here.
check_macros
check_supplies 0
stage_end 3_1_gpl
