# Terek-DCE placement: repair, legalization and reports

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads

read_db $build_dir/3_2_scan.odb
read_timing_views
set_parasitic_estimates
set_cell_restrictions
set block [ord::get_db_block]

# Constraints, as for global placement
read_constraints $func_sdc
advance_macro_clocks $sram_masters $sram_clock_advance
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement

# Electrical repair and legalization
repair_design
foreach tie [lsort -unique [lmap cell [get_cells -filter "ref_name =~ TIE*"] {get_property $cell ref_name}]] {
    set lib_cell [lindex [get_lib_cells */$tie] 0]
    set library [get_name [get_property $lib_cell library]]
    foreach port [get_lib_pins $library/$tie/*] {
        if {[get_property $port direction] eq "output"} {
            repair_tie_fanout -separation 1 $library/$tie/[get_name $port]
        }
    }
}
detailed_placement
estimate_parasitics -placement

# Timing repair at both corners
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
    -digits 1 > [report_file 3_place.setup.rpt]
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > [report_file 3_place.hold.rpt]
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end \
    > [report_file 3_place.endpoints.rpt]

set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
set fp [open [report_file 3_place.summary.rpt] w]
foreach {corner check name} {ss max setup ff min hold} {
    set scene [sta::find_scene $corner]
    puts $fp [format "%-20s %s ps" ${name}_worst_slack_$corner \
        [sta::format_time [sta::worst_slack_scene $scene $check] 1]]
    puts $fp [format "%-20s %s ps" ${name}_tns_$corner \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 1]]
}
puts $fp [format "%-20s %d" cells $cells]
puts $fp [format "%-20s %.1f %%" slvt_share [expr {100.0 * $slvt_cells / $cells}]]
close $fp

write_def $build_dir/3_place.def
stage_end 3_place
