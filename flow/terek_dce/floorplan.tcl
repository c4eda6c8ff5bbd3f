# Terek-DCE floorplan

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads

# Liberty is first read at placement.
suppress_message ORD 2011
read_physical_views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
    return [ord::microns_to_dbu $um]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "netlist: %.1f um2 of cells, %.1f um2 of macros" $cell_area $macro_area]

# Outline
# The outline was frozen at RTL freeze: the netlist of that time at the starting utilization gave
# 528 rows of 4,272 sites (die 235.008 x 146.880 um). It stays fixed whatever the netlist, and the
# outline that the utilization would give now is only reported. The die is aspect_ratio times as
# wide as it is high and the core sits core_margin inside it, so the die height solves a quadratic.
foreach lib [[ord::get_db] getLibs] {
    if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set core_area_target [expr {($cell_area + $macro_area) / $target_utilization}]
set a $aspect_ratio
set m $core_margin
set die_height [expr {(2*$m*($a+1) + sqrt(4*$m*$m*($a+1)*($a+1) - 4*$a*(4*$m*$m - $core_area_target))) / (2*$a)}]
set row_count [expr {round(($die_height - 2*$m) / $row_height)}]

proc init_outline {rows sites} {
    set core_width [expr {$sites * $::site_width}]
    set core_height [expr {$rows * $::row_height}]
    set m $::core_margin
    initialize_floorplan \
        -die_area [list 0 0 [expr {$core_width + 2*$m}] [expr {$core_height + 2*$m}]] \
        -core_area [list $m $m [expr {$core_width + $m}] [expr {$core_height + $m}]] \
        -site $::site
    source $::platform_dir/openRoad/make_tracks.tcl

    set core [[ord::get_db_block] getCoreArea]
    set ::core_left [um [$core xMin]]
    set ::core_bottom [um [$core yMin]]
    set ::core_right [um [$core xMax]]
    set ::core_top [um [$core yMax]]
}

# Signal pin centres of a master at a y origin and orientation, all on horizontal tracks or not
proc pins_on_track {master_name orient y} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $::horizontal_pin_layer]]
    lassign [$grid getGridPatternY 0] origin count step
    set master [[ord::get_db] findMaster $master_name]
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$orient in {MX R180}} {
                    set centre [expr {$height - $centre}]
                }
                if {([dbu $y] + $centre - $origin) % $step != 0} {
                    return 0
                }
            }
        }
    }
    return 1
}

# First row origin from y in a direction (-1 down, 1 up) that puts the macro's pins on track
proc row_origin {master orient y direction} {
    set rows [expr {($y - $::core_bottom) / $::row_height}]
    if {$direction < 0} {
        set row [expr {int(floor($rows + 1e-6))}]
    } else {
        set row [expr {int(ceil($rows - 1e-6))}]
    }
    for {set step 0} {$step < 8} {incr step} {
        set origin [expr {$::core_bottom + $row * $::row_height}]
        if {[pins_on_track $master $orient $origin]} {
            return $origin
        }
        incr row $direction
    }
    error "no row origin near $y puts the pins of $master $orient on track"
}

set frozen_rows 528
set frozen_sites 4272
set derived_height [expr {$row_count * $row_height + 2*$m}]
puts [format "outline at %.0f%% utilization now: die about %.3f x %.3f um, frozen outline used" \
    [expr {100 * $target_utilization}] [expr {$a * $derived_height}] $derived_height]

# The north bank row is mirrored about x, which moves its pins by part of a track pitch, so the
# frozen height must put a north bank within one row of the core top with its pins on track.
lassign [master_size fakeram_256x64] bank_width bank_height
init_outline $frozen_rows $frozen_sites
set flush [expr {$core_top - $bank_height}]
if {[row_origin fakeram_256x64 MX $flush -1] <= $flush - $row_height} {
    error "the frozen outline puts no north bank row on track"
}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% utilization" \
    $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
    [expr {100.0 * ($cell_area + $macro_area) / [core_area_um2]}]]

