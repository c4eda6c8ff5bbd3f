# Stage helpers: constraints, checks and the stage end

proc report_file {name} {
    file mkdir $::build_dir/reports
    return $::build_dir/reports/$name
}

# STA only warns about an SDC object that matches nothing, so the warning is made fatal here.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    set unmatched [regexp -all -inline -line {^.*not found.*$} $log]
    if {[llength $unmatched] > 0} {
        error "$sdc names objects that match nothing:\n[join $unmatched \n]"
    }
}

# Ideal clock latency on the clock pins of the given macros, negative for an early clock
proc advance_macro_clocks {masters advance} {
    set pins {}
    foreach master $masters {
        foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin is_register_clock]} {
                    lappend pins $pin
                }
            }
        }
    }
    if {[llength $pins] == 0} {
        error "no clock pins found on $masters"
    }
    set_clock_latency [expr {-$advance}] $pins
    puts "clock pins of $masters advanced by $advance: [llength $pins]"
}

proc check_constraints {stage} {
    set report [report_file $stage.check_setup.rpt]
    set clean [check_setup -verbose > $report]
    set fp [open $report]
    set text [string trim [read $fp]]
    close $fp
    if {!$clean || $text ne ""} {
        error "check_setup is not clean after $stage:\n$text"
    }
    puts "check_setup: clean"
}

# Every macro inside the core, on the manufacturing grid and the site grid, fixed, and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
            lappend faults "$name is off the site grid"
        }
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [llength $macros] legal"
}

# Every supply pin on its net and, once the cells stand on rows, both nets whole from the M9 pins down
proc check_supplies {{legal 1}} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins are unconnected: [lrange $open 0 9]"
    }
    if {$legal} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
}

proc count_instances {} {
    set counts [dict create macro 0 tap 0 cell 0]
    set area [dict create macro 0.0 tap 0.0 cell 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind tap
        } else {
            set kind cell
        }
        dict incr counts $kind
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        dict set area $kind [expr {[dict get $area $kind] + $width * $height}]
    }
    return [list $counts $area]
}

proc core_area_um2 {} {
    set core [[ord::get_db_block] getCoreArea]
    set width [ord::dbu_to_microns [$core dx]]
    set height [ord::dbu_to_microns [$core dy]]
    return [expr {$width * $height}]
}

proc stage_end {stage} {
    file mkdir $::build_dir
    write_db $::build_dir/$stage.odb

    lassign [count_instances] counts area
    set core [core_area_um2]
    set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
    set fp [open [report_file $stage.rpt] w]
    puts $fp "stage        $stage"
    puts $fp "cells        [dict get $counts cell]"
    puts $fp "taps         [dict get $counts tap]"
    puts $fp "macros       [dict get $counts macro]"
    puts $fp [format "cell_area    %.1f um2" [dict get $area cell]]
    puts $fp [format "macro_area   %.1f um2" [dict get $area macro]]
    puts $fp [format "core_area    %.1f um2" $core]
    puts $fp [format "utilization  %.2f %%" [expr {100.0 * $used / $core}]]
    close $fp
    puts "stage $stage written: [dict get $counts cell] cells, [format %.2f [expr {100.0 * $used / $core}]]% utilization"
}

# Every net with two or more pins must carry wires after detailed routing.
proc check_routed {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] > 0} {
        error "[llength $unrouted] nets are unrouted: [lrange $unrouted 0 9]"
    }
}
