set clock_roots {}

# Follows a clock pin back through clock gates, buffers and inverters to the clock port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {[dict exists $::clock_roots $name]} {
        return [dict get $::clock_roots $name]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {$root ne "" || ![$driver isOutputSignal]} {
            continue
        }
        set inputs {}
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set root [clock_root [[$driver getInst] findITerm CLK]]
        } elseif {[llength $inputs] == 1} {
            set root [clock_root [lindex $inputs 0]]
        }
    }
    dict set ::clock_roots $name $root
    return $root
}

# flops by clock
set scan_enable [[$block findBTerm scan_en] getNet]
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $scan_chains $root]} {
        error "scan: [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend domains $root $inst
}

# First stages of synchronizers are found by name and by their data input, which comes straight from a
# flop of another clock or from a tie cell.
foreach {root flops} $domains {
    foreach inst $flops {
        set first [string match $synchronizer_first_stage [string map {\\ ""} [$inst getName]]]
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL"} {
            foreach driver [$data getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                if {[[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL" &&
                    [clock_root [$source findITerm CLK]] ne $root} {
                    set first 1
                }
                if {[string match *tie* [[$source getMaster] getName]]} {
                    set first 1
                }
            }
        }
        if {$first} {
            dict set first_stages [$inst getName] 1
        }
    }
}

# Each clock's flops are cut into bands from north to south, one a chain. A chain runs east along the
# upper half of its band and back west along the lower half, so both ends lie near the west edge.
proc serpentine {flops direction} {
    set bin 30000
    set columns {}
    foreach inst $flops {
        set box [$inst getBBox]
        dict lappend columns [expr {[$box xMin] / $bin}] [list [$box yMin] $inst]
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
        set keys [lreverse $keys]
    }
    set order {}
    set up 1
    foreach key $keys {
        set entries [lsort -integer -index 0 [dict get $columns $key]]
        if {!$up} {
            set entries [lreverse $entries]
        }
        foreach entry $entries {
            lappend order [lindex $entry 1]
        }
        set up [expr {!$up}]
    }
    return $order
}

set chains {}
foreach {root indices} $scan_chains {
    set flops {}
    foreach inst [dict get $domains $root] {
        lappend flops [list [[$inst getBBox] yMin] $inst]
    }
    set flops [lreverse [lsort -integer -index 0 $flops]]
    set count [llength $indices]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first_index [expr {$band * $total / $count}]
        set last_index [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $flops $first_index $last_index]
        set half [expr {[llength $members] / 2}]
        set upper {}
        foreach entry [lrange $members 0 [expr {$half - 1}]] {
            lappend upper [lindex $entry 1]
        }
        set lower {}
        foreach entry [lrange $members $half end] {
            lappend lower [lindex $entry 1]
        }
        set order [concat [serpentine $upper east] [serpentine $lower west]]

        # A chain must not end on the first stage of a synchronizer, nor begin or end on a memory channel's
        # register, whose unit gate may put it far from the mean clock arrival that the port budgets count from.
        for {set index 0} {$index < [llength $order]} {incr index} {
            if {![string match u_memory_* [[lindex $order $index] getName]]} {
                break
            }
        }
        if {$index < [llength $order]} {
            set head [lindex $order $index]
            set order [concat [list $head] [lreplace $order $index $index]]
        }
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            set name [[lindex $order $index] getName]
            if {![dict exists $first_stages $name] && ![string match u_memory_* $name]} {
                break
            }
        }
        if {$index < 0} {
            error "scan: chain [lindex $indices $band] holds only synchronizer first stages"
        }
        set tail [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $tail]]
        dict set chains [lindex $indices $band] $order
    }
}

# stitching
# The scan outputs come out of the RTL tied low. Their tie-offs are removed and each port is moved onto the
# output of the last flop of its chain.
foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_input getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_input connect $previous_net
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $previous_net
        [$inst findITerm SCE] connect $scan_enable
        set output [$inst findITerm Q]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous_net
        }
    }

    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_output getNet]
    $scan_output disconnect
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set next "NULL"
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            break
        }
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set next [$input getNet]
                    }
                }
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $tied
        set tied $next
    }
    $scan_output connect $previous_net

    set ending [lindex $order end]
    puts [format "scan: chain %d, %s, %d flops, ends at %s" $chain [clock_root [[lindex $order 0] findITerm CLK]] \
        [llength $order] [$ending getName]]
}

# clock gates
# Synthesis ties the test enable of each gate that it infers. Every test enable is joined to scan_en here,
# so that each chain shifts through open gates, and the tie cells and buffers left without a load go.
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set next [$input getNet]
                    }
                }
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        lappend gates $inst
    }
}
set joined 0
foreach inst $gates {
    set pin [$inst findITerm SCE]
    set tied [$pin getNet]
    if {$tied ne "NULL" && [$tied getId] == [$scan_enable getId]} {
        continue
    }
    $pin disconnect
    $pin connect $scan_enable
    incr joined
    if {$tied ne "NULL"} {
        drop_unloaded $tied
    }
}
puts "scan: [llength $gates] clock gates, $joined test enables joined to scan_en"

# scan enable tree
# The enable pins are cut in two along the longer side of their spread until each group holds at most the
# fanout limit, and each group gets a buffer at its centre. The buffers are then grouped the same way, level
# by level, so that the tree is balanced and its depth grows with the log of the flop count. The tree is kept
# from the repairs, which would otherwise chain its leaves. Its buffers are sized as scan_enable.tcl says.
proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 0]
        lappend ys [lindex $load 1]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {([llength $loads] + $size - 1) / $size}]
    set cut [expr {round([llength $loads] * double($groups / 2) / $groups)}]
    concat [split_loads [lrange $loads 0 [expr {$cut - 1}]] $size] [split_loads [lrange $loads $cut end] $size]
}


# Loads inside a channel fence get buffers of their own that join the fence, since a buffer outside it
# whose centre falls in the channel would be legalized far away.
proc fence_parts {loads} {
    set parts {}
    foreach load $loads {
        set group [[[lindex $load 2] getInst] getGroup]
        set fence ""
        if {$group ne "NULL" && [string match channel_* [$group getName]]} {
            set fence [$group getName]
        }
        dict lappend parts $fence $load
    }
    return $parts
}

set loads {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y $iterm]
    }
}
set level 0
set buffers 0
set tree {}
set sizes {}
while {[llength $loads] > $clock_fanout} {
    incr level
    set next {}
    set index 0
    set groups {}
    foreach {fence part} [fence_parts $loads] {
        foreach group [split_loads $part $clock_fanout] {
            lappend groups $fence $group
        }
    }
    foreach {fence group} $groups {
        set name "scan_en_tree_${level}_$index"
        set master [enable_buffer $group]
        dict incr sizes $master
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        if {$fence ne ""} {
            [$block findGroup $fence] addInst $buffer
        }
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_enable
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree $buffer $net
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr buffers
    }
    set loads $next
}
foreach object $tree {
    $object setDoNotTouch 1
}
puts "scan: enable tree of $buffers buffers in $level levels ([join [lmap {master count} $sizes {list $count $master}] {, }])"
