# Port figures of the flat block, or of one timing model compared with them

source [file join [file dirname [info script]] .. flow terek_dce setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads

# The two clocks are asynchronous and their crossings carry set_max_delay.
suppress_message STA 1010

set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set figures_file $::env(COMPARE_FIGURES)
set model [expr {[info exists ::env(COMPARE_MODEL)] ? $::env(COMPARE_MODEL) : ""}]
set work_dir [file dirname $figures_file]
set corners [dict create $corner [string toupper $corner]]

# Checks at the inputs are compared to 0.01 ps, which covers the 5 decimals of the Liberty values.
# Clock-to-output is read from the model's table at the 5 fF port load, between its points at 2.88
# and 5.76 fF. The flat arrival is not smooth in the load there (on fill_ready at FF its slope
# moves between 1.5 and 2.0 ps/fF), and on the route_03 database it lay up to 0.17 ps from the
# straight line between the two points, so 0.5 ps is allowed.
set check_tolerance 0.01
set load_tolerance 0.5

# Constraints
# The functional constraints, with the driving cell kept off the clock ports: the chip drives the
# block's clock pins from its own tree, and write_timing_model would add that cell to every arc.
proc read_functional_constraints {} {
    set sdc [open $::func_sdc]
    set text [read $sdc]
    close $sdc
    set pattern {(\n\s*set_driving_cell [^\n]*)\[all_inputs\]\s*\n}
    if {![regsub $pattern $text "\\1\[all_inputs -no_clocks\]\n" text]} {
        error "no set_driving_cell on \[all_inputs\] in $::func_sdc"
    }
    set copy $::work_dir/func_$::corner.sdc
    set sdc [open $copy w]
    puts -nonewline $sdc $text
    close $sdc
    set ::clock_tree_built 1
    read_constraints $copy

    # Clock uncertainty is the chip's own, so the figures leave it out.
    set_clock_uncertainty 0 [all_clocks]
}

# Figures
# Every figure counts from the rising edge at the clock pin and, at an input, from the input of its
# driving cell, so the flat block and the model see the same driver. Setup and hold come from the
# slack of the worst path from the pin, and clock-to-output is the arrival at the port.
proc port_figures {} {
    set figures {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        foreach clock [all_clocks] {
            set clock_name [get_name $clock]
            set period [get_property $clock period]
            foreach edge {rise fall} {
                if {[get_property $port direction] eq "input"} {
                    foreach {check path_delay} {setup max hold min} {
                        set values {}
                        foreach path_end [find_timing_paths -path_delay $path_delay -${edge}_from $port \
                                              -to $clock -group_path_count 8] {
                            if {![same_clock $path_end $clock_name]} continue
                            if {![$path_end is_check] && ![$path_end is_gated_clock]} {
                                error "$name: the path to [get_full_name [get_property $path_end endpoint]] ends on no timing check"
                            }
                            set start [get_property [lindex [get_property $path_end points] 0] arrival]
                            set slack [get_property $path_end slack]
                            lappend values [expr {$check eq "setup" ? $period - $start - $slack : $start - $slack}]
                        }
                        if {$values ne ""} {
                            lappend figures [list $name $clock_name $check $edge [tcl::mathfunc::max {*}$values]]
                        }
                    }
                } else {
                    foreach {check path_delay} {min min max max} {
                        set values {}
                        foreach path_end [find_timing_paths -path_delay $path_delay -from $clock \
                                              -${edge}_to $port -group_path_count 8] {
                            if {![same_clock $path_end $clock_name]} continue
                            lappend values [get_property [lindex [get_property $path_end points] end] arrival]
                        }
                        if {$values ne ""} {
                            lappend figures [list $name $clock_name $check $edge [tcl::mathfunc::$check {*}$values]]
                        }
                    }
                }
            }
        }
    }
    return $figures
}

proc same_clock {path_end clock_name} {
    set start [get_property $path_end startpoint_clock]
    set end [get_property $path_end endpoint_clock]
    return [expr {$start ne "" && $end ne "" && [get_name $start] eq $clock_name && [get_name $end] eq $clock_name}]
}

if {$model eq ""} {

    # Flat block
    read_timing_views
    read_db $build_dir/6_final.odb
    read_spef $build_dir/6_final.spef
    read_functional_constraints
    set figures [port_figures]
    set out [open $figures_file w]
    foreach figure $figures {
        puts $out [format "%s %s %s %s %.5f" {*}$figure]
    }
    close $out
    puts "compare: flat $corner: [llength $figures] figures"

} else {

    # Model under a wrapper with the block's ports
    # OpenROAD links a netlist only against LEF masters, so the abstract of the same views is read too.
    read_physical_views
    read_lef [file join [file dirname $model] $design.lef]
    read_timing_views
    read_liberty -corner $corner $model
    set cells [get_lib_cells */$design]
    if {[llength $cells] != 1} {
        error "expected one cell $design among the Liberty files of $corner, found [llength $cells]"
    }
    set names {}
    set declarations {}
    set connections {}
    foreach pin [get_lib_pins -of_objects $cells] {
        if {[$pin is_bus_bit] || [$pin is_pwr_gnd]} continue
        set range ""
        if {[$pin is_bus]} {
            set bits {}
            set members [$pin member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> bit
                lappend bits $bit
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        lappend names [$pin name]
        lappend declarations "  [get_property $pin direction] $range[$pin name];"
        lappend connections "    .[$pin name]([$pin name])"
    }
    set wrapper $work_dir/model_$corner.v
    set out [open $wrapper w]
    puts $out "module model_top ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $design u_block (\n[join $connections ,\n]\n  );"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design model_top
    read_functional_constraints
    set model_figures [port_figures]

    # Flat figures
    set flat [dict create]
    set in [open $figures_file]
    while {[gets $in line] >= 0} {
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
            error "unreadable line in $figures_file: $line"
        }
        dict set flat [lrange $line 0 3] [lindex $line 4]
    }
    close $in
    if {[dict size $flat] == 0} {
        error "no flat figures in $figures_file"
    }
    set modelled [dict create]
    foreach figure $model_figures {
        dict set modelled [lrange $figure 0 3] [lindex $figure 4]
    }

    # Comparison
    # The margin is positive where the model is pessimistic. Each model carries one side of the
    # clock-to-output, so the other side is listed but not judged.
    set rows {}
    set failures 0
    foreach key [lsort -unique [concat [dict keys $flat] [dict keys $modelled]]] {
        lassign $key port clock check edge
        if {![dict exists $modelled $key] || ![dict exists $flat $key]} {
            set where [expr {[dict exists $flat $key] ? "flat only" : "model only"}]
            lappend rows [list $port $clock $check $edge - - - "FAIL ($where)"]
            incr failures
            continue
        }
        set model_value [dict get $modelled $key]
        set flat_value [dict get $flat $key]
        if {$check eq "min"} {
            set margin [expr {$flat_value - $model_value}]
        } else {
            set margin [expr {$model_value - $flat_value}]
        }
        set tolerance [expr {$check in {min max} ? $load_tolerance : $check_tolerance}]
        if {($check eq "min" && $side eq "late") || ($check eq "max" && $side eq "early")} {
            set status "not carried"
        } elseif {$margin < -$tolerance} {
            set status FAIL
            incr failures
        } else {
            set status ok
        }
        lappend rows [list $port $clock $check $edge $model_value $flat_value $margin $status]
    }
    set out [open $::env(COMPARE_TABLE) w]
    foreach row $rows {
        lassign $row port clock check edge model_value flat_value margin status
        if {$model_value eq "-"} {
            puts $out [format "%-16s %-3s %-9s %-5s %-4s %10s %10s %9s  %s" $port $corner $clock $check $edge - - - $status]
        } else {
            puts $out [format "%-16s %-3s %-9s %-5s %-4s %10.2f %10.2f %9.2f  %s" $port $corner $clock $check $edge \
                           $model_value $flat_value $margin $status]
        }
    }
    close $out

    # Worst margin of each check
    foreach check {setup hold min max} {
        set worst ""
        foreach row $rows {
            lassign $row port clock row_check edge model_value flat_value margin status
            if {$row_check ne $check || $margin eq "-"} continue
            if {$worst eq "" || $margin < [lindex $worst 0]} {
                set worst [list $margin "$port ($edge)" $status]
            }
        }
        if {$worst ne ""} {
            puts [format "compare: %s %-5s worst margin %8.2f ps at %s, %s" $corner $check {*}$worst]
        }
    }
    puts "compare: $corner: [llength $rows] figures, $failures optimistic or unmatched"
    if {$failures > 0} {
        error "the $corner model is optimistic or unmatched at $failures figures"
    }
}
