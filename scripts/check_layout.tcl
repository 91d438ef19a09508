set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set def_file $::env(CHECK_DEF)
set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}

# floorplan rules
# The floorplan check runs in a session of its own on the same DEF. Its memory, read register, pin and
# slice findings are judged here. Its other findings are shown only, since clock tree, repair and routing change what they
# measure, and a section that it never reached fails.
set status [catch {exec [info nameofexecutable] -no_splash -exit [file join $script_dir check_floorplan.tcl] 2>@1} output]
set sections {
    memories {memories checked for orientation} {memor|is placed|west edge|channel between|gap between sectors|path number}
    reads {read registers within} {read register|not the D pin of one register}
    pins {pins checked against their edges} {^pin }
    slices {slice registers checked against their regions} {region|slice}
}
set judged {}
foreach {section summary pattern} $sections {
    set found 0
    set findings 0
    foreach line [split $output \n] {
        if {[string match "ok *$summary*" $line]} {
            set found 1
        }
        if {[regexp {^FAIL (.*)$} $line -> message] && [regexp $pattern $message]} {
            fail "$section: $message"
            dict set judged $line 1
            incr findings
        }
    }
    if {!$found} {
        fail "$section: the floorplan check gave no result"
    } elseif {$findings == 0} {
        pass "$section: [lindex [regexp -inline "\[0-9\]+ $summary" $output] 0]"
    }
}
foreach line [split $output \n] {
    if {[string match "FAIL *" $line] && ![dict exists $judged $line]} {
        puts "note [string range $line 5 end] (not judged on the final layout)"
    }
}
if {$status != 0 && ![regexp {floorplan check (passed|FAILED)} $output]} {
    set reason [lindex [regexp -all -inline -line {^Error: .*$} $output] end]
    puts "note the floorplan check stopped early: $reason"
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set chip_layer [$tech findLayer TopMetal2]

# TopMetal2
# The chip owns TopMetal2, so neither the wiring, the grid, the pins nor any placed cell may draw on it.
proc via_reaches {via} {
    expr {$via ne "NULL" && [$via getTopLayer] eq $::chip_layer}
}
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set hit [expr {[via_reaches [$sbox getTechVia]] || [via_reaches [$sbox getBlockVia]]}]
            } else {
                set hit [expr {[$sbox getTechLayer] eq $chip_layer}]
            }
            if {$hit} {
                lappend shapes "grid of [$net getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set hit [expr {[via_reaches [$shape getTechVia]] || [via_reaches [$shape getVia]]}]
            } else {
                set hit [expr {[$shape getTechLayer] eq $chip_layer}]
            }
            if {$hit} {
                lappend shapes "wire of [$net getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $chip_layer} {
                lappend shapes "pin [$bterm getName]"
            }
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] eq $chip_layer} {
            lappend shapes "cell $name"
        }
    }
}
if {[llength $shapes] > 0} {
    fail "[llength $shapes] shapes on TopMetal2, such as [lrange [lsort -unique $shapes] 0 4]"
    fail "TopMetal2 spacing (TM2.bR) is not measured by this check"
} else {
    pass "no shape on TopMetal2, so the TopMetal2 spacing rule (TM2.bR) has no pair to measure"
}

if {$failures > 0} {
    puts "layout check FAILED: $failures findings in $def_file"
    exit 1
}
puts "layout check passed: $def_file"
exit 0
