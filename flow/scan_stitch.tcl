# First scan stitch: eight chains of near-equal length in name order, to be redone by placement

set build $::env(SYNTH_DIR)
read_db $build/1_swap.odb
set block [ord::get_db_block]
set chain_count 8

# The clock port behind a net, through clock gates
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            error "net [$net getName] reaches no clock port through clock gates"
        }
        set net [[$driver findITerm CLK] getNet]
    }
}

# Removes a cell that drives nothing, and then its drivers that drive nothing else
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_unloaded [$iterm getInst]
            }
        }
    }
}

# Synchronizer flops, which no chain may end on
set file [open $build/synchronizers.txt]
set synchronizers [split [string trim [read $file]] "\n"]
close $file

# Scan flops by clock domain
# APB flops come first and core flops last, so at most one chain crosses between the domains and
# every chain but that one stays in one domain.
set domains {apb_pclk {} clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "[$inst getName] is clocked from $root"
    }
    dict lappend domains $root [$inst getName]
}
set flops {}
dict for {root names} $domains {
    lappend flops {*}[lsort -dictionary $names]
}
set total [llength $flops]
if {$total < $chain_count} {
    error "only $total scan flops"
}

# Chains
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    # A chain that would end on a synchronizer ends on its last other flop instead, moved to the tail.
    set tail [llength $members]
    while {$tail > 0} {
        incr tail -1
        set name [lindex $members $tail]
        set synchronized 0
        foreach path $synchronizers {
            if {[string match "$path.*" $name]} {
                set synchronized 1
            }
        }
        if {!$synchronized} {
            break
        }
    }
    if {$synchronized} {
        error "chain $chain holds synchronizer flops only"
    }
    set members [concat [lreplace $members $tail $tail] [list $name]]
    lappend chains $members
}

# Stitch
# SDFHx1 has QN only, so every chain inverts at each flop. Where a chain passes from an APB flop to a
# core flop, a lockup latch on the APB flop's clock holds the bit for half a cycle against clock skew.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set listing [open $build/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members [lindex $chains $chain]
    puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    set previous ""
    foreach name $members {
        set flop [$block findInst $name]
        if {$previous ne "" && [clock_root [[$previous findITerm CLK] getNet]] ne [clock_root [[$flop findITerm CLK] getNet]]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_latch_$chain"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_$chain"]
            [$latch findITerm Q] connect $net
            puts $listing "  scan_lockup_latch_$chain"
            incr lockups
        }
        [$flop findITerm SI] connect $net
        puts $listing "  $name"
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan"]
            [$flop findITerm QN] connect $net
        }
        set previous $flop
    }

    # The tail drives scan_out through a buffer, in place of the RTL's constant.
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_unloaded $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
}
close $listing

puts "scan stitch: $total flops in $chain_count chains, $lockups lockup latches"
write_db $build/1_scan.odb
write_verilog $build/1_scan.v
