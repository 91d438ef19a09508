set sdc_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_clock_transition set_clock_sense set_propagated_clock set_input_delay set_output_delay
    set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_disable_timing
    set_logic_zero set_logic_one set_logic_dc set_sense group_path set_data_check set_max_time_borrow
    set_min_pulse_width set_load set_driving_cell set_input_transition set_port_fanout_number
    set_max_transition set_max_capacitance set_max_fanout set_timing_derate set_ideal_network
    set_ideal_latency set_ideal_transition set_wire_load_model set_operating_conditions set_units
    set_clock_gating_check set_max_area set_resistance set_disable_inferred_clock_gating
}
set sdc_calls {}

# recording
# read_sdc runs each command of a file on its own and gives no line of the file, so the file is sourced
# here, inside a proc, which keeps its variables apart from the flow's.
proc read_sdc {file} {
    set ::sdc_file [file normalize $file]
    foreach command $::sdc_commands {
        if {[info commands ::$command] ne ""} {
            rename ::$command ::sdc_tool_$command
            proc ::$command {args} "record_sdc_call $command \[info frame -1\] \$args"
        }
    }
    source $::sdc_file
    foreach command $::sdc_commands {
        if {[info commands ::sdc_tool_$command] ne ""} {
            rename ::$command {}
            rename ::sdc_tool_$command ::$command
        }
    }
}

# Commands run from procs or from other files are run and not kept. The driving cell is dropped, since
# write_timing_model would count it into every arc.
proc record_sdc_call {command frame arguments} {
    if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::sdc_file} {
        lappend ::sdc_calls [list [dict get $frame line] $command $arguments]
    }
    if {$command ne "set_driving_cell"} {
        uplevel 1 [list ::sdc_tool_$command {*}$arguments]
    }
}

# writing
proc sdc_objects {items} {
    if {[llength $items] == 0 || ![regexp {_p_(Port|Pin|Clock|Instance|Net)$} [lindex $items 0] -> kind]} {
        return ""
    }
    set names {}
    foreach item $items {
        if {![string match *_p_$kind $item]} {
            return ""
        }
        lappend names [expr {$kind eq "Clock" ? [get_name $item] : [get_full_name $item]}]
    }
    if {$kind eq "Port"} {
        set names [sdc_bus_names $names]
    }
    set getter [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets} $kind]
    set names [join $names]
    if {[regexp {[][*?{}$\\ ]} $names]} {
        set names "{$names}"
    }
    return "\[$getter $names\]"
}

# whole buses
proc sdc_bus_names {names} {
    if {![info exists ::sdc_bus_widths]} {
        set ::sdc_bus_widths {}
        foreach port [get_ports *] {
            if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
                dict incr ::sdc_bus_widths $bus
            }
        }
    }
    set bits {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
            dict lappend bits $bus $name
        }
    }
    set written {}
    set whole {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus] &&
            [llength [lsort -unique [dict get $bits $bus]]] == [dict get $::sdc_bus_widths $bus]} {
            if {![dict exists $whole $bus]} {
                lappend written "$bus\[*\]"
                dict set whole $bus 1
            }
        } else {
            lappend written $name
        }
    }
    return $written
}

proc sdc_command_text {command arguments} {
    set words [list $command]
    foreach argument $arguments {
        set objects [sdc_objects $argument]
        if {$objects ne ""} {
            lappend words $objects
        } elseif {[regexp {_p_[A-Za-z]+\M} $argument]} {
            error "$command: objects of mixed kinds in '$argument' cannot be written"
        } else {
            lappend words [list $argument]
        }
    }
    return [join $words]
}

# A port delay with a reference pin is a budget from the mean clock arrival at the registers, which
# at_mean_arrival gives as the clock arrival at the register nearest that mean. It is written as a plain
# delay from the clock's edge at its port, with the mean arrival at this corner added to an input delay
# and taken from an output delay.
proc sdc_plain_delay {command arguments} {
    set kept {}
    set values {}
    set clock ""
    set referenced 0
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set argument [lindex $arguments $i]
        switch -- $argument {
            -reference_pin {
                incr i
                set referenced 1
            }
            -clock {
                incr i
                set clock [lindex $arguments $i]
                if {[string match *_p_Clock $clock]} {
                    set clock [get_name $clock]
                }
                lappend kept -clock $clock
            }
            default {
                if {[string match -* $argument]} {
                    lappend kept $argument
                } else {
                    lappend values $argument
                }
            }
        }
    }
    if {!$referenced} {
        return [list 0 [sdc_command_text $command $arguments]]
    }
    lassign $values delay objects
    set mean [dict get $::sdc_mean_arrival $clock]
    set delay [expr {$command eq "set_input_delay" ? $delay + $mean : $delay - $mean}]
    return [list 1 [sdc_command_text $command [list [format %.4f $delay] {*}$kept $objects]]]
}

