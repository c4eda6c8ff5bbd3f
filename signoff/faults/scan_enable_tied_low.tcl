# deliberate test bug: one scan flop loses its scan enable
# The SE pin of u_addrgen.batch[1] is taken off the scan-enable tree and tied low, so in shift mode
# that flop loads its functional input and the chain through it breaks. The chain itself is still
# stitched, so only the shift simulation can see it.

# FAULT_BUILD names another build folder, such as release 1.1's ECO folder.
set database [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/terek_dce"}]/6_final.odb
read_db $database
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq {u_addrgen.batch[1]}} {
        set flop $inst
    }
}
if {$flop eq "" || ![string match SDFH* [[$flop getMaster] getName]]} {
    error "no scan flop u_addrgen.batch\[1\] in $database"
}

# Any tie-low output serves as the constant.
set tie_net ""
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie_net [[$inst findITerm L] getNet]
        break
    }
}
if {$tie_net eq "" || $tie_net eq "NULL"} {
    error "no tie-low net in $database"
}

set enable [$flop findITerm SE]
puts "scan_enable_tied_low: [$flop getName]/SE from [[$enable getNet] getName] to [$tie_net getName]"
$enable disconnect
$enable connect $tie_net
write_db $database
