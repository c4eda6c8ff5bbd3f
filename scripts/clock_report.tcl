# Clock tree report of terek_dce: insertion delay and skew by sink group, port register spread, SRAM advance.
# openroad -no_init -exit scripts/clock_report.tcl (inputs from BUILD_DIR and CLOCK_ODB)

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/terek_dce"}]
set clock_odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build_dir/4_cts.odb"}]
set setup_file [file join [file dirname [info script]] .. flow terek_dce setup.tcl]

# A fault anywhere below ends the run with a non-zero exit, so a bad input never reads as a pass.
proc fail {message} {
    puts stderr "clock_report: $message"
    exit 1
}

foreach input [list $clock_odb $setup_file] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

if {[catch {
    set ::env(BUILD_DIR) $build_dir
    set ::env(NETLIST) ""
    if {![info exists ::env(THREADS)]} {
        set ::env(THREADS) 4
    }
    source $setup_file
    source $flow_dir/lib/platform.tcl
    source $flow_dir/lib/stage.tcl
    set_thread_count $threads

    read_db $clock_odb
    read_timing_views
    set_parasitic_estimates
    set ::clock_tree_built 1
    read_constraints $func_sdc
    estimate_parasitics -placement
} message]} {
    fail "setting up $clock_odb failed: $message"
}

set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]
set port_window [expr {0.05 * $period}]

# Clock network walk
# Every sink is filed under its clock root and the clock gate above it, if any, with the number of
# buffers between the root and the sink.
proc is_buffer {inst} {
    set cell [get_cells [$inst getName]]
    set lib_cell [get_lib_cells -of_objects $cell]
    return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc walk {net root gate depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate_net [output_net $inst]
            dict set ::gates $name [dict create root $root depth $depth]
            if {$gate_net ne "NULL"} {
                walk $gate_net $root $name 0
            }
        } elseif {[is_buffer $inst]} {
            incr ::buffer_count
            set next [output_net $inst]
            if {$next ne "NULL"} {
                walk $next $root $gate [expr {$depth + 1}]
            }
        } else {
            dict set ::sinks $name/[[$iterm getMTerm] getName] \
                [dict create root $root gate $gate depth $depth macro [[$inst getMaster] isBlock]]
        }
    }
}

set gates [dict create]
set sinks [dict create]
set buffer_count 0
foreach root {clk apb_pclk} {
    set bterm [$block findBTerm $root]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock net on port $root"
    }
    walk [$bterm getNet] $root "" 0
}
if {$buffer_count == 0} {
    fail "$clock_odb has no clock tree"
}

# Port registers
# A register is on a port path when a non-clock input reaches its data pins or its output reaches
# an output port, traced through the netlist.
set clock_ports [get_ports {clk apb_pclk}]
set inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} {
        lappend inputs $port
    }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
}

# Arrivals
# The arrival of a sink at a corner is the mean of its early and its late clock arrival, as port
# budgets count them.
proc arrivals {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
            set time [expr {[$path arrival] * 1e12}]
            if {![dict exists $found $corner $side]} {
                dict set found $corner $side $time
            } else {
                dict set found $corner $side [tcl::mathfunc::$side $time [dict get $found $corner $side]]
            }
        }
        $paths finish
    }
    set mean {}
    dict for {corner times} $found {
        if {[dict size $times] == 2} {
            dict set mean $corner [expr {([dict get $times min] + [dict get $times max]) / 2}]
        }
    }
    return $mean
}

sta::worst_slack_cmd max
set corner_names [dict keys $corners]
set groups [dict create]
set slews [dict create]
dict for {pin sink} $sinks {
    set times [arrivals $pin]
    if {[dict size $times] != [llength $corner_names]} {
        fail "$pin has no propagated clock arrival at every corner"
    }
    set instance [string map {\\ {}} [file dirname $pin]]
    set root [dict get $sink root]
    set gate [dict get $sink gate]
    set labels {}
    if {[dict get $sink macro]} {
        lappend labels "SRAM clock pins"
    } elseif {$root eq "apb_pclk"} {
        lappend labels "APB registers"
        if {[dict exists $port_registers $instance]} {
            lappend labels "APB port registers"
        }
    } else {
        lappend labels "registers"
        if {[dict exists $port_registers $instance]} {
            lappend labels "port registers"
        }
        if {$gate eq ""} {
            lappend labels "free registers"
        } else {
            lappend labels "gated registers" "gate $gate"
        }
    }
    foreach label $labels {
        dict lappend groups $label [list $pin $times [dict get $sink depth]]
    }
}

