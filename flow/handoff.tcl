set part $::env(HANDOFF_PART)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
set script_dir [file join [file dirname [file normalize [info script]]] .. scripts]
set ::clock_tree_built 1
set previous finish
if {$part eq "layout"} {
    set corners {slow fast}
} else {
    set view_mode $::env(HANDOFF_MODE)
    set view_corner $::env(HANDOFF_CORNER)
    set corners [list $view_corner]
    set ::SIGNOFF_MODE $view_mode
}
if {$part eq "constraints"} {
    source $script_dir/handoff_sdc.tcl
}
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
if {$part ne "layout"} {
    source $::env(HANDOFF_TIMING_HOOK)
}

if {$part eq "layout"} {
    # parasitics
    extract_corners $design $work_dir
    foreach corner $corners {
        file rename -force $work_dir/${design}_$corner.spef $handoff_dir/${design}_$corner.spef
    }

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
} elseif {$part eq "constraints"} {
    read_spef -corner $view_corner $handoff_dir/${design}_$view_corner.spef
    write_sdc_alone $handoff_dir/${design}_${view_mode}_$view_corner.sdc \
        "$design in $view_mode mode at the $view_corner corner"
    set stream [open $work_dir/${view_mode}_${view_corner}_arrival.txt w]
    dict for {clock mean} $sdc_mean_arrival {
        puts $stream "$clock $mean"
    }
    close $stream
    write_sdc -digits 6 $work_dir/${view_mode}_${view_corner}_flow.sdc
} else {
    read_spef -corner $view_corner $handoff_dir/${design}_$view_corner.spef
    write_timing_model -corner $view_corner -library_name ${design}_${view_mode}_$view_corner \
        $handoff_dir/${design}_${view_mode}_$view_corner.lib
    write_sdc -digits 6 $work_dir/${view_mode}_${view_corner}_read.sdc
}
