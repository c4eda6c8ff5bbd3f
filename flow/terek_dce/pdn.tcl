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
