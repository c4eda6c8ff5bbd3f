# Synthesis of terek_dce at the slow corner, before scan insertion
yosys -import

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set cell_libraries $::env(SYNTH_LIBERTY)
set macro_libraries $::env(SYNTH_MACRO_LIBERTY)
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
    lappend dont_use -dont_use $pattern
}

# Cells and macros as black boxes
foreach library [concat $cell_libraries $macro_libraries] {
    read_liberty -lib -overwrite $library
}

# RTL
set parameters {}
if {$::env(SYNTH_COLUMNS) ne ""} {
    lappend parameters -G COLUMNS=$::env(SYNTH_COLUMNS)
}
read_slang -F $::env(SYNTH_FILE_LIST) --top $top {*}$parameters --keep-hierarchy --ignore-assertions
hierarchy -check -top $top

# Register copies
# A register copied on purpose carries a keep on its signal. Its driving cell gets the keep as well,
# because opt_merge would otherwise fold copies that share their inputs back into one.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# Synchronizer instances
# Every instance gets its own module named after its path, so the scan stitch can find the two-flop
# synchronizers by name once the design is flat.
set synchronizers [open $out/synchronizers.txt w]
foreach module [tee -q -s result.string select -list-mod dce_sync\$*] {
    puts $synchronizers [regsub "^dce_sync\\\$$top\\." $module ""]
}
close $synchronizers

# Units
# The hierarchical run for counting keeps the unit instances as modules and maps each alone.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
set units {}
foreach module [tee -q -s result.string select -list-mod dce_*\$$top.u_*] {
    if {[regexp "^dce_\[a-z_\]+\\\$$top\\.(u_\[a-z\]+)\$" $module -> unit]} {
        lappend units $unit
        if {$by_unit} {
            setattr -mod -set keep_hierarchy 1 $module
        }
    }
}

# Coarse and fine synthesis
# The adder map is left out and adders get Kogge-Stone carry chains, which ABC then maps for delay.
# Multipliers are Booth-coded, which shortened the requantizer's product by about 8 ps when placed.
# Read registers stay out of inferred memories, so that they keep their RTL names.
synth -top $top -flatten -run :fine -booth -noabc -nordff -extra-map +/choices/kogge-stone.v
synth -top $top -run fine: -booth -noabc -nordff -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Clock gates
# Registers that share an enable get an ICG, whose test enable is tied low here and moved to scan_en at
# scan insertion. Registers whose reset overrides the enable keep a feedback mux.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Register names
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt_clean -purge

# Flops
# DFFHQx4 has no scan twin, and every other flop is left out so that only DFFHQNx1 remains for the swap.
set flop_library [lsearch -inline $cell_libraries *SEQ_RVT_SS*]
dfflibmap -liberty $flop_library {*}$dont_use -dont_use DFFHQx4_* -dont_use DFFHQNx2_* -dont_use DFFHQNx3_* \
    -dont_use DFFASRHQNx1_* -dont_use SDF* -dont_use ICG*
opt
setundef -zero

# Logic, mapped for delay
# ABC times only the logic between registers, so its target is the 842 ps core period less about 190 ps
# of clock-to-output, setup, uncertainty and derate at the slow corner. Register pins are seen as a
# BUFx2 drive and a load of about four gate inputs.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints
set liberty_arguments {}
foreach library $cell_libraries {
    lappend liberty_arguments -liberty $library
}
abc -exe [file dirname [info script]]/abc.sh -D 650 -constr $out/abc.constr {*}$liberty_arguments {*}$dont_use -dont_use ICG* -dont_use SDF* -dont_use DFF* \
    -dont_use DHL* -dont_use DLL* -dont_use TIE*
splitnets
opt_clean -purge

# Ties and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Checks
tee -o $out/synth_check.txt check -assert -mapped

# The hierarchical run ends with its counts
if {$by_unit} {
    tee -o $out/synth_units.txt stat -top $top {*}$liberty_arguments
    exit
}

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Cell report
proc count {args} {
    return [lindex [tee -q -s result.string select -count {*}$args] 0]
}

tee -o $out/synth_stat.txt stat {*}$liberty_arguments
set report [open $out/synth_cells.txt w]
puts $report "cells [count t:*]"
puts $report "flops [count t:DFF*]"
puts $report "clock_gates [count t:ICG*]"
puts $report "macros [count t:fake*]"
foreach {name suffix} {lvt L rvt R slvt SL} {
    puts $report "$name [count t:*_ASAP7_75t_$suffix]"
}
foreach unit $units {
    puts $report "flops $unit [count t:DFF* n:$unit.* %i]"
}
close $report
