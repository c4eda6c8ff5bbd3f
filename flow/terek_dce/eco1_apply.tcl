# Terek-DCE release 1.1 ECO on release 1.0's routed database: patch, scan, placement and routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $threads

# ECO1_ROUTE: incremental, full (every signal net from new guides), place or end
set mode $::env(ECO1_ROUTE)
set attempt [expr {[info exists ::env(ECO1_ATTEMPT)] ? $::env(ECO1_ATTEMPT) : 0}]
set strip_file $build_dir/eco1_route.pins
set chain_count 8

proc attempt_db {attempt} {
    return $::build_dir/5_3_eco1_route_$attempt.odb
}
proc attempt_report {attempt} {
    return [report_file 5_3_eco1_route_$attempt.drc.rpt]
}

# Patch file words, split on blanks: a Tcl list would drop the backslashes of escaped names.
proc words {line} {
    return [regexp -all -inline {\S+} $line]
}

# Wire shapes of a net, as "LAYER XMIN YMIN XMAX YMAX", vias left out
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# Clock nets and their wiring, one line a net: the apply step writes it before the route, and the
# last step names the clock nets whose wiring the route changed.
proc clock_wiring {} {
    set lines {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lappend lines "[$net getName] [lsort [wire_boxes $net]]"
    }
    return [lsort $lines]
}

# Last step of the route: the last attempt's database, checked and written as 5_route.odb, which
# the timing ECO of release 1.0 (eco.tcl) reads in the ECO's folder as in its own
if {$mode eq "end"} {
    set last $::env(ECO1_LAST)
    read_db [attempt_db $last]
    set fp [open [attempt_report $last]]
    set markers [regexp -all {violation type:} [read $fp]]
    close $fp
    if {$markers > 0} {
        error "eco1: $markers router markers left after attempt $last"
    }
    check_routed
    puts "eco1: attempt $last routed with no marker"
    set block [ord::get_db_block]
    set fp [open $build_dir/eco1_clock_wiring.txt]
    set before [split [string trimright [read $fp] "\n"] "\n"]
    close $fp
    set changed {}
    foreach line [clock_wiring] {
        if {$line ni $before} {
            lappend changed [lindex [words $line] 0]
        }
    }
    set leaves [lsearch -all -inline -glob $changed clknet_leaf_*]
    set others [lsearch -all -inline -not -glob $changed clknet_leaf_*]
    puts "eco1: clock nets whose wiring changed: [llength $leaves] leaf nets ([join $leaves { }]), [llength $others] others ([join $others { }])"
    stage_end 5_route
    exit
}

read_db $build_dir/eco1_base.odb
set_routing_layers -signal $route_layers -clock $route_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Cell groups
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Statuses and places of 1.0's cells, kept to set them back after legalization and to count moves
set old_status [dict create]
set old_places [dict create]
foreach inst [$block getInsts] {
    dict set old_status [$inst getName] [$inst getPlacementStatus]
    dict set old_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

if {$mode eq "incremental"} {
    global_route -start_incremental
}

# Patch
set fp [open $build_dir/eco1.patch]
set records [lmap line [split [read $fp] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    words $line
}]
close $fp

set touched [dict create]
set new_cells {}
set new_flops {}
set ties 0

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# A new load of an input port joins the port's 1.0 loads behind the buffers that the port drives
# alone (its input buffer and the hold buffers ahead of it), so that it takes the delay for which
# the port's hold was repaired: in eco1_trial_06 the mended APB handshake read apb_presetn at the
# port, ahead of its three hold buffers, and missed hold by 10.7 ps at FF.
proc port_load_net {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match eco1_* [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {[$output getNet] eq "NULL"} {
            return $net
        }
        set net [$output getNet]
    }
}

proc old_net {candidates} {
    foreach candidate [split $candidates ,] {
        set cut [string last / $candidate]
        set owner [string range $candidate 0 [expr {$cut - 1}]]
        set pin [string range $candidate [expr {$cut + 1}] end]
        if {$owner eq "port"} {
            set bterm [$::block findBTerm $pin]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                return [port_load_net [$bterm getNet]]
            }
            continue
        }
        set inst [$::block findInst $owner]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "eco1: no net of the database for $candidates"
}

# A constant input gets a tie cell of its own beside the gate, as repair_tie_fanout gives.
proc net_of {reference} {
    if {[string match new:* $reference]} {
        set name [string range $reference 4 end]
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
        }
        return $net
    }
    if {[string match old:* $reference]} {
        return [old_net [string range $reference 4 end]]
    }
    if {$reference in {const:0 const:1}} {
        set master [expr {$reference eq "const:1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set name eco1_tie_$::ties
        incr ::ties
        set tie [odb::dbInst_create $::block [$::db findMaster $master] $name]
        set net [odb::dbNet_create $::block ${name}_net]
        [$tie findITerm [expr {$reference eq "const:1" ? "H" : "L"}]] connect $net
        lappend ::new_cells $tie
        return $net
    }
    error "eco1: unknown net reference $reference"
}

# A changed endpoint takes its new net at the far end of the buffers that serve it alone (hold and
# port buffers), so that they stay in its path.
proc endpoint_pin {pin} {
    while {1} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return $pin
        }
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || ![is_buffer $driver]} {
            return $pin
        }
        set pin [$driver findITerm A]
    }
}

