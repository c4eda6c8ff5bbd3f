# Scan chains of a netlist, traced from each scan_in port to its scan_out port

foreach name {SCAN_NETLIST SCAN_CHAINS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "trace_chains: $name is not set"
        exit 1
    }
}
set chain_count 8

# Views
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $lef_dir/$macro.lef
}
read_verilog $::env(SCAN_NETLIST)
link_design terek_dce
set block [ord::get_db_block]

proc kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
        return inverter
    }
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    return other
}

# The next scan pin behind a net (a scan flop's SI, a lockup latch's D or a scan_out port),
# through buffers and inverters, with the inversions on the way
proc scan_successor {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                lappend found [list $iterm $inverted]
                continue
            }
            set kind [kind $inst]
            if {$kind eq "other"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        puts "trace_chains: FAIL: net [$net getName] leads to [llength $found] scan pins"
        exit 1
    }
    return [lindex $found 0]
}

# Chains
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set on_chain {}
set lengths {}
set lockup_total 0
set result [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "trace_chains: FAIL: scan_in\[$chain\] is missing or unconnected"
        exit 1
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set lockups 0
    set last_flop ""
    while {1} {
        lassign [scan_successor $net] next inverted
        incr inversions $inverted
        if {[string match *dbBTerm* $next]} {
            if {[$next getName] ne "scan_out\[$chain\]"} {
                puts "trace_chains: FAIL: chain $chain ends on [$next getName]"
                exit 1
            }
            break
        }
        set inst [$next getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            puts "trace_chains: FAIL: chain $chain reaches [$inst getName] a second time"
            exit 1
        }
        dict set on_chain [$inst getName] $chain
        if {[string match DLL* [[$inst getMaster] getName]]} {
            incr lockups
            set net [[$inst findITerm Q] getNet]
        } else {
            incr length
            incr inversions
            set last_flop [$inst getName]
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            puts "trace_chains: FAIL: chain $chain stops at [$inst getName]"
            exit 1
        }
    }
    # A first synchronizer stage at a chain's end would drive scan_out, so it would no longer
    # feed only its second stage.
    if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?$} $last_flop]} {
        puts "trace_chains: FAIL: chain $chain ends on the synchronizer stage $last_flop"
        exit 1
    }
    incr lockup_total $lockups
    lappend lengths $length
    puts $result "$chain $length [expr {$inversions % 2}] $lockups"
    puts "trace_chains: chain $chain, $length flops, $inversions inversions, $lockups lockup latches, ends on $last_flop"
}
close $result

# Every scan flop once, in chains of near-equal length
set lengths [lsort -integer $lengths]
set chained [tcl::mathop::+ {*}$lengths]
if {$chained != $flops} {
    puts "trace_chains: FAIL: $chained of $flops scan flops are on a chain"
    exit 1
}
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    puts "trace_chains: FAIL: chain lengths from [lindex $lengths 0] to [lindex $lengths end] differ by more than one"
    exit 1
}
# The only change of clock along the chains is the APB flops' end of chain 0.
if {$lockup_total != 1} {
    puts "trace_chains: FAIL: $lockup_total lockup latches on the chains, where one is expected"
    exit 1
}
puts "trace_chains: $flops scan flops on $chain_count chains, one lockup latch"
