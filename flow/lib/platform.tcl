# ASAP7 views, corners and parasitic estimates

proc read_physical_views {} {
    set lef_dir $::platform_dir/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavor $::vt_flavors {
        read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $::sram_masters {
        read_lef $lef_dir/$master.lef
    }
}

# Cell Liberty by group and release, as the platform lists them. The SRAMs have a typical view
# only, and it serves both corners.
proc read_timing_views {} {
    set lib_dir $::platform_dir/lib/NLDM
    set releases [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123]
    suppress_message STA 1212
    define_corners {*}[dict keys $::corners]
    dict for {corner tag} $::corners {
        foreach flavor $::vt_flavors {
            dict for {group release} $releases {
                set files [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_${release}.lib*]
                read_liberty -corner $corner [lindex $files 0]
            }
        }
        foreach master $::sram_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
}

# The same Liberty without corners, for stages that give each scene a mode of its own. Returns
# the library names of each corner.
proc read_scene_views {} {
    set lib_dir $::platform_dir/lib/NLDM
    set releases [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123]
    suppress_message STA 1212
    set names [dict create]
    dict for {corner tag} $::corners {
        foreach flavor $::vt_flavors {
            dict for {group release} $releases {
                set files [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_${release}.lib*]
                read_liberty [lindex $files 0]
            }
        }
        set libraries [lmap library [get_libs *_${tag}_nldm_*] {get_name $library}]
        if {[llength $libraries] != [dict size $releases] * [llength $::vt_flavors]} {
            error "read_scene_views: [llength $libraries] cell libraries at $tag"
        }
        dict set names $corner [concat $libraries $::sram_masters]
    }

    # The SRAM views come after the cells, since the first library read sets the time unit (ps).
    foreach master $::sram_masters {
        read_liberty $lib_dir/$master.lib
    }
    return $names
}

proc set_parasitic_estimates {} {
    # With scenes of their own, each scene takes the layer values only while it is the command scene.
    if {[info exists ::scene_names]} {
        foreach scene $::scene_names {
            sta::set_cmd_scene [sta::find_scene $scene]
            set_scene_parasitic_estimates
        }
        sta::set_cmd_scene [sta::find_scene [lindex $::scene_names 0]]
    } else {
        set_scene_parasitic_estimates
    }
}

proc set_scene_parasitic_estimates {} {
    source $::platform_dir/setRC.tcl

    # The platform's averaged clock wire is far more resistive than the upper layers the tree uses.
    set_wire_rc -clock -layer $::clock_wire_layer

    # M8 and M9 carry no resistance in the platform, which stops power grid analysis.
    dict for {layer resistance} $::power_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

proc set_cell_restrictions {} {
    set_dont_use $::dont_use_cells
}
