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

# spare cells
# Once placed, the spare cells are fixed, and no later stage may remove, move or resize one.
proc spare_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [[$inst getMaster] getName]
            dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}
set spares_at_start [spare_cells]

proc check_spare_cells {stage} {
    set cells [spare_cells]
    if {[dict size $cells] == 0 && [dict size $::spares_at_start] == 0} {
        return
    }
    set problems {}
    dict for {name entry} $::spares_at_start {
        if {![dict exists $cells $name]} {
            lappend problems "$name removed"
        } elseif {[lindex [dict get $cells $name] 0] ne [lindex $entry 0]} {
            lappend problems "$name resized to [lindex [dict get $cells $name] 0]"
        } elseif {[dict get $cells $name] ne $entry} {
            lappend problems "$name moved"
        }
    }
    set masters {}
    foreach name [dict keys $cells] {
        dict incr masters [lindex [dict get $cells $name] 0]
        if {![[$::block findInst $name] isFixed]} {
            lappend problems "$name not fixed"
        }
    }
    set kinds [join [lmap {master count} $masters {list $count $master}] {, }]
    puts "spare cells after $stage: [dict size $cells] ($kinds), [dict size $::spares_at_start] at the start\
        of the stage, [llength $problems] removed, moved, resized or not fixed"
    if {[llength $problems] > 0} {
        error "spare cells: [join [lrange $problems 0 9] {, }]"
    }
}

proc write_stage {name} {
    check_spare_cells $name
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

