set row_pitch [expr {round($row_height_um * $dbu)}]
set site_pitch [expr {round($site_width_um * $dbu)}]
set spare_margin [expr {round($spare_clearance_um * $dbu)}]
set core [$block getCoreArea]

# Cuts a list of {x y} points into parts of about equal count, each time across the longer side of the
# spread.
proc split_spread {points parts} {
    if {$parts <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set first [expr {$parts / 2}]
    set cut [expr {round([llength $points] * double($first) / $parts)}]
    concat [split_spread [lrange $points 0 [expr {$cut - 1}]] $first] \
        [split_spread [lrange $points $cut end] [expr {$parts - $first}]]
}

# Free spans of a row: its segments less the blocked spans.
proc free_spans {segments blocked} {
    set free {}
    set blocked [lsort -integer -index 0 $blocked]
    foreach segment [lsort -integer -index 0 $segments] {
        lassign $segment start end
        foreach span $blocked {
            lassign $span x0 x1
            if {$x1 <= $start || $x0 >= $end} {
                continue
            }
            if {$x0 > $start} {
                lappend free [list $start $x0]
            }
            set start [expr {max($start, $x1)}]
        }
        if {$end > $start} {
            lappend free [list $start $end]
        }
    }
    return $free
}

# rows by their lower edge
set spare_segments {}
set spare_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set spare_orients [$box yMin] [$row getOrient]
}

# keep-outs
# The groups keep the clearance from the channels, the slice blocks, the blockages and the memories, and
# only stay off the fixed cells.
set keep_outs {}
set slice_blocks {}
foreach region [$block getRegions] {
    set name [$region getName]
    foreach box [$region getBoundaries] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[string match channel_* $name]} {
            lappend keep_outs [list {*}$corners $spare_margin]
        } elseif {[regexp {^slice_(.+)_[0-9]+$} $name -> group]} {
            if {[dict exists $slice_blocks $group]} {
                lassign [dict get $slice_blocks $group] x0 y0 x1 y1
                lassign $corners bx0 by0 bx1 by1
                set corners [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] \
                    [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
            }
            dict set slice_blocks $group $corners
        }
    }
}
foreach corners [dict values $slice_blocks] {
    lappend keep_outs [list {*}$corners $spare_margin]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $spare_margin]
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $spare_margin : 0}]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin]
}

