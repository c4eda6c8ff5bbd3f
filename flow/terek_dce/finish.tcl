# Terek-DCE fill, final checks and hand-off views

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/timing.tcl
set_thread_count $threads

read_db $build_dir/5_3_eco.odb
set block [ord::get_db_block]

# Filler cells
# Every row gap gets a plain filler in each Vt flavor, so the placer can match the implant on
# either side. Decap cells are left out because their M1 can break spacing to the wires already
# routed beside them.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
            lappend fill_masters [$master getName]
        }
    }
}
if {[llength $fill_masters] == 0} {
    error "no filler masters found"
}
filler_placement $fill_masters
check_placement -verbose
check_macros
check_supplies

# Router's own check of the finished wiring
drt::check_drc -output_file [report_file 6_final.drc.rpt] -marker_name final
set markers [[$block findMarkerCategory final] getMarkerCount]
puts "router check: $markers markers"

# Final database, DEF and netlist
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_cells [lsort -unique [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
    $master getName
}]]
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# Timing with extracted parasitics
read_timing_views
set_parasitic_estimates
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# The SPEF is read for each corner, since one read leaves the fast corner's hold a few ps off. The
# port budgets count from the register nearest the mean clock arrival, so the constraints follow.
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/6_final.spef
}
read_routed_constraints $func_sdc
report_stage_timing 6_final
