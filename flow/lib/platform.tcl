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

proc set_parasitic_estimates {} {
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
