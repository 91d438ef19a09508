set corners {slow fast}
set ::clock_tree_built 1
set previous finish
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set_propagated_clock [all_clocks]
set build_dir $::env(ECO_DIR)

proc report_slack {title} {
    foreach corner $::corners {
        puts [format "eco, %s, %s: setup %.3f ns (tns %.2f), hold %.3f ns (tns %.2f)" $title $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# release 1.0 as it stands
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
file copy -force $::env(START_SPEF) $build_dir/start.spef
read_corner_parasitics $build_dir/start.spef
report_slack "release 1.0"

global_route -start_incremental

# the patch
# Cells of the patch take the unit's name with an eco_ prefix, and their nets are new. Registers keep their
# names and become scan flops, as every register of release 1.0 did.
set touched {}
set removed_loads {}
set plan_cells {}
set new_cells {}
set new_registers {}
set net_count 0

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc new_name {name} {
    if {[regexp {^(.*)\.([^.]+)$} $name -> unit leaf]} {
        return "$unit.eco[string trimleft $leaf _]"
    }
    return "eco_[string trimleft $name _]"
}

proc new_net {} {
    incr ::net_count
    return [odb::dbNet_create $::block "eco_net_$::net_count"]
}

# the layout keeps the brackets of a register's name escaped, as read from the netlist
proc eco_new_register {name master} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_master] \
        [string map {[ \\[ ] \\]} $name]]
    dict set ::new_registers $name $inst
    dict set ::plan_cells $name $inst
    dict set ::new_cells [$inst getName] $inst
}

proc eco_new_cell {name master} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [new_name $name]]
    if {$inst eq "NULL"} {
        error "eco: cannot create [new_name $name] of $master"
    }
    dict set ::plan_cells $name $inst
    dict set ::new_cells [$inst getName] $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
    }
    return $net
}

proc source_net {source} {
    lassign $source kind name pin
    switch $kind {
        pin {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: the layout has no cell $name"
            }
            return [output_net $inst $pin]
        }
        port {
            # inputs are read behind their port buffers, as every other load reads them
            set net [[$::block findBTerm $name] getNet]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            return [$output getNet]
                        }
                    }
                }
            }
            return $net
        }
        copy -
        new {
            return [output_net [dict get $::plan_cells $name] $pin]
        }
        const {
            set tie [odb::dbInst_create $::block [[ord::get_db] findMaster \
                [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]] "eco_tie_[incr ::net_count]"]
            dict set ::new_cells [$tie getName] $tie
            return [output_net $tie [expr {$name ? "L_HI" : "L_LO"}]]
        }
    }
    error "eco: unknown source $source"
}

proc eco_connect_new {name pin source} {
    set net [source_net $source]
    [[dict get $::plan_cells $name] findITerm $pin] connect $net
    touch $net
}

# a pin of release 1.0 that the patch drives anew; its old net may die
proc eco_connect_sink {name pin source} {
    set iterm [[$::block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::removed_loads $old
    }
    set net [source_net $source]
    $iterm connect $net
    touch $net
}

# clock and reset pins of new registers are joined later, once the registers have a place
set joins {}
proc eco_join {name pin partners} {
    lappend ::joins $name $pin $partners
}

source $::env(ECO_PLAN)

# dead logic
# A cell of release 1.0 whose outputs now drive nothing is removed, and so on back through its inputs.
# Registers, clock gates, macros and ties are kept whatever they drive.
set removed {}
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set candidates $removed_loads
while {[llength $candidates] > 0} {
    set next {}
    foreach net $candidates {
        if {[catch {$net getName}]} {
            continue
        }
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } elseif {[[$iterm getInst] getMaster] ne $antenna_master} {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach inst $drivers {
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]
                || [dict exists $::new_cells [$inst getName]]} {
                continue
            }
            set busy 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set other [$iterm getNet]
                    foreach load [$other getITerms] {
                        if {![$load isOutputSignal] && [[$load getInst] getMaster] ne $::antenna_master} {
                            set busy 1
                        }
                    }
                    if {[llength [$other getBTerms]] > 0} {
                        set busy 1
                    }
                }
            }
            if {$busy} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other ne "NULL" && ![$other isSpecial]} {
                    touch $other
                    if {![$iterm isOutputSignal]} {
                        lappend next $other
                    }
                }
            }
            lappend removed [$inst getName] [[$inst getMaster] getName]
            odb::dbInst_destroy $inst
        }
        # diodes of a dead net go with it
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq $antenna_master} {
                lappend diodes [$iterm getInst]
            }
        }
        if {[llength $diodes] == [llength [$net getITerms]]} {
            foreach diode $diodes {
                lappend removed [$diode getName] [[$diode getMaster] getName]
                odb::dbInst_destroy $diode
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
    set candidates $next
}

# places
# Each new cell starts at the centre of the cells of release 1.0 that it connects to, then at that of its
# new neighbours, and is legalized with every cell of release 1.0 locked. Fill gives way and comes back after.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbour_centre {inst placed} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
                continue
            }
            lassign [dict get $placed [$neighbour getName]] x y
            incr xs $x
            incr ys $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst isPlaced]} {
        dict set placed [$inst getName] [cell_centre $inst]
    }
}
set waiting [dict values $new_cells]
while {[llength $waiting] > 0} {
    set left {}
    set found {}
    foreach inst $waiting {
        set centre [neighbour_centre $inst $placed]
        if {$centre eq ""} {
            lappend left $inst
        } else {
            dict set found [$inst getName] $centre
        }
    }
    if {[dict size $found] == 0} {
        error "eco: [llength $left] new cells connect to no placed cell, such as [[lindex $left 0] getName]"
    }
    foreach {name centre} $found {
        set inst [$block findInst $name]
        lassign $centre x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set placed $name $centre
    }
    set waiting $left
}

