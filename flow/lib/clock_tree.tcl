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

# The output net takes a name apart from the buffer's, since Verilog allows no net and instance
# of one name in a module, and the SPEF of route_01 could not place such nets' pins.
proc place_clock_buffer {master name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_net]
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
    odb::dbNet_destroy [$block findNet ${name}_net]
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
    # A BUFx4 gave the im2col buffer's write clock pin 64 ps of slew at SS (cts_02), over the
    # 60 ps that sign-off allows at the typical corner, so the pin buffer is a BUFx6f.
    set pin_master [$db findMaster BUFx6f_ASAP7_75t_L]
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

# Registers below a clock gate, through the buffers of its branch
proc gated_registers {gate} {
    set found {}
    set pending [list [driven_net $gate]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_clock_buffer $inst]} {
                lappend pending [driven_net $inst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Clock port at the root of a pin's clock net, up through buffers
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![is_clock_buffer $driver]} {
            return ""
        }
        set net "NULL"
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set net [$input getNet]
            }
        }
    }
    return ""
}

proc mean_pin_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [pin_arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Branches of a clock's tree: each clock gate, and each leaf buffer of the ungated tree with
# registers on its net, with the input pin ahead of it and its registers' clock pins
proc clock_branches {clock} {
    set block [ord::get_db_block]
    set branches [dict create]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set input [$inst findITerm CLK]
        if {[clock_port_of $input] ne $clock} continue
        set pins [gated_registers $inst]
        if {[llength $pins] == 0} continue
        dict set branches [$inst getName] [dict create input $input pins $pins]
    }
    foreach candidate [ungated_clock_nets $clock] {
        set net [lindex $candidate 0]
        set pins {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                      && ![[[$iterm getInst] getMaster] isBlock]
                      && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend pins $iterm
            }
        }
        if {[llength $pins] == 0 || $driver eq ""} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set branches [$driver getName] [dict create input $iterm pins $pins]
            }
        }
    }
    return $branches
}

# Port registers: every register that a data input reaches through logic, or that reaches an
# output port, the same set that the port-skew window applies to. Clock and test ports are left
# out, since scan enable reaches every flop.
proc port_register_names {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[regexp {^(clk|apb_pclk|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} continue
        lappend inputs $port
    }
    set names [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        dict set names [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
    return $names
}

# Useful skew
# Clock gates and leaf buffers stand where the tree builder's estimates put them, so a branch whose
# registers capture failing paths can often arrive later. Each round gives one more buffer ahead of
# every branch whose registers end a failing setup path while every path they launch keeps the
# delay of that buffer and a guard band. Hold misses that this opens are left to hold repair.
# Branches that clock a port register are left alone, because the port registers must stay within
# the port-skew window around their mean.
proc skew_for_setup {clock rounds guard} {
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set stage_delay 15.0
    set branches [dict create]
    set port_branches 0
    set port_registers [port_register_names]
    dict for {name branch} [clock_branches $clock] {
        set has_port 0
        foreach iterm [dict get $branch pins] {
            if {[dict exists $port_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
                set has_port 1
                break
            }
        }
        if {$has_port} {
            incr port_branches
        } else {
            dict set branches $name $branch
        }
    }
    puts "useful skew: [dict size $port_registers] port registers, [dict size $branches] branches eligible,\
        $port_branches with port registers left out"
    set moved [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set chosen {}
        dict for {name branch} $branches {
            set capture_slack 1e9
            set launch_slack 1e9
            foreach iterm [dict get $branch pins] {
                set inst_name [[$iterm getInst] getName]
                set data [get_pins -quiet $inst_name/D]
                set output [get_pins -quiet $inst_name/QN]
                if {[llength $output] == 0} {
                    set output [get_pins -quiet $inst_name/Q]
                }
                if {[llength $data] == 0 || [llength $output] == 0} continue
                set capture_slack [expr {min($capture_slack, [get_property $data slack_max])}]
                set launch_slack [expr {min($launch_slack, [get_property $output slack_max])}]
            }
            if {$capture_slack < 0 && $launch_slack > $stage_delay + $guard} {
                lappend chosen $name
            }
        }
        if {[llength $chosen] == 0} break
        foreach name $chosen {
            set input [dict get $branches $name input]
            set stages [expr {[dict exists $moved $name] ? [dict get $moved $name] + 1 : 1}]
            lassign [[$input getInst] getLocation] x y
            set input_net [$input getNet]
            $input disconnect
            set output_net [place_clock_buffer $buffer_master clock_skew_[regsub -all {[^A-Za-z0-9]+} $name _]_$stages \
                $input_net $x $y]
            $input connect $output_net
            dict set moved $name $stages
        }
        estimate_parasitics -placement
        puts [format "useful skew round %d: %d branches delayed, setup %.1f ps" $round [llength $chosen] \
            [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] max] 1]]
    }
    set inserted [tcl::mathop::+ 0 {*}[dict values $moved]]
    puts "useful skew: $inserted buffers ahead of [dict size $moved] branches"
}

# Root delay
# A clock whose registers arrive well before another clock's gets buffers at its port, so that the
# paths between the two domains, which scan capture pulses in phase, see little skew.
proc delay_clock_root {clock reference tolerance} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set port [$block findBTerm $clock]
    lassign [pin_location_of_bterm $port] x y
    set target [mean_register_arrival $reference]
    set stages 0
    for {set round 0} {$round < 40} {incr round} {
        set early [expr {$target - [mean_register_arrival $clock]}]
        if {$early <= $tolerance} break
        set port_net [$port getNet]
        set loads {}
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        incr stages
        set output_net [place_clock_buffer $buffer_master clock_root_delay_${clock}_$stages $port_net $x $y]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output_net
        }
        estimate_parasitics -placement
    }
    puts [format "%s: %d root buffers, register mean %.1f ps against %.1f ps of %s" $clock $stages \
        [mean_register_arrival $clock] $target $reference]
}

proc pin_location_of_bterm {bterm} {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "port [$bterm getName] has no pin shape"
}
