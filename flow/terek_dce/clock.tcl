# Terek-DCE clock tree, timing repair on propagated clocks, and reports

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/lib/timing.tcl
# One thread: at 8 threads two runs of this stage on one placement differed in the orientation of
# one flop, and every later stage followed, so a clean run could not rebuild committed views
# (runs/route_06.rst). The flip came from optimize_mirroring, which the stage no longer runs
# (below); the thread count stays at one.
set_thread_count 1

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

# Useful skew, then setup repair
# Six rounds allow a branch up to about 90 ps of delay. The guard keeps launching paths 10 ps clear.
skew_for_setup clk 6 10

repair_timing -setup -skip_pin_swap
# No optimize_mirroring here: on equal placements it flipped u_featbuf.port_data[22] in one run
# and not in another (everything before it was equal), and every later stage followed the flip
# (runs/route_07.rst). The cells placed before the tree were mirrored in place.tcl.
detailed_placement
check_placement -verbose
check_macros
write_db $build_dir/4_1_cts.odb
