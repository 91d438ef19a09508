set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# libraries
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# A stage that times several corners lists them in corners first. Each corner reads the libraries of its
# own variable, such as SLOW_LIBS.
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

# design
if {$previous eq ""} {
    read_verilog $::env(NETLIST)
    link_design $design
} else {
    read_db $build_dir/$previous.odb
}
read_sdc $::env(SDC)
set_dont_use $dont_use

# wires
foreach {layer values} $layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
if {$previous ne ""} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc write_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}
