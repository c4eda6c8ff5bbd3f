# Terek-DCE clock tree, timing repair on propagated clocks, and reports

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/lib/timing.tcl
set_thread_count $threads

read_db $build_dir/3_place.odb
read_timing_views
set_parasitic_estimates
set_cell_restrictions
set block [ord::get_db_block]

# Constraints, ideal clocks
read_constraints [repair_constraints $func_sdc]
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, apart from the registers, so their
# clock pins leave the clock net here and are hung on the register tree once it is built.
set sram_clock_pins [macro_clock_pins clk]
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
puts "SRAM clock pins taken off clk: [llength $sram_clock_pins]"

# Register tree
# Every clock gate is a sink whose own subtree delay is counted, so the gated branches of each unit
# are balanced against the free registers. The port registers on the west and east edges share
# that one balanced tree with the rest.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets

# Constraints, propagated clocks
# Port delays count from the mean clock arrival at the registers, so the SDC is read again now that
# the tree exists.
set ::clock_tree_built 1
read_constraints [repair_constraints $func_sdc]
unset_case_analysis $test_ports
estimate_parasitics -placement

# APB root delay
delay_clock_root apb_pclk clk $branch_tolerance

# SRAM clock branches
build_macro_branches $sram_clock_pins clk $sram_clock_advance
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Useful skew, then timing repair at both corners
# Six rounds allow a branch up to about 90 ps of delay. The guard keeps launching paths 10 ps clear.
skew_for_setup clk 6 10

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# Reports in functional mode
set_case_analysis 0 $test_ports
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > [report_file 4_cts.setup.rpt]
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > [report_file 4_cts.hold.rpt]
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end \
    > [report_file 4_cts.endpoints.rpt]

set fp [open [report_file 4_cts.summary.rpt] w]
foreach corner [dict keys $corners] {
    set scene [sta::find_scene $corner]
    foreach {check name} {max setup min hold} {
        puts $fp [format "%-20s %s ps" ${name}_worst_slack_$corner \
            [sta::format_time [sta::worst_slack_scene $scene $check] 1]]
        puts $fp [format "%-20s %s ps" ${name}_tns_$corner \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 1]]
    }
}
close $fp

stage_end 4_cts