set swept_from {}
proc reconnect {pin net} {
    set old [$pin getNet]
    if {$old ne "NULL"} {
        touch $old
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ::swept_from [[$iterm getInst] getName]
            }
        }
        $pin disconnect
    }
    $pin connect $net
    touch $net
}

set clock_specs [dict create]
set removed_flops {}
foreach record $records {
    set kind [lindex $record 0]
    switch $kind {
        cell {
            lassign $record kind name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "eco1: cannot create $name ($master)"
            }
            lappend new_cells $inst
        }
        flop {
            set name [lindex $record 1]
            set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $name]
            if {$inst eq "NULL"} {
                error "eco1: cannot create the register $name"
            }
            lappend new_cells $inst
            lappend new_flops $inst
            dict set clock_specs $name [lrange $record 2 end]
        }
        conn {
            lassign $record kind name pin reference
            set inst [$block findInst $name]
            set net [net_of $reference]
            [$inst findITerm $pin] connect $net
            touch $net
        }
        endpoint {
            lassign $record kind where name pin reference
            set net [net_of $reference]
            if {$where eq "port"} {
                set bterm [$block findBTerm $name]
                set target [endpoint_pin $bterm]
            } else {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "eco1: endpoint $name is not in the database"
                }
                set target [endpoint_pin [$inst findITerm $pin]]
            }
            if {[string match *dbBTerm* $target]} {
                error "eco1: port $name has no driver to replace"
            }
            reconnect $target $net
        }
        remove {
            set inst [$block findInst [lindex $record 1]]
            if {$inst eq "NULL"} {
                error "eco1: removed register [lindex $record 1] is not in the database"
            }
            lappend removed_flops $inst
        }
        default {
            error "eco1: unknown patch record $record"
        }
    }
}
puts "eco1: [llength $new_cells] cells made, [llength $new_flops] of them registers, [dict size $touched] nets touched"

# Scan chains
# The next scan pin behind a net: a scan input, the lockup latch's input or the input of the buffer
# that drives a scan output port, found through buffers. "" where the net itself reaches no further.
proc scan_next_pin {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                return $iterm
            }
            if {![is_buffer $inst]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            foreach bterm [$output getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return $iterm
                }
            }
            lappend nets $output
        }
    }
    return ""
}

# Members of each chain in scan order, lockup latches included
proc chain_members {} {
    set members {}
    for {set chain 0} {$chain < $::chain_count} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set list {}
        while {1} {
            set pin [scan_next_pin $net]
            if {$pin eq ""} {
                error "eco1: chain $chain breaks at net [$net getName]"
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                set net [[$inst findITerm QN] getNet]
            } elseif {[string match DLL* $master]} {
                set net [[$inst findITerm Q] getNet]
            } else {
                break
            }
            lappend list $inst
            if {[llength $list] > 20000} {
                error "eco1: chain $chain does not end"
            }
        }
        lappend members $list
    }
    return $members
}

proc flop_count {list} {
    set count 0
    foreach inst $list {
        if {[is_flop $inst]} {
            incr count
        }
    }
    return $count
}

proc chain_lengths {{members ""}} {
    if {$members eq ""} {
        set members [chain_members]
    }
    return [lmap list $members {flop_count $list}]
}

