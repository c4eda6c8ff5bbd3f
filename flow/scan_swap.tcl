# Scan flop swap: every DFFHQNx1 becomes SDFHx1 with SE on scan_en, and every ICG test enable moves to scan_en

set build $::env(SYNTH_DIR)
set platform $::env(SYNTH_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_verilog $build/1_synth.v
link_design $::env(SYNTH_TOP)

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# Flops
# SDFHx1 has the pins of DFFHQNx1 plus SE and SI, which the stitch connects. The instance keeps its
# name, so register names survive.
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "DFFHQNx1_ASAP7_75t_R"} {
        if {[string match DFF* $master] || [string match SDF* $master] || [string match DH* $master] || [string match DL* $master]} {
            error "[$inst getName] is a $master, which has no scan twin here"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_flop $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
        continue
    }
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

puts "scan swap: $swapped flops, $gates clock gates on scan_en"
write_db $build/1_swap.odb
