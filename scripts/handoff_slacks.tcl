# Worst port slacks of the routed block at one corner, under the implementation's constraints
# (OpenROAD on the final database) or under a hand-off SDC (OpenSTA on the final netlist)

source [file join [file dirname [info script]] .. flow terek_dce setup.tcl]
source $flow_dir/lib/platform.tcl

set corner $::env(SLACK_CORNER)
set sdc $::env(SLACK_SDC)
set figures_file $::env(SLACK_FIGURES)
set corners [dict create $corner [string toupper $corner]]

# OpenSTA alone names its message filter differently, and has no database.
set in_openroad [expr {[info commands ::ord::get_db] ne ""}]
if {!$in_openroad} {
    proc suppress_message {tool id} {
        suppress_msg $id
    }
}
suppress_message STA 1010

# Test ports held at 1
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, which leaves the gated
# registers of shift mode untimed, while sign-off times them. As in the flow's shift scenes, scan_en
# and test_mode are freed. The implementation's constraints are read without that case analysis,
# because they pick their reference register as they are read. The hand-off file is read whole and
# its case analysis on those ports is then removed.
set fp [open $sdc]
set text [read $fp]
close $fp
set pattern {^\s*set_case_analysis 1 \[get_ports (scan_en|test_mode)\]\s*$}
set held [lmap {line port} [regexp -all -inline -line $pattern $text] {set port}]

# Design, parasitics and constraints
read_timing_views
if {$in_openroad} {
    source $flow_dir/lib/stage.tcl
    set_thread_count $threads
    read_db $build_dir/6_final.odb
    read_spef $build_dir/6_final.spef
    set ::clock_tree_built 1
    if {$held ne ""} {
        regsub -all -line $pattern $text {} text
        set copy [file rootname $figures_file].sdc
        set fp [open $copy w]
        puts -nonewline $fp $text
        close $fp
        read_constraints $copy
    } else {
        read_constraints $sdc
    }
} else {
    read_verilog $build_dir/6_final.v
    link_design $design
    read_spef $build_dir/6_final.spef
    # A hand-off file must stand on its own, so an object that matches nothing fails here as well.
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    if {[regexp -line {^.*not found.*$} $log unmatched]} {
        error "$sdc names objects that match nothing: $unmatched"
    }
    if {$held ne ""} {
        unset_case_analysis [get_ports $held]
    }
}
if {$held ne ""} {
    puts "slacks: case analysis freed on $held"
}

# Worst slack over the paths from a group's inputs and to its outputs, or over all paths
# The path ends of one search are freed by the next, so each slack is read at once.
proc worst_slack {path_delay inputs outputs} {
    set searches {}
    if {$inputs eq "" && $outputs eq ""} {
        lappend searches {}
    }
    if {$inputs ne ""} {
        lappend searches [list -from $inputs]
    }
    if {$outputs ne ""} {
        lappend searches [list -to $outputs]
    }
    set slacks {}
    foreach search $searches {
        foreach end [find_timing_paths -path_delay $path_delay {*}$search -group_path_count 1] {
            lappend slacks [get_property $end slack]
        }
    }
    if {$slacks eq ""} {
        return none
    }
    return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

# Port groups
set groups {fill fill_* offs offs_* out out_* rst_n rst_n scan scan_* apb apb_* irq irq}
set figures {}
foreach {group pattern} $groups {
    set inputs [lmap port [all_inputs -no_clocks] {
        if {![string match $pattern [get_full_name $port]]} continue
        set port
    }]
    set outputs [lmap port [all_outputs] {
        if {![string match $pattern [get_full_name $port]]} continue
        set port
    }]
    if {$inputs eq "" && $outputs eq ""} {
        error "no port matches $pattern"
    }
    lappend figures [list $group [worst_slack max $inputs $outputs] [worst_slack min $inputs $outputs]]
}
lappend figures [list all [worst_slack max {} {}] [worst_slack min {} {}]]

set out [open $figures_file w]
foreach figure $figures {
    puts $out [join $figure " "]
}
close $out
foreach figure $figures {
    puts [format "slacks: %-6s setup %10s  hold %10s" {*}$figure]
}
