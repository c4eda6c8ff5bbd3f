# Floorplan targets of terek_dce, held against the placed database and the flow settings.
# openroad -no_init -exit scripts/check_floorplan.tcl (inputs from BUILD_DIR, FLOORPLAN_ODB and PLACED_ODB)

# Targets
set target_utilization 0.54
set frozen_die_width 235.008
set frozen_die_height 146.880
set target_aspect 1.6
set aspect_tolerance 0.01
set keepout_size 14.0
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}
set supply_pin_layer M9
set sides {
    west {fill_* offs_*}
    east {out_*}
    south {apb_* irq clk rst_n scan_* test_mode}
}
set bank_orient {0 MY 1 R0 2 MY 3 R0 4 R180 5 MX 6 R180 7 MX}

set failures 0
proc item {ok name detail} {
    if {$ok} {
        puts [format "PASS  %-32s %s" $name $detail]
    } else {
        puts [format "FAIL  %-32s %s" $name $detail]
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Inputs
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/terek_dce"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/2_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build_dir/3_place.odb"}]
set setup_file [file join [file dirname [info script]] .. flow terek_dce setup.tcl]
foreach input [list $floorplan_odb $placed_odb $setup_file] {
    if {![file readable $input]} {
        error "check_floorplan: cannot read $input"
    }
}

# Flow settings, read in an interpreter of their own with placeholders for the build environment
interp create settings
foreach name {BUILD_DIR NETLIST THREADS FLOW_HOME} {
    if {![settings eval [list info exists ::env($name)]]} {
        settings eval [list set ::env($name) unset]
    }
}
settings eval [list source $setup_file]
proc setting {name} {
    return [settings eval [list set ::$name]]
}
item [expr {[setting target_utilization] == $target_utilization}] "setting utilization" [setting target_utilization]
item [expr {[setting aspect_ratio] == $target_aspect}] "setting aspect ratio" [setting aspect_ratio]
item [expr {[setting keepout_size] == $keepout_size}] "setting keep-out" [setting keepout_size]
item [expr {[setting signal_layers] eq $signal_layers}] "setting signal layers" [setting signal_layers]
item [expr {[setting power_layers] eq $power_layers}] "setting power layers" [setting power_layers]
lassign [split [setting route_layers] -] route_bottom route_top
item [expr {$route_bottom in $signal_layers && $route_top eq [lindex $signal_layers end]}] \
    "setting routing layers" [setting route_layers]

proc load {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        error "check_floorplan: $path holds no design"
    }
    return [$chip getBlock]
}

# Utilization at the floorplan: netlist cells and macros over the core, taps left out
set block [load $floorplan_odb]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
item 1 "floorplan utilization" [format "%.3f (the frozen outline was set at %.2f)" $utilization \
    $target_utilization]

# Outline frozen at RTL freeze
set die_size [list [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
item [expr {abs([lindex $die_size 0] - $frozen_die_width) < 0.0005
            && abs([lindex $die_size 1] - $frozen_die_height) < 0.0005}] \
    "frozen outline" [format "die %.3f x %.3f um (frozen %.3f x %.3f um)" {*}$die_size \
    $frozen_die_width $frozen_die_height]

# Everything else on the placed database
set block [load $placed_odb]
set tech [[$block getDataBase] getTech]
set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set aspect [expr {double($die_right - $die_left) / ($die_top - $die_bottom)}]
item [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    "die aspect ratio" [format "%.4f (%.3f x %.3f um)" $aspect [um $die_right] [um $die_top]]

set placed_used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_used [expr {$placed_used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
item 1 "placed utilization" [format "%.3f (cells, taps and macros over the core)" \
    [expr {$placed_used / ([um [expr {$core_right - $core_left}]] * [um [expr {$core_top - $core_bottom}]])}]]

# Keep-out
set keepout_dbu [expr {round($keepout_size * 1000)}]
set keepout [list [expr {$die_right - $keepout_dbu}] [expr {$die_top - $keepout_dbu}] $die_right $die_top]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_list [$inst getBBox]] $keepout]} {
        lappend intruders [$inst getName]
    }
}
item [expr {[llength $intruders] == 0}] "keep-out free of cells" "[llength $intruders] inside [lrange $intruders 0 4]"

set intruders {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $power_layers} continue
            if {[overlaps [box_list $box] $keepout]} {
                lappend intruders [$bterm getName]
            }
        }
    }
}
item [expr {[llength $intruders] == 0}] "keep-out free of signal pins" "[llength $intruders] inside [lrange $intruders 0 4]"