# Removed registers
# Each leaves its chain: the pin after it takes its scan input's net.
set lengths_before [chain_lengths]
set new_flop_names [lmap flop $new_flops {$flop getName}]
foreach flop $removed_flops {
    set input [[$flop findITerm SI] getNet]
    set output [[$flop findITerm QN] getNet]
    set next [scan_next_pin $output]
    if {$next eq ""} {
        error "eco1: removed register [$flop getName] has no scan successor"
    }
    reconnect [endpoint_pin $next] $input
    foreach iterm [$flop getITerms] {
        touch [$iterm getNet]
        if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    lappend swept_from [$flop getName]
}

# Synchronizer flops stay out of the new links.
set fp [open $build_dir/synchronizers.txt]
set synchronizers [split [string trim [read $fp]] \n]
close $fp
proc is_synchronizer {name} {
    foreach path $::synchronizers {
        if {[string match "[string map {[ \\[ ] \\]} $path].*" [string map {\\ ""} $name]]} {
            return 1
        }
    }
    return 0
}

# Clock domain of a flop: the clock port behind its clock pin through buffers and inverters only,
# or "" when a clock gate lies on the way
proc ungated_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
                set input [$driver findITerm A]
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_new {inst} {
    return [expr {[string match eco1_* [$inst getName]] || [$inst getName] in $::new_flop_names}]
}

# Place targets: the mean of the placed cells that share a net, repeated so that new cells
# chained to each other settle between their placed ends
set targets [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[is_new $peer]} {
                    if {![dict exists $targets [$peer getName]]} continue
                    lassign [dict get $targets [$peer getName]] x y
                } else {
                    lassign [centre $peer] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc microns {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc link_list {pairs} {
    set words {}
    foreach {from to} $pairs {
        lappend words "[$from getName] to [$to getName] [microns [distance [centre $from] [centre $to]]] um"
    }
    return "[join [lrange $words 0 end-1] {, }] and [lindex $words end]"
}

# Scan links
# A flop enters a chain behind a peer: its scan input takes the peer's link, and the peer's old
# successor takes the flop's output. The buffers that serve one scan input alone go with it.
proc link_after {input output peer} {
    set next [scan_next_pin [[$peer findITerm QN] getNet]]
    if {$next eq ""} {
        error "eco1: [$peer getName] has no scan successor"
    }
    set next [endpoint_pin $next]
    reconnect $input [$next getNet]
    reconnect $next $output
}

# A flop leaves its chain: its successor takes its scan input's net, and its own scan input pin
# is returned for link_after.
proc unlink {flop} {
    set input [endpoint_pin [$flop findITerm SI]]
    set next [scan_next_pin [[$flop findITerm QN] getNet]]
    if {$next eq ""} {
        error "eco1: [$flop getName] has no scan successor"
    }
    reconnect [endpoint_pin $next] [$input getNet]
    return $input
}

# Clock roots of 1.0's flops
set roots [dict create]
set leaf_roots [dict create]
set synchronizer_flops [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [is_new $inst] || $inst in $removed_flops} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_roots [$leaf getName]]} {
        dict set leaf_roots [$leaf getName] [ungated_root $leaf]
    }
    dict set roots [$inst getName] [dict get $leaf_roots [$leaf getName]]
    if {[is_synchronizer [$inst getName]]} {
        dict set synchronizer_flops [$inst getName] 1
    }
}

# Scan enables of the APB domain
# scan_en's input delay counts from the clk tree, and in shift mode the APB domain's registers,
# whose tree starts with the root delay chain of apb_pclk, see it about 50 ps later than the clk
# registers do. In eco1_trial_06, the first run that timed scan_en, the 48 APB registers whose scan
# enables hang on the net of scan_en's input buffer missed hold by up to 15.9 ps (TT; 27 to 29 of
# them missed), while the clk registers on that net passed by 29 ps or more and the APB registers
# behind the next buffers of the tree by 38.9 ps or more (FF). The APB scan enables on the input
# buffer's net move behind a buffer of their own, placed at their centre. It is a BUFx4 of the R
# flavor: the flow's hold buffer, a BUFx2, slewed 455 ps at SS into the 48 pins in eco1_trial_07,
# over the limit of 320 ps, while the APB scan enables behind it passed hold by 60 ps at FF; a
# BUFx4 gives about 245 ps and 35 ps. New registers that join the chain behind an APB register take its
# scan-enable net, so they join it too.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set input [$driver findITerm A]
            } elseif {[string match ICG* $master]} {
                set input [$driver findITerm CLK]
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

set scan_enable_net [port_load_net [[$block findBTerm scan_en] getNet]]
set apb_pins {}
foreach iterm [$scan_enable_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_flop $inst] && [[$iterm getMTerm] getName] eq "SE" && ![is_new $inst] &&
        $inst ni $removed_flops && [clock_port [[$inst findITerm CLK] getNet]] eq "apb_pclk"} {
        lappend apb_pins $iterm
    }
}
if {[llength $apb_pins] == 0} {
    error "eco1: no apb_pclk register on [$scan_enable_net getName], the net of scan_en's input buffer"
}
set name eco1_hold_scan_en
set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
set output [odb::dbNet_create $block ${name}_net]
[$buffer findITerm A] connect $scan_enable_net
[$buffer findITerm Y] connect $output
set sum_x 0
set sum_y 0
foreach iterm $apb_pins {
    $iterm disconnect
    $iterm connect $output
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
}
touch $scan_enable_net
touch $output
lappend new_cells $buffer
dict set targets $name [list [expr {$sum_x / [llength $apb_pins]}] [expr {$sum_y / [llength $apb_pins]}]]
puts "eco1: $name on [$scan_enable_net getName] takes the scan enables of [llength $apb_pins] apb_pclk registers"

