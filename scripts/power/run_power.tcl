# Standard-cell power of one bench run on the placed database, at the typical corner

foreach name {POWER_DATABASE POWER_SDC POWER_ACTIVITY POWER_SCOPE POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "run_power: $name is not set"
        exit 1
    }
}
set database $::env(POWER_DATABASE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

read_db $database

# Typical Liberty of the three Vt flavors and of the SRAM macros
suppress_message STA 1212
foreach flavor {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}VT_TT_nldm_${release}.lib*]
        if {[llength $files] != 1} {
            puts "run_power: no single TT Liberty for $group ${flavor}VT in $lib_dir"
            exit 1
        }
        read_liberty [lindex $files 0]
    }
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_masters [$master getName]
    }
}
set macro_masters [lsort -unique $macro_masters]
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

read_sdc $::env(POWER_SDC)
set period [get_property [get_clocks clk] period]
puts [format "run_power: clk period %.1f ps" $period]

# Placement parasitics
# The clock is estimated on M5 as in the flow, because the platform's averaged clock wire is far
# more resistive than the layers that the tree will use.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Activity of the run
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
sta::redirect_file_begin $::env(POWER_REPORT).annotation
report_activity_annotation
sta::redirect_file_end

# Power by group
# The Macro row holds the ten SRAM instances (LEF class BLOCK) with their own Liberty power, so
# the standard cells are the total less that row and the Pad row.
report_power -digits 5 > $::env(POWER_REPORT)

# Clock net before the tree
# Until the tree is built the clk port drives its sinks directly, and a net driven by a port is
# booked to no cell, so its load is reported for a separate estimate.
report_net -digits 4 clk > $::env(POWER_REPORT).clock_net
