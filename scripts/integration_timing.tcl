# Timing that the chip needs at one corner of the final layout, with the corner's extracted wires and the
# derates of the constraints. INTEGRATION_PART=clocks gives the insertion delay of each clock port (the
# rising arrival at the clock pins of the registers and of the memories: the least early arrival, the mean
# of early and late, the mean late arrival and the most), inputs the time that scan_en and test_mode
# take to settle at their last pin.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)
if {$::env(INTEGRATION_PART) eq "clocks"} {
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
} else {
    create_clock -name clk -period 40.0 [get_ports clk]
    create_clock -name pclk -period 40.0 [get_ports pclk]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_input_delay -clock clk 0.0 [get_ports {scan_en test_mode}]
}
set_propagated_clock [all_clocks]
report_worst_slack -max

set out [open $::env(INSERTION_FILE) w]
if {$::env(INTEGRATION_PART) eq "clocks"} {
    puts $out [format "%-6s %-9s %6s %9s %9s %9s %9s" clock sinks count least_ns middle_ns late_ns most_ns]
    foreach clock {clk pclk} {
        set registers {}
        set memories {}
        foreach pin [get_pins -hierarchical */CLK] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {![string match sg13g2_sdf* $cell]} {
                continue
            }
            set clocks [get_property $pin clocks]
            if {$clocks eq ""} {
                # spare flops wait with their clock pins tied low; any other register must have a clock
                if {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
                    error "[get_full_name $pin] has no clock"
                }
                continue
            }
            if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} {
                continue
            }
            lappend registers [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
        foreach pin [get_pins -hierarchical */A_CLK] {
            set clocks [get_property $pin clocks]
            if {$clocks eq ""} {
                error "[get_full_name $pin] has no clock"
            }
            if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} {
                continue
            }
            lappend memories [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
        foreach {kind values} [list registers $registers memories $memories] {
            if {[llength $values] == 0} {
                continue
            }
            set early [lsort -real [lmap value $values {lindex $value 0}]]
            set late [lsort -real [lmap value $values {lindex $value 1}]]
            set count [llength $values]
            puts $out [format "%-6s %-9s %6d %9.3f %9.3f %9.3f %9.3f" $clock $kind $count [lindex $early 0] \
                [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * $count)}] \
                [expr {[tcl::mathop::+ {*}$late] / $count}] [lindex $late end]]
        }
        if {[llength $registers] == 0} {
            error "no register clock pin of $clock found"
        }
    }
}

# test inputs
# They are timed apart, from a clean edge at zero at the port and with the derates of the constraints, so
# that neither the functional mode's case analysis nor the port's budgets count.
if {$::env(INTEGRATION_PART) eq "inputs"} {
    puts $out ""
    puts $out [format "%-9s %6s %9s" input pins settle_ns]
    foreach port {scan_en test_mode} {
        set loads {}
        set nets [get_nets $port]
        while {[llength $nets] > 0} {
            set next {}
            foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
                    lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    lappend loads $pin
                }
            }
            set nets $next
        }
        set latest 0.0
        set count 0
        foreach pin $loads {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                continue
            }
            incr count
            set latest [expr {max($latest, $arrival)}]
        }
        if {$count == 0} {
            error "no pin behind $port"
        }
        puts $out [format "%-9s %6d %9.3f" $port $count $latest]
    }
}
close $out
puts [exec cat $::env(INSERTION_FILE)]
