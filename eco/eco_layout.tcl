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

# the released layout as it stands
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
file copy -force $::env(START_SPEF) $build_dir/start.spef
read_corner_parasitics $build_dir/start.spef
report_slack "released layout"

global_route -start_incremental

# spares in reach
# The groups are numbered in the order of the units in the floorplan's settings. The patch takes spares of
# the groups of these units only.
set spare_reach {u_registers u_sequencer}
set group_unit {}
set index 0
foreach {unit groups} $spare_units {
    for {set count 0} {$count < $groups} {incr count} {
        dict set group_unit $index $unit
        incr index
    }
}
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict get $group_unit $group] in $spare_reach} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

set stream [open $build_dir/eco_spares.txt w]
foreach kind [lsort [dict keys $free]] {
    puts $stream [format "%4d %s in reach" [llength [dict get $free $kind]] $kind]
}
close $stream

# Kinds that stand in for another once none of it is left in reach: an inverter from a NAND, NOR or AOI gate
# that takes the input on one pin, with the other input of its term tied high from the group's tie cell and
# the rest left tied low. The stand-ins' arcs depend on the state of their other inputs, which the layout
# tool's timer, and so the timing models, read more slowly than the sign-off's: a register fed by one showed
# up to 10.5 ps of hold time less in the models than in flat timing.
set stand_ins {
    sg13g2_inv_1 {sg13g2_nand2_1 {A B} sg13g2_nor2_1 {A {}} sg13g2_a22oi_1 {A1 A2}}
}

set touched {}
set taken {}
set taken_kinds {}
set roles {}
set net_count 0

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# the nearest free spare of a kind, else the nearest of a kind that stands in for it: {inst pins}
proc take_spare {kind centre purpose} {
    set options [list [list $kind {}]]
    if {[dict exists $::stand_ins $kind]} {
        foreach {master pins} [dict get $::stand_ins $kind] {
            lappend options [list $master $pins]
        }
    }
    set best ""
    foreach option $options {
        lassign $option master pins
        if {![dict exists $::free $master]} {
            continue
        }
        foreach inst [dict get $::free $master] {
            set gap [distance [cell_centre $inst] $centre]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $inst $master $pins]
            }
        }
        if {$master eq $kind && $best ne ""} {
            break
        }
    }
    if {$best ne ""} {
        lassign $best gap inst master pins
        dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
        $inst setDoNotTouch 0
        dict set ::taken [$inst getName] $purpose
        dict incr ::taken_kinds $master
        return [list $inst $pins]
    }
    error "eco: no spare $kind left in reach for $purpose"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net_[incr ::net_count]"]
        $iterm connect $net
    }
    return $net
}

# Takes a pin off its net, which may be held against repair; a tie net of a taken spare is held again
# afterwards, as the spares on it that stay are.
proc release_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
    touch $net
}

# connects a load to a net that may be held against repair
proc join_net {iterm net} {
    release_pin $iterm
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    touch $net
}

# the patch
# The plan's commands are taken down first and carried out once every cell of the patch has a spare.
set registers {}
set cells {}
set connections {}
set sinks {}
set joins {}
proc eco_new_register {name master} {
    lappend ::registers $name
}
proc eco_new_cell {name master} {
    lappend ::cells $name $master
}
proc eco_connect_new {name pin source} {
    lappend ::connections $name $pin $source
}
proc eco_connect_sink {name pin source} {
    lappend ::sinks $name $pin $source
}
proc eco_join {name pin partners constant} {
    lappend ::joins $name $pin $partners $constant
}
proc eco_drive_port {name source} {
    error "eco: the patch drives port $name anew, which this stage does not take"
}
source $::env(ECO_PLAN)

# places wanted
# Each cell of the patch is wanted at the centre of the layout's cells that its data pins meet, then of its
# neighbours in the patch.
proc source_place {source} {
    lassign $source kind name pin
    switch $kind {
        pin - sinknet {
            return [cell_centre [$::block findInst $name]]
        }
        copy - new {
            if {[dict exists $::wanted $name]} {
                return [dict get $::wanted $name]
            }
        }
    }
    return {}
}

