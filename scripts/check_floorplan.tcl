set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set def_file $::env(CHECK_DEF)
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}
proc plain {name} {
    string map {\\ ""} $name
}
proc flop {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

# Shapes of a routed net as {layer x0 y0 x1 y1} lists, vias by their bottom layer.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            lappend shapes [list [odb::dbWirePathShape_layer_get $path_shape] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}

# broken copy
# With FLOORPLAN_FAULT set, the layout is broken in one way, written to FLOORPLAN_BROKEN_DEF, and this check
# runs again on that copy in a session of its own. unchained: a scan flop is cut out of its chain and the next
# flop takes its scan input; clocked_spare: the clock pin of a spare flop leaves its tie cell for the clock
# net of the nearest scan flop. The run passes only when the second one fails with the one finding that the
# fault must give.
set expected_findings {
    unchained {^FAIL 1 scan flops are on no chain, such as }
    clocked_spare {^FAIL 1 spare flops are on no chain with a clock pin that no tie cell holds, such as spare_}
}
if {[info exists ::env(FLOORPLAN_FAULT)]} {
    set fault $::env(FLOORPLAN_FAULT)
    if {![dict exists $expected_findings $fault]} {
        error "FLOORPLAN_FAULT is '$fault', not one of [dict keys $expected_findings]"
    }
    set scan_insts {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [flop $inst]} {
            lappend scan_insts $inst
        }
    }
    set scan_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_insts]
    switch $fault {
        unchained {
            set victim ""
            foreach inst $scan_insts {
                set link [[$inst findITerm SCD] getNet]
                set output [[$inst findITerm Q] getNet]
                if {[string match spare_* [plain [$inst getName]]] || $link eq "NULL" || $output eq "NULL"} {
                    continue
                }
                set next {}
                foreach iterm [$output getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SCD"} {
                        lappend next [$iterm getInst]
                    }
                }
                if {[llength $next] == 1} {
                    set victim $inst
                    break
                }
            }
            if {$victim eq ""} {
                error "no scan flop found that drives the next one of its chain directly"
            }
            set pin [[lindex $next 0] findITerm SCD]
            $pin disconnect
            $pin connect $link
            [$victim findITerm SCD] disconnect
            puts "fault: [plain [$victim getName]] cut out of its chain, [plain [[lindex $next 0] getName]] takes\
                its scan input from net [plain [$link getName]]"
        }
        clocked_spare {
            set spare ""
            foreach inst $scan_insts {
                if {[string match spare_* [plain [$inst getName]]]} {
                    set spare $inst
                    break
                }
            }
            if {$spare eq ""} {
                error "no spare flop to put on a clock"
            }
            lassign [$spare getLocation] spare_x spare_y
            set nearest ""
            foreach inst $scan_insts {
                set net [[$inst findITerm CLK] getNet]
                if {[string match spare_* [plain [$inst getName]]] || $net eq "NULL"} {
                    continue
                }
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $net]
                }
            }
            set pin [$spare findITerm CLK]
            set before [$pin getNet]
            $pin disconnect
            $pin connect [lindex $nearest 1]
            puts "fault: CLK of [plain [$spare getName]] moved from net [plain [$before getName]] to net\
                [plain [[lindex $nearest 1] getName]]"
        }
    }
    set broken_def $::env(FLOORPLAN_BROKEN_DEF)
    write_def $broken_def

    # The database keeps the die as its bounding box, so the copy takes its outline from the original text.
    set stream [open $def_file]
    regexp {DIEAREA[^;]*;} [read $stream 200000] die_area
    close $stream
    set stream [open $broken_def]
    set text [read $stream]
    close $stream
    regsub {DIEAREA[^;]*;} $text [string map {& \\& \\ \\\\} $die_area] text
    set stream [open $broken_def w]
    puts -nonewline $stream $text
    close $stream

    # second session on the copy
    set ::env(CHECK_DEF) $broken_def
    unset ::env(FLOORPLAN_FAULT)
    set status [catch {exec [info nameofexecutable] -no_splash -exit [info script] 2>@1} output]
    set exit_code 0
    if {$status != 0} {
        set exit_code [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : "none"}]
    }
    set findings [regexp -all -inline -line {^FAIL .*$} $output]
    foreach line [split $output \n] {
        if {[regexp {^(ok|FAIL|floorplan check)} $line]} {
            puts "  $line"
        }
    }
    if {$exit_code == 1 && [llength $findings] == 1 &&
        [regexp [dict get $expected_findings $fault] [lindex $findings 0]]} {
        puts "floorplan check on the broken copy ($fault) failed as it must: $broken_def"
        exit 0
    }
    puts "floorplan check on the broken copy ($fault) did not fail as it must (exit $exit_code,\
        [llength $findings] findings): $broken_def"
    exit 1
}

