# Endpoints that each exception of the constraints covers in one mode at the slow corner of the final
# layout, grouped by the kind of pin, for the record of the sign-off.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)
set ::SIGNOFF_MODE $::env(COVERAGE_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# endpoints of the paths between two points, as kind of pin and count
proc endpoints {delay args} {
    set file [file join $::env(COVERAGE_DIR) paths.txt]
    report_checks -path_delay $delay {*}$args -group_path_count 100000 -endpoint_path_count 1 \
        -format end > $file
    set stream [open $file]
    set kinds {}
    set count 0
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+)/(\w+) \((\w+)\)} $line -> inst pin cell]} {
            regsub {\[[0-9]+\]} [string map {\\ ""} $inst] {[*]} register
            regsub {\[[0-9]+\]} $register {[*]} register
            regsub {\$_[A-Z0-9_]+$} $register {} register
            dict incr kinds "$pin of $register"
            incr count
        } elseif {[regexp {^(\w+(\[[0-9]+\])?) \((output|input)\)} $line -> port]} {
            dict incr kinds "port $port"
            incr count
        }
    }
    close $stream
    return [list $count $kinds]
}

set out [open [file join $::env(COVERAGE_DIR) coverage_$::env(COVERAGE_MODE).txt] w]
# Each hold exception names the same points as the bound above it, so it covers the same endpoints.
set cases {
    "max_delay from the resets" {max -from {rst_n presetn}}
    "max_delay clk to pclk" {max -from clk -to pclk}
    "max_delay pclk to clk" {max -from pclk -to clk}
}
foreach {title spec} $cases {
    set delay [lindex $spec 0]
    set options {}
    foreach {flag names} [lrange $spec 1 end] {
        if {$names in {clk pclk}} {
            lappend options $flag [get_clocks $names]
        } else {
            lappend options $flag [get_ports $names]
        }
    }
    lassign [endpoints $delay {*}$options] count kinds
    puts $out "$title: $count endpoints"
    dict for {kind number} $kinds {
        puts $out "    $number  $kind"
    }
}
close $out
puts [exec cat [file join $::env(COVERAGE_DIR) coverage_$::env(COVERAGE_MODE).txt]]
