# Terek-DCE routing repair: the cells and nets at each marker that the router left are moved and
# routed again
#
# The router of route_04 ended with one spacing marker on M3 between the scan-enable net of a flop
# and the VSS via stack under an M9 strap, which sign-off's routing check fails. Routing that net
# again, alone or with every signal net within 1 or 2.5 um, gave the marker again each time
# (route_05): the flop's pin lay so close to the stack that its access could not avoid it. Each
# round here therefore moves each cell with a pin of a marker's net at the marker along its row,
# away from the stack, to the next free place at least 4, 8 or 12 sites off, takes the wires off
# its nets and off every signal net with a pin within 1, 2.5 or 5 um of the marker, and routes
# again in a session that reads the routed database afresh. The ECO stage after it times the moved
# cells with the rest. The stage fails while a marker remains after the third round.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads

read_db $build_dir/5_2_route.odb
set_routing_layers -signal $route_layers -clock $route_layers
set block [ord::get_db_block]

# Markers of a router report: the signal nets that each one names and its box in microns
proc read_markers {report} {
    if {![file readable $report]} {
        error "route_repair: no router report $report"
    }
    set fp [open $report]
    set text [read $fp]
    close $fp
    set markers {}
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^\s*violation type:} $line]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            # Split on blanks, not as a Tcl list, which would drop the backslashes of escaped
            # names such as data\[53\] and so lose the net's name in the database.
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                    lappend nets $name
                }
            }
        } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
                $line -> left bottom right top]} {
            lappend markers [list $nets [list $left $bottom $right $top]]
        }
    }
    set count [regexp -all {violation type:} $text]
    if {$count != [llength $markers]} {
        error "route_repair: $count markers in $report, but [llength $markers] boxes read"
    }
    return $markers
}

# Signal nets with a pin on a cell that reaches into a box widened by a margin (microns). Clock
# nets keep their wires unless a marker names them.
proc nets_near {box margin} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
    set margin [ord::microns_to_dbu $margin]
    set left [expr {$left - $margin}]
    set bottom [expr {$bottom - $margin}]
    set right [expr {$right + $margin}]
    set top [expr {$top + $margin}]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMax] < $left || [$bbox xMin] > $right || [$bbox yMax] < $bottom || [$bbox yMin] > $top} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lappend nets [$net getName]
        }
    }
    return $nets
}

# A marker that stays where it was lies between a pin and a supply via stack that the pin's
# access cannot avoid. The cell with a pin of the marker's net at the marker moves along its row,
# away from the stack's centre, to the first free place at least min_sites sites off (or, with no
# room on that side, past the stack on the other side). Returns the nets of each cell moved.
proc stack_centre_x {box} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
    set reach [ord::microns_to_dbu 1.0]
    set centres {}
    foreach name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getRoutingLevel] < 8 || [$shape xMax] - [$shape xMin] > $reach} continue
                if {[$shape xMax] < $left - $reach || [$shape xMin] > $right + $reach ||
                    [$shape yMax] < $bottom - $reach || [$shape yMin] > $top + $reach} continue
                lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
            }
        }
    }
    if {[llength $centres] == 0} {
        return ""
    }
    set marker [expr {($left + $right) / 2}]
    set nearest [lindex $centres 0]
    foreach centre $centres {
        if {abs($centre - $marker) < abs($nearest - $marker)} {
            set nearest $centre
        }
    }
    return $nearest
}

proc row_spans {inst} {
    set bbox [$inst getBBox]
    set spans {}
    foreach other [[ord::get_db_block] getInsts] {
        if {[$other getId] == [$inst getId]} continue
        set box [$other getBBox]
        if {[$box yMax] <= [$bbox yMin] || [$box yMin] >= [$bbox yMax]} continue
        lappend spans [list [$box xMin] [$box xMax]]
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMax] <= [$bbox yMin] || [$box yMin] >= [$bbox yMax]} continue
        lappend spans [list [$box xMin] [$box xMax]]
    }
    return $spans
}

