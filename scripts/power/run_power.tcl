# Standard-cell power of one bench run on a placed or routed database, at the typical corner

# Without POWER_ACTIVITY the run stops once the parasitics are read and checked.
set names {POWER_DATABASE POWER_SDC POWER_REPORT}
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
    lappend names POWER_SCOPE
}
foreach name $names {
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

# A routed database carries its clock tree, so the SDC propagates the clocks.
set spef ""
if {[info exists ::env(POWER_SPEF)]} {
    set spef $::env(POWER_SPEF)
}
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
set period [get_property [get_clocks clk] period]
puts [format "run_power: clk period %.1f ps" $period]
foreach clock {clk apb_pclk} {
    puts "run_power: $clock propagated [get_property [get_clocks $clock] is_propagated]"
}

if {$spef eq ""} {
    # Placement parasitics
    # The clock is estimated on M5 as in the flow, because the platform's averaged clock wire is far
    # more resistive than the layers that the tree will use.
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    # Extracted parasitics
    if {[catch {read_spef $spef} message]} {
        puts "run_power: $spef not read: $message"
        exit 1
    }

    # Annotation of every driver
    # A driver whose net has no load needs no parasitics, so only loaded ones count as unannotated.
    # A partially annotated net lost nodes that the reader could not find.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set section ""
    set headings 0
    set unannotated {}
    set dangling 0
    set partial {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
            set section [expr {$partly eq "" ? "unannotated" : "partial"}]
            incr headings
            continue
        }
        if {![regexp {^ (\S.*)$} $line -> name]} {
            continue
        }
        # A port reaches its net through its term.
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [$pin net]
        } else {
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                puts "run_power: annotation report names $name, which is neither pin nor port"
                exit 1
            }
            set net NULL
            set term [[sta::get_port_pin $port] term]
            if {$term ne "NULL"} {
                set net [$term net]
            }
        }
        if {$section eq "partial"} {
            lappend partial [get_full_name $net]
        } elseif {$section eq "unannotated"} {
            if {$net eq "NULL"} {
                incr dangling
                continue
            }
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {$loads > 0} {
                lappend unannotated [get_full_name $net]
            } else {
                incr dangling
            }
        } else {
            puts "run_power: unexpected line in the annotation report: $line"
            exit 1
        }
    }
    if {$headings != 2} {
        puts "run_power: the annotation report has $headings of its two headings"
        exit 1
    }
    set file [open $::env(POWER_REPORT).parasitics w]
    puts $file "unannotated [llength $unannotated]"
    puts $file "dangling $dangling"
    puts $file "partial [llength $partial]"
    foreach net $unannotated {
        puts $file "unannotated_net $net"
    }
    foreach net $partial {
        puts $file "partial_net $net"
    }
    close $file
}

if {![info exists ::env(POWER_ACTIVITY)] || $::env(POWER_ACTIVITY) eq ""} {
    exit 0
}

# Activity of the run
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
sta::redirect_file_begin $::env(POWER_REPORT).annotation
report_activity_annotation
sta::redirect_file_end

# Power by group
# The Macro row holds the ten SRAM instances (LEF class BLOCK) with their own Liberty power, so
# the standard cells are the total less that row and the Pad row.
report_power -digits 5 > $::env(POWER_REPORT)

# Clock port net
# A net driven by a port is booked to no cell, so its load is reported for a separate estimate.
# Until the tree is built this net reaches every sink of clk.
report_net -digits 4 clk > $::env(POWER_REPORT).clock_net
