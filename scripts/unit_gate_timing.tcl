# Timing of the unit clock gates on the final layout, one mode and corner a session: for each unit gate the
# arrival of its clock pin against the mean register arrival, and the setup and hold slack of its enable.
# Fails if a unit gate is missing, untimed or misses either check.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)
set ::SIGNOFF_MODE $::env(GATE_TIMING_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set mode $::env(GATE_TIMING_MODE)
set corner $::env(GATE_TIMING_CORNER)
set failed 0

# mean register arrival on clk
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {$clocks eq "" || [lsearch -exact [get_property $clocks full_name] clk] < 0} {
        continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
    puts "FAIL no register clocked by clk"
    exit 1
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set out [open $::env(GATE_TIMING_FILE) w]
puts $out [format "%-5s %-6s %-18s %8s %8s %9s %9s %8s %8s" mode corner gate clock_ns early_ns setup_ns hold_ns x_um y_um]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates [get_cells u_gate_*.u_cell]
if {[llength $gates] == 0} {
    puts "FAIL no unit clock gate found"
    exit 1
}
foreach gate $gates {
    set name [string map {.u_cell {}} [get_full_name $gate]]
    set clock_pin [get_pins [get_full_name $gate]/CLK]
    set enable_pin [get_pins [get_full_name $gate]/GATE]
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    set setup [get_property $enable_pin slack_max]
    set hold [get_property $enable_pin slack_min]
    if {$setup eq "" || $hold eq "" || $setup > 1e20 || $hold > 1e20} {
        puts "FAIL $name: enable untimed in $mode at $corner"
        set failed 1
        continue
    }
    lassign [[$block findInst [get_full_name $gate]] getLocation] x y
    puts $out [format "%-5s %-6s %-18s %8.3f %8.3f %9.3f %9.3f %8.1f %8.1f" $mode $corner $name $clock_arrival \
        [expr {$register_arrival - $clock_arrival}] $setup $hold [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$setup < 0 || $hold < 0} {
        puts "FAIL $name: enable slack setup $setup, hold $hold ns in $mode at $corner"
        set failed 1
    }
}
close $out
exit $failed