set neighbours {}
foreach {name pin source} $connections {
    dict lappend neighbours $name $source
    lassign $source kind other
    if {$kind in {copy new}} {
        dict lappend neighbours $other [list copy $name Y]
    }
}
foreach {name pin source} $sinks {
    dict lappend neighbours [lindex $source 1] [list pin $name D]
}
set wanted {}
set waiting [concat $registers [dict keys $cells]]
while {[llength $waiting] > 0} {
    set left {}
    set found {}
    foreach name $waiting {
        set places {}
        foreach source [dict get $neighbours $name] {
            set place [source_place $source]
            if {$place ne ""} {
                lappend places $place
            }
        }
        if {[llength $places] == 0} {
            lappend left $name
            continue
        }
        set xs 0
        set ys 0
        foreach place $places {
            incr xs [lindex $place 0]
            incr ys [lindex $place 1]
        }
        dict set found $name [list [expr {$xs / [llength $places]}] [expr {$ys / [llength $places]}]]
    }
    if {[dict size $found] == 0} {
        error "eco: [llength $left] cells of the patch meet no cell of the layout, such as [lindex $left 0]"
    }
    set wanted [dict merge $wanted $found]
    set waiting $left
}

# spares taken
# Registers first, since they are the fewest, then the logic in the plan's order.
set spare_of {}
set stand_in_pins {}
foreach name $registers {
    lassign [take_spare $scan_master [dict get $wanted $name] register] inst pins
    dict set spare_of $name $inst
    dict set roles [$inst getName] $name
}
foreach {name master} $cells {
    lassign [take_spare $master [dict get $wanted $name] logic] inst pins
    dict set spare_of $name $inst
    dict set stand_in_pins $name $pins
    dict set roles [$inst getName] $name
    if {[[$inst getMaster] getName] ne $master} {
        dict set roles [$inst getName] "$name (as $master)"
    }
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
        sinknet {
            return [dict get $::sink_nets "$name/$pin"]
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
        copy {
            set inst [dict get $::spare_of $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [output_net $inst [[$iterm getMTerm] getName]]
                }
            }
        }
        new {
            return [output_net [dict get $::spare_of $name] $pin]
        }
    }
    error "eco: the patch needs $source, which no spare or net of the layout gives"
}

# the nets that the changed pins have now, which the patch reads
set sink_nets {}
foreach {name pin source} $sinks {
    set net [[[$block findInst $name] findITerm $pin] getNet]
    dict set sink_nets "$name/$pin" $net
}

# the patch's own pins; a stand-in takes the input on its first pin and ties its second high
foreach {name pin source} $connections {
    set inst [dict get $spare_of $name]
    set net [source_net $source]
    if {[dict exists $stand_in_pins $name] && [dict get $stand_in_pins $name] ne ""} {
        lassign [dict get $stand_in_pins $name] pin high
        if {$high ne ""} {
            regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
            join_net [$inst findITerm $high] [$block findNet ${group}_tie_hi_net]
        }
    }
    join_net [$inst findITerm $pin] $net
}

# pins of the layout that the patch drives anew
foreach {name pin source} $sinks {
    join_net [[$block findInst $name] findITerm $pin] [source_net $source]
}