proc joinable {inst} {
    return [expr {$inst ne "NULL" && [is_flop $inst] && ![is_new $inst] && $inst ni $::removed_flops &&
        ![dict exists $::synchronizer_flops [$inst getName]]}]
}

# A peer shares the new flop's clock port, through no clock gate, or is one of the flops that the
# patch names for a gated clock.
proc allowed {flop inst} {
    set spec [dict get $::clock_specs [$flop getName]]
    if {[lindex $spec 0] eq "port"} {
        return [expr {[dict get $::roots [$inst getName]] eq [lindex $spec 1]}]
    }
    return [expr {[$inst getName] in [lrange $spec 1 end]}]
}

# The nearest peer of a new flop as {distance flop}, or "" where there is none
proc nearest_peer {flop members} {
    set target [dict get $::targets [$flop getName]]
    set best ""
    foreach list $members {
        foreach inst $list {
            if {![joinable $inst] || ![allowed $flop $inst]} continue
            set gap [distance [centre $inst] $target]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $inst]
            }
        }
    }
    return $best
}

set links {}
set moves {}
proc join_new {flop peer gap} {
    set name [$flop getName]
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [[$peer findITerm $pin] getNet]
    }
    link_after [$flop findITerm SI] [[$flop findITerm QN] getNet] $peer
    lappend ::links "$name after [$peer getName] ([microns $gap] um from its target), clock [[[$peer findITerm CLK] getNet] getName]"
}

# New flops
# Each joins a chain behind the flop of its clock nearest to its own cells, if that flop is no
# synchronizer, and takes the leaf net that clocks that flop and its scan enable net. It is placed
# near its own cells, so that its data paths stay short and only the leaf net and the scan link
# reach over. The APB flops lie on chain 0 only, so the new APB registers join it.
set members [chain_members]
foreach flop $new_flops {
    if {![dict exists $targets [$flop getName]]} {
        error "eco1: register [$flop getName] connects to no placed cell"
    }
    set best [nearest_peer $flop $members]
    if {$best eq ""} {
        error "eco1: no flop of the clock of [$flop getName] to join"
    }
    lassign $best gap peer
    join_new $flop $peer $gap
}

# Chain balance
# The chains end within one flop of each other, as in release 1.0. Until they do, a chain gives a
# 1.0 flop to one at least two flops shorter, so the spread narrows, and the cheapest such move
# goes first. A short chain far from the longest one can so take a flop of a near chain, which in
# turn takes one of the longest. A moved flop comes from behind the donor's last lockup latch, and
# is neither the first flop there, so that the latch keeps its link, nor the last, which drives
# scan_out. It goes between two neighbours of the receiving chain. The cost of a move is the
# length of its new links: the one that joins the flop's old neighbours and its two links in its
# new place. No synchronizer flop takes part in a changed link, and no cell moves.
set members [chain_members]
set lengths [chain_lengths $members]

