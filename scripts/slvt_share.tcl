#!/usr/bin/env tclsh
# SLVT share of the standard cells in a flat netlist (.v), a DEF or an OpenROAD database (.odb)

set limit 28.0

if {[llength $argv] != 1} {
    puts stderr "usage: slvt_share.tcl NETLIST.v|DESIGN.def|DESIGN.odb"
    exit 2
}
set path [lindex $argv 0]

proc fail {message} {
    puts stderr "slvt_share: $message"
    exit 1
}

if {![file readable $path]} {
    fail "cannot read $path"
}

# Cell masters, one entry per instance
set masters {}
switch -- [file extension $path] {
    .v {
        set file [open $path]
        set text [read $file]
        close $file
        regsub -all {/\*.*?\*/} $text " " text
        regsub -all {//[^\n]*} $text " " text
        set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|\S} $text]
        set count [llength $tokens]
        set modules 0
        set index 0
        while {$index < $count} {
            set token [lindex $tokens $index]
            if {$token ne "module"} {
                fail "$path: expected a module, found '$token' at token $index"
            }
            incr modules
            if {$modules > 1} {
                fail "$path holds more than one module; give a flat netlist"
            }
            set index [expr {[lsearch -exact -start $index $tokens ";"] + 1}]
            if {$index == 0} {
                fail "$path: the module header has no end"
            }
            while {1} {
                if {$index >= $count} {
                    fail "$path ends inside a module"
                }
                set token [lindex $tokens $index]
                if {$token eq "endmodule"} {
                    incr index
                    break
                }
                if {$token in {input output inout wire reg tri supply0 supply1 assign}} {
                    set index [expr {[lsearch -exact -start $index $tokens ";"] + 1}]
                    if {$index == 0} {
                        fail "$path: a '$token' statement has no end"
                    }
                    continue
                }
                if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token]} {
                    fail "$path: cannot read '[join [lrange $tokens $index [expr {$index + 8}]]]'"
                }
                set master $token
                incr index
                if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} [lindex $tokens $index]]} {
                    fail "$path: cannot read the instance name of a $master at token $index"
                }
                incr index
                while {[lindex $tokens $index] eq "\["} {
                    set index [expr {[lsearch -exact -start $index $tokens "\]"] + 1}]
                }
                if {[lindex $tokens $index] ne "("} {
                    fail "$path: cannot read the instance of $master at token $index"
                }
                set depth 0
                while {$index < $count} {
                    set token [lindex $tokens $index]
                    incr index
                    if {$token eq "("} {
                        incr depth
                    } elseif {$token eq ")"} {
                        incr depth -1
                        if {$depth == 0} {
                            break
                        }
                    }
                }
                if {[lindex $tokens $index] ne ";"} {
                    fail "$path: the instance of $master at token $index does not end with ';'"
                }
                incr index
                lappend masters $master
            }
        }
        if {$modules == 0} {
            fail "$path holds no module"
        }
    }
    .def {
        set file [open $path]
        set section 0
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*COMPONENTS\s+\d+\s*;} $line]} {
                set section 1
            } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
                set section 2
                break
            } elseif {$section == 1 && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
                lappend masters $master
            }
        }
        close $file
        if {$section != 2} {
            fail "$path has no complete COMPONENTS section"
        }
    }
    .odb {
        set script [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] slvt_share_[pid].tcl]
        set file [open $script w]
        puts $file "read_db {$path}"
        puts $file {foreach inst [[ord::get_db_block] getInsts] { puts "master [[$inst getMaster] getName]" }}
        close $file
        set status [catch {exec openroad -no_init -no_splash -exit $script 2>@1} output]
        file delete $script
        if {$status} {
            fail "openroad could not read $path: [lindex [split $output \n] end]"
        }
        foreach line [split $output "\n"] {
            if {[regexp {^master (\S+)$} $line -> master]} {
                lappend masters $master
            }
        }
    }
    default {
        fail "$path is no .v, .def or .odb"
    }
}

# Share
# Physical-only cells (taps, fill, decaps) and macros are left out of the count.
set cells 0
set slvt 0
set others 0
foreach master $masters {
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavor]} {
        incr others
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr cells
    if {$flavor eq "SL"} {
        incr slvt
    }
}
if {$cells == 0} {
    fail "$path holds no standard cells"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %.2f%% (%d of %d standard cells, %d other instances), limit %.0f%%" $share $slvt $cells $others $limit]
if {$share > $limit} {
    fail [format "SLVT share %.2f%% is over %.0f%%" $share $limit]
}