# outline
# The die comes from the DEF text, since a polygon die is kept as its bounding box in the database.
set stream [open $def_file]
set text [read $stream 200000]
close $stream
if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> points]} {
    error "no DIEAREA in $def_file"
}
set die_points [regexp -all -inline {\-?\d+} $points]
set xs {}
set ys {}
foreach {x y} $die_points {
    lappend xs $x
    lappend ys $y
}
set die_width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set die_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
set notch_x ""
foreach {x y} $die_points {
    if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
        set notch_x $x
        set notch_y $y
    }
}
if {[llength $die_points] != 12 || $notch_x eq ""} {
    fail "the die is not a notched rectangle: $die_points"
    set notch_x $die_width
    set notch_y $die_height
}
set notch_width [expr {$die_width - $notch_x}]
set notch_height [expr {$die_height - $notch_y}]
set aspect [expr {double($die_width) / $die_height}]
set width_share [expr {double($notch_width) / $die_width}]
set height_share [expr {double($notch_height) / $die_height}]
if {abs($aspect - $aspect_ratio) > 0.01 * $aspect_ratio ||
    abs($width_share - $notch_width_fraction) > 0.005 || abs($height_share - $notch_height_fraction) > 0.005} {
    fail [format "outline %.1f x %.1f um, notch %.1f x %.1f um: aspect %.3f, notch %.3f x %.3f" \
        [um $die_width] [um $die_height] [um $notch_width] [um $notch_height] $aspect $width_share $height_share]
} else {
    pass [format "outline %.1f x %.1f um, aspect %.3f, notch %.3f of the width and %.3f of the height" \
        [um $die_width] [um $die_height] $aspect $width_share $height_share]
}

# utilization
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - [um $notch_width] * [um $notch_height]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
# The outline is held to the frozen figure: the netlist of the RTL freeze with scan flops, and the memories,
# fill the target share of the notched core. Placement, the tree and repair add cells on top of that, so the
# placed share is only held below a ceiling.
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set planned [expr {($outline_cell_area_um2 + $macro_area) / $core_area}]
if {abs($planned - $target_utilization) > $outline_tolerance} {
    fail [format "outline holds the frozen netlist at %.4f of the notched core, target %.2f within %.3f" \
        $planned $target_utilization $outline_tolerance]
} else {
    pass [format "outline holds the frozen netlist at %.4f of the notched core (%.0f of %.0f um2)" \
        $planned [expr {$outline_cell_area_um2 + $macro_area}] $core_area]
}
set utilization [expr {$cell_area / $core_area}]
if {$utilization > $target_utilization + $utilization_tolerance} {
    fail [format "placed cells fill %.4f of the notched core, above %.3f" \
        $utilization [expr {$target_utilization + $utilization_tolerance}]]
} else {
    pass [format "placed cells fill %.4f of the notched core (%.0f of %.0f um2)" $utilization $cell_area $core_area]
}

# notch
set notch_objects {}
proc in_notch {box} {
    expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}
}
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
        lappend notch_objects [plain [$inst getName]]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[in_notch $sbox]} {
                lappend notch_objects "[$net getName] grid"
            }
        }
    }
    if {![$net isSpecial]} {
        foreach shape [wire_shapes $net] {
            lassign $shape layer x0 y0 x1 y1
            if {$x1 > $notch_x && $y1 > $notch_y} {
                lappend notch_objects "[$net getName] wire"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
                lappend notch_objects "pin [plain [$bterm getName]]"
            }
        }
    }
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        lappend notch_objects "row [$row getName]"
    }
}
if {[llength $notch_objects] > 0} {
    fail "the notch holds [llength $notch_objects] objects, such as [lrange [lsort -unique $notch_objects] 0 4]"
} else {
    pass "the notch is empty"
}

