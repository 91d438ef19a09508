# scan enable buffers
# scan_en is static in both sign-off modes and changes only between tester cycles, so each buffer of its
# tree is the smallest whose estimated load stays within a share of its capacitance limit. A group is a
# list of loads {x y iterm}.
proc enable_buffer {group} {
    set xs {}
    set ys {}
    foreach load $group {
        lappend xs [lindex $load 0]
        lappend ys [lindex $load 1]
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu) * $::scan_enable_route_factor}]
    set wire_pf [expr {$length * [lindex [dict get $::layer_rc Metal3] 1] * [dict get $::corner_capacitance slow]}]
    set load_pf [expr {$wire_pf + [llength $group] * $::scan_enable_pin_pf}]
    foreach {master limit} $::scan_enable_buffers {
        if {$load_pf <= $::scan_enable_load_share * $limit} {
            return $master
        }
    }
    return $master
}

# The tree is sized again on the legalized places, since legalization moves some buffers and loads far
# from where the tree was built.
proc resize_enable_tree {} {
    set resized 0
    foreach inst [$::block getInsts] {
        if {![string match scan_en_tree_* [$inst getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $x $y $iterm]
        }
        set master [enable_buffer $loads]
        if {$master ne [[$inst getMaster] getName]} {
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setDoNotTouch 1
            incr resized
        }
    }
    return $resized
}