proc shift_cell {inst direction min_sites} {
    set bbox [$inst getBBox]
    set row NULL
    foreach candidate [[ord::get_db_block] getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == [$bbox yMin] && [$box xMin] <= [$bbox xMin] && [$box xMax] >= [$bbox xMax]} {
            set row $candidate
        }
    }
    if {$row eq "NULL"} {
        error "route_repair: no row holds [$inst getName]"
    }
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set left [$bbox xMin]
    set width [expr {[$bbox xMax] - $left}]
    set spans [row_spans $inst]
    # The other side needs a shift past the stack: the cell's width and four sites more.
    set other_sites [expr {($width + $site - 1) / $site + $min_sites}]
    foreach {sign first} [list $direction $min_sites [expr {-$direction}] $other_sites] {
        for {set sites $first} {$sites <= $first + 40} {incr sites} {
            set new_left [expr {$left + $sign * $sites * $site}]
            if {$new_left < [$row_box xMin] || $new_left + $width > [$row_box xMax]} break
            set free 1
            foreach span $spans {
                lassign $span span_left span_right
                if {$new_left < $span_right && $new_left + $width > $span_left} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $new_left - $left}] $y
                return [expr {$sign * $sites}]
            }
        }
    }
    error "route_repair: no free place in the row of [$inst getName]"
}

proc move_marker_cells {markers min_sites} {
    set nets {}
    set moved {}
    foreach marker $markers {
        lassign $marker named box
        set centre [stack_centre_x $box]
        if {$centre eq ""} continue
        lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
        set reach [ord::microns_to_dbu 0.3]
        set direction [expr {($left + $right) / 2 < $centre ? -1 : 1}]
        foreach name $named {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "route_repair: marker net $name not found"
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                if {[$box xMax] < $left - $reach || [$box xMin] > $right + $reach ||
                    [$box yMax] < $bottom - $reach || [$box yMin] > $top + $reach} continue
                if {[[$inst getMaster] getType] ne "CORE" || [$inst getName] in $moved} continue
                set sites [shift_cell $inst $direction $min_sites]
                lappend moved [$inst getName]
                puts "route_repair: [$inst getName] moved by $sites sites, away from the supply stack at\
                    [format %.3f [ord::dbu_to_microns $centre]] um"
                foreach cell_iterm [$inst getITerms] {
                    set net [$cell_iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend nets [$net getName]
                    }
                }
            }
        }
    }
    return $nets
}

proc destroy_wires {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "route_repair: net $name not found"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# On a routed block the router can stop with DRT-1231 on a pin of a net that was not touched,
# whose wire blocks the pin's access. That net loses its wire too, and the router starts again.
proc route_again {drc_report} {
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
            error "route_repair: detailed_route failed: $message"
        }
        set iterm NULL
        foreach name [list $pin [string map {\\ {}} $pin]] {
            set inst [[ord::get_db_block] findInst [file dirname $name]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [file tail $name]]
                break
            }
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "route_repair: no net on $pin, which has no access point"
        }
        puts "route_repair: $pin has no access point, its net [[$iterm getNet] getName] is routed again"
        destroy_wires [list [[$iterm getNet] getName]]
    }
    error "route_repair: detailed_route still fails after five attempts"
}

# Rounds with a window of 1, 2.5 and 5 um around each marker, the cells at markers moved by at
# least 4, 8 and 12 sites
set report [report_file 5_2_route.drc.rpt]
set repair_report [report_file 5_route.drc.rpt]
set round 0
foreach margin {1.0 2.5 5.0} min_sites {4 8 12} {
    set markers [read_markers $report]
    if {[llength $markers] == 0} break
    incr round
    set nets [move_marker_cells $markers $min_sites]
    foreach marker $markers {
        lassign $marker named box
        lappend nets {*}$named {*}[nets_near $box $margin]
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] == 0} {
        error "route_repair: [llength $markers] router markers with no signal net near them"
    }
    puts "route_repair: round $round, [llength $markers] markers, [llength $nets] nets within $margin um\
        routed again: [join $nets {, }]"
    destroy_wires $nets
    route_again $repair_report
    set report $repair_report
}
set markers [read_markers $report]
if {[llength $markers] > 0} {
    error "route_repair: [llength $markers] router markers left after round $round"
}
puts "route_repair: no router marker left after $round rounds"

check_routed
stage_end 5_route