# memories
set stack {}
foreach inst $macros {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[[$inst getMaster] getName] ne $sram_master} {
        fail "$name is a [[$inst getMaster] getName], not a $sram_master"
        continue
    }
    if {![regexp $sram_path_pattern $name -> path]} {
        fail "$name has no path number"
        continue
    }
    set wanted [expr {$path % 2 ? "MX" : "R0"}]
    if {$orient ne $wanted} {
        fail "$name (path $path) is placed $orient, wanted $wanted"
    }
    if {[$box xMin] != $core_x0} {
        fail [format "%s is at x %.2f um, off the west edge of the core at %.2f um" $name [um [$box xMin]] [um $core_x0]]
    }
    dict set stack $path $box
}
if {[lsort -integer [dict keys $stack]] ne {0 1 2 3 4 5}} {
    fail "memories found for paths [lsort -integer [dict keys $stack]], wanted 0 to 5"
} else {
    set channel_dbu [expr {round($channel_um * $dbu)}]
    for {set path 0} {$path < 5} {incr path} {
        set upper [dict get $stack $path]
        set lower [dict get $stack [expr {$path + 1}]]
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        if {$path % 2 == 0 && $gap < $channel_dbu} {
            fail [format "the channel between paths %d and %d is %.2f um" $path [expr {$path + 1}] [um $gap]]
        }
        if {$path % 2 == 1 && ($gap < 0 || $gap >= $channel_dbu)} {
            fail [format "the gap between sectors below path %d is %.2f um" $path [um $gap]]
        }
    }
    pass "[llength $macros] memories checked for orientation and order in the west stack"
}

# read registers
# Every used data output of a memory drives exactly one register, with no cell between, whose outline lies
# within reach of the pin.
set limit [expr {round($read_register_distance_um * $dbu)}]
set read_count 0
set worst 0
set far {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        set load [lindex $loads 0]
        set register [$load getInst]
        if {[llength $loads] != 1 || ![flop $register] || [[$load getMTerm] getName] ne "D"} {
            fail "$pin drives [llength $loads] loads, not the D pin of one register"
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        set box [$register getBBox]
        set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $limit} {
            lappend far [format "%s (%.1f um)" [plain [$register getName]] [um $distance]]
        }
        incr read_count
    }
}
if {[llength $far] > 0} {
    fail [format "%d read registers lie more than %.1f um from their pins, such as %s" [llength $far] \
        $read_register_distance_um [lrange $far 0 2]]
} elseif {$read_count == 0} {
    fail "no read register found on the memory outputs"
} else {
    pass [format "%d read registers within %.1f um of their pins (worst %.1f um)" $read_count \
        $read_register_distance_um [um $worst]]
}

# pins
set pin_groups [list notch $sample_pins south $result_pins south $apb_pins west $scan_pins]
set top_index [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set pin_count 0
set notch_offset [expr {round($notch_pin_offset_um * $dbu)}]
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {edge patterns} $pin_groups {
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        fail "pin $name belongs to no pin group"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "pin $name is not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_index} {
                fail "pin $name is on [$layer getName], above $top_signal_layer"
            }
            set found ""
            if {[$box yMin] == 0} {
                set found south
            } elseif {[$box xMin] == 0} {
                set found west
            } elseif {([$box yMax] <= $notch_y && [$box yMax] >= $notch_y - $notch_offset && [$box xMin] >= $notch_x) ||
                      ([$box xMax] <= $notch_x && [$box xMax] >= $notch_x - $notch_offset && [$box yMin] >= $notch_y)} {
                set found notch
            }
            if {$found ne $side} {
                fail [format "pin %s lies at (%.2f, %.2f) um, not on the %s edge" $name \
                    [um [$box xMin]] [um [$box yMin]] $side]
            }
        }
    }
    incr pin_count
}
pass "$pin_count pins checked against their edges"

# scan chains
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [plain [$bterm getName]]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            return [clock_root [[$driver getInst] findITerm CLK]]
        }
        set inputs {}
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] == 1} {
            return [clock_root [lindex $inputs 0]]
        }
    }
    return ""
}

# Loads of a chain net, seen through the port buffers and the buffers, delay cells and inverter pairs that
# repair puts on it. A load that an odd number of inverters reaches would invert the shifted data, and is
# counted apart.
proc repeater {master} {
    expr {[string match *buf* $master] || [string match *dly* $master] || [string match *inv* $master]}
}

