# clock gate splitting
# A gate whose registers spread over more than the span (half perimeter) after global placement is cloned,
# one copy for each group that its registers are cut into, and each copy is placed at its group's centre.
# No group is cut below the least bits, so that each copy still saves more clock load than it adds.
# The copies share the enable and the test enable of the gate, and its placement group.
proc split_span {loads span} {
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 0]
        lappend ys [lindex $load 1]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 * $::clock_gate_least_bits || $width + $height <= $span} {
        return [list $loads]
    }
    set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $loads] / 2}]
    concat [split_span [lrange $loads 0 [expr {$half - 1}]] $span] [split_span [lrange $loads $half end] $span]
}

proc place_at_centre {inst group} {
    set sum_x 0
    set sum_y 0
    foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
}

set span [expr {round($clock_gate_span_um * $dbu)}]
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master && ![string match $unit_clock_gates [$inst getName]]} {
        lappend gates $inst
    }
}
set split 0
set copies 0
foreach gate $gates {
    set clock_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set groups [split_span $loads $span]
    place_at_centre $gate [lindex $groups 0]
    if {[llength $groups] == 1} {
        continue
    }
    incr split
    set name [$gate getName]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block $gate_master "${name}_copy$index"]
        if {[$gate getGroup] ne "NULL"} {
            [$gate getGroup] addInst $copy
        }
        foreach pin {CLK GATE SCE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set net [odb::dbNet_create $block "${name}_copy${index}_clock"]
        [$copy findITerm GCLK] connect $net
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        place_at_centre $copy $group
        incr copies
    }
}
puts "clock gates: $split of [llength $gates] split into $copies more copies, spans of [format %.0f $clock_gate_span_um] um at most"
