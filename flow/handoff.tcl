set part $::env(HANDOFF_PART)
set handoff_dir $::env(HANDOFF_DIR)
if {$part ne "layout"} {
    set corners [list $part]
}
set ::clock_tree_built 1
set previous finish
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

if {$part eq "layout"} {
    # notch corner
    set outline [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
            set notch_x $x
            set notch_y $y
        }
    }

    # outline
    # the abstract blocks every layer outside a polygon die, so the notch goes free and the overlap layer
    # carries the outline
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    set overlap [$tech findLayer OVERLAP]
    odb::dbObstruction_create $block $overlap [$outline xMin] [$outline yMin] $notch_x [$outline yMax]
    odb::dbObstruction_create $block $overlap $notch_x [$outline yMin] [$outline xMax] $notch_y
    $block setDieArea [odb::new_Rect [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]

    # abstract and netlist
    write_abstract_lef $handoff_dir/$design.lef
    write_verilog -remove_cells $fill_cells $handoff_dir/$design.v
} else {
    # parasitics
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $handoff_dir/${design}_$part.spef
    read_spef -corner $part $handoff_dir/${design}_$part.spef

    # timing model
    write_timing_model -corner $part -library_name ${design}_$part $handoff_dir/${design}_$part.lib
}
