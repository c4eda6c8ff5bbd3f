# Logic netlist of a placed or routed database, without physical-only cells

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

# Detailed routing
# A net with wires marks a routed database, which must be read with its extracted parasitics.
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

# Nets named like instances
# Verilog keeps instances and nets of a module in one name space, so Verilator refuses a net that
# shares its name with an instance (the clock tree names a buffer and its output net alike). Such a
# net gets a suffix in the netlist only, and the database file is left as it is.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL" || ![$net rename $new_name]} {
        puts "write_netlist: net $name shares its name with an instance and cannot be renamed"
        exit 1
    }
    incr renamed
}

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
puts "write_netlist: [llength [$block getInsts]] instances, $removed physical-only left out"
puts "write_netlist: nets renamed apart from instances $renamed"
puts "write_netlist: routed nets $routed_nets of $signal_nets"
