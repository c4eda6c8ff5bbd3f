# Terek-DCE timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/timing.tcl
set_thread_count $threads

# Apply step
# Extraction strips the router's patches and part of the wiring from the database in memory, so the
# swaps found below are applied in a session of their own to the routed database as it was.
if {[info exists ::env(ECO_APPLY)] && $::env(ECO_APPLY)} {
    read_db $build_dir/5_route.odb
    set block [ord::get_db_block]
    set fp [open [report_file 5_3_eco.swaps.rpt]]
    set applied 0
    foreach line [split [read $fp] \n] {
        if {[llength $line] != 4} continue
        lassign $line name from to reason
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
            error "eco: $name is not a $from in the routed database"
        }
        $inst swapMaster [[ord::get_db] findMaster $to]
        incr applied
    }
    close $fp
    puts "eco: $applied swaps applied to the routed database"
    write_db $build_dir/5_3_eco.odb
    exit
}

read_db $build_dir/5_route.odb
define_repair_scenes
set_parasitic_estimates
set_cell_restrictions
set_routing_layers -signal $route_layers -clock $route_layers
set block [ord::get_db_block]

# Extracted parasitics
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach scene $::scene_names {
        read_spef -corner $scene $::build_dir/$name.spef
    }
}

# The port budgets count from the register nearest the mean clock arrival, so the parasitics come
# before the constraints.
define_process_corner -ext_model_index 0 X
read_extraction 5_3_eco_before
read_scene_constraints $func_sdc $shift_sdc
report_stage_timing 5_3_eco_before

# Hold counts in both modes at FF.
proc worst_slack {check} {
    if {$check eq "min"} {
        return [worst_hold_slack]
    }
    return [sta::worst_slack_scene [sta::find_scene ss] max]
}

set setup_worst [worst_slack max]
set hold_worst [worst_slack min]
puts "routed: setup [sta::format_time $setup_worst 1] ps at SS, hold [sta::format_time $hold_worst 1] ps at FF"

# Threshold swaps
# The resizer and the incremental router stop on this routed database (RSZ-0074 without global
# routes, crashes in the global router's callback and in the detailed router after wires were
# removed), so the ECO only swaps cells between threshold flavors. The flavors share footprint and
# pins, which leaves every wire and the extraction valid. A cell on a failing setup path moves one
# flavor faster (R to L, L to SL), and a data cell on a failing hold path one flavor slower, but
# only while its own setup slack keeps the margin below.
# The targets leave a few picoseconds for the sign-off extraction, which read hold at FF up to
# 6 ps apart from this stage's on route_02.
set swap_setup_margin 30.0
set setup_target 3.0
set hold_target 3.0
set swap_rounds 8
set swapped [dict create]

proc flavor_twin {master step} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavor]} {
        return ""
    }
    set index [expr {[lsearch $order $flavor] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set twin $stem[lindex $order $index]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Instances on the data part of a path, from the endpoint back to the launching register or
# macro. The pins come endpoint first, so the walk stops before the clock tree.
proc path_instances {path_end} {
    set names {}
    foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        set launch [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
        if {$launch && [lsearch -exact $names $name] >= 0} break
        if {[lsearch -exact $names $name] < 0} {
            lappend names $name
        }
        set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
        if {$launch && $iterm ne "NULL" && [$iterm isOutputSignal]} break
    }
    return $names
}

# Cells of the clock networks, from the clock ports through buffers, inverters and clock gates.
# They keep their flavor, so that the tree's skew stays as built.
proc clock_network_cells {} {
    set cells [dict create]
    set pending {}
    foreach port {clk apb_pclk} {
        lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG|HB|CKINV)} [[$inst getMaster] getName]]} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $cells
}

set clock_cells [clock_network_cells]
puts "eco: [dict size $clock_cells] clock network cells keep their flavor"

# Each swap is kept only while the other check's worst slack stays at its level before the swap or
# at its target, whichever is lower, since a faster cell can open a hold miss on the same path.
proc swap_cells {names step reason guard_check guard_target} {
    set floor [expr {min([worst_slack $guard_check], $guard_target * 1e-12)}]
    set count 0
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [dict exists $::clock_cells $name]} continue
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [string match DLL* $master] || [[$inst getMaster] isBlock]} continue
        set twin [flavor_twin $master $step]
        if {$twin eq ""} continue
        replace_cell $name $twin
        if {[worst_slack $guard_check] < $floor - 1e-15} {
            replace_cell $name $master
            continue
        }
        dict lappend ::swapped $name "$master $twin $reason"
        incr count
    }
    return $count
}

# Scan enable and test mode are freed in the functional modes as in the repairs of the earlier
# stages.
set_functional_test_ports 0
for {set round 0} {$round < $swap_rounds} {incr round} {
    set setup_count 0
    set hold_count 0
    if {[worst_slack max] < $setup_target * 1e-12} {
        set names {}
        foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max $setup_target \
                -group_path_count 1000 -endpoint_path_count 1] {
            lappend names {*}[path_instances $path_end]
        }
        set setup_count [swap_cells [lsort -unique $names] 1 setup min $hold_target]
    }
    if {[worst_slack min] < $hold_target * 1e-12} {
        # The path ends are read out before any other query, which would free them.
        set candidates {}
        foreach scene $hold_scenes {
            foreach path_end [find_timing_paths -path_delay min -corner $scene -slack_max $hold_target \
                    -group_path_count 1000 -endpoint_path_count 1] {
                lappend candidates {*}[path_instances $path_end]
            }
        }
        set names {}
        foreach name [lsort -unique $candidates] {
            set pins [get_pins -quiet $name/Y]
            if {[llength $pins] == 0} continue
            if {[get_property [lindex $pins 0] slack_max] > $swap_setup_margin} {
                lappend names $name
            }
        }
        set hold_count [swap_cells $names -1 hold max $setup_target]
    }
    puts [format "eco round %d: %d cells faster, %d slower, setup %s ps at SS, hold %s ps at FF" $round \
        $setup_count $hold_count [sta::format_time [worst_slack max] 1] [sta::format_time [worst_slack min] 1]]
    if {$setup_count + $hold_count == 0} break
}

set fp [open [report_file 5_3_eco.swaps.rpt] w]
dict for {name changes} $swapped {
    foreach change $changes {
        puts $fp "$name $change"
    }
}
close $fp
puts "eco: [dict size $swapped] cells swapped"

set_functional_test_ports 1
report_stage_timing 5_3_eco