# A leaf that is full gets a sibling: a copy of its driver on the same branch net, which takes the new
# registers of that leaf.
set siblings {}
proc leaf_with_room {net} {
    set name [$net getName]
    if {[dict exists $::siblings $name]} {
        set sibling [dict get $::siblings $name]
        if {[llength [$sibling getITerms]] <= $::clock_fanout} {
            return $sibling
        }
    }
    if {[llength [$net getITerms]] <= $::clock_fanout} {
        return $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set copy [odb::dbInst_create $::block [$driver getMaster] "clkbuf_leaf_eco_[incr ::net_count]"]
    dict set ::new_cells [$copy getName] $copy
    set sibling [odb::dbNet_create $::block "clknet_leaf_eco_$::net_count"]
    $sibling setSigType CLOCK
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $sibling
        } else {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $other
            touch $other
        }
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    dict set ::placed [$copy getName] [cell_centre $copy]
    dict set ::siblings $name $sibling
    touch $sibling
    return $sibling
}

# clock and reset of new registers
# Each joins the leaf net of the nearest register that shares the pin's net in the patch, so that it hangs on
# the same clock gate or the same branch of the reset tree.
set joined {}
set clock_partner {}
foreach {name pin partners} $joins {
    set inst [dict get $plan_cells $name]
    lassign [cell_centre $inst] x y
    set best ""
    set best_distance 0
    foreach partner $partners {
        set other [$block findInst $partner]
        lassign [cell_centre $other] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set net [[$best findITerm $pin] getNet]
    if {$pin eq "CLK"} {
        set net [leaf_with_room $net]
    }
    [$inst findITerm $pin] connect $net
    touch $net
    lappend joined $name $pin [$best getName] [$net getName] [expr {$best_distance / double($dbu)}]
    # a new register stands by the register whose clock leaf it joins, so that the leaf's wire grows little
    if {$pin eq "CLK"} {
        dict set clock_partner $name [$best getName]
        $inst setLocation {*}[$best getLocation]
    }
}

# scan
# A new register goes into the chain just ahead of the register whose clock leaf it joined: it takes that
# register's scan input and test enable, and drives its scan input in turn. Both hang on one leaf, so the
# shift paths into and out of the new register see the skew that the old one did.
set stitched {}
foreach {name inst} $new_registers {
    set best [$block findInst [dict get $clock_partner $name]]
    if {[$best findITerm SCD] eq "NULL" || [[$best findITerm SCD] getNet] eq "NULL"} {
        error "eco: [$best getName] is on no chain"
    }
    set scan_in [[$best findITerm SCD] getNet]
    [$inst findITerm SCD] connect $scan_in
    # the enable tree is held against repair, and takes the new pin by hand
    set enable [[$best findITerm SCE] getNet]
    set held [$enable isDoNotTouch]
    $enable setDoNotTouch 0
    [$inst findITerm SCE] connect $enable
    $enable setDoNotTouch $held
    [$best findITerm SCD] disconnect
    [$best findITerm SCD] connect [output_net $inst Q]
    touch $scan_in
    touch $enable
    touch [[$inst findITerm Q] getNet]
    lappend stitched $name [$best getName]
}

# fanout
# Nets of release 1.0 that took new loads past the Liberty fanout limit give the new loads, and as many
# of their nearest old ones as it takes, to a buffer of their own.
set fanout_limit 8
set fanout_buffer sg13g2_buf_2
set split 0
foreach net [dict values $touched] {
    if {[catch {$net getName}] || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    set excess [expr {[llength $loads] + [llength [$net getBTerms]] - $fanout_limit}]
    if {$driver eq "" || $excess <= 0} {
        continue
    }
    set moved {}
    foreach iterm $loads {
        if {[dict exists $new_cells [[$iterm getInst] getName]]} {
            lappend moved $iterm
        }
    }
    lassign [cell_centre [$driver getInst]] dx dy
    set old_loads {}
    foreach iterm $loads {
        if {$iterm ni $moved} {
            lassign [cell_centre [$iterm getInst]] x y
            lappend old_loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
        }
    }
    foreach pair [lsort -decreasing -integer -index 0 $old_loads] {
        if {[llength $moved] > $excess} {
            break
        }
        lappend moved [lindex $pair 1]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $fanout_buffer] "eco_fanout_[incr split]"]
    dict set new_cells [$buffer getName] $buffer
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    set output [new_net]
    [$buffer findITerm X] connect $output
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    $net setDoNotTouch $held
    $output setDoNotTouch $held
    set centre [neighbour_centre $buffer $placed]
    if {$centre eq ""} {
        set centre [cell_centre [$driver getInst]]
    }
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    touch $output
}

# legal places
remove_fillers
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst isPlaced] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
global_connect