proc donor_candidates {list} {
    set first 0
    for {set index 0} {$index < [llength $list]} {incr index} {
        if {![is_flop [lindex $list $index]]} {
            set first [expr {$index + 1}]
        }
    }
    set candidates {}
    for {set index [expr {$first + 1}]} {$index < [llength $list] - 1} {incr index} {
        set before [lindex $list [expr {$index - 1}]]
        set flop [lindex $list $index]
        set after [lindex $list [expr {$index + 1}]]
        if {![joinable $before] || ![joinable $flop] || ![joinable $after]} continue
        lappend candidates [list $before $flop $after [centre $before] [centre $flop] [centre $after]]
    }
    return $candidates
}

# Places between two neighbours of a chain, in squares of the grid by the first neighbour's centre
set grid [ord::microns_to_dbu 20]
proc receiver_places {list} {
    set places [dict create]
    for {set index 0} {$index < [llength $list] - 1} {incr index} {
        set peer [lindex $list $index]
        set next [lindex $list [expr {$index + 1}]]
        if {![joinable $peer] || ![joinable $next]} continue
        lassign [centre $peer] x y
        dict lappend places "[expr {$x / $::grid}] [expr {$y / $::grid}]" [list $peer $next [centre $peer] [centre $next]]
    }
    return $places
}

# The cheapest place of a chain for a flop as {cost peer next}, searched in rings of squares
# around the flop until a ring's nearest point costs more than the best so far
proc cheapest_place {places here joined bound} {
    lassign $here x y
    set column [expr {$x / $::grid}]
    set row [expr {$y / $::grid}]
    set best ""
    for {set ring 0} {$ring < 200} {incr ring} {
        set floor [expr {$joined + max(0, $ring - 1) * $::grid}]
        if {($best ne "" && $floor >= [lindex $best 0]) || ($bound ne "" && $floor >= $bound)} break
        for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
            for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} continue
                set key "[expr {$column + $i}] [expr {$row + $j}]"
                if {![dict exists $places $key]} continue
                foreach place [dict get $places $key] {
                    lassign $place peer next peer_place next_place
                    set cost [expr {$joined + [distance $peer_place $here] + [distance $here $next_place]}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $peer $next]
                    }
                }
            }
        }
    }
    return $best
}

while {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    set best ""
    set place_sets [dict create]
    for {set donor 0} {$donor < $chain_count} {incr donor} {
        set receivers {}
        for {set receiver 0} {$receiver < $chain_count} {incr receiver} {
            if {[lindex $lengths $donor] - [lindex $lengths $receiver] < 2} continue
            lappend receivers $receiver
            if {![dict exists $place_sets $receiver]} {
                dict set place_sets $receiver [receiver_places [lindex $members $receiver]]
            }
        }
        if {[llength $receivers] == 0} continue
        foreach candidate [donor_candidates [lindex $members $donor]] {
            lassign $candidate before flop after before_place here after_place
            set joined [distance $before_place $after_place]
            if {$best ne "" && $joined >= [lindex $best 0]} continue
            foreach receiver $receivers {
                set place [cheapest_place [dict get $place_sets $receiver] $here $joined \
                    [expr {$best eq "" ? "" : [lindex $best 0]}]]
                if {$place eq ""} continue
                lassign $place cost peer next
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $donor $before $flop $after $receiver $peer $next]
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no flop can move to balance chains of $lengths"
    }
    lassign $best cost donor before flop after receiver peer next
    link_after [unlink $flop] [[$flop findITerm QN] getNet] $peer
    lassign [centre $flop] x y
    lappend moves [format "%s at (%s, %s) um, chain %d to chain %d, new links %s in place of %s" \
        [$flop getName] [microns $x] [microns $y] $donor $receiver \
        [link_list [list $before $after $peer $flop $flop $next]] \
        [link_list [list $before $flop $flop $after $peer $next]]]
    lset lengths $donor [expr {[lindex $lengths $donor] - 1}]
    lset lengths $receiver [expr {[lindex $lengths $receiver] + 1}]
    set members [chain_members]
}

# Dead logic
# The cells whose outputs the patch left without a load go, and so on back through their inputs.
set removed_cells 0
set pending [lsort -unique $swept_from]
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [is_new $inst]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [string match DLL* [$master getName]]} continue
    if {[is_flop $inst] && $inst ni $removed_flops} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
            set loaded 1
        }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        touch $net
        if {[$iterm isInputSignal]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend pending [[$driver getInst] getName]
                }
            }
        }
    }
    odb::dbInst_destroy $inst
    incr removed_cells
}

# Nets left with no pin
set removed_nets 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr removed_nets
    }
}
puts "eco1: $removed_cells dead cells and $removed_nets empty nets removed"