proc chain_loads {net} {
    set loads {}
    set ports {}
    set inverted {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            lappend ports [plain [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$parity} {
                    lappend inverted $inst
                } else {
                    lappend loads $inst
                }
            } elseif {![flop $inst] && [llength [$inst getITerms]] <= 4 && [repeater [$master getName]]} {
                set next [expr {[string match *inv* [$master getName]] ? !$parity : $parity}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $next]
                    }
                }
            }
        }
    }
    list $loads $ports $inverted
}

# A spare flop stays off the chains until an ECO takes it. Only a flop named spare_* whose clock pin is on a
# tie cell counts as one, so a spare on the clock tree is judged as any other flop.
proc clock_tied {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [flop $inst]} {
        dict set scan_flops [$inst getName] 0
        if {[string match spare_* [plain [$inst getName]]] && [clock_tied $inst]} {
            dict set spare_flops [$inst getName] 1
        }
    }
}
set chain_count 0
foreach {root indices} $scan_chains {
    foreach chain $indices {
        set input [$block findBTerm "scan_in\[$chain\]"]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            fail "chain $chain has no scan_in\[$chain\]"
            continue
        }
        set net [$input getNet]
        set length 0
        set ended ""
        set last ""
        while {1} {
            lassign [chain_loads $net] loads ports inverted
            if {[llength $inverted] > 0} {
                fail "chain $chain inverts its data after $length flops"
                break
            }
            if {"scan_out\[$chain\]" in $ports} {
                set ended yes
                break
            }
            if {[llength $loads] != 1} {
                fail "chain $chain branches or breaks after $length flops ([llength $loads] scan loads)"
                break
            }
            set last [lindex $loads 0]
            if {[dict get $scan_flops [$last getName]]} {
                fail "chain $chain runs through [plain [$last getName]] a second time"
                break
            }
            dict set scan_flops [$last getName] 1
            set clock [clock_root [$last findITerm CLK]]
            if {$clock ne $root} {
                fail "chain $chain of $root holds [plain [$last getName]], clocked by '$clock'"
            }
            incr length
            set net [[$last findITerm Q] getNet]
            if {$net eq "NULL"} {
                fail "chain $chain stops at [plain [$last getName]]"
                break
            }
        }
        if {$ended eq "yes"} {
            incr chain_count
            if {$last ne "" && [string match $synchronizer_first_stage [plain [$last getName]]]} {
                fail "chain $chain ends on the synchronizer stage [plain [$last getName]]"
            }
            if {$last ne ""} {
                set data [[$last findITerm D] getNet]
                foreach driver [expr {$data eq "NULL" ? {} : [$data getITerms]}] {
                    if {[$driver isOutputSignal] && [[$driver getInst] findITerm CLK] ne "NULL" &&
                        [flop [$driver getInst]] &&
                        [clock_root [[$driver getInst] findITerm CLK]] ne $root} {
                        fail "chain $chain ends on [plain [$last getName]], which takes data from another clock"
                    }
                }
            }
            puts "     chain $chain: $length flops of $root"
        }
    }
}
set missing {}
set clocked_spares {}
set idle_spares 0
dict for {name seen} $scan_flops {
    if {$seen} {
        continue
    }
    if {[dict exists $spare_flops $name]} {
        incr idle_spares
    } elseif {[string match spare_* [plain $name]]} {
        lappend clocked_spares [plain $name]
    } else {
        lappend missing [plain $name]
    }
}
if {[llength $missing] > 0} {
    fail "[llength $missing] scan flops are on no chain, such as [join [lrange [lsort $missing] 0 2] {, }]"
}
if {[llength $clocked_spares] > 0} {
    fail "[llength $clocked_spares] spare flops are on no chain with a clock pin that no tie cell holds,\
        such as [join [lrange [lsort $clocked_spares] 0 2] {, }]"
}
set wanted_chains [llength [concat {*}[dict values $scan_chains]]]
set missing_count [expr {[llength $missing] + [llength $clocked_spares]}]
if {$chain_count == $wanted_chains && $missing_count == 0} {
    pass "$chain_count chains hold all [expr {[dict size $scan_flops] - $idle_spares}] scan flops, each on one\
        clock; $idle_spares spare flops with their clock pins tied are on none"
} elseif {$chain_count != $wanted_chains} {
    fail "$chain_count chains complete, wanted $wanted_chains"
}

