# Terek-DCE detailed routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads

read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $route_layers -clock $route_layers
set block [ord::get_db_block]

# Detailed routing
set drc_report [report_file 5_2_route.drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# The database as the router left it; flow/terek_dce/route_repair.tcl routes the nets of any
# marker left again, in a session of its own.
write_db $build_dir/5_2_route.odb
