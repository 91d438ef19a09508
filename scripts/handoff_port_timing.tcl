set view $::env(PORT_TIMING_VIEW)
set design $::env(DESIGN)

# design
if {$view eq "flat"} {
    foreach lib $::env(PORT_TIMING_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(PORT_TIMING_NETLIST)
    link_design $design
    read_spef $::env(PORT_TIMING_SPEF)
} else {
    # the model as one instance under a top with its ports
    read_liberty $::env(PORT_TIMING_MODEL)
    set cell [lindex [get_lib_cells */$design] 0]
    set ports {}
    set members [$cell liberty_port_iterator]
    while {[$members has_next]} {
        set port [$members next]
        if {![$port is_pwr_gnd]} {
            set range ""
            regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
            lappend ports [list [get_property $port direction] $range [$port name]]
        }
    }
    $members finish
    set top ${design}_model_top
    set wrapper [file rootname $::env(PORT_TIMING_OUT)]_top.v
    set stream [open $wrapper w]
    puts $stream "module $top ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        puts $stream "  [join $port];"
    }
    puts $stream "  $design block ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design $top
}
read_sdc $::env(PORT_TIMING_SDC)

# port timing
# Each port's worst path gives its figure against the edge of its clock at the clock's port: an input's
# setup is the period less the latest arrival that meets its checks, and its hold the earliest arrival
# that meets them. An output's clock-to-output times are its latest and earliest arrivals. A port whose
# paths reach no check keeps a required time of exactly zero, and is untimed.
sta::find_requireds
set stream [open $::env(PORT_TIMING_OUT) w]
puts $stream "port\tcheck\tclock\tns"
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
}
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
    lassign $port name port
    if {$name in $clock_ports} {
        continue
    }
    set pin [sta::get_port_pin $port]
    set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
    set direction [get_property $port direction]
    foreach side {max min} {
        set check [dict get {input {max setup min hold} output {max output_max min output_min}} $direction $side]
        if {$constant} {
            puts $stream "$name\t$check\t-\tconstant"
            continue
        }
        set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
        if {$path eq "NULL" || [$path required] == 0.0 || ![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} {
            puts $stream "$name\t$check\t-\tuntimed"
            continue
        }
        if {$clock eq "unclocked"} {
            puts $stream "$name\t$check\t-\tunclocked"
            continue
        }
        set period [[sta::find_clock $clock] period]
        switch $check {
            setup { set value [expr {$period - [$path required]}] }
            hold { set value [$path required] }
            default { set value [$path arrival] }
        }
        puts $stream [format "%s\t%s\t%s\t%.4f" $name $check $clock [expr {$value * 1e9}]]
    }
}
close $stream
