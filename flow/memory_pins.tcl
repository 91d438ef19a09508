set row_pitch [expr {round($row_height_um * $dbu)}]
set site_pitch [expr {round($site_width_um * $dbu)}]
set core_x0 [[$block getCoreArea] xMin]

# row segments by their lower edge
set row_segments {}
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
}
set taken {}

proc free_spot {y x width} {
    set inside 0
    foreach segment [dict get $::row_segments $y] {
        lassign $segment x0 x1
        if {$x >= $x0 && $x + $width <= $x1} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                return 0
            }
        }
    }
    return 1
}

# Puts a cell in the nearest row on the pin side where it fits within reach of its wanted x, and fixes it
# there. Returns the row index used.
proc place_at_pin {inst wanted_x rows reach} {
    set width [[$inst getMaster] getWidth]
    set wanted [expr {$::core_x0 + round(($wanted_x - $::core_x0) / double($::site_pitch)) * $::site_pitch}]
    set steps [expr {int($reach / $::site_pitch)}]
    set index 0
    foreach y $rows {
        for {set step 0} {$step <= $steps} {incr step} {
            foreach x [list [expr {$wanted + $step * $::site_pitch}] [expr {$wanted - $step * $::site_pitch}]] {
                if {[free_spot $y $x $width]} {
                    dict lappend ::taken $y [list $x [expr {$x + $width}]]
                    $inst setOrient [dict get $::row_orients $y]
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    return $index
                }
            }
        }
        incr index
    }
    error "memory pins: no room near the pin for [$inst getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Loads of a net seen through buffers and inverters, each with its count of inversions, and the cells
# passed. Global placement buffers some read paths, and the read registers take their data straight from
# the pin.
proc net_loads {net {inversions 0}} {
    set loads {}
    set passed {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        if {([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]) &&
            $output ne "NULL" && [$output getNet] ne "NULL"} {
            set parity [expr {$inversions + [string match sg13g2_inv_* $master]}]
            lassign [net_loads [$output getNet] $parity] more cells
            lappend loads {*}$more
            lappend passed $inst {*}$cells
        } else {
            lappend loads [list $iterm $inversions]
        }
    }
    list $loads $passed
}

# Constant value of a net driven by a tie cell, through the buffers and inverters that global placement puts
# on tie-offs. Empty for any other net.
proc tie_value {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tiehi"} {
        return 1
    } elseif {$master eq "sg13g2_tielo"} {
        return 0
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} {
            return ""
        }
        set value [tie_value $input]
        if {$value ne "" && [string match sg13g2_inv_* $master]} {
            set value [expr {!$value}]
        }
        return $value
    }
    return ""
}

set tie_masters {1 {sg13g2_tiehi L_HI} 0 {sg13g2_tielo L_LO}}
set reach [expr {round($memory_pin_reach_um * $dbu)}]
set tie_reach [expr {round($memory_tie_span_um * $dbu)}]
set read_registers 0
set unbuffered 0
set tie_count 0
set old_tie_nets {}
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend memories $inst
    }
}
foreach inst $memories {
    set name [$inst getName]
    regexp $sram_path_pattern $name -> path
    set box [$inst getBBox]

    # rows on the pin side, nearest first
    set south [expr {[$inst getOrient] eq "R0"}]
    set rows {}
    foreach y [dict keys $row_segments] {
        if {$south && $y + $row_pitch <= [$box yMin] && $y >= [$box yMin] - $memory_pin_rows * $row_pitch} {
            lappend rows $y
        } elseif {!$south && $y >= [$box yMax] && $y < [$box yMax] + $memory_pin_rows * $row_pitch} {
            lappend rows $y
        }
    }
    if {$south} {
        set rows [lsort -integer -decreasing $rows]
    } else {
        set rows [lsort -integer -increasing $rows]
    }

    # read registers
    # Each used data output drives exactly one register, which is put in the first free row under the pin
    # with its D pin below the output and held there. The net between them is kept from the repairs.
    set by_row {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [net_loads [$iterm getNet]] loads passed
        if {[llength $loads] == 0} {
            continue
        }
        lassign [lindex $loads 0] load inversions
        set register [$load getInst]
        if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || $inversions % 2 != 0} {
            error "memory pins: $name/[[$iterm getMTerm] getName] drives [llength $loads] loads, not a register alone"
        }
        if {[llength $passed] > 0} {
            $load disconnect
            $load connect [$iterm getNet]
            foreach cell $passed {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set output_net [$output getNet]
                        odb::dbInst_destroy $cell
                        odb::dbNet_destroy $output_net
                        break
                    }
                }
                incr unbuffered
            }
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set d_box [[[$register getMaster] findMTerm D] getBBox]
        set offset [expr {([$d_box xMin] + [$d_box xMax]) / 2}]
        set row [place_at_pin $register [expr {$pin_x - $offset}] $rows $reach]
        [$iterm getNet] setDoNotTouch 1
        dict incr by_row [expr {$row + 1}]
        incr read_registers
    }

    # tie-offs
    # The test inputs and the bit mask are tied in groups of pins a few um apart, each group to a tie cell of
    # its own below it, so that no tie-off runs along the channel.
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set value [tie_value $net]
        if {$value eq ""} {
            continue
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        dict lappend pins $value [list $pin_x $iterm]
        dict set old_tie_nets [$net getName] 1
    }
    dict for {value entries} $pins {
        lassign [dict get $tie_masters $value] master output
        set groups {}
        set group {}
        foreach entry [lsort -integer -index 0 $entries] {
            if {[llength $group] > 0 && [lindex $entry 0] - [lindex $group 0 0] > $tie_reach} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        lappend groups $group
        foreach group $groups {
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_tie_$tie_count"]
            set tie_net [odb::dbNet_create $block "${name}_tie_net_$tie_count"]
            [$tie findITerm $output] connect $tie_net
            set sum 0
            foreach entry $group {
                [lindex $entry 1] disconnect
                [lindex $entry 1] connect $tie_net
                incr sum [lindex $entry 0]
            }
            set channel [$block findGroup "channel_[expr {$path / 2}]"]
            if {$channel ne "NULL"} {
                $channel addInst $tie
            }
            set width [[$tie getMaster] getWidth]
            place_at_pin $tie [expr {$sum / [llength $group] - $width / 2}] $rows $tie_reach
            incr tie_count
        }
    }
    puts "memory pins: $name, read registers by row [lsort -stride 2 -integer $by_row]"
}

# Tie cells and the buffers behind them that are left without loads are removed.
set removed 0
while {[dict size $old_tie_nets] > 0} {
    set next {}
    foreach net_name [dict keys $old_tie_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    dict set next [[$input getNet] getName] 1
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        odb::dbNet_destroy $net
    }
    set old_tie_nets $next
}
puts "memory pins: $read_registers read registers placed, $unbuffered buffers and inverters taken off their data, $tie_count tie cells under the pins, $removed cells of the old tie-offs removed"
