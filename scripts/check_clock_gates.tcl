set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set def_file $::env(CHECK_DEF)
set clock_ports {clk pclk}
set scan_port scan_en
set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}
proc plain {name} {
    string map {\\ ""} $name
}

# findings
set reported_findings 20
proc report {check findings summary} {
    foreach finding [lrange $findings 0 [expr {$::reported_findings - 1}]] {
        fail "$check: $finding"
    }
    set rest [expr {[llength $findings] - $::reported_findings}]
    if {$rest > 0} {
        puts "FAIL $check: $rest more findings of this kind"
        incr ::failures $rest
    }
    if {[llength $findings] == 0} {
        pass "$check: $summary"
    }
}

# layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $def_file
set block [ord::get_db_block]

# cell kinds
set sequential_clock_pins {
    sg13g2_*df* CLK
    sg13g2_dlh* GATE
    sg13g2_dll* GATE_N
}
proc master_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match $::clock_gate_master $name] || [string match sg13g2_*lgcp* $name]} {
        return clock_gate
    }
    foreach {pattern pin} $::sequential_clock_pins {
        if {[string match $pattern $name]} {
            return sequential
        }
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
        return buffer
    }
    if {[string match sg13g2_inv_* $name]} {
        return inverter
    }
    if {[string match sg13g2_tie* $name]} {
        return tie
    }
    set outputs 0
    set other 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            OUTPUT { incr outputs }
            INPUT {}
            default { incr other }
        }
    }
    if {$outputs == 0 && $other == 0} {
        return physical
    }
    if {$other == 0 && [string match sg13g2_* $name]} {
        return logic
    }
    return unknown
}

set kinds {}
set unknown_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $kinds $name]} {
        set kind [master_kind $master]
        dict set kinds $name $kind
        if {$kind eq "unknown"} {
            lappend unknown_masters $name
        }
    }
}
if {[llength $unknown_masters] > 0} {
    fail "cells of unknown kind, which the traces cannot follow: [join $unknown_masters {, }]"
}
proc kind {inst} {
    dict get $::kinds [[$inst getMaster] getName]
}
proc clock_pin {inst} {
    set name [[$inst getMaster] getName]
    if {[kind $inst] eq "macro"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]]} {
                return $iterm
            }
        }
        return NULL
    }
    foreach {pattern pin} $::sequential_clock_pins {
        if {[string match $pattern $name]} {
            return [$inst findITerm $pin]
        }
    }
    return NULL
}

# clock gates
set clock_gates {}
foreach inst [$block getInsts] {
    if {[kind $inst] eq "clock_gate"} {
        lappend clock_gates $inst
    }
}
set clock_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_gates]
if {[llength $clock_gates] == 0} {
    fail "no clock gate ($clock_gate_master) in the layout"
}

# net drivers
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {none ""}
}
proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# clock roots
proc clock_root {iterm} {
    set net [$iterm getNet]
    set trail {}
    set root ""
    while {$root eq ""} {
        if {$net eq "NULL"} {
            set root "no clock root: [pin_name $iterm] is open"
            break
        }
        if {[info exists ::clock_roots($net)]} {
            set root $::clock_roots($net)
            break
        }
        lappend trail $net
        lassign [driver $net] type source
        if {$type eq "port"} {
            if {$source in $::clock_ports} {
                set root $source
            } else {
                set root "no clock root: [pin_name $iterm] is clocked from port $source"
            }
            break
        }
        if {$type eq "none"} {
            set root "no clock root: net [plain [$net getName]] behind [pin_name $iterm] has no driver"
            break
        }
        set inst [$source getInst]
        switch [kind $inst] {
            buffer - inverter {
                set net [[$inst findITerm A] getNet]
            }
            clock_gate {
                set net [[$inst findITerm CLK] getNet]
            }
            default {
                set root "no clock root: the clock of [pin_name $iterm] passes [[$inst getMaster] getName]\
                    [plain [$inst getName]]"
            }
        }
        if {[llength $trail] > 1000} {
            set root "no clock root: the clock of [pin_name $iterm] loops"
        }
    }
    foreach net $trail {
        set ::clock_roots($net) $root
    }
    return $root
}

# ports by the clock that times them
proc port_domain {name} {
    if {$name in $::clock_ports} {
        return "problem:clock port $name used as data"
    }
    foreach pattern $::scan_pins {
        if {[string match $pattern $name]} {
            return static
        }
    }
    foreach pattern $::apb_pins {
        if {[string match $pattern $name]} {
            return pclk
        }
    }
    return clk
}

