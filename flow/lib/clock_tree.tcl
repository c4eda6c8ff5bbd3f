# Clock tree helpers: macro clock pins and their taps on the register tree

proc macro_clock_pins {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 0} {
        error "no macro clock pin on $net_name"
    }
    return $pins
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_clock_buffer {inst} {
    set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    return [get_property $lib_cell is_buffer]
}

# Nets of the ungated tree below root, each with the late arrival at its driver in ps
proc ungated_clock_nets {root} {
    set found {}
    set pending [list [[[ord::get_db_block] findBTerm $root] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_clock_buffer $inst]} continue
            set next [driven_net $inst]
            if {$next eq "NULL"} continue
            lappend pending $next
            set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
            lappend found [list $next [get_property $output arrival_max_rise] [$inst getLocation]]
        }
    }
    return $found
}

proc mean_register_arrival {clock} {
    set times [lmap pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        get_property $pin arrival_max_rise
    }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Each macro clock pin gets a buffer of its own beside it, fed from the ungated net within reach
# whose arrival is nearest advance ahead of the mean register arrival. The macros then see the
# clock about one leaf buffer level ahead of the registers, and the registers' own leaf nets carry
# no long wire to a macro. Beyond reach, a tap wire costs more delay and slew than it saves.
proc tap_macro_clocks {iterms root advance buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set buffer_delay 15.0
    set reach 40.0
    set target [expr {[mean_register_arrival $root] - $advance - $buffer_delay}]
    set candidates [ungated_clock_nets $root]
    foreach iterm $iterms {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            lassign [$inst getLocation] pin_x pin_y
        }
        set best {}
        foreach candidate $candidates {
            lassign $candidate net arrival location
            lassign $location x y
            set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            set cost [expr {abs($arrival - $target) + ($distance > $reach ? 1000.0 + $distance : 0.0)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $net $distance $arrival]
            }
        }
        lassign $best cost net distance arrival
        set name [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_[[$iterm getMTerm] getName]" _]
        set tap [odb::dbInst_create $block $master clock_tap_$name]
        set tap_net [odb::dbNet_create $block clock_tap_$name]
        $tap_net setSigType CLOCK
        $tap setLocation $pin_x $pin_y
        $tap setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $tap_net
        foreach tap_iterm [$tap getITerms] {
            if {[$tap_iterm isInputSignal]} {
                $tap_iterm connect $net
            } elseif {[$tap_iterm isOutputSignal]} {
                $tap_iterm connect $tap_net
            }
        }
        puts [format "%s fed from %s (%.1f ps) over %.1f um" $name [$net getName] $arrival $distance]
    }
}