proc sdc_comment {text} {
    set lines {}
    set line "#"
    foreach word $text {
        if {[string length "$line $word"] > 110} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return $lines
}

# An input that the constraints give no delay gets one of 0 from the clock of the registers that its paths
# reach. The session takes the delay too, so that its own write_sdc matches the file.
proc sdc_unbudgeted_inputs {} {
    set budgeted {}
    foreach call $::sdc_calls {
        lassign $call line command arguments
        if {$command eq "set_input_delay"} {
            foreach port [lindex $arguments end] {
                dict set budgeted [get_full_name $port] 1
            }
        }
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] 1
        }
    }
    set delays {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[dict exists $budgeted $name] || [dict exists $clock_ports $name]} {
            continue
        }
        set clocks {}
        foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            set clock [$end endpoint_clock]
            if {$clock ne "NULL"} {
                dict set clocks [get_name $clock] 1
            }
        }
        if {[dict size $clocks] != 1} {
            error "$name has no input delay, and its paths end at registers of [dict size $clocks] clocks"
        }
        set_input_delay 0.0 -clock [dict keys $clocks] $port
        lappend delays "set_input_delay 0.0000 -clock [dict keys $clocks] [sdc_objects $port]"
    }
    return $delays
}

proc write_sdc_alone {file title} {
    set stream [open $::sdc_file]
    set lines [split [read $stream] \n]
    close $stream

    # mean arrivals
    set ::sdc_mean_arrival {}
    foreach call $::sdc_calls {
        lassign $call line command arguments
        if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $arguments} {
            set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
            if {[string match *_p_Clock $clock]} {
                set clock [get_name $clock]
            }
            if {![dict exists $::sdc_mean_arrival $clock]} {
                dict set ::sdc_mean_arrival $clock [mean_clock_arrival $clock]
            }
        }
    }

    set out [list "# $title"]
    set emitted {}
    set paragraph -1
    set clocks_open 0
    set budgets_told 0
    set drive_told 0
    foreach call $::sdc_calls {
        lassign $call line command arguments
        set index [expr {$line - 1}]
        set start $index
        while {$start > 0 && [string trim [lindex $lines [expr {$start - 1}]]] ne ""} {
            incr start -1
        }
        if {$start != $paragraph} {
            if {$clocks_open} {
                lappend out "" "# built clock trees" "set_propagated_clock \[all_clocks\]"
                set clocks_open 0
            }
            set paragraph $start
            set opening 1
        }
        if {$command in {set_input_delay set_output_delay}} {
            lassign [sdc_plain_delay $command $arguments] referenced text
            if {$referenced && !$budgets_told} {
                set means {}
                dict for {clock mean} $::sdc_mean_arrival {
                    lappend means [format "%.4f ns for %s" $mean $clock]
                }
                lappend out "" "# port budgets" {*}[sdc_comment "Port delays count from the edge of their clock at\
                    its port. The budgets count from the mean clock arrival at the registers, [join $means { and }]\
                    at this corner, which is added to each input delay and taken from each output delay."]
                set budgets_told 1
                set opening 1
            }
        } else {
            set text [sdc_command_text $command $arguments]
        }
        if {$opening} {
            lappend out ""
            set opening 0
        }

        # comments
        # Comments at the head of the paragraph above the command are written with it, and so are those right
        # above it. Comments of branches that did not run are not.
        set above {}
        for {set at $start} {$at < $index} {incr at} {
            if {[string match "#*" [lindex $lines $at]]} {
                lappend above $at
            }
        }
        for {set at [expr {$index - 1}]} {$at >= $start && [string match "#*" [string trim [lindex $lines $at]]]} {incr at -1} {
            lappend above $at
        }
        foreach at [lsort -integer -unique $above] {
            if {![dict exists $emitted $at]} {
                lappend out [string trim [lindex $lines $at]]
                dict set emitted $at 1
            }
        }

        if {$command eq "set_driving_cell"} {
            if {!$drive_told} {
                lappend out {*}[sdc_comment "The ports have no driving cell. The timing models take the slew of the\
                    chip's own drivers, and a driving cell would be counted into every arc."]
                set drive_told 1
            }
            continue
        }
        lappend out $text
        if {$command eq "create_clock"} {
            set clocks_open 1
        }
    }
    if {$clocks_open} {
        lappend out "" "# built clock trees" "set_propagated_clock \[all_clocks\]"
    }
    set delays [sdc_unbudgeted_inputs]
    if {[llength $delays]} {
        lappend out "" "# inputs without a budget" {*}[sdc_comment "Each of these inputs gets a delay of 0 from\
            the clock of the registers that its paths reach, so that every input has a clock. Its paths keep\
            the bound and exceptions above."] {*}$delays
    }

    set stream [open $file w]
    puts $stream [join $out \n]
    close $stream
}
