# deliberate test bug: one leaf of the core clock tree comes late
# A delay cell is put between the leaf buffer that clocks the rst_n port register
# (u_ctrl.reset_port_n) and every sink of its net. It adds about 60 ps at SS, so that leaf's port
# registers lag the others by more than 5% of the period.

# FAULT_BUILD names another build folder, such as release 1.1's ECO folder.
set database [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/terek_dce"}]/6_final.odb
read_db $database
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
if {$delay_master eq "NULL"} {
    error "no HB1xp67_ASAP7_75t_R in the libraries of $database"
}

set register ""
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_ctrl.reset_port_n"} {
        set register $inst
    }
}
if {$register eq ""} {
    error "no register u_ctrl.reset_port_n in $database"
}
set leaf [[$register findITerm CLK] getNet]
set driver [$leaf getFirstOutput]
if {$driver eq "NULL"} {
    error "clock net [$leaf getName] has no driver"
}
set sinks {}
foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
lassign [[$driver getInst] getLocation] x y

# Delay cell
set cell [odb::dbInst_create $block $delay_master fault_clock_delay]
$cell setLocation $x $y
$cell setPlacementStatus PLACED
set late_net [odb::dbNet_create $block fault_clock_delay_net]
$late_net setSigType CLOCK
[$cell findITerm A] connect $leaf
[$cell findITerm Y] connect $late_net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $late_net
}
puts "clock_branch_delay: [llength $sinks] sinks of [$leaf getName] moved behind an HB1xp67 cell"
write_db $database
