set core [$block getCoreArea]
set macro_x1 [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_x1 [expr {max($macro_x1, [[$inst getBBox] xMax])}]
    }
}

# the notch corner from the rows, whose ends follow the core outline
set notch_floor [$core yMin]
set notch_wall [$core xMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] == [$core xMax]} {
        set notch_floor [expr {max($notch_floor, [$box yMax])}]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $notch_floor} {
        set notch_wall [expr {min($notch_wall, [$box xMax])}]
    }
}

set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_pitch [expr {round($row_height_um * $dbu)}]
set site_pitch [expr {round($site_width_um * $dbu)}]
set clearance [expr {round($slice_clearance_um * $dbu)}]
set margin [expr {round($slice_region_margin_um * $dbu)}]
set flop_width [[[ord::get_db] findMaster $scan_master] getWidth]

set slice_blocks {}
set slice_flops {}
set region_count 0
foreach {group spec} $slice_groups {
    set pattern [dict get $spec pattern]
    set pitch [expr {round([dict get $spec column_pitch_um] * $dbu / $site_pitch) * $site_pitch}]
    set rows_per_bit [dict get $spec rows_per_bit]

    # registers by name
    set registers {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![[$inst getMaster] isSequential] || ![string match $pattern $name]} {
            continue
        }
        set base $name
        set bit 0
        regexp {^(.*)\[([0-9]+)\][^\[\]]*$} $name -> base bit
        dict lappend registers $base [list $bit $inst]
        set sum_x [expr {$sum_x + [[$inst getBBox] xMin]}]
        set sum_y [expr {$sum_y + [[$inst getBBox] yMin]}]
    }
    if {[dict size $registers] == 0} {
        error "slice group $group: no register matches $pattern"
    }
    set flop_count [llength [concat {*}[dict values $registers]]]

    # columns and tiers
    set columns {}
    foreach base [lsort -dictionary [dict keys $registers]] {
        set key $base
        regexp [dict get $spec column_key] $base -> key
        set tier 0
        if {[dict get $spec tier_key] ne ""} {
            regexp [dict get $spec tier_key] $base -> tier
        }
        dict lappend columns $tier $key $base
    }
    set tiers {}
    set tier_rows 0
    set width_columns 0
    foreach tier [lsort -integer [dict keys $columns]] {
        set keyed {}
        foreach {key base} [dict get $columns $tier] {
            dict lappend keyed $key $base
        }
        set order [dict get $spec order]
        if {$order eq "natural"} {
            set keys [lsort -dictionary [dict keys $keyed]]
        } else {
            set keys {}
            foreach key $order {
                if {[dict exists $keyed $key]} {
                    lappend keys $key
                }
            }
            if {[llength $keys] != [dict size $keyed]} {
                error "slice group $group: columns [dict keys $keyed] are not all in the order $order"
            }
        }
        set tier_columns {}
        foreach key $keys {
            set rows 0
            foreach base [dict get $keyed $key] {
                incr rows [expr {[llength [dict get $registers $base]] * $rows_per_bit}]
            }
            set tier_rows [expr {max($tier_rows, $rows)}]
            lappend tier_columns [dict get $keyed $key]
        }
        set width_columns [expr {max($width_columns, [llength $tier_columns])}]
        lappend tiers $tier_columns
    }
    set tier_gap 2
    set block_width [expr {$width_columns * $pitch}]
    set block_height [expr {([llength $tiers] * ($tier_rows + $tier_gap) - $tier_gap) * $row_pitch}]

    # The block is centred where global placement put its registers, then kept clear of the memory stack,
    # the notch and the blocks placed before it.
    set x0 [expr {round($sum_x / $flop_count - $block_width / 2.0)}]
    set y0 [expr {round($sum_y / $flop_count - $block_height / 2.0)}]
    set x0 [expr {max($x0, $macro_x1 + $clearance)}]
    set x0 [expr {min($x0, [$core xMax] - $block_width - $clearance)}]
    if {$x0 + $block_width > $notch_wall - $clearance} {
        set y0 [expr {min($y0, $notch_floor - $block_height - $clearance)}]
    }
    set y0 [expr {min(max($y0, [$core yMin] + $clearance), [$core yMax] - $block_height - $clearance)}]
    foreach other $slice_blocks {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 + $clearance && $x0 + $block_width > $ox0 - $clearance &&
            $y0 < $oy1 + $clearance && $y0 + $block_height > $oy0 - $clearance} {
            set y0 [expr {$oy0 - $clearance - $block_height}]
            if {$y0 < [$core yMin] + $clearance} {
                set y0 $oy0
                set x0 [expr {$ox1 + $clearance}]
            }
        }
    }
    set x0 [expr {[$core xMin] + round(($x0 - [$core xMin]) / double($site_pitch)) * $site_pitch}]
    set y0 [expr {[$core yMin] + round(($y0 - [$core yMin]) / double($row_pitch)) * $row_pitch}]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x0 + $block_width > [$core xMax] ||
        $y0 + $block_height > [$core yMax]} {
        error "slice group $group: a block of [expr {$block_width / $dbu}] x [expr {$block_height / $dbu}] um does not fit"
    }
    lappend slice_blocks [list $x0 $y0 [expr {$x0 + $block_width}] [expr {$y0 + $block_height}]]

    # Tiers run from the top, columns from the west, registers upward within a column and bits upward
    # within a register. Each register gets a region of its own one flop wide.
    set tier_index 0
    foreach tier_columns $tiers {
        set tier_y [expr {$y0 + $block_height - ($tier_index + 1) * $tier_rows * $row_pitch - $tier_index * $tier_gap * $row_pitch}]
        set column_index 0
        foreach bases $tier_columns {
            set x [expr {$x0 + $column_index * $pitch}]
            set y $tier_y
            foreach base $bases {
                set bits [lsort -integer -index 0 [dict get $registers $base]]
                set region_y0 $y
                set region_name "slice_${group}_$region_count"
                set region [odb::dbRegion_create $block $region_name]
                $region setRegionType INCLUSIVE
                foreach entry $bits {
                    set inst [lindex $entry 1]
                    $inst setOrient [dict get $row_orient $y]
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    lappend slice_flops $inst
                    set y [expr {$y + $rows_per_bit * $row_pitch}]
                }
                odb::dbBox_create $region [expr {$x - $margin}] $region_y0 [expr {$x + $flop_width + $margin}] $y
                set region_group [odb::dbGroup_create $region $region_name]
                foreach entry $bits {
                    $region_group addInst [lindex $entry 1]
                }
                incr region_count
            }
            incr column_index
        }
        incr tier_index
    }
    puts [format "slices: %s, %d registers, %d flops in a block of %.1f x %.1f um at (%.1f, %.1f)" $group \
        [dict size $registers] $flop_count [expr {$block_width / double($dbu)}] \
        [expr {$block_height / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