# Clock pin slew, the worst over corners and edges
foreach pin [dict keys $sinks] {
    set slew [expr {max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall])}]
    if {![dict exists $slews worst] || $slew > [lindex [dict get $slews worst] 0]} {
        dict set slews worst [list $slew $pin]
    }
}

foreach label {registers "port registers" "SRAM clock pins" "APB registers"} {
    if {![dict exists $groups $label]} {
        fail "no $label on the clock tree"
    }
}

proc statistics {members corner} {
    set values [lmap member $members {dict get [lindex $member 1] $corner}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $mean $low $high]
}

proc depth_range {members} {
    set depths [lmap member $members {lindex $member 2}]
    return "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"
}

# Gate names from synthesis carry no unit, so a gate is named after the unit of most of its registers.
proc unit_of {members} {
    set counts [dict create]
    foreach member $members {
        regexp {^([^./\[]+)} [lindex $member 0] -> unit
        dict incr counts $unit
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Report
set failures {}
set report [list "clock tree of [file tail $clock_odb], period [format %g $period] ps, arrivals in ps (mean of early and late)"]
foreach corner $corner_names {
    lappend report "" "corner $corner"
    lappend report [format "%-34s %6s %7s %8s %8s %8s %6s %6s" group sinks buffers mean min max skew "+/-"]
    set register_mean [lindex [statistics [dict get $groups registers] $corner] 0]
    set gate_rows {}
    dict for {label members} $groups {
        lassign [statistics $members $corner] mean low high
        set line [format "%-34s %6d %7s %8.1f %8.1f %8.1f %6.1f %6.1f" $label [llength $members] \
            [depth_range $members] $mean $low $high [expr {$high - $low}] \
            [expr {max($high - $mean, $mean - $low)}]]
        if {[string match "gate *" $label]} {
            lappend gate_rows [list [unit_of $members] $line]
        } else {
            lappend report $line
        }
    }
    lappend report "" "gated branches by unit"
    foreach row [lsort -index 0 $gate_rows] {
        lappend report [format "%-12s %s" {*}$row]
    }

    # Port register window
    lassign [statistics [dict get $groups "port registers"] $corner] port_mean low high
    set own [expr {max($high - $port_mean, $port_mean - $low)}]
    set against_all [expr {max($high - $register_mean, $register_mean - $low)}]
    lappend report "" [format "port registers: %.1f ps from their own mean, %.1f ps from the mean of all registers (%.1f), window %.1f ps" \
        $own $against_all $register_mean $port_window]
    if {$own > $port_window} {
        lappend failures [format "%s: port registers lie %.1f ps from their mean, over %.1f" $corner $own $port_window]
    }
    if {$against_all > $port_window} {
        lappend failures [format "%s: port registers lie %.1f ps from the mean of all registers, over %.1f" $corner $against_all $port_window]
    }

    # SRAM advance
    foreach member [dict get $groups "SRAM clock pins"] {
        set time [dict get [lindex $member 1] $corner]
        lappend report [format "SRAM %-50s %8.1f ps, %5.1f ps ahead of the register mean" [lindex $member 0] $time \
            [expr {$register_mean - $time}]]
    }
}

lassign [dict get $slews worst] slew slew_pin
lappend report "" [format "worst clock pin slew %.1f ps at %s (slow corner bound for the typical limit of 60 ps)" $slew $slew_pin]

file mkdir $build_dir/reports
set fp [open $build_dir/reports/clock.rpt w]
puts $fp [join $report \n]
close $fp
puts [join $report \n]

if {[llength $failures] > 0} {
    puts stderr "clock_report: FAIL\n[join $failures \n]"
    exit 1
}
puts "clock_report: PASS"
