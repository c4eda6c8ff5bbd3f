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

# The database as the router left it; where a marker remains, flow/terek_dce/route_repair.tcl moves
# the cells at it and routes the block again from its guides, in sessions of their own.
write_db $build_dir/5_2_route.odb