# Placement
# Each new cell goes to the free place nearest its target, on a row, in the row's orientation, and
# new flops keep clear of the via stacks under the M9 straps, where route_04's marker lay on a
# flop's scan-enable pin. detailed_placement then legalizes with every 1.0 cell locked.
# Rows are cut at the macros, so a row line can hold several rows.
set row_list [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set row_height [[[lindex $row_list 0 1] getSite] getHeight]
set site_width [[[lindex $row_list 0 1] getSite] getWidth]
set first_row_y [lindex $row_list 0 0]
set row_lines [expr {([lindex $row_list end 0] - $first_row_y) / $row_height + 1}]
set rows_at [dict create]
foreach entry $row_list {
    dict lappend rows_at [expr {([lindex $entry 0] - $first_row_y) / $row_height}] [lindex $entry 1]
}
set occupied [dict create]
proc occupy {box {key ""}} {
    set first [expr {([$box yMin] - $::first_row_y) / $::row_height}]
    set last [expr {([$box yMax] - $::first_row_y + $::row_height - 1) / $::row_height - 1}]
    for {set index [expr {max($first, 0)}]} {$index <= $last && $index < $::row_lines} {incr index} {
        dict lappend ::occupied $key$index [list [$box xMin] [$box xMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    occupy [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    occupy [$blockage getBBox]
}

set stack_clearance [ord::microns_to_dbu 0.5]
set stacks {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            lappend stacks [list [expr {[$shape xMin] - $stack_clearance}] [expr {[$shape xMax] + $stack_clearance}]]
        }
    }
}
if {[llength $stacks] == 0} {
    error "eco1: no M9 straps found"
}

# New cells also keep clear of the clock tree's wires on M1 to M5 other than its leaf nets, so
# that the router need not move a trunk or a delay net of the tree to reach them, nor run a new
# net beside one: in eco1_trial_02 an inverter placed under delaynet_49_clk's M3 wire made the
# router move that wire, and most clk registers arrived about 2 ps later; in eco1_trial_04 a
# gate placed under the clk port net's M5 wire gave that net a new neighbour on its M5 track
# (2.18 fF coupling against 0.89 fF), which M4 and M5 in the list removed in eco1_trial_05
# (0.93 fF). The leaf nets that new flops join are routed again in any case.
set clock_clearance [ord::microns_to_dbu 0.25]
set clock_spans [dict create]
set clock_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clknet_leaf_* [$net getName]]} continue
    foreach box [wire_boxes $net] {
        lassign $box layer x_min y_min x_max y_max
        if {$layer ni {M1 M2 M3 M4 M5}} continue
        set first [expr {($y_min - $first_row_y) / $row_height}]
        set last [expr {($y_max - $first_row_y) / $row_height}]
        for {set index [expr {max($first, 0)}]} {$index <= $last && $index < $row_lines} {incr index} {
            dict lappend clock_spans $index [list [expr {$x_min - $clock_clearance}] [expr {$x_max + $clock_clearance}]]
        }
        incr clock_wires
    }
}
puts "eco1: new cells keep clear of $clock_wires wire shapes of the clock tree on M1 to M5"

