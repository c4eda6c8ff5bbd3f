# Logic netlist of a placed database, without physical-only cells

foreach name {POWER_DATABASE POWER_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_netlist: $name is not set"
        exit 1
    }
}

read_db $::env(POWER_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "write_netlist: $::env(POWER_DATABASE) holds no design"
    exit 1
}

# Physical-only masters
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {[string match CORE_WELLTAP $type] || [string match CORE_SPACER $type]
            || [string match CORE_ANTENNACELL $type] || [string match ENDCAP* $type]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

# Every instance must be placed, or the parasitic estimate means nothing.
set unplaced 0
set removed 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}
if {$unplaced > 0} {
    puts "write_netlist: $unplaced instances are not placed"
    exit 1
}

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
puts "write_netlist: [llength [$block getInsts]] instances, $removed physical-only left out"
