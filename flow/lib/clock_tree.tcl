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

proc place_clock_buffer {master name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block $name]
    $output_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
    return $output_net
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc remove_clock_buffer {name} {
    set block [ord::get_db_block]
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy [$block findNet $name]
}

proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# Ungated net nearest to a point among those that arrive by latest
proc nearest_clock_net {candidates x y latest} {
    set best {}
    foreach candidate $candidates {
        lassign $candidate net arrival location
        lassign $location net_x net_y
        set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
        set cost [expr {$distance + ($arrival > $latest ? 10000.0 + $arrival : 0.0)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $location $distance]
        }
    }
    return [lrange $best 1 end]
}

# SRAM clock branches
# Every macro clock pin gets an ungated branch of its own: a strong buffer beside an early net of the
# register tree, a wire to a buffer at the pin, and a few more buffers there until the pin lands
# within half a stage of advance ahead of the mean register arrival. A branch that comes out late is
# taken again from an earlier net. Leaf nets are too late for that, and a bare wire from an early
# net would load it.
proc build_macro_branches {iterms root advance} {
    set db [ord::get_db]
    set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
    set pin_master [$db findMaster BUFx4_ASAP7_75t_L]
    set stage_delay 22.0
    set tolerance [expr {$stage_delay / 2}]

    set target [expr {[mean_register_arrival $root] - $advance}]
    puts [format "SRAM clock target %.1f ps" $target]
    set candidates [ungated_clock_nets $root]

    # Branches
    set branches {}
    foreach iterm $iterms {
        set name [regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
        dict set branches $name [dict create iterm $iterm budget 60.0 stages 0]
    }
    for {set round 0} {$round < 4} {incr round} {
        set pending [dict filter $branches script {name branch} {expr {![dict exists $branch net]}}]
        if {[dict size $pending] == 0} break
        dict for {name branch} $pending {
            set iterm [dict get $branch iterm]
            lassign [pin_location $iterm] x y
            set latest [expr {$target - [dict get $branch budget]}]
            lassign [nearest_clock_net $candidates $x $y $latest] source_net source_arrival source_location distance
            lassign $source_location source_x source_y
            set branch_net [place_clock_buffer $branch_master clock_sram_$name $source_net $source_x $source_y]
            $iterm disconnect
            set pin_net [place_clock_buffer $pin_master clock_tap_${name}_0 $branch_net $x $y]
            $iterm connect $pin_net
            dict set branches $name net $pin_net
            puts [format "%s fed from %s (%.1f ps) over %.1f um" $name [$source_net getName] $source_arrival $distance]
        }
        estimate_parasitics -placement
        dict for {name branch} $pending {
            set iterm [dict get $branch iterm]
            set late [expr {[pin_arrival $iterm] - $target}]
            if {$late <= $tolerance || $round == 3} continue
            $iterm disconnect
            remove_clock_buffer clock_tap_${name}_0
            remove_clock_buffer clock_sram_$name
            dict unset branches $name net
            dict set branches $name budget [expr {[dict get $branch budget] + $late + $tolerance}]
        }
    }

    # Trim stages at the macros
    for {set round 0} {$round < 3} {incr round} {
        set added 0
        dict for {name branch} $branches {
            set iterm [dict get $branch iterm]
            set early [expr {$target - [pin_arrival $iterm]}]
            set count [expr {int(floor($early / $stage_delay + 0.5))}]
            if {$count <= 0} continue
            lassign [pin_location $iterm] x y
            set pin_net [dict get $branch net]
            set stages [dict get $branch stages]
            $iterm disconnect
            for {set i 0} {$i < $count} {incr i} {
                incr stages
                set pin_net [place_clock_buffer $pin_master clock_tap_${name}_$stages $pin_net $x $y]
            }
            $iterm connect $pin_net
            dict set branches $name net $pin_net
            dict set branches $name stages $stages
            incr added
        }
        if {$added == 0} break
        estimate_parasitics -placement
    }

    dict for {name branch} $branches {
        puts [format "%s at %.1f ps after %d trim stages" $name [pin_arrival [dict get $branch iterm]] \
            [dict get $branch stages]]
    }
}
