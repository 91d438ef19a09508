set top $::env(DESIGN)
set netlist $::env(NETLIST)
set reports [file dirname $netlist]

set_thread_count $::env(SYNTH_THREADS)

# cells
# Scan flops come in after the floorplan and delay cells are left to hold repair. Flops are held to the one plain
# kind that has a scan twin, and clock gates are the kit's gate with a test enable.
read_liberty {*}$::env(LIB_FILES)
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2
    sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_dlygate4sd*
}
read_lef {*}$::env(LEF_FILES)

# registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
# units are kept only to name their cells, and logic is still optimized across them
set_keep_hierarchy -all -across
read_sdc -read_dir /opt/signoff $::env(SDC)

# an always-enabled clock gate would be dropped unless held
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]

# clock gating
# Registers that load only on an enable get a gate of the kit in place of the multiplexer that holds them,
# where at least CLOCK_GATE_MIN_BITS bits share the enable. The test enables are tied here and joined to
# scan_en after the floorplan.
if {$::env(CLOCK_GATE_MIN_BITS) > 0} {
    set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)
}

synthesize -stages $::env(STAGES)

# reports
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_estimate > $reports/synth_estimate.rpt
write_register_record -flat $reports/synth_registers.tsv

# counts by unit
# Logic cells leave out buffers and tie cells, and the SRAMs are counted apart from the area.
set columns {cells buffers ties logic flops area macros}
foreach column $columns {
    set count(total,$column) 0
}
foreach cell [get_cells *] {
    set unit $top
    if {[regexp {^([^./]+)[./]} [get_full_name $cell] -> head]} {
        regsub {_[0-9]+$} $head {} unit
    }
    if {![info exists count($unit,cells)]} {
        foreach column $columns {
            set count($unit,$column) 0
        }
    }
    set kind [get_property $cell ref_name]
    set found {}
    if {[get_property $cell is_macro]} {
        lappend found macros
    } else {
        lappend found cells
        if {[get_property $cell is_buffer]} {
            lappend found buffers
        } elseif {[string match sg13g2_tie* $kind]} {
            lappend found ties
        } else {
            lappend found logic
        }
        if {[string match sg13g2_dfr* $kind]} {
            lappend found flops
        }
    }
    foreach column $found {
        incr count($unit,$column)
        incr count(total,$column)
    }
    if {![get_property $cell is_macro]} {
        set area [get_property $cell area]
        set count($unit,area) [expr {$count($unit,area) + $area}]
        set count(total,area) [expr {$count(total,area) + $area}]
    }
}

set units [lsort [lsearch -all -inline -not [lsort -unique [lmap key [array names count] {lindex [split $key ,] 0}]] total]]
set layout "%-16s %8s %8s %6s %8s %7s %11s %7s"
set table [open $reports/synth_units.rpt w]
puts $table [format $layout unit {*}$columns]
foreach unit [concat $units total] {
    set row [lmap column $columns {set count($unit,$column)}]
    puts $table [format $layout $unit {*}[lreplace $row 5 5 [format %.0f [lindex $row 5]]]]
}
close $table

write_netlist -flat -paths $netlist
