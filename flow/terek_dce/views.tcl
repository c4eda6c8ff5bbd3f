# Terek-DCE hand-off views: the abstract and netlists, or the timing model of one corner

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

if {$view eq "abstract"} {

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

} else {

    # Timing model of one corner
    # Each corner gets a session of its own, because with several corners loaded write_timing_model
    # gives the fast view the slow clock-to-output. The constraints are the functional ones without
    # the input driving cells, which the model would otherwise add to every arc through the clock port.
    set corners [dict create $view [string toupper $view]]
    read_timing_views
    read_spef $build_dir/6_final.spef
    set ::clock_tree_built 1
    read_constraints $views_dir/${design}_model.sdc
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set liberty $views_dir/${design}_$view.lib
    write_timing_model -library_name ${design}_$view -cell_name $design $liberty.raw

    # Supply pins
    # write_timing_model lists the supply ports as plain inputs, which would leave them as unconnected
    # signal pins at the chip, so they are made pg_pins with a voltage map.
    set raw [open $liberty.raw]
    set text [read $raw]
    close $raw
    if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
        error "no nominal voltage in $liberty.raw"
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
            error "no plain input pin $name in $liberty.raw"
        }
        lappend voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);"
    }
    regsub {\n\s*nom_voltage[^\n]*} $text "&\n[join $voltage_maps \n]" text
    set lib [open $liberty w]
    puts -nonewline $lib $text
    close $lib
    file delete $liberty.raw
}