# no cell of release 1.0 may have moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] &&
        [lrange [dict get $start_places $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "eco: $name moved from [lrange [dict get $start_places $name] 0 1] to [list [$inst getLocation] [$inst getOrient]], [$inst getPlacementStatus]"
    }
}
if {$moved > 0} {
    error "eco: $moved cells of release 1.0 moved"
}

# wires of every net whose pins changed
foreach net [dict values $touched] {
    if {![catch {$net getWire} wire] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_slack "global route"

repair_antennas $antenna_cell
check_placement
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/eco_antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

# hold
# The new registers and the wires of the clock leaves that they joined can cost hold slack on paths nearby.
# Such endpoints get delay cells of their own, placed in free sites with every other cell locked, and
# their nets are routed again.
extract_corners eco_routed
report_slack "routed, before repair"
set hold_missed 0
foreach corner $corners {
    if {[sta::worst_slack -min -corner $corner] < 0} {
        set hold_missed 1
    }
}
set repair_cells {}
if {$hold_missed} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[$inst isPlaced] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin_ns -skip_pin_swap
    detailed_placement
    set repaired {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $before $name]} {
            dict set new_cells $name $inst
            lappend repair_cells $name
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set repaired [$net getName] $net
                touch $net
            }
        }
    }
    foreach net [dict values $repaired] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $build_dir/eco_antennas.rpt]
    puts "eco: hold repair added [llength $repair_cells] cells; $violations router violations, $antennas antenna violations"
}

# fill
filler_placement $fill_cells
check_placement
global_connect

# views
# They take the names of the final stage, so that the hand-off and the checks read release 1.1 as they read
# release 1.0.
write_db $build_dir/finish.odb
write_def $build_dir/finish.def
write_verilog -remove_cells $fill_cells $build_dir/finish.v
exec python3 [file join $flow_dir .. scripts merge_gds.py] $build_dir/finish.def $build_dir/$design.gds \
    --lef $::env(TECH_LEF) --lef $::env(CELL_LEF) --lef $::env(SRAM_LEF) \
    --layout $::env(CELL_GDS) --layout $::env(SRAM_GDS) \
    --map $::env(PLATFORM_DIR)/sg13g2.map --top $design >@ stdout 2>@ stderr
exec python3 [file join $flow_dir .. scripts layout_picture.py] $build_dir/finish.def $build_dir/finish.png >@ stdout 2>@ stderr

extract_corners finish
report_slack "routed"

# record
set stream [open $build_dir/eco_changes.txt w]
set kinds {}
foreach {name inst} $new_cells {
    dict incr kinds [[$inst getMaster] getName]
}
puts $stream "cells added: [dict size $new_cells]"
foreach kind [lsort [dict keys $kinds]] {
    puts $stream [format "  %4d %s" [dict get $kinds $kind] $kind]
}
puts $stream "cells removed: [expr {[llength $removed] / 2}]"
foreach {name master} $removed {
    puts $stream "  $name $master"
}
puts $stream "nets routed again: [dict size $touched]"
puts $stream "clock and reset joins:"
foreach {name pin partner net distance} $joined {
    puts $stream [format "  %s %s: net %s of %s, %.1f um" $name $pin $net $partner $distance]
}
puts $stream "scan: each new register ahead of the register whose clock leaf it joined"
foreach {name flop} $stitched {
    puts $stream "  $name before $flop"
}
puts $stream "router violations: $violations; antenna violations: $antennas"
close $stream

# what the sign-off's frozen check must except: removed cells and the registers that joined the tree
set stream [open $build_dir/eco_frozen.txt w]
foreach {name master} $removed {
    puts $stream "removed [string map {\\ {}} $name]"
}
foreach name [dict keys $new_registers] {
    puts $stream "added [string map {\\ {}} $name]"
}
foreach {leaf net} $siblings {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            puts $stream "added [[$iterm getInst] getName]"
        }
    }
}
close $stream
