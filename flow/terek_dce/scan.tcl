# Terek-DCE scan stitch by placement, on the global placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/stage.tcl

read_db $build_dir/3_1_gpl.odb
set block [ord::get_db_block]
set chain_count 8

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc pin_point {term} {
    if {[string match *dbBTerm* $term]} {
        lassign [$term getFirstPinLocation] found x y
    } else {
        lassign [$term getAvgXY] found x y
    }
    if {!$found} {
        error "no location for [$term getName]"
    }
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock port behind a net, through buffers and clock gates
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set input [$driver findITerm CLK]
            } elseif {[is_buffer $driver]} {
                set input [$driver findITerm A]
            }
        }
        if {$input eq ""} {
            error "net [$net getName] reaches no clock port"
        }
        set net [$input getNet]
    }
}

# The next scan pin behind a net: a scan input, the lockup latch or a scan output port. Buffers
# that timing-driven placement put on the way are passed through.
proc scan_successor {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                lappend found $iterm
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "net [$net getName] leads to [llength $found] scan pins"
    }
    return [lindex $found 0]
}

# Chains as the netlist connects them, with their stitch wire length: the sum of the
# half-perimeters of the links from each scan driver to the next scan pin, buffers left out
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $::chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [$bterm getNet]
        set point [pin_point $bterm]
        set members {}
        set length 0
        while {1} {
            set next [scan_successor $net]
            set length [expr {$length + [distance $point [pin_point $next]]}]
            if {[string match *dbBTerm* $next]} {
                if {[$next getName] ne "scan_out\[$chain\]"} {
                    error "chain $chain ends on [$next getName]"
                }
                break
            }
            set inst [$next getInst]
            lappend members [$inst getName]
            if {[llength $members] > 20000} {
                error "chain $chain does not end"
            }
            set output [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
            set net [$output getNet]
            set point [pin_point $output]
        }
        lappend chains [list $members $length]
    }
    return $chains
}

proc flops_of {members} {
    return [lsearch -all -inline -not -exact $members $::lockup_name]
}

# Removes a buffer that drives nothing, and then its drivers that drive nothing else
proc remove_unloaded {inst} {
    if {![is_buffer $inst]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    incr ::removed_buffers
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_unloaded [$iterm getInst]
            }
        }
    }
}

# Serpentine over columns of equal flop count, each run south to north or back
proc serpentine {points columns mirrored} {
    set sorted [lsort -integer -index 1 $points]
    if {$mirrored} {
        set sorted [lreverse $sorted]
    }
    set count [llength $sorted]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set run [lsort -integer -index 2 [lrange $sorted $first $last]]
        if {$column % 2} {
            set run [lreverse $run]
        }
        lappend order {*}$run
    }
    return $order
}

proc path_length {start order end} {
    set length 0
    set point $start
    foreach item $order {
        set next [lrange $item 1 2]
        set length [expr {$length + [distance $point $next]}]
        set point $next
    }
    if {$end ne ""} {
        set length [expr {$length + [distance $point $end]}]
    }
    return $length
}

# The shortest serpentine from start to end. An even column count brings the chain back to the
# south edge, where the scan ports are.
proc best_order {points start end} {
    set best ""
    foreach columns {2 4 6 8 10 12 14 16 18 20 24 28} {
        if {$columns > [llength $points]} break
        foreach mirrored {0 1} {
            set order [serpentine $points $columns $mirrored]
            set length [path_length $start $order $end]
            if {$best eq "" || $length < $best_length} {
                set best $order
                set best_length $length
            }
        }
    }
    return $best
}

# Synchronizer flops
# A flop whose scan output leaves the chain's own flops (the tail into scan_out, or the last APB
# flop into the lockup latch) must not be a synchronizer stage, so the nearest other flop takes
# its place.
set file [open $build_dir/synchronizers.txt]
set synchronizers [split [string trim [read $file]] "\n"]
close $file

proc is_synchronizer {name} {
    foreach path $::synchronizers {
        if {[string match "$path.*" $name]} {
            return 1
        }
    }
    return 0
}

proc end_off_synchronizer {order} {
    set tail [llength $order]
    while {$tail > 0} {
        incr tail -1
        if {![is_synchronizer [lindex $order $tail 0]]} {
            return [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
        }
    }
    error "a chain part holds synchronizer flops only"
}

# Lockup latch
set lockups {}
foreach inst [$block getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend lockups $inst
    }
}
if {[llength $lockups] != 1} {
    error "[llength $lockups] lockup latches, one expected"
}
set lockup [lindex $lockups 0]
set lockup_name [$lockup getName]

# Synthesis stitch as placed
set before [trace_chains]

# Scan flops by clock domain
set domains {apb_pclk {} clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "[$inst getName] is clocked from $root"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend domains $root [list [$inst getName] $x $y]
}
set apb_flops [dict get $domains apb_pclk]
set core_flops [dict get $domains clk]
set total [expr {[llength $apb_flops] + [llength $core_flops]}]
set chain_length [expr {($total + $chain_count - 1) / $chain_count}]
if {[llength $apb_flops] == 0 || [llength $apb_flops] >= $chain_length} {
    error "[llength $apb_flops] APB flops do not fit one chain of $chain_length"
}