set intruders 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $signal_layers && [overlaps [box_list $box] $keepout]} {
                    incr intruders
                }
            }
        }
    }
}
item [expr {$intruders == 0}] "keep-out free of M1-M7 shapes" "$intruders supply shapes inside"
puts "NOTE  signal wires are not traced here; the routing obstructions below keep them out"

set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_list [$blockage getBBox]] $keepout]} {
        set placement_blocked 1
    }
}
item $placement_blocked "keep-out placement blockage" "hard blockage over [format %.1f $keepout_size] um square"
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers [box_list $box] $keepout]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer $signal_layers {
    if {$layer ni $obstructed} {
        lappend missing $layer
    }
}
item [expr {[llength $missing] == 0}] "keep-out routing obstructions" "missing on: $missing"

# Pin sides and bus order
proc side_of {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $::die_left} { return west }
    if {$x1 >= $::die_right} { return east }
    if {$y0 <= $::die_bottom} { return south }
    if {$y1 >= $::die_top} { return north }
    return inside
}

set misplaced {}
set buses [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend misplaced "$name ([llength $bpins] pins)"
        continue
    }
    set box [box_list [lindex [[lindex $bpins 0] getBoxes] 0]]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    set side [side_of $box]
    if {$expected eq "" || $side ne $expected || $layer ni $signal_layers} {
        lappend misplaced "$name on $side $layer, expected $expected"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        lassign $box x0 y0 x1 y1
        dict lappend buses $base [list $bit [expr {$side in {west east} ? $y0 + $y1 : $x0 + $x1}]]
    }
}
item [expr {[llength $misplaced] == 0}] "pin sides and layers" "[llength $misplaced] wrong [lrange $misplaced 0 3]"

set unordered {}
dict for {bus bits} $buses {
    set positions [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
    if {$positions ne [lsort -integer -increasing $positions] && $positions ne [lsort -integer -decreasing $positions]} {
        lappend unordered $bus
    }
}
item [expr {[llength $unordered] == 0}] "buses in bit order" "[dict size $buses] buses, out of order: $unordered"

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
item [expr {[llength $macros] == 10}] "macro count" [llength $macros]

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set track_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step

set illegal {}
foreach inst $macros {
    set name [$inst getName]
    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {![covers $core $box]} {
        lappend illegal "$name outside the core"
    }
    if {($x0 - $core_left) % $site_width != 0 || ($y0 - $core_bottom) % $row_height != 0} {
        lappend illegal "$name off the site grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name not fixed"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($centre - $track_origin) % $track_step != 0} {
            lappend illegal "$name/[[$iterm getMTerm] getName] off the M4 tracks"
            break
        }
    }
}
item [expr {[llength $illegal] == 0}] "macros legal" "[lrange $illegal 0 3]"

