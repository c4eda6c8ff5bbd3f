# Terek-DCE hold repair after the clock tree, in functional and shift mode

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/timing.tcl
set_thread_count $threads

read_db $build_dir/4_1_cts.odb
define_repair_scenes
set_parasitic_estimates
set_cell_restrictions
estimate_parasitics -placement
read_scene_constraints $func_sdc $shift_sdc func
set_functional_test_ports 0

# Hold repair at FF in both modes
repair_hold_by_mode 4_cts $func_sdc $shift_sdc $hold_margin
# No optimize_mirroring, for the reason given in clock.tcl: it can flip a cell from run to run.
detailed_placement
check_placement -verbose
check_macros
check_supplies

# Reports in functional mode
set_functional_test_ports 1
estimate_parasitics -placement
report_stage_timing 4_cts
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end \
    > [report_file 4_cts.endpoints.rpt]

stage_end 4_cts