# broken copy
# With CLOCK_GATE_FAULT set, one pin of the first inferred gate on clk is moved, the layout is written to
# CLOCK_GATE_BROKEN_DEF and this check runs again on that copy, in a session of its own. tie: SCE onto the
# net of a tie cell; net: SCE onto test_mode; crossing: GATE onto the output of a pclk flop. The run passes
# only when the second one fails with the one finding that the fault must give.
set expected_findings {
    tie {^FAIL test enables: SCE of .* is tied by sg13g2_tie}
    net {^FAIL test enables: SCE of .* reaches port test_mode, not scan_en}
    crossing {^FAIL enable cones: the enable of .* \(clk\) reads .*, a source of pclk$}
}
if {[info exists ::env(CLOCK_GATE_FAULT)]} {
    set fault $::env(CLOCK_GATE_FAULT)
    if {![dict exists $expected_findings $fault]} {
        error "CLOCK_GATE_FAULT is '$fault', not one of [dict keys $expected_findings]"
    }
    set victim ""
    foreach gate $clock_gates {
        if {![string match $unit_clock_gates [plain [$gate getName]]] &&
            [clock_root [$gate findITerm CLK]] eq "clk"} {
            set victim $gate
            break
        }
    }
    if {$victim eq ""} {
        error "no inferred clock gate on clk to break"
    }
    set target NULL
    switch $fault {
        tie {
            set pin SCE
            foreach inst [$block getInsts] {
                set output [$inst findITerm L_LO]
                if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [$output getNet] ne "NULL"} {
                    set target [$output getNet]
                    break
                }
            }
        }
        net {
            set pin SCE
            set target [[$block findBTerm test_mode] getNet]
        }
        crossing {
            set pin GATE
            foreach inst [$block getInsts] {
                set output [$inst findITerm Q]
                if {[kind $inst] eq "sequential" && $output ne "NULL" && [$output getNet] ne "NULL" &&
                    [clock_root [clock_pin $inst]] eq "pclk"} {
                    set target [$output getNet]
                    break
                }
            }
        }
    }
    if {$target eq "NULL"} {
        error "no net found for the $fault fault"
    }
    set iterm [$victim findITerm $pin]
    set before [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
    puts "fault: $pin of [plain [$victim getName]] moved from net [plain [$before getName]] to net\
        [plain [$target getName]]"
    set broken_def $::env(CLOCK_GATE_BROKEN_DEF)
    write_def $broken_def

    # second session on the copy
    set ::env(CHECK_DEF) $broken_def
    unset ::env(CLOCK_GATE_FAULT)
    set status [catch {exec [info nameofexecutable] -no_splash -exit [info script] 2>@1} output]
    set exit_code 0
    if {$status != 0} {
        set exit_code [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : "none"}]
    }
    set findings [regexp -all -inline -line {^FAIL .*$} $output]
    foreach line [split $output \n] {
        if {[regexp {^(ok|FAIL|clock gate check)} $line]} {
            puts "  $line"
        }
    }
    set expected [dict get $expected_findings $fault]
    if {$exit_code == 1 && [llength $findings] == 1 && [regexp $expected [lindex $findings 0]]} {
        puts "clock gate check on the broken copy ($fault) failed as it must: $broken_def"
        exit 0
    }
    puts "clock gate check on the broken copy ($fault) did not fail as it must (exit $exit_code,\
        [llength $findings] findings): $broken_def"
    exit 1
}

# test enables
set test_findings {}
set traced 0
foreach gate $clock_gates {
    set pin [$gate findITerm SCE]
    set name [plain [$gate getName]]
    if {$pin eq "NULL"} {
        lappend test_findings "$name ([[$gate getMaster] getName]) has no test enable pin"
        continue
    }
    set net [$pin getNet]
    set inversions 0
    set steps 0
    set finding ""
    while {$finding eq ""} {
        if {$net eq "NULL"} {
            set finding "SCE of $name is open"
            break
        }
        lassign [driver $net] type source
        if {$type eq "port"} {
            if {$source ne $scan_port} {
                set finding "SCE of $name reaches port $source, not $scan_port"
            } elseif {$inversions % 2} {
                set finding "SCE of $name reaches $scan_port through $inversions inverters"
            }
            break
        }
        if {$type eq "none"} {
            set finding "SCE of $name is on net [plain [$net getName]], which has no driver"
            break
        }
        set inst [$source getInst]
        set kind [kind $inst]
        if {$kind eq "buffer" || $kind eq "inverter"} {
            incr inversions [expr {$kind eq "inverter"}]
            set net [[$inst findITerm A] getNet]
        } elseif {$kind eq "tie"} {
            set finding "SCE of $name is tied by [[$inst getMaster] getName] [plain [$inst getName]]"
        } else {
            set finding "SCE of $name is on net [plain [$net getName]], driven by [pin_name $source]"
        }
        if {[incr steps] > 1000} {
            set finding "SCE of $name loops through buffers"
        }
    }
    if {$finding eq ""} {
        incr traced
    } else {
        lappend test_findings $finding
    }
}
report "test enables" $test_findings "$traced of [llength $clock_gates] clock gates have SCE on $scan_port\
    through buffers and inverters, none inverting"

