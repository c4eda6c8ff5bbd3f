# Terek-DCE routing repair: the cells at each marker that the router left are moved, and the block is
# routed again from the global route
#
# The router of route_04 ended with one spacing marker on M3 between the scan-enable net of a flop
# and the VSS via stack under an M9 strap, which sign-off's routing check fails. Routing that net
# again, alone or with every signal net within 1 or 2.5 um, gave the marker again each time
# (route_05): the flop's pin lay so close to the stack that its access could not avoid it. Moving
# the cells at the marker and routing their nets and their neighbours' again on the routed block
# did not converge either (route_13): the router reroutes every net of the block in its first pass
# on a routed database, it stopped with DRT-1231 on a pin far from the marker (a pin whose access
# other wires of the routed block now blocked), and after removing that net's wire it ended with 19
# markers where it had started from 1. Each round here therefore
#   - reads the global route's database afresh (guides, no wires) and applies the moves of the
#     rounds before it, listed in 5_route.moves;
#   - moves each core cell with a pin of a marker's net at the marker along its row, away from the
#     supply stack at the marker (or from the marker's centre where there is none), to the first
#     free place at least 4, 8 or 12 sites off;
#   - routes the block from its guides, as the first route did, into 5_route_N.odb.
# The step with ROUTE_ROUND=end reads the last round's database, checks that no marker remains and
# that every net is routed, and writes 5_route.odb. The ECO stage after it times the moved cells
# with the rest. flow/route.mk runs at most three rounds.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads

set round $::env(ROUTE_ROUND)
set moves_file $build_dir/5_route.moves
proc round_report {round} {
    if {$round == 0} {
        return [report_file 5_2_route.drc.rpt]
    }
    return [report_file 5_route_$round.drc.rpt]
}
proc round_db {round} {
    if {$round == 0} {
        return $::build_dir/5_2_route.odb
    }
    return $::build_dir/5_route_$round.odb
}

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

# A marker that stays where it was lies between a pin and a supply via stack that the pin's
# access cannot avoid. The cell with a pin of the marker's net at the marker moves along its row,
# away from the stack's centre, to the first free place at least min_sites sites off (or, with no
# room on that side, past the stack on the other side).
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
                lassign [$inst getLocation] x y
                puts $::moves [list [$inst getName] $x $y]
                return [expr {$sign * $sites}]
            }
        }
    }
    error "route_repair: no free place in the row of [$inst getName]"
}

proc move_marker_cells {markers min_sites} {
    set moved {}
    foreach marker $markers {
        lassign $marker named box
        lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
        # Away from the stack: each cell moves to the side of the stack on which the marker lies.
        # With no stack at the marker, each cell moves away from the marker's centre.
        set centre [stack_centre_x $box]
        set from "the supply stack at"
        set side ""
        if {$centre eq ""} {
            set centre [expr {($left + $right) / 2}]
            set from "the marker at"
        } else {
            set side [expr {($left + $right) / 2 < $centre ? -1 : 1}]
        }
        set reach [ord::microns_to_dbu 0.3]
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
                set direction $side
                if {$direction eq ""} {
                    set direction [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? -1 : 1}]
                }
                set sites [shift_cell $inst $direction $min_sites]
                lappend moved [$inst getName]
                puts "route_repair: [$inst getName] moved by $sites sites, away from $from\
                    [format %.3f [ord::dbu_to_microns $centre]] um"
            }
        }
    }
    return $moved
}

if {$round eq "end"} {
    # The last round's database, checked and written as the stage's
    set last $::env(ROUTE_LAST)
    read_db [round_db $last]
    set markers [read_markers [round_report $last]]
    if {[llength $markers] > 0} {
        error "route_repair: [llength $markers] router markers left after round $last"
    }
    if {$last > 0} {
        set fp [open $moves_file]
        puts "route_repair: no router marker left after $last rounds; cells moved:\n[string trim [read $fp]]"
        close $fp
    } else {
        puts "route_repair: the first route left no router marker"
    }
    check_routed
    stage_end 5_route
    exit
}
if {![string is integer -strict $round] || $round < 1 || $round > 3} {
    error "route_repair: ROUTE_ROUND must be 1, 2, 3 or end, not '$round'"
}

# Round N: the global route's database with the moves of the rounds before it
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $route_layers -clock $route_layers
set block [ord::get_db_block]
if {$round > 1} {
    set fp [open $moves_file]
    set applied 0
    foreach line [split [read $fp] \n] {
        if {[string trim $line] eq ""} continue
        lassign $line name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "route_repair: moved cell $name not found"
        }
        $inst setLocation $x $y
        incr applied
    }
    close $fp
    puts "route_repair: $applied moves of earlier rounds applied"
} elseif {[file exists $moves_file]} {
    error "route_repair: $moves_file is left from another run"
}

# The cells at the markers of the round before, moved by at least 4, 8 or 12 sites
set markers [read_markers [round_report [expr {$round - 1}]]]
if {[llength $markers] == 0} {
    error "route_repair: round $round has no marker to repair"
}
set min_sites [lindex {4 8 12} [expr {$round - 1}]]
set moves [open $moves_file a]
set moved [move_marker_cells $markers $min_sites]
close $moves
if {[llength $moved] == 0} {
    error "route_repair: no core cell has a pin of a marker's net at any of the [llength $markers] markers,\
        and routing the same placement again would repeat the route"
}
puts "route_repair: round $round, [llength $markers] markers, [llength $moved] cells moved"

# The block routed from its guides
detailed_route -output_drc [round_report $round] -verbose 1
write_db [round_db $round]