# Splits a net that would pass the fanout limit: a spare buffer near the loads takes the new loads and the
# nearest old one, so that the net keeps its count.
set splits {}
proc split_net {net loads purpose} {
    set centre [cell_centre [[lindex $loads 0] getInst]]
    lassign [take_spare sg13g2_buf_2 $centre $purpose] buffer pins
    set old ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $iterm in $loads} {
            continue
        }
        set gap [distance [cell_centre [$iterm getInst]] [cell_centre $buffer]]
        if {$old eq "" || $gap < $old_gap} {
            set old $iterm
            set old_gap $gap
        }
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set output [odb::dbNet_create $::block "eco_split_[incr ::net_count]"]
    foreach iterm [concat $loads [list $old]] {
        release_pin $iterm
        $iterm connect $output
    }
    release_pin [$buffer findITerm A]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $net setDoNotTouch $held
    $output setDoNotTouch $held
    touch $net
    touch $output
    lappend ::splits [$buffer getName] [$net getName] [expr {[llength $loads] + 1}]
    return $output
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# clock, reset and scan of the new registers
# A new register takes the leaf of the nearest register that shares its clock in the patch and whose leaf has
# room under the fanout limit. With no such leaf in reach, a spare of the leaf driver's polarity joins the
# branch net beside it and takes the new register: the leaves of this tree are buffers, so a spare inverter
# there would invert the clock.
set clock_partner {}
set leaf_drivers {}
set joined {}
foreach {name pin partners constant} $joins {
    set inst [dict get $spare_of $name]
    if {$pin eq "RESET_B" && $constant} {
        lappend joined $name $pin "its own tie cell" "" 0
        continue
    }
    set centre [cell_centre $inst]
    set ranked {}
    foreach partner $partners {
        set other [$block findInst $partner]
        lappend ranked [list [distance [cell_centre $other] $centre] $other]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set choice ""
    foreach pair $ranked {
        lassign $pair gap other
        set net [[$other findITerm $pin] getNet]
        if {[load_count $net] < $clock_fanout} {
            set choice $other
            break
        }
    }
    if {$choice eq ""} {
        lassign [lindex $ranked 0] gap choice
        set net [[$choice findITerm $pin] getNet]
        if {$pin eq "CLK"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set kind [expr {[string match sg13g2_inv* [[$driver getMaster] getName]] ? "sg13g2_inv_4" : "sg13g2_buf_2"}]
            lassign [take_spare $kind [cell_centre $driver] "leaf driver"] sibling pins
            set leaf [odb::dbNet_create $block "clknet_leaf_eco_[incr net_count]"]
            $leaf setSigType CLOCK
            foreach iterm [$sibling getITerms] {
                if {[$iterm isInputSignal]} {
                    join_net $iterm [[$driver findITerm A] getNet]
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $leaf
                }
            }
            lappend leaf_drivers [$sibling getName] [$driver getName]
            set net $leaf
        } else {
            set net [split_net $net [list [$inst findITerm $pin]] "$pin split"]
        }
    }
    if {[$inst findITerm $pin] ni [$net getITerms]} {
        join_net [$inst findITerm $pin] $net
    }
    set gap [distance [cell_centre $choice] $centre]
    lappend joined $name $pin [$choice getName] [$net getName] [expr {$gap / double($dbu)}]
    if {$pin eq "CLK"} {
        dict set clock_partner $name $choice
    }
}

# A new register goes into the chain just ahead of the register whose leaf it joined, and takes that
# register's test enable; an enable net that would pass the limit is split.
set stitched {}
set enable_loads {}
foreach name $registers {
    set inst [dict get $spare_of $name]
    set partner [dict get $clock_partner $name]
    set scan_in [[$partner findITerm SCD] getNet]
    if {$scan_in eq "NULL"} {
        error "eco: [$partner getName] is on no chain"
    }
    join_net [$inst findITerm SCD] $scan_in
    [$partner findITerm SCD] disconnect
    join_net [$partner findITerm SCD] [output_net $inst Q]
    touch [[$inst findITerm Q] getNet]
    set enable [[$partner findITerm SCE] getNet]
    dict lappend enable_loads [$enable getName] [$inst findITerm SCE]
    lappend stitched $name [$partner getName]
}
foreach {net_name loads} $enable_loads {
    set net [$block findNet $net_name]
    if {[load_count $net] + [llength $loads] > $clock_fanout} {
        set net [split_net $net $loads "scan enable split"]
    } else {
        foreach iterm $loads {
            join_net $iterm $net
        }
    }
}

# other nets that the patch took past the limit
foreach net [dict values $touched] {
    if {[catch {$net getName}] || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set excess [expr {[load_count $net] - $clock_fanout}]
    if {$excess <= 0} {
        continue
    }
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $taken [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        }
    }
    split_net $net $new_loads "fanout split"
}

# tie cells without loads
# They stay in place on their nets, which lose their wires. A tie cell with no net at all reads as removed in
# the sign-off's netlist.
set idle_ties {}
foreach net [dict values $touched] {
    if {[catch {$net getName}] || ![string match spare_g*_tie_*_net [$net getName]] || [load_count $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        lappend idle_ties [[$iterm getInst] getName]
    }
}

# no cell may be added, removed, moved or resized
set changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts "eco: $name was added"
        incr changes
    } elseif {[dict get $start_cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        puts "eco: $name moved or was resized"
        incr changes
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    puts "eco: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells were removed"
    incr changes
}
if {$changes > 0} {
    error "eco: the change is not in the metal layers alone"
}

# wires of every net whose pins changed
set rerouted 0
set stream [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $stream [string map {\\ {}} $name]
}
close $stream
foreach net [dict values $touched] {
    if {![catch {$net getWire} wire] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_slack "global route"

lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/eco_antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"
global_connect

# views
# They take the names of the final stage, so that the hand-off and the checks read the ECO as they read the
# released layout.
write_db $build_dir/finish.odb
write_def $build_dir/finish.def
write_verilog -remove_cells $fill_cells $build_dir/finish.v
exec python3 [file join $flow_dir .. scripts merge_gds.py] $build_dir/finish.def $build_dir/$design.gds \
    --lef $::env(TECH_LEF) --lef $::env(CELL_LEF) --lef $::env(SRAM_LEF) \
    --layout $::env(CELL_GDS) --layout $::env(SRAM_GDS) \
    --map $::env(PLATFORM_DIR)/sg13g2.map --top $design >@ stdout 2>@ stderr

extract_corners finish
report_slack "routed"

# record
set stream [open $build_dir/eco_changes.txt w]
puts $stream "spares taken: [dict size $taken]"
foreach kind [lsort [dict keys $taken_kinds]] {
    set left [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
    puts $stream [format "  %4d %s (%d left in reach)" [dict get $taken_kinds $kind] $kind $left]
}
foreach name [lsort [dict keys $taken]] {
    set role [expr {[dict exists $roles $name] ? [dict get $roles $name] : [dict get $taken $name]}]
    puts $stream "  $name: $role"
}
puts $stream "tie cells left without loads: [llength $idle_ties]"
foreach name $idle_ties {
    puts $stream "  $name"
}
puts $stream "nets routed again: $rerouted"
puts $stream "clock and reset joins:"
foreach {name pin partner net gap} $joined {
    puts $stream [format "  %s %s: %s %s, %.1f um" $name $pin $partner $net $gap]
}
puts $stream "leaf drivers added beside a full leaf: [expr {[llength $leaf_drivers] / 2}]"
foreach {sibling driver} $leaf_drivers {
    puts $stream "  $sibling beside $driver"
}
puts $stream "splits:"
foreach {buffer net loads} $splits {
    puts $stream "  $buffer on $net, $loads loads"
}
puts $stream "scan: each new register ahead of the register whose clock leaf it joined"
foreach {name flop} $stitched {
    puts $stream "  $name before $flop"
}
puts $stream "router violations: $violations; antenna violations: $antennas"
close $stream

# the names that the proofs and the crossing rules must know, and what the frozen check must except
set stream [open $build_dir/eco_map.txt w]
foreach name $registers {
    puts $stream "[[dict get $spare_of $name] getName] [string map {\\ {}} $name]"
}
close $stream
set stream [open $build_dir/eco_frozen.txt w]
foreach name $registers {
    puts $stream "clock_tree [[dict get $spare_of $name] getName]"
}
foreach {sibling driver} $leaf_drivers {
    puts $stream "clock_tree $sibling"
}
close $stream