# enable cones
# The cone of a net maps each clock whose sources reach it to one such source, and each problem found on
# the way to 1. Cones are kept per net, and the walk keeps its own stack rather than recursing, so that no
# depth of logic meets Tcl's recursion limit.
proc source_cone {type source} {
    if {$type eq "port"} {
        set domain [port_domain $source]
        if {$domain eq "static"} {
            return {1 {}}
        }
        return [list 1 [dict create $domain "port $source"]]
    }
    set inst [$source getInst]
    switch [kind $inst] {
        tie {
            return {1 {}}
        }
        clock_gate {
            return [list 1 [dict create "problem:the cone reaches the clock output [pin_name $source]" 1]]
        }
        sequential - macro {
            set clock [clock_pin $inst]
            if {$clock eq "NULL"} {
                return [list 1 [dict create "problem:no clock pin found on [plain [$inst getName]]" 1]]
            }
            set root [clock_root $clock]
            if {[string match "no clock root*" $root]} {
                return [list 1 [dict create "problem:$root" 1]]
            }
            return [list 1 [dict create $root [plain [$inst getName]]]]
        }
    }
    return {0 {}}
}

proc cone {net} {
    if {[info exists ::cones($net)]} {
        return $::cones($net)
    }
    set stack [list $net]
    while {[llength $stack] > 0} {
        set current [lindex $stack end]
        if {[info exists ::cones($current)]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        lassign [driver $current] type source
        if {$type eq "none"} {
            set ::cones($current) [dict create "problem:net [plain [$current getName]] has no driver" 1]
            continue
        }
        lassign [source_cone $type $source] ends found
        if {$ends} {
            set ::cones($current) $found
            continue
        }
        set inst [$source getInst]
        set inputs {}
        set result {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set input [$iterm getNet]
            if {$input eq "NULL"} {
                dict set result "problem:[pin_name $iterm] is open" 1
            } else {
                lappend inputs $input
            }
        }
        if {![info exists ::expanded($current)]} {
            set ::expanded($current) 1
            foreach input $inputs {
                if {![info exists ::cones($input)] && ![info exists ::expanded($input)]} {
                    lappend stack $input
                }
            }
            continue
        }
        foreach input $inputs {
            if {[info exists ::cones($input)]} {
                set result [dict merge $::cones($input) $result]
            } else {
                dict set result "problem:a combinational loop through [plain [$input getName]]" 1
            }
        }
        set ::cones($current) $result
        set stack [lrange $stack 0 end-1]
    }
    return $::cones($net)
}

# cones of the GATE pins
set enable_findings {}
set gates_by_clock {}
set start [clock milliseconds]
foreach gate $clock_gates {
    set name [plain [$gate getName]]
    set own [clock_root [$gate findITerm CLK]]
    if {[string match "no clock root*" $own]} {
        lappend enable_findings "clock gate $name: $own"
        continue
    }
    dict incr gates_by_clock $own
    set pin [$gate findITerm GATE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        lappend enable_findings "GATE of $name ($own) is open"
        continue
    }
    dict for {domain example} [cone [$pin getNet]] {
        if {[string match problem:* $domain]} {
            set problem [string range $domain 8 end]
            lappend enable_findings "the enable cone of $name ($own) cannot be traced: $problem"
        } elseif {$domain ne $own} {
            lappend enable_findings "the enable of $name ($own) reads $example, a source of $domain"
        }
    }
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set counts {}
dict for {clock count} $gates_by_clock {
    lappend counts "$count on $clock"
}
report "enable cones" $enable_findings "the enables of [llength $clock_gates] clock gates\
    ([join $counts {, }]) read sources of their own clock only, [array size cones] nets traced in\
    [format %.1f $seconds] s"

# verdict
if {$failures > 0} {
    puts "clock gate check FAILED: $failures findings in $def_file"
    exit 1
}
puts "clock gate check passed: $def_file"
exit 0
