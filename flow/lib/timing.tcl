# Constraints and timing reports of the stages after the clock tree

# Clocks are propagated once the tree stands, which shows as a clock port that drives a few root
# buffers rather than the registers. Without a tree they stay ideal and the SRAMs keep their advance.
proc read_routed_constraints {sdc} {
    set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
    set ::clock_tree_built [expr {[llength [$clock_net getITerms]] < 16}]
    read_constraints $sdc
    if {!$::clock_tree_built} {
        puts "clock tree: none, clocks stay ideal"
        advance_macro_clocks $::sram_masters $::sram_clock_advance
    }
}

proc report_stage_timing {stage} {
    report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 > [report_file $stage.setup.rpt]
    report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 > [report_file $stage.hold.rpt]

    set fp [open [report_file $stage.summary.rpt] w]
    foreach {corner check name} {ss max setup ff min hold} {
        set scene [sta::find_scene $corner]
        set worst [sta::format_time [sta::worst_slack_scene $scene $check] 1]
        set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 1]
        puts $fp [format "%-20s %s ps" ${name}_worst_slack_$corner $worst]
        puts $fp [format "%-20s %s ps" ${name}_tns_$corner $total]
        puts "$stage $name at $corner: worst slack $worst ps, total $total ps"
    }
    close $fp
}
