# Terek-DCE timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/timing.tcl
set_thread_count $threads

read_db $build_dir/5_route.odb
read_timing_views
set_parasitic_estimates
set_cell_restrictions
read_routed_constraints [repair_constraints $func_sdc]
set_routing_layers -signal $route_layers -clock $route_layers
set block [ord::get_db_block]

# Repair switch
# On route_02 the repair stopped three ways: the resizer without global routes (RSZ-0074), the
# resizer reporting a sized cell to an idle global router (crash), and the detailed router on the
# partly unrouted nets (checkConnectivity break on apb_presetn, crash). Until that is solved, the
# stage passes the routed database on unchanged, and the final stage reports what is left.
set eco_repair 0
if {!$eco_repair} {
    puts "eco: repair off, routed database passed on unchanged"
    write_db $build_dir/5_3_eco.odb
    exit
}

# Extracted parasitics
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $::build_dir/$name.spef
    }
}

# Extracted parasitics over placement estimates: repair then re-estimates only the nets it
# changes, and every other net keeps its extraction. Repair on global-route parasitics fails here,
# since the routed database keeps no complete global routes (RSZ-0074).
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
read_extraction 5_3_eco_before
report_stage_timing 5_3_eco_before

proc worst_slack {corner check} {
    return [sta::worst_slack_scene [sta::find_scene $corner] $check]
}

set setup_worst [worst_slack ss max]
set hold_worst [worst_slack ff min]
puts "routed: setup [sta::format_time $setup_worst 1] ps at SS, hold [sta::format_time $hold_worst 1] ps at FF"

if {$setup_worst >= 0 && $hold_worst >= 0} {
    puts "eco: nothing to repair"
    write_db $build_dir/5_3_eco.odb
    file copy -force [report_file 5_3_eco_before.summary.rpt] [report_file 5_3_eco.summary.rpt]
    exit
}

# Cells before the repair
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on extracted parasitics
# Scan enable and test mode are freed as in the earlier repairs, so shift paths keep their hold
# repair. The hold margin is small here because the parasitics are the final ones. The global
# router runs in full first, since the resizer builds buffer trees from its routes and reports
# every changed cell to it (RSZ-0074 and a crash without it). Setup repair only sizes and clones
# gates, so no buffer tree is rebuilt on a routed net.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
pin_access
global_route
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_3_eco.congestion.rpt]
check_placement -verbose

# Nets of every new, resized or moved cell lose their wires, so the router connects them afresh.
set touched_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched_nets [$net getName] $net
    }
}
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed_cells cells changed, [dict size $touched_nets] nets rerouted"

# Routing of the changed nets
detailed_route -output_drc [report_file 5_3_eco.drc.rpt] -verbose 1
check_routed
set_case_analysis 0 $test_ports

read_extraction 5_3_eco_after
report_stage_timing 5_3_eco
stage_end 5_3_eco