# layers
set tech [ord::get_db_tech]
set lowest [[$tech findLayer Metal1] getRoutingLevel]
lassign $signal_layers low_layer high_layer
if {[[$tech findLayer $low_layer] getRoutingLevel] < $lowest ||
    [[$tech findLayer $high_layer] getRoutingLevel] > $top_index} {
    fail "signal layers $signal_layers reach beyond Metal1 to $top_signal_layer"
}
set grid_levels {}
foreach layer $grid_layers {
    lappend grid_levels [[$tech findLayer $layer] getRoutingLevel]
}
set wrong_grid {}
set wrong_signal {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [$sbox getTechLayer]
            if {[$layer getRoutingLevel] ni $grid_levels} {
                lappend wrong_grid "[$net getName] on [$layer getName]"
            }
        }
    }
    if {![$net isSpecial]} {
        foreach shape [wire_shapes $net] {
            set layer [lindex $shape 0]
            if {[$layer getRoutingLevel] > $top_index} {
                lappend wrong_signal "[$net getName] on [$layer getName]"
            }
        }
    }
}
if {[llength $wrong_grid] > 0} {
    fail "grid shapes off $grid_layers: [lrange [lsort -unique $wrong_grid] 0 4]"
} elseif {[llength $wrong_signal] > 0} {
    fail "signal wires above $top_signal_layer: [lrange [lsort -unique $wrong_signal] 0 4]"
} else {
    pass "signals on $low_layer to $high_layer, grid on [join $grid_layers {, }]"
}

# slice regions
set sliced {}
foreach region [$block getRegions] {
    if {![string match slice_* [$region getName]]} {
        continue
    }
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            dict set sliced [$inst getName] 1
            set box [$inst getBBox]
            set inside 0
            foreach boundary $boxes {
                if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
                    [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                fail "[plain [$inst getName]] lies outside its region [$region getName]"
            }
        }
    }
}
set unsliced 0
set slice_count 0
foreach {group spec} $slice_groups {
    set matched 0
    foreach inst [$block getInsts] {
        if {[flop $inst] && [string match [dict get $spec pattern] [plain [$inst getName]]]} {
            incr matched
            if {![dict exists $sliced [$inst getName]]} {
                incr unsliced
            }
        }
    }
    if {$matched == 0} {
        fail "no register matches the slice group $group ([dict get $spec pattern])"
    }
    incr slice_count $matched
}
if {$unsliced > 0} {
    fail "$unsliced slice registers have no region"
} elseif {$slice_count > 0} {
    pass "$slice_count slice registers checked against their regions"
}

# clock gates beside their registers
# Each gate's registers are found behind the buffers and inverters of its own tree, and the gate must stand
# within reach of their centre. The unit gates of the RTL feed whole units through a tree and are left out.
proc gated_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[flop $inst]} {
            lappend found $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
                lappend found {*}[gated_flops [$output getNet]]
            }
        }
    }
    return $found
}
set gate_count 0
set gated_count 0
set worst_reach 0.0
set worst_gate ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master ||
        [string match $unit_clock_gates [plain [$inst getName]]]} {
        continue
    }
    incr gate_count
    set flops [gated_flops [[$inst findITerm GCLK] getNet]]
    if {[llength $flops] == 0} {
        fail "clock gate [plain [$inst getName]] drives no register"
        continue
    }
    incr gated_count [llength $flops]
    set sum_x 0.0
    set sum_y 0.0
    foreach flop_inst $flops {
        set box [$flop_inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set box [$inst getBBox]
    set reach [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $sum_x / [llength $flops]) +
        abs(([$box yMin] + [$box yMax]) / 2.0 - $sum_y / [llength $flops])}]]
    if {$reach > $worst_reach} {
        set worst_reach $reach
        set worst_gate [plain [$inst getName]]
    }
}
if {$gate_count == 0} {
    fail "no clock gate of $clock_gate_master found"
} elseif {$worst_reach > $clock_gate_reach_um} {
    fail [format "clock gate %s stands %.1f um from the centre of its registers, above %.1f um" \
        $worst_gate $worst_reach $clock_gate_reach_um]
} else {
    pass [format "%d clock gates drive %d registers, each within %.1f um of their centre (worst %.1f um)" \
        $gate_count $gated_count $clock_gate_reach_um $worst_reach]
}

if {[llength $failures] > 0} {
    puts "floorplan check FAILED: [llength $failures] findings in $def_file"
    exit 1
}
puts "floorplan check passed: $def_file"
exit 0