# Regions
# Chain 0 takes the APB flops and then the core flops nearest to them, through the lockup latch.
# The other core flops are cut into vertical strips of equal count, one chain each, west to east.
set sum_x 0
set sum_y 0
foreach flop $apb_flops {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
}
set apb_center [list [expr {$sum_x / [llength $apb_flops]}] [expr {$sum_y / [llength $apb_flops]}]]
set by_distance [lsort -integer -index 3 [lmap flop $core_flops {
    list {*}$flop [distance $apb_center [lrange $flop 1 2]]
}]]
set core_share [expr {$chain_length - [llength $apb_flops]}]
set regions [list [lmap flop [lrange $by_distance 0 $core_share-1] {lrange $flop 0 2}]]
set rest [lsort -integer -index 1 [lmap flop [lrange $by_distance $core_share end] {lrange $flop 0 2}]]
set strips [expr {$chain_count - 1}]
for {set strip 0} {$strip < $strips} {incr strip} {
    lappend regions [lrange $rest [expr {$strip * [llength $rest] / $strips}] \
        [expr {($strip + 1) * [llength $rest] / $strips - 1}]]
}

# Orders
set orders {}
set lockup_after ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [pin_point [$block findBTerm "scan_in\[$chain\]"]]
    set end [pin_point [$block findBTerm "scan_out\[$chain\]"]]
    set order {}
    if {$chain == 0} {
        set order [end_off_synchronizer [best_order $apb_flops $start ""]]
        set lockup_after [lindex $order end 0]
        set start [lrange [lindex $order end] 1 2]
    }
    lappend order {*}[end_off_synchronizer [best_order [lindex $regions $chain] $start $end]]
    lappend orders [lmap flop $order {lindex $flop 0}]
}

# Old stitch off
# The synthesis stitch is cut at every scan input, the lockup latch and the scan output port
# buffers. The port buffers that global placement added on both sides stay.
set input_nets {}
set output_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    lappend input_nets $net
    set buffer ""
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        error "scan_out\[$chain\] has no port buffer"
    }
    lappend output_buffers $buffer
}
set scan_pins [list [$lockup findITerm D] [$lockup findITerm CLK]]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_pins [$inst findITerm SI]
    }
}
foreach buffer $output_buffers {
    lappend scan_pins [$buffer findITerm A]
}
set old_nets {}
foreach pin $scan_pins {
    if {[$pin getNet] ne "NULL"} {
        lappend old_nets [$pin getNet]
        $pin disconnect
    }
}

# New stitch
# SDFHx1 has QN only, so every chain inverts at each flop. The lockup latch is clocked like the
# last APB flop and is open while that clock is low, so the first core flop takes the bit half a
# cycle after the APB flop launched it.
proc scan_output_net {inst} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return [$output getNet]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [lindex $input_nets $chain]
    foreach name [lindex $orders $chain] {
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $net
        set net [scan_output_net $flop]
        if {$name eq $lockup_after} {
            [$lockup findITerm D] connect $net
            [$lockup findITerm CLK] connect [[$flop findITerm CLK] getNet]
            $lockup setLocation {*}[$flop getLocation]
            set net [[$lockup findITerm Q] getNet]
        }
    }
    set buffer [lindex $output_buffers $chain]
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[$flop getLocation]
}

# Buffers left driving nothing
# The nets are visited by name. Sorted as object handles, which carry their addresses, they were
# removed in an order that followed the process's memory layout, and the database's lists with it.
set removed_buffers 0
foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set loaded 1
        }
    }
    if {!$loaded && $driver ne ""} {
        remove_unloaded $driver
    }
}

# Placement stitch, checked by tracing it again
set after [trace_chains]
set traced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [flops_of [lindex $after $chain 0]]
    if {$flops ne [lindex $orders $chain]} {
        error "chain $chain does not trace as stitched"
    }
    lappend traced {*}$flops
}
if {[llength $traced] != $total || [llength [lsort -unique $traced]] != $total} {
    error "the chains hold [llength $traced] flops, [llength [lsort -unique $traced]] of them distinct, of $total"
}

set report [open [report_file 3_2_scan.chains.rpt] w]
set line [format "%-6s %8s %8s %12s %12s" chain before after "before (um)" "after (um)"]
puts $line
puts $report $line
set before_total 0
set after_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $before $chain] old_members old_length
    lassign [lindex $after $chain] new_members new_length
    set line [format "%-6d %8d %8d %12.1f %12.1f" $chain [llength [flops_of $old_members]] [llength [flops_of $new_members]] \
        [ord::dbu_to_microns $old_length] [ord::dbu_to_microns $new_length]]
    puts $line
    puts $report $line
    incr before_total $old_length
    incr after_total $new_length
}
set line [format "%-6s %8d %8d %12.1f %12.1f" total $total $total \
    [ord::dbu_to_microns $before_total] [ord::dbu_to_microns $after_total]]
puts $line
puts $report $line
puts $report "lockup latch after $lockup_after"
puts $report "buffers removed $removed_buffers"
close $report
puts "scan stitch by placement: lockup latch after $lockup_after, $removed_buffers unloaded buffers removed"

set listing [open $build_dir/3_2_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $after $chain 0]
    puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength [flops_of $members]]"
    foreach name $members {
        puts $listing "  $name"
    }
}
close $listing

stage_end 3_2_scan