# The free place nearest the target: for each row by distance, the gaps between the cells in it
proc place_free {inst target clear} {
    lassign $target target_x target_y
    set width [[$inst getMaster] getWidth]
    set best ""
    set count $::row_lines
    set middle [expr {max(0, min($count - 1, ($target_y - $::first_row_y) / $::row_height))}]
    for {set offset 0} {$offset < $count} {incr offset} {
        set dy [expr {$offset * $::row_height}]
        if {$best ne "" && $dy >= [lindex $best 0]} break
        foreach index [lsort -unique [list [expr {$middle - $offset}] [expr {$middle + $offset}]]] {
            if {$index < 0 || $index >= $count || ![dict exists $::rows_at $index]} continue
            set spans [expr {[dict exists $::occupied $index] ? [dict get $::occupied $index] : {}}]
            if {[dict exists $::clock_spans $index]} {
                lappend spans {*}[dict get $::clock_spans $index]
            }
            if {$clear} {
                lappend spans {*}$::stacks
            }
            set spans [lsort -integer -index 0 $spans]
            foreach row [dict get $::rows_at $index] {
                set row_box [$row getBBox]
                set y [$row_box yMin]
                set gap_left [$row_box xMin]
                foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
                    lassign $span span_left span_right
                    set gap_right [expr {min($span_left, [$row_box xMax])}]
                    set low [expr {[$row_box xMin] + (($gap_left - [$row_box xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
                    set high [expr {[$row_box xMin] + (($gap_right - $width - [$row_box xMin]) / $::site_width) * $::site_width}]
                    if {$high >= $low} {
                        set wanted [expr {[$row_box xMin] + (($target_x - $width / 2 - [$row_box xMin]) / $::site_width) * $::site_width}]
                        set left [expr {max($low, min($high, $wanted))}]
                        set cost [expr {abs($left + $width / 2 - $target_x) + $dy}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $left $y $row $index]
                        }
                    }
                    set gap_left [expr {max($gap_left, $span_right)}]
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no free place for [$inst getName]"
    }
    lassign $best cost left y row index
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    occupy [$inst getBBox]
}

foreach inst [concat $new_flops [lmap inst $new_cells {if {$inst in $new_flops} continue; set inst}]] {
    set name [$inst getName]
    if {[dict exists $targets $name]} {
        set target [dict get $targets $name]
    } else {
        set target [centre [lindex $new_flops 0]]
    }
    place_free $inst $target [expr {$inst in $new_flops}]
}

foreach inst [$block getInsts] {
    if {![is_new $inst]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_status $name]} {
        $inst setPlacementStatus [dict get $old_status $name]
    }
}
check_placement -verbose

# No 1.0 cell may move.
set moved 0
foreach inst [$block getInsts] {
    if {[is_new $inst]} continue
    if {[concat [$inst getLocation] [$inst getOrient]] ne [dict get $old_places [$inst getName]] ||
        [$inst getPlacementStatus] ne [dict get $old_status [$inst getName]]} {
        incr moved
    }
}
if {$moved > 0} {
    error "eco1: $moved cells of release 1.0 moved"
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
global_connect

# Report of the patch
set fp [open [report_file 5_3_eco1.patch.rpt] w]
puts $fp "cells made       [llength $new_cells]"
puts $fp "registers made   [llength $new_flops]"
puts $fp "registers gone   [llength $removed_flops]"
puts $fp "cells removed    $removed_cells"
puts $fp "nets touched     [dict size $touched]"
puts $fp "chain lengths    $lengths_before before, [chain_lengths] after"
foreach link $links {
    puts $fp "scan link        $link"
}
foreach move $moves {
    puts $fp "scan move        $move"
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $fp [format "placed           %-40s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $fp
puts "eco1: chain lengths $lengths_before before, [chain_lengths] after"
foreach link $links {
    puts "eco1: $link"
}
foreach move $moves {
    puts "eco1: $move"
}

# ECO1_ROUTE=place stops here, so that equiv can judge the patch before the route.
if {$mode eq "place"} {
    write_db $build_dir/5_3_eco1_place.odb
    exit
}

# Clock wiring before the route, which the last step compares with
set fp [open $build_dir/eco1_clock_wiring.txt w]
puts $fp [join [clock_wiring] "\n"]
close $fp

# Routing
# Nets of the pins that the router could not reach in an earlier attempt (DRT-1231, listed by
# flow/eco1_layout.mk from the attempt's log) lose their wires too.
set stripped {}
if {[file exists $strip_file]} {
    set fp [open $strip_file]
    foreach pin [words [read $fp]] {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            error "eco1: DRT-1231 pin $pin is not in the database"
        }
        set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getName] ni $stripped} {
            dict set touched [$net getName] 1
            lappend stripped [$net getName]
        }
    }
    close $fp
}

set wires 0
if {$mode eq "full"} {
    # Fallback: every signal net is routed again from new guides, with the placement fixed.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wires
        }
    }
    global_route
} else {
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wires
        }
    }
    global_route -end_incremental
}
puts "eco1: attempt $attempt ($mode), wires removed from $wires nets, [llength $stripped] of them for DRT-1231"
set fp [open [report_file 5_3_eco1_route_$attempt.nets.rpt] w]
foreach name [lsort [dict keys $touched]] {
    puts $fp $name
}
close $fp

# A router error ends the attempt with status 3, and flow/eco1_layout.mk reads its log.
if {[catch {detailed_route -output_drc [attempt_report $attempt] -verbose 1} message]} {
    puts "eco1: attempt $attempt stopped: $message"
    exit 3
}
write_db [attempt_db $attempt]
