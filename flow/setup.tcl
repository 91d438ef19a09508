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
# Each corner gets the capacitance of the sign-off's corner; a stage that reads the slow libraries alone
# takes the slow corner's.
proc set_corner_wires {corner args} {
    set scale [dict get $::corner_capacitance $corner]
    foreach {layer values} $::layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] \
            -capacitance [expr {[lindex $values 1] * $scale}] {*}$args
    }
    foreach {via resistance} $::via_resistance {
        set_layer_rc -via $via -resistance $resistance {*}$args
    }
    set_wire_rc -signal -layer Metal3 {*}$args
    set_wire_rc -clock -layer Metal4 {*}$args
}
if {[info exists corners]} {
    foreach corner $corners {
        set_corner_wires $corner -corner $corner
    }
} else {
    set_corner_wires slow
}

# Extracted wires: the nominal SPEF is written as it is, and each corner reads a copy whose capacitance
# unit carries the corner's factor, as the sign-off scales it.
proc read_corner_parasitics {spef} {
    set stream [open $spef]
    set text [read $stream]
    close $stream
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$spef has no capacitance unit of 1 PF"
    }
    foreach corner $::corners {
        set copy "[file rootname $spef]_$corner.spef"
        set stream [open $copy w]
        puts -nonewline $stream [regsub -line {^\*C_UNIT 1 PF$} $text \
            "*C_UNIT [dict get $::corner_capacitance $corner] PF"]
        close $stream
        read_spef -corner $corner $copy
    }
}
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

# The routed wires are extracted by the sign-off's own extractor from a DEF of the stage, since the layout
# tool's extraction reads nets under 10 fF about 9% heavier and put the routed setup slack 0.1 ns under the
# sign-off's.
proc extract_corners {name {folder ""}} {
    if {$folder eq ""} {
        set folder $::build_dir
    }
    set def $folder/${name}_extract.def
    set spef $folder/$name.spef
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules \
        openroad -no_splash -exit [file join $::flow_dir .. scripts extract_parasitics.tcl] \
        > $folder/${name}_extract.log 2>@ stderr
    file delete $def
    read_corner_parasitics $spef
}

