# Terek-DCE detailed routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads

read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $route_layers -clock $route_layers
set block [ord::get_db_block]

# Detailed routing
set drc_report [report_file 5_2_route.drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# Signal nets named in the router's markers
proc marker_nets {report} {
    set fp [open $report]
    set text [read $fp]
    close $fp
    set nets {}
    set markers [regexp -all {violation type:} $text]
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend nets $name
            }
        }
    }
    return [list $markers [lsort -unique $nets]]
}

proc destroy_wires {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "route: net $name not found"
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
            error "route: detailed_route failed: $message"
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
            error "route: no net on $pin, which has no access point"
        }
        puts "route: $pin has no access point, its net [[$iterm getNet] getName] is routed again"
        destroy_wires [list [[$iterm getNet] getName]]
    }
    error "route: detailed_route still fails after five attempts"
}

# Last markers
# The router of route_04 ended with one spacing marker between a signal net and a VSS rail, which
# sign-off's routing check fails. The signal nets of any marker left lose their wires and are
# routed again, up to three times.
for {set round 1} {$round <= 3} {incr round} {
    lassign [marker_nets $drc_report] markers nets
    if {$markers == 0} break
    if {[llength $nets] == 0} {
        error "route: $markers router markers name no signal net to route again"
    }
    puts "route: $markers markers left, round $round routes again: [join $nets {, }]"
    destroy_wires $nets
    route_again $drc_report
}
lassign [marker_nets $drc_report] markers nets
if {$markers > 0} {
    error "route: $markers router markers left after the last round"
}

check_routed
stage_end 5_route
