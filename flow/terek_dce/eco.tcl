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

# Extracted parasitics
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $::build_dir/$name.spef
    }
}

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
    return
}

# Cells before the repair
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on extracted parasitics
# Scan enable and test mode are freed as in the earlier repairs, so shift paths keep their hold
# repair. The hold margin is small here because the parasitics are the final ones.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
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
global_route -end_incremental -congestion_report_file [report_file 5_3_eco.congestion.rpt]
detailed_route -output_drc [report_file 5_3_eco.drc.rpt] -verbose 1
check_routed
set_case_analysis 0 $test_ports

read_extraction 5_3_eco_after
report_stage_timing 5_3_eco
stage_end 5_3_eco
