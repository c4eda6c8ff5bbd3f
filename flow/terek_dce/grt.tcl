# Terek-DCE global routing and timing repair on its parasitics

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/timing.tcl
set_thread_count $threads

read_db $build_dir/4_cts.odb
define_repair_scenes
set_parasitic_estimates
set_cell_restrictions
estimate_parasitics -placement
read_scene_constraints $func_sdc $shift_sdc func

# Layers
set_routing_layers -signal $route_layers -clock $route_layers

# Routing capacity held back per layer
# M2 carries the M1 pin access of every cell beside its own rails. M3 takes the pin escapes.
# M4 to M7 are cut every 5.4 um by the supply via stacks, and over the macros only M5 to M7 are free.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Global routing
pin_access
global_route -congestion_report_file [report_file 5_1_grt.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt

# Timing repair with global-route parasitics
# Scan enable and test mode are freed again, as at placement. Slew and load are repaired first,
# since placement's estimates missed long nets (a BUFx3 with 75 loads reached 255 ps in route_01).
set_functional_test_ports 0
repair_design
repair_timing -setup -skip_pin_swap
repair_hold_by_mode 5_1_grt $func_sdc $shift_sdc $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_grt.repair_congestion.rpt]
check_placement -verbose

set_functional_test_ports 1
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_repaired
write_db $build_dir/5_1_grt.odb

