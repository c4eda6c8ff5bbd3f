# Terek-DCE power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M9 straps
# Every M9 strap reaches each rail of its net below it through a via stack, so signals keep M3 to M7
# apart from the stacks' landing pads.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $m9_strap_width}] -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $upper_cut_pitch

# M8 straps
# M8 runs parallel to the rails, so each strap lies over a rail of its own net and is narrow enough
# to clear the next rails' via stacks. A wider strap, or one in the core grid, cuts the stacks of
# the other net and leaves whole rails unconnected.
set bottom_row [lindex [lsort -real -index 0 [lmap row [[ord::get_db_block] getRows] {
    list [[$row getBBox] yMin] $row
}]] 0 1]
# A cell in an R0 row has VSS along its bottom edge, so counting rails up from the core bottom,
# VDD lies on the odd rails when the bottom row is R0.
set vdd_parity [expr {[$bottom_row getOrient] eq "R0" ? 1 : 0}]
set rows_per_pitch [expr {round($strap_pitch / $row_height)}]
if {$rows_per_pitch % 2 != 0} {
    error "strap pitch $strap_pitch is not an even number of rows"
}
set rows_to_vss [expr {$rows_per_pitch / 2}]
if {$rows_to_vss % 2 == 0} {
    incr rows_to_vss -1
}
set vdd_index [expr {2 * round(($strap_pitch / 4 / $row_height - $vdd_parity) / 2) + $vdd_parity}]

define_pdn_grid -name mesh -voltage_domains Core
add_pdn_stripe -grid mesh -layer M8 -width $m8_strap_width -pitch $strap_pitch -starts_with POWER \
    -offset [expr {$vdd_index * $row_height}] \
    -spacing [expr {$rows_to_vss * $row_height - $m8_strap_width}]
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $upper_cut_pitch

# SRAM supply pins
# Every M9 strap over an SRAM drops a via stack onto each of its M4 supply pins.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains Core \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $upper_cut_pitch

pdngen

# Cuts where two grids meet
# Where a row ends part-way under an M9 strap (east of the weight buffer's halo), the rail's via
# stack and the M8 strap's via array cross the same M8 and M9 overlap, but each centres its V8 cut on
# its own overlap: the rail and the strap end a few nanometres apart, so the two cuts overlap without
# being equal and the merged cut breaks the kit's exact V8 width (rule V8.W.1). Of each such pair the
# via with fewer cuts, the stack's single cut, goes: its M8 pad lies on the strap, which the array
# joins to M9, so the rail keeps its path. Afterwards no two supply cuts on V2 to V8 may overlap
# unless they are equal, or lie closer than the layer's spacing at any corner or short edge.
proc supply_cuts {layers} {
    set cuts {}
    foreach net_name {VDD VSS} {
        set net [[ord::get_db_block] findNet $net_name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lassign [$sbox getViaXY] x y
                set boxes {}
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
                    if {[lsearch -exact $layers [$layer getName]] < 0} continue
                    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                foreach box $boxes {
                    lappend cuts [list {*}$box $net_name $sbox [llength $boxes]]
                }
            }
        }
    }
    return $cuts
}

# Pairs of cuts on one layer, in any net, that overlap unequally or lie closer than spacing.
proc close_cuts {cuts} {
    set tech [ord::get_db_tech]
    set bucket 500
    set cells [dict create]
    set index 0
    foreach cut $cuts {
        lassign $cut layer x0 y0 x1 y1
        for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
            for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
                dict lappend cells "$layer $gx $gy" $index
            }
        }
        incr index
    }
    set pairs [dict create]
    dict for {key members} $cells {
        set spacing [[$tech findLayer [lindex $key 0]] getSpacing]
        set count [llength $members]
        for {set a 0} {$a < $count} {incr a} {
            set i [lindex $members $a]
            lassign [lindex $cuts $i] layer ax0 ay0 ax1 ay1
            for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
                set j [lindex $members $b]
                lassign [lindex $cuts $j] - bx0 by0 bx1 by1
                if {$ax0 == $bx0 && $ay0 == $by0 && $ax1 == $bx1 && $ay1 == $by1} continue
                set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
                set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
                # Touching or overlapping, or a gap below spacing measured corner to corner
                if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
                    dict set pairs "[expr {min($i, $j)}] [expr {max($i, $j)}]" 1
                }
            }
        }
    }
    return [dict keys $pairs]
}

set cut_layers {V2 V3 V4 V5 V6 V7 V8}
set cuts [supply_cuts $cut_layers]
set removed {}
foreach pair [close_cuts $cuts] {
    lassign $pair i j
    lassign [lindex $cuts $i] layer ax0 ay0 - - a_net a_sbox a_count
    lassign [lindex $cuts $j] - bx0 by0 - - b_net b_sbox b_count
    if {$a_net ne $b_net || $a_count == $b_count} {
        error "supply cuts on $layer at ([expr {$ax0 / 1000.0}], [expr {$ay0 / 1000.0}]) and\
            ([expr {$bx0 / 1000.0}], [expr {$by0 / 1000.0}]) um: nets $a_net and $b_net, $a_count and\
            $b_count cuts; no rule here says which goes"
    }
    set sbox [expr {$a_count < $b_count ? $a_sbox : $b_sbox}]
    if {[lsearch -exact $removed $sbox] < 0} {
        lappend removed $sbox
        puts [format "pdn: %s stack cut at (%.3f, %.3f) um removed beside the strap's array" $layer \
            [expr {[lindex [$sbox getViaXY] 0] / 1000.0}] [expr {[lindex [$sbox getViaXY] 1] / 1000.0}]]
    }
}
foreach sbox $removed {
    odb::dbSBox_destroy $sbox
}
set left [close_cuts [supply_cuts $cut_layers]]
if {[llength $left] > 0} {
    error "[llength $left] pairs of supply cuts still overlap or lie closer than spacing"
}
puts "pdn: [llength $removed] stack cuts removed; no supply cuts on $cut_layers overlap or lie closer than spacing"
