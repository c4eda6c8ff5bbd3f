# Worst setup and hold of the ECO's new paths at one corner and mode, beside the block's worst,
# under the implementation's constraints, in OpenROAD on the ECO's final database
# A new path is one through a pin of a cell or register that the ECO's patch adds (its "cell" and
# "flop" lines). Run by scripts/eco1_paths.sh, which gives the environment below.

source [file join [file dirname [info script]] .. flow terek_dce setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set patch_file $::env(PATHS_PATCH)
set figures_file $::env(PATHS_FIGURES)
set corners [dict create $corner [string toupper $corner]]
suppress_message STA 1010

read_timing_views
set_thread_count $threads
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# As in scripts/handoff_slacks.tcl and the flow's shift scenes: OpenSTA passes no clock edge through
# an ICG whose test enable is held at 1, so the case analysis on scan_en and test_mode of the shift
# constraints is left out, which times the gated registers as sign-off does.
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set fp [open $constraints_dir/$mode.sdc]
set text [read $fp]
close $fp
set pattern {^\s*set_case_analysis 1 \[get_ports (scan_en|test_mode)\]\s*$}
set held [lmap {line port} [regexp -all -inline -line $pattern $text] {set port}]
regsub -all -line $pattern $text {} text
set copy [file rootname $figures_file].sdc
set fp [open $copy w]
puts -nonewline $fp $text
close $fp
read_constraints $copy
if {$held ne ""} {
    puts "paths: case analysis left out on $held"
}

# The patch's new instances; every one must be in the database
set names {}
set fp [open $patch_file]
while {[gets $fp line] >= 0} {
    if {[regexp {^(cell|flop) (\S+) } $line -> kind name]} {
        lappend names [string map {\\ {}} $name]
    }
}
close $fp
if {[llength $names] == 0} {
    error "no cell or flop line in $patch_file"
}
set pins {}
foreach name $names {
    set instance [get_cells -quiet $name]
    if {$instance eq ""} {
        error "new instance $name of $patch_file is not in the database"
    }
    foreach pin [get_pins -of_objects $instance] {
        lappend pins $pin
    }
}
puts "paths: [llength $names] new instances, [llength $pins] pins"

# Worst path of a search: slack, start and end
proc worst_path {path_delay args} {
    set ends [find_timing_paths -path_delay $path_delay {*}$args -group_path_count 1 -sort_by_slack]
    if {$ends eq ""} {
        return {}
    }
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    lassign $worst slack from to
    return [list [format %.2f $slack] $from $to]
}

set out [open $figures_file w]
foreach {check path_delay} {setup max hold min} {
    foreach {scope search} [list all {} new [list -through $pins]] {
        set worst [worst_path $path_delay {*}$search]
        if {$worst eq ""} {
            error "no $check path found for $scope"
        }
        set line [list $mode $corner $check $scope {*}$worst]
        puts $out $line
        puts "paths: $line"
    }
}
close $out