set spare_blocked {}
proc block_rows {x0 y0 x1 y1} {
    set first [expr {[$::core yMin] + (($y0 - [$::core yMin]) / $::row_pitch) * $::row_pitch}]
    for {set y $first} {$y < $y1} {incr y $::row_pitch} {
        if {$y + $::row_pitch > $y0 && [dict exists $::spare_segments $y]} {
            dict lappend ::spare_blocked $y [list $x0 $x1]
        }
    }
}
foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1 margin
    block_rows [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# group outline
set spare_width 0
foreach row $spare_group {
    set width 0
    foreach {name master tie} $row {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    set spare_width [expr {max($spare_width, $width)}]
}
set spare_height [expr {[llength $spare_group] * $row_pitch}]

# Lower edge of the nearest place for a group whose centre is wanted at x, y: {x y distance}.
proc spare_place {x y} {
    set best {}
    set x0_core [$::core xMin]
    dict for {row_y segments} $::spare_segments {
        set dy [expr {abs($row_y + $::spare_height / 2 - $y)}]
        if {$best ne "" && $dy >= [lindex $best 2]} {
            continue
        }
        set rows {}
        for {set index 0} {$index < [llength $::spare_group]} {incr index} {
            lappend rows [expr {$row_y + $index * $::row_pitch}]
        }
        set spans {}
        foreach row $rows {
            if {![dict exists $::spare_segments $row]} {
                set spans {}
                break
            }
            set blocked [expr {[dict exists $::spare_blocked $row] ? [dict get $::spare_blocked $row] : {}}]
            set free [free_spans [dict get $::spare_segments $row] $blocked]
            if {$row == $row_y} {
                set spans $free
                continue
            }
            set common {}
            foreach first $spans {
                foreach second $free {
                    set start [expr {max([lindex $first 0], [lindex $second 0])}]
                    set end [expr {min([lindex $first 1], [lindex $second 1])}]
                    if {$end > $start} {
                        lappend common [list $start $end]
                    }
                }
            }
            set spans $common
        }
        foreach span $spans {
            lassign $span start end
            set low [expr {$x0_core + (($start - $x0_core + $::site_pitch - 1) / $::site_pitch) * $::site_pitch}]
            set high [expr {$x0_core + (($end - $::spare_width - $x0_core) / $::site_pitch) * $::site_pitch}]
            if {$high < $low} {
                continue
            }
            set wanted [expr {round(($x - $::spare_width / 2 - $x0_core) / double($::site_pitch))}]
            set place_x [expr {min(max($x0_core + $wanted * $::site_pitch, $low), $high)}]
            set distance [expr {abs($place_x + $::spare_width / 2 - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $place_x $row_y $distance]
            }
        }
    }
    return $best
}

# groups
set group_index 0
set spare_count 0
set tie_count 0
set worst_distance 0
foreach {unit groups} $spare_units {
    set points {}
    foreach inst [$block getInsts] {
        if {![string match "$unit.*" [$inst getName]] || ![[$inst getMaster] isSequential] ||
            [$inst isFixed] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < $groups} {
        error "spare cells: $unit has [llength $points] free registers for $groups groups"
    }

    foreach part [split_spread $points $groups] {
        set sum_x 0
        set sum_y 0
        foreach point $part {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set centre_x [expr {$sum_x / [llength $part]}]
        set centre_y [expr {$sum_y / [llength $part]}]
        set place [spare_place $centre_x $centre_y]
        if {$place eq ""} {
            error "spare cells: no room for a group of $unit"
        }
        lassign $place x y distance
        set worst_distance [expr {max($worst_distance, $distance)}]

        set prefix "spare_g$group_index"
        set cells {}
        set ties {}
        set row_y $y
        foreach row $spare_group {
            set cursor $x
            foreach {name master tie} $row {
                set master_object [[ord::get_db] findMaster $master]
                set inst [odb::dbInst_create $block $master_object ${prefix}_$name]
                $inst setOrient [dict get $spare_orients $row_y]
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                incr cursor [$master_object getWidth]
                if {$tie eq ""} {
                    set net [odb::dbNet_create $block ${prefix}_${name}_net]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} {
                            $iterm connect $net
                        }
                    }
                    dict set ties $name $net
                    incr tie_count
                } else {
                    lappend cells $inst $tie
                    incr spare_count
                }
            }
            incr row_y $row_pitch
        }
        foreach {inst tie} $cells {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set source [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "tie_hi" : $tie}]
                $iterm connect [dict get $ties $source]
            }
        }

        # The tree builder stops on a flop held with dont_touch, so the flops stay free and are kept off the
        # tree by their tied clock pins.
        foreach {inst tie} $cells {
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }
        foreach net [dict values $ties] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    [$iterm getInst] setDoNotTouch 1
                }
            }
            $net setDoNotTouch 1
        }

        block_rows [expr {$x - $spare_margin}] [expr {$y - $spare_margin}] \
            [expr {$x + $spare_width + $spare_margin}] [expr {$y + $spare_height + $spare_margin}]
        puts [format "spare cells: %s for %s at (%.1f, %.1f) um, %.1f um from the centre of %d registers" \
            $prefix $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}] \
            [llength $part]]
        incr group_index
    }
}
puts [format "spare cells: %d groups, %d spare cells and %d tie cells, each group at most %.1f um from its centre" \
    $group_index $spare_count $tie_count [expr {$worst_distance / double($dbu)}]]
