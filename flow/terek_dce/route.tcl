# Terek-DCE detailed routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads

read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $route_layers -clock $route_layers

# Detailed routing
detailed_route -output_drc [report_file 5_2_route.drc.rpt] -verbose 1

check_routed
stage_end 5_route