# Macros
# Each macro is found by master and instance name, and placed at a site and row origin with its
# pins on the M4 tracks.
proc find_sram {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_sram {inst x y orient} {
    set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-4s (%.3f, %.3f)" [$inst getName] $orient $x $y]
}

# The feature banks stand in two rows of four against the south and north core edges, in the west.
# Within a row, banks 0 and 1 (and 2 and 3) are mirrored about y, so each pair's pins face one
# shared channel. The north row is the south row mirrored about x.
set bank_x [list \
    $core_left \
    [expr {$core_left + $bank_width + $bank_channel}] \
    [expr {$core_left + 2*$bank_width + $bank_channel + 2*$macro_halo}] \
    [expr {$core_left + 3*$bank_width + 2*$bank_channel + 2*$macro_halo}]]
set south_orient {MY R0 MY R0}
set north_orient {R180 MX R180 MX}
for {set i 0} {$i < 8} {incr i} {
    set bank [find_sram fakeram_256x64 [format {^u_featbuf\.g_bank\\?\[%d\\?\]\.u_bank\.u_macro$} $i]]
    set column [expr {$i % 4}]
    if {$i < 4} {
        set orient [lindex $south_orient $column]
        set y [row_origin fakeram_256x64 $orient $core_bottom 1]
    } else {
        set orient [lindex $north_orient $column]
        set y [row_origin fakeram_256x64 $orient [expr {$core_top - $bank_height}] -1]
    }
    place_sram $bank [lindex $bank_x $column] $y $orient
}
set bank_row_right [expr {[lindex $bank_x 3] + $bank_width}]
set bank_row_top [expr {$core_bottom + $bank_height}]
set bank_row_bottom [expr {$core_top - $bank_height}]

# The weight buffer sits in the north-east, west of the keep-out, with its pins facing west and its
# read port at the south end of that edge, nearest the array below.
lassign [master_size fakeram7_64x256] weight_width weight_height
set weight [find_sram fakeram7_64x256 {^u_array\.u_weight\.u_macro$}]
set weight_x [expr {$die_width - $keepout_size - $macro_halo - $weight_width}]
set weight_y [row_origin fakeram7_64x256 R0 [expr {$core_top - $weight_height}] -1]
place_sram $weight $weight_x $weight_y R0

# The im2col buffer stands between the interpolator and the array, level with the middle of the
# array, with its pins facing west to the reorder buffer that writes it.
lassign [master_size fakeregfile_128x64] im2col_width im2col_height
set im2col [find_sram fakeregfile_128x64 {^u_array\.u_im2col\.u_macro$}]
set im2col_x [expr {$weight_x - $weight_channel - $im2col_width}]

# An SRAM takes its supplies from the M9 straps that cross its M4 pins. The im2col buffer is
# narrower than a strap pitch, so it is moved west until a strap of each net lies across it.
proc straps_across {x width} {
    set half_pitch [expr {$::strap_pitch / 2}]
    set first_centre [expr {$::core_left + $::m9_strap_offset}]
    set low [expr {$x + $::m9_strap_width}]
    set high [expr {$x + $width - $::m9_strap_width}]
    set count 0
    for {set k [expr {int(ceil(($low - $first_centre) / $half_pitch))}]} \
        {$first_centre + $k * $half_pitch <= $high} {incr k} {
        incr count
    }
    return $count
}
while {[straps_across $im2col_x $im2col_width] < 2} {
    set im2col_x [expr {$im2col_x - $site_width}]
}
set im2col_y [row_origin fakeregfile_128x64 R0 [expr {($core_bottom + $weight_y - $im2col_height) / 2}] -1]
place_sram $im2col $im2col_x $im2col_y R0

# Keep-out
# The monitor's corner holds no cell and no M1 to M7 shape, so it gets a hard placement blockage and
# a routing obstruction on each of those layers. The M8 and M9 grid crosses it.
set keepout [list \
    [dbu [expr {$die_width - $keepout_size}]] [dbu [expr {$die_height - $keepout_size}]] \
    [dbu $die_width] [dbu $die_height]]
odb::dbBlockage_create $block {*}$keepout
foreach layer $signal_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Rows and taps
# tapcell cuts rows only around macros, so the rows are first cut back from the keep-out here.
lassign $keepout keepout_left keepout_bottom
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
    lassign [$row getOrigin] row_x row_y
    set sites [expr {($keepout_left - $row_x) / [$row getSpacing]}]
    set row_fields [list [$row getName] [$row getSite] $row_x $row_y [$row getOrient] HORIZONTAL $sites [$row getSpacing]]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block {*}$row_fields
    }
}

# Every row segment left by the macro halos gets a tap at each end and along its length.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Pins
# Every port is placed by prefix on its edge, buses in bit order.
proc ports_by_prefix {prefixes} {
    set names {}
    foreach prefix $prefixes {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $prefix $name]} {
                if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
                    lappend group [list $base $bit $name]
                } else {
                    lappend group [list $name -1 $name]
                }
            }
        }
        if {[llength $group] == 0} {
            error "no port matches $prefix"
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $group]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

set west_pins [ports_by_prefix {fill_valid fill_ready fill_data* offs_valid offs_ready offs_data*}]
set east_pins [ports_by_prefix {out_valid out_ready out_data*}]
set clock_pins [ports_by_prefix {clk rst_n}]
set south_pins [ports_by_prefix {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* \
    apb_pwdata* apb_prdata* apb_pready apb_pslverr irq test_mode scan_en scan_in* scan_out*}]

set placed_pins [concat $west_pins $east_pins $clock_pins $south_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_pins} {
        error "port [$bterm getName] has no edge in the floorplan"
    }
}

# Fill and offset streams enter on the west edge between the bank rows.
set_io_pin_constraint -group -order -pin_names $west_pins \
    -region [format "left:%.3f-%.3f" [expr {$bank_row_top + $macro_halo}] [expr {$bank_row_bottom - $macro_halo}]]

# The output stream leaves on the east edge below the keep-out.
set_io_pin_constraint -group -order -pin_names $east_pins \
    -region [format "right:%.3f-%.3f" $core_bottom [expr {$die_height - $keepout_size - $macro_halo}]]

# The clock trunk starts at the middle of the south edge. APB, interrupt and test pins lie east of
# it, clear of the south bank row.
set middle [expr {$die_width / 2}]
if {$middle - 1 < $bank_row_right + $macro_halo} {
    error "the middle of the south edge lies beside the south bank row"
}
set_io_pin_constraint -group -order -pin_names $clock_pins \
    -region [format "bottom:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
set_io_pin_constraint -group -order -pin_names $south_pins \
    -region [format "bottom:%.3f-%.3f" [expr {$middle + 2}] $core_right]

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# Power grid
source $flow_dir/terek_dce/pdn.tcl

check_macros
check_supplies
stage_end 2_floorplan
