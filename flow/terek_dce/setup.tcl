# Terek-DCE block settings

set design terek_dce
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set threads $::env(THREADS)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {R L SL}
set corners [dict create ss SS ff FF]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set sram_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Layers
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}
set route_layers M2-M7
set horizontal_pin_layer M4
set vertical_pin_layer M5
set clock_wire_layer M5
set power_layer_resistance [dict create M8 8.4e-3 M9 8.9e-3]

# Clocks
set clock_period 842
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]

# Floorplan
set target_utilization 0.54
set aspect_ratio 1.6
set core_margin 2.16
set keepout_size 14.0
set macro_halo 1.08
set bank_channel 10.8
set weight_channel 12.96
set tap_distance 25

# Power grid
set strap_pitch 10.8
set m9_strap_width 0.544
set m9_strap_offset 2.7
set m8_strap_width 0.32
# Five cuts at 0.108 um give a 456 nm M5 landing in the grid's via stacks. At 0.114 um the landing
# is 480 nm, an even multiple of the M5 minimum width, which the kit's rule M5.W.3 forbids.
set upper_cut_pitch 0.108

# Placement
# Global placement keeps its timing-driven buffering while the overflow is below keep_resize_overflow.
# At 1.0 it keeps all of it, which adds about 10,000 buffers to this netlist and gains about 30 ps;
# at 0 the buffering is virtual.
set place_density 0.60
set cell_padding 1
set keep_resize_overflow 1.0
set sram_clock_advance 50
set branch_tolerance 8
set hold_margin 10
set eco_hold_margin 4
