set corners {slow fast}
set previous place
source [file join [file dirname [info script]] setup.tcl]

# channel fences
# The fences served placement only. Without them, the tree, repair and hold cells can stand by the pins.
foreach region [$block getRegions] {
    if {[string match channel_* [$region getName]]} {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

# memory clock pins
# The memories are taken off the clock while the tree is built, since the tree builder would balance them
# with the registers, and are hung on an earlier branch of it afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set pin [$inst findITerm A_CLK]
        dict set sram_clocks [$inst getName] [$pin getNet]
        $pin disconnect
    }
}

# clock trees
clock_tree_synthesis -sink_clustering_size $clock_fanout
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Nets below a net through buffers and inverters, each with its count of inversions and its depth.
proc tree_nets {net} {
    set found {}
    set pending [list [list $net 0 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions depth
        set pending [lrange $pending 1 end]
        lappend found [list $net $inversions $depth]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_repeater $inst]} {
                continue
            }
            set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + [get_property $cell is_inverter]}] \
                        [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc net_driver_arrival {net corner} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [rise_arrival [get_pins [get_full_name [$iterm getInst]]/[[$iterm getMTerm] getName]] $corner]
        }
    }
    return 0.0
}

# early branches
# Each memory gets a buffer beside its clock pin, fed from the tree net whose arrival puts the pin closest to
# the lead wanted ahead of the memory's own registers. The likeliest candidates are tried and timed in turn.
set buffer_offset_um 6.0
set buffer_delay_ns 0.2
set tries 8
set tolerance_ns 0.05
dict for {name root_net} $sram_clocks {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm A_CLK]
    set sta_pin [get_pins [get_full_name $inst]/A_CLK]
    set prefix [string range $name 0 [string last . $name]]

    set arrivals {}
    foreach register_pin [all_registers -clock_pins] {
        set register [get_full_name [$register_pin instance]]
        if {[string first $prefix $register] == 0 && ![dict exists $sram_clocks $register]} {
            lappend arrivals [rise_arrival $register_pin slow]
        }
    }
    if {[llength $arrivals] == 0} {
        error "no registers found beside $name"
    }
    set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$register_arrival - $sram_clock_lead_ns}]

    lassign [$clock_pin getAvgXY] ok pin_x pin_y
    set box [$inst getBBox]
    set side [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
    set buffer_x [expr {$pin_x / double($dbu)}]
    set buffer_y [expr {$pin_y / double($dbu) + $side * $buffer_offset_um}]

    set candidates {}
    foreach entry [tree_nets $root_net] {
        lassign $entry net inversions depth
        if {$inversions % 2 != 0 || [llength [$net getITerms]] >= $clock_fanout + 1} {
            continue
        }
        set arrival [net_driver_arrival $net slow]
        if {$arrival > $target} {
            continue
        }
        set distance 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            }
        }
        lappend candidates [list [expr {abs($target - $arrival - $buffer_delay_ns) + $distance / 2000.0}] $net]
    }
    if {[llength $candidates] == 0} {
        error "no branch of the tree arrives early enough for $name"
    }

    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$tries - 1}]] {
        set net [lindex $candidate 1]
        $clock_pin connect $net
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $sta_pin \
            -location [list $buffer_x $buffer_y] -buffer_name ${name}_clock -net_name ${name}_clock_net]
        estimate_parasitics -placement
        set arrival [rise_arrival $sta_pin slow]
        set error [expr {abs($arrival - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $arrival]
        }

        set buffer_inst [$block findInst [get_full_name $buffer]]
        set buffer_net [$clock_pin getNet]
        $clock_pin disconnect
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy $buffer_net
        if {$error < $tolerance_ns} {
            break
        }
    }

    lassign $best error net arrival
    $clock_pin connect $net
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $sta_pin \
        -location [list $buffer_x $buffer_y] -buffer_name ${name}_clock -net_name ${name}_clock_net
    puts [format "early clock: %s from %s, %.3f ns against its registers at %.3f ns (slow)" \
        $name [$net getName] $arrival $register_arrival]
}
detailed_placement
estimate_parasitics -placement

# constraints on the built tree
# Port budgets count from the mean register arrival, which the SDC reads once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_design -slew_margin $electrical_margin_pct -cap_margin $electrical_margin_pct
repair_timing -setup -hold -setup_margin $setup_margin_ns -hold_margin $hold_margin_ns -skip_pin_swap
detailed_placement
check_placement
global_connect

# scan enable tree
source $flow_dir/scan_enable.tcl
puts "scan enable: [resize_enable_tree] buffers resized on their legalized places"
detailed_placement
check_placement
set scan_nets [tree_nets [[$block findBTerm scan_en] getNet]]
set scan_pins 0
set widest 0
set deepest 0
foreach entry $scan_nets {
    lassign $entry net inversions depth
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {![is_repeater [$iterm getInst]]} {
                incr scan_pins
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
    set deepest [expr {max($deepest, $depth)}]
}
puts "scan enable: $scan_pins pins behind [expr {[llength $scan_nets] - 1}] buffers, $deepest levels deep, fanout $widest at most"
if {$widest > $clock_fanout} {
    error "scan_en drives $widest loads from one net"
}

estimate_parasitics -placement
report_design_area
foreach corner $corners {
    puts [format "slack %s: setup %.3f ns (tns %.2f), hold %.3f ns (tns %.2f)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

write_stage cts
