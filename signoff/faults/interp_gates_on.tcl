# deliberate test bug: the interpolator's clock gates never close
# Every clock gate whose registers all lie in u_interp gets its enable tied high, so the lane
# registers are clocked in every cycle, idle or not. They still load only data that the valid
# pipeline ignores, so the function is unchanged and only the power rises. The parasitics are
# extracted again, as the finishing stage does, so that the SPEF matches the changed nets.

# FAULT_BUILD names another build folder, such as release 1.1's ECO folder.
set database [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/terek_dce"}]/6_final.odb
read_db $database
set block [ord::get_db_block]

# Registers below a gate, through the buffers of its tree
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$output getNet]]
                }
            }
        } else {
            lappend found [string map {\\ {}} [$inst getName]]
        }
    }
    return $found
}

set tie_net ""
foreach inst [$block getInsts] {
    if {[string match TIEHI* [[$inst getMaster] getName]]} {
        set tie_net [[$inst findITerm H] getNet]
        break
    }
}
if {$tie_net eq "" || $tie_net eq "NULL"} {
    error "no tie-high net in $database"
}

set gates 0
set registers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm GCLK] getNet]
    if {$clock_net eq "NULL"} continue
    set below [registers_below $clock_net]
    if {[llength $below] == 0} continue
    set outside [lsearch -all -inline -not -glob $below u_interp.*]
    if {[llength $outside] > 0} continue
    set enable [$inst findITerm ENA]
    $enable disconnect
    $enable connect $tie_net
    incr gates
    incr registers [llength $below]
}
if {$gates == 0} {
    error "no clock gate in $database serves u_interp alone"
}
puts "interp_gates_on: $gates clock gates of u_interp ($registers registers) tied on through [$tie_net getName]"
write_db $database

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef [file rootname $database].spef
