# Terek-DCE hand-off views: the abstract and netlists, or the timing model of one corner

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads
suppress_message STA 1010

set view $::env(VIEW)
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "flat"}]
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "abstract"} {

    read_db $build_dir/6_final.odb
    set block [ord::get_db_block]

    # Netlists without and with supply pins
    set physical_cells [lsort -unique [lmap inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
        $master getName
    }]]
    write_verilog -remove_cells $physical_cells $views_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells $physical_cells $views_dir/${design}_power.v

    # Keep-out
    set keepouts [$block getBlockages]
    if {[llength $keepouts] != 1} {
        error "expected the monitor keep-out as the only placement blockage, found [llength $keepouts]"
    }
    set keepout [[lindex $keepouts 0] getBBox]

    # Outline around the keep-out, in up to four bands
    set die [$block getDieArea]
    set bands {}
    foreach {left bottom right top} [list \
        [$die xMin] [$die yMin] [$die xMax] [$keepout yMin] \
        [$die xMin] [$keepout yMax] [$die xMax] [$die yMax] \
        [$die xMin] [$keepout yMin] [$keepout xMin] [$keepout yMax] \
        [$keepout xMax] [$keepout yMin] [$die xMax] [$keepout yMax]] {
        if {$right > $left && $top > $bottom} {
            lappend bands [lmap coordinate [list $left $bottom $right $top] {ord::dbu_to_microns $coordinate}]
        }
    }
    set die_um [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        format %.3f [ord::dbu_to_microns $coordinate]
    }]

    # Abstract
    # Each layer that the block uses is obstructed over the whole outline, so at each of the four
    # copies the chip routes only to the pins and never between the block's own shapes.
    # write_abstract_lef also covers the monitor's keep-out, so that is cut out again below the power
    # grid, where the chip places and wires the monitor.
    set abstract $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $abstract.whole
    set whole [open $abstract.whole]
    set lef [open $abstract.open w]
    set in_obstruction 0
    set layer ""
    set opened {}
    while {[gets $whole line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\M} $line]} {
            set in_obstruction 0
        }
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$in_obstruction && $layer ni $power_layers &&
            [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top] &&
            [lmap value [list $left $bottom $right $top] {format %.3f $value}] eq $die_um} {
            foreach band $bands {
                puts $lef [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$band]
            }
            lappend opened $layer
        } else {
            puts $lef $line
        }
    }
    close $whole
    close $lef
    file delete $abstract.whole
    foreach layer $signal_layers {
        if {$layer ni $opened} {
            error "the abstract has no whole-outline obstruction on $layer to open the keep-out in"
        }
    }
    file rename -force $abstract.open $abstract
    puts "abstract: keep-out open on [join $opened {, }]"

} elseif {$step eq "flat"} {

    # Timing model of one corner
    # Each corner gets a session of its own, because with several corners loaded write_timing_model
    # gives the fast view the slow clock-to-output. The constraints are the functional ones with no
    # driving cell on the clock ports, whose delay the model would otherwise add to every arc.
    set corners [dict create $view [string toupper $view]]
    set side $::env(VIEW_SIDE)
    if {$side ni {early late}} {
        error "VIEW_SIDE must be early or late, not '$side'"
    }
    read_timing_views
    read_db $build_dir/6_final.odb
    set block [ord::get_db_block]
    read_spef $build_dir/6_final.spef
    set ::clock_tree_built 1
    read_constraints $views_dir/${design}_model.sdc
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set liberty $views_dir/${design}_$view.lib
    write_timing_model -library_name ${design}_$view -cell_name $design $liberty.raw
    set raw [open $liberty.raw]
    set text [read $raw]
    close $raw
    file delete $liberty.raw

    # Arcs and load points of the raw model
    set arcs {}
    set loads {}
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set clock ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set clock ""
        }
        regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
        if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] && $type in {setup_rising hold_rising rising_edge}} {
            lappend arcs [list $pin $clock $type]
        }
        if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
            lappend loads {*}[lmap load [split $index ,] {string trim $load}]
        }
    }
    set loads [lsort -real -unique $loads]
    puts "raw model: [llength $arcs] arcs, loads $loads"

    # Setup and hold at the inputs
    # write_timing_model leaves out the derates, and the chip derates no timing check, so the model
    # would be optimistic by the block's own OCV. Each requirement is taken again from the worst flat
    # path with the derates: data from the driving cell's input to the register, clock from clk to the
    # register, and the register's setup or hold time. These figures still hold the driving cell's
    # delay, which the session below settles against the chip's own driver.
    set requirements [dict create]
    foreach arc $arcs {
        lassign $arc pin clock type
        if {$type eq "rising_edge"} continue
        set path_delay [expr {$type eq "setup_rising" ? "max" : "min"}]
        foreach edge {rise fall} {
            set worst ""
            foreach path_end [find_timing_paths -path_delay $path_delay -${edge}_from [get_ports $pin] \
                                  -to [get_clocks $clock] -group_path_count 8] {
                if {[get_name [get_property $path_end startpoint_clock]] ne $clock} continue
                if {![$path_end is_check] && ![$path_end is_gated_clock]} {
                    error "the path from $pin to [get_full_name [get_property $path_end endpoint]] ends on no timing check"
                }
                set points [get_property $path_end points]
                set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set margin [sta::time_sta_ui [$path_end margin]]
                set latency [sta::time_sta_ui [$path_end target_clk_delay]]
                if {$type eq "setup_rising"} {
                    set value [expr {$data + $margin - $latency}]
                } else {
                    set value [expr {$latency + $margin - $data}]
                }
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
            if {$worst eq ""} {
                error "no $path_delay path from $pin ($edge) to $clock for its $type arc"
            }
            dict set requirements $pin $clock $type $edge $worst
        }
    }

    # Clock-to-output over the load points
    # One table per output can't hold both its earliest and its latest path, so each corner's model
    # takes one side: the earliest path at FF, where the chip checks hold, and the latest at SS and TT.
    # The chip times the block's arcs with its own 5% derate, so the derated flat arrival is divided by
    # that derate. A load set after the parasitics is timed without them until the SPEF is read again.
    set derate [dict get {early 0.95 late 1.05} $side]
    set path_delay [dict get {early min late max} $side]
    set arrivals [dict create]
    foreach load $loads {
        set_load $load [all_outputs]
        read_spef $build_dir/6_final.spef
        foreach arc $arcs {
            lassign $arc pin clock type
            if {$type ne "rising_edge"} continue
            foreach edge {rise fall} {
                set times {}
                foreach path_end [find_timing_paths -path_delay $path_delay -from [get_clocks $clock] \
                                      -${edge}_to [get_ports $pin] -group_path_count 8] {
                    if {[get_name [get_property $path_end endpoint_clock]] ne $clock} continue
                    lappend times [get_property [lindex [get_property $path_end points] end] arrival]
                }
                if {$times eq ""} {
                    error "no $path_delay path from $clock to $pin ($edge)"
                }
                set arrival [tcl::mathfunc::[dict get {early min late max} $side] {*}$times]
                dict set arrivals $pin $clock $edge $load [expr {$arrival / $derate}]
                dict set arrivals $pin $clock ${edge}_transition $load \
                    [get_property [get_ports $pin] slew_${path_delay}_$edge]
            }
        }
    }

    # Tables replaced
    # Each table holds the arrival for an external load, the port net included, so the output pins
    # carry no capacitance of their own, which the chip would add to the load once more.
    set tables {cell_rise rise cell_fall fall rise_transition rise_transition fall_transition fall_transition
                rise_constraint rise fall_constraint fall}
    set replaced 0
    set lines {}
    set type ""
    set direction ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set type ""
        }
        regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table
        regexp {^\s*index_1\("([^"]+)"\)} $line -> index
        regexp {^\s*direction\s*:\s*(\w+)} $line -> direction
        if {$direction eq "output" && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
            set line "${indent}capacitance : 0.0000;"
        }
        if {$type in {setup_rising hold_rising rising_edge} && [regexp {^(\s*)values\(} $line -> indent]} {
            set key [dict get $tables $table]
            if {$type eq "rising_edge"} {
                set values [lmap load [split $index ,] {
                    format %.5f [dict get $arrivals $pin $clock $key [string trim $load]]
                }]
            } else {
                set values [format %.5f [dict get $requirements $pin $clock $type $key]]
            }
            set line "${indent}values(\"[join $values ,]\");"
            incr replaced
        }
        lappend lines $line
    }
    set expected 0
    foreach arc $arcs {
        incr expected [expr {[lindex $arc 2] eq "rising_edge" ? 4 : 2}]
    }
    if {$replaced != $expected} {
        error "replaced $replaced timing tables of the raw model, expected $expected"
    }
    set text [join $lines \n]

    # Supply pins
    # write_timing_model lists the supply ports as plain inputs, which would leave them as unconnected
    # signal pins at the chip, so they are made pg_pins with a voltage map.
    if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
        error "no nominal voltage in the raw model"
    }
    set voltage_maps {}
    foreach bterm [$block getBTerms] {
        set type [$bterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set name [$bterm getName]
        set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        set pin_group "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
        set pg_pin_group "\n\\1pg_pin(\"$name\") {\n\\1  pg_type : $pg_type;\n\\1  voltage_name : \"$name\";\n\\1}"
        if {![regsub $pin_group $text $pg_pin_group text]} {
            error "no plain input pin $name in the raw model"
        }
        lappend voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);"
    }
    regsub {\n\s*nom_voltage[^\n]*} $text "&\n[join $voltage_maps \n]" text

    set lib [open $liberty.flat w]
    puts $lib "/* Generated by flow/terek_dce/views.tcl from write_timing_model: $view corner, $side paths */"
    puts -nonewline $lib $text
    close $lib
    puts "model $view: $replaced tables from the $side paths"

} else {

    # Driver delay at the chip
    # The chip adds its own driver's delay into the lumped capacitance of a model pin, while the flat
    # requirements above count the budget's BUFx4 into the routed port net, and OpenSTA can't part
    # that delay from the port net's own wire. The model is therefore timed under a wrapper with the
    # same driving cells, and the delay to each of its pins is added to that pin's hold and taken from
    # its setup, which makes the model exact for the budget's driver.
    set corners [dict create $view [string toupper $view]]
    set liberty $views_dir/${design}_$view.lib
    read_physical_views
    read_lef $views_dir/$design.lef
    read_timing_views
    read_liberty -corner $view $liberty.flat
    set names {}
    set declarations {}
    set connections {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells */$design]] {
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
    set wrapper $views_dir/${design}_${view}_wrapper.v
    set out [open $wrapper w]
    puts $out "module ${design}_wrapper ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $design block (\n[join $connections ,\n]\n  );"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${design}_wrapper
    file delete $wrapper
    set ::clock_tree_built 1
    read_constraints $views_dir/${design}_model.sdc

    set raw [open $liberty.flat]
    set text [read $raw]
    close $raw
    set replaced 0
    set lines {}
    set type ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set type ""
        }
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        regexp {^\s*(rise|fall)_constraint\(} $line -> edge
        if {$type in {setup_rising hold_rising} &&
            [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
            set path_delay [expr {$type eq "setup_rising" ? "max" : "min"}]
            set path_end [lindex [find_timing_paths -path_delay $path_delay -${edge}_from [get_ports $pin]] 0]
            set points [get_property $path_end points]
            if {[llength $points] != 2 || [get_full_name [get_property [lindex $points 1] pin]] ne "block/$pin"} {
                error "no $path_delay path from the port $pin straight to the model pin"
            }
            set delay [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]
            set value [expr {$type eq "setup_rising" ? $value - $delay : $value + $delay}]
            set line "${indent}values(\"[format %.5f $value]\");"
            incr replaced
        }
        lappend lines $line
    }
    set lib [open $liberty w]
    puts -nonewline $lib [join $lines \n]
    close $lib
    file delete $liberty.flat
    puts "model $view: $replaced setup and hold figures net of the driver delay"
}