proc find_macro {master pattern} {
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

set wrong {}
set bank_boxes {}
dict for {index orient} $bank_orient {
    set bank [find_macro fakeram_256x64 [format {^u_featbuf\.g_bank\\?\[%d\\?\]\.u_bank\.u_macro$} $index]]
    if {$bank eq ""} {
        lappend wrong "bank $index missing"
        continue
    }
    lassign [box_list [$bank getBBox]] x0 y0 x1 y1
    dict set bank_boxes $index [list $x0 $y0 $x1 $y1]
    if {[$bank getOrient] ne $orient} {
        lappend wrong "bank $index [$bank getOrient], expected $orient"
    }
    if {$index < 4 && $y0 - $core_bottom >= $row_height} {
        lappend wrong "bank $index off the south edge"
    }
    if {$index >= 4 && $core_top - $y1 >= $row_height} {
        lappend wrong "bank $index off the north edge"
    }
    if {$x1 > ($die_left + $die_right) / 2} {
        lappend wrong "bank $index east of the middle"
    }
}
foreach {west east} {0 1 2 3 4 5 6 7} {
    if {[dict exists $bank_boxes $west] && [dict exists $bank_boxes $east]} {
        set channel [expr {[lindex [dict get $bank_boxes $east] 0] - [lindex [dict get $bank_boxes $west] 2]}]
        if {$channel <= 0} {
            lappend wrong "banks $west and $east share no channel"
        }
    }
}
foreach {south north} {0 4 1 5 2 6 3 7} {
    if {[dict exists $bank_boxes $south] && [dict exists $bank_boxes $north] &&
        [lindex [dict get $bank_boxes $south] 0] != [lindex [dict get $bank_boxes $north] 0]} {
        lappend wrong "banks $south and $north not in one column"
    }
}
item [expr {[llength $wrong] == 0}] "bank rows and orientations" "[lrange $wrong 0 3]"

set south_bank_east [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {
    expr {[dict exists $bank_boxes $index] ? [lindex [dict get $bank_boxes $index] 2] : 0}
}]]
set beside {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[side_of [box_list $box]] eq "south" && [$box xMin] < $south_bank_east} {
                lappend beside [$bterm getName]
            }
        }
    }
}
item [expr {[llength $beside] == 0}] "south pins east of the bank row" "[llength $beside] beside it [lrange $beside 0 3]"

set wrong {}
set weight [find_macro fakeram7_64x256 {^u_array\.u_weight\.u_macro$}]
set im2col [find_macro fakeregfile_128x64 {^u_array\.u_im2col\.u_macro$}]
if {$weight eq "" || $im2col eq ""} {
    lappend wrong "weight or im2col buffer missing"
} else {
    lassign [box_list [$weight getBBox]] wx0 wy0 wx1 wy1
    lassign [box_list [$im2col getBBox]] ix0 iy0 ix1 iy1
    if {[$weight getOrient] ne "R0" || [$im2col getOrient] ne "R0"} {
        lappend wrong "orientation [$weight getOrient] and [$im2col getOrient], expected R0 (pins west)"
    }
    if {$wx1 > [lindex $keepout 0] || $wx0 < ($die_left + $die_right) / 2 || $core_top - $wy1 > 8 * $row_height} {
        lappend wrong "weight buffer not in the north-east, west of the keep-out"
    }
    set bank_east [tcl::mathfunc::max {*}[lmap {index box} $bank_boxes {lindex $box 2}]]
    if {$ix0 < $bank_east || $ix1 > $wx0 || $iy1 > $wy0} {
        lappend wrong "im2col buffer not between the banks and the array"
    }
}
item [expr {[llength $wrong] == 0}] "weight and im2col buffers" "[lrange $wrong 0 3]"

# Layers of the power grid
set misplaced {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend misplaced "$net_name missing"
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    lappend misplaced "$net_name pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {[llength [$net getBTerms]] == 0} {
        lappend misplaced "$net_name has no block pin"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set length [expr {max([$box getDX], [$box getDY])}]
            if {$layer in $signal_layers && $layer ni {M1 M2} && $length > 2000} {
                lappend misplaced "$net_name strap on $layer"
            }
        }
    }
}
item [expr {[llength $misplaced] == 0}] "power on M8/M9, pins on M9" "[lrange [lsort -unique $misplaced] 0 3]"

if {$failures > 0} {
    puts "check_floorplan: $failures item(s) failed"
    exit 1
}
puts "check_floorplan: all items passed"
