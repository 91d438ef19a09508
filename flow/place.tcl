set previous global_place
source [file join [file dirname [info script]] setup.tcl]

# bit slices
source $flow_dir/slices.tcl

# read registers and tie cells under the memory pins
source $flow_dir/memory_pins.tcl

# The incremental pass runs without timing, because with slice regions the timing-driven mode stops on an
# internal error of the placer. Timing weights from the first global placement still shape the rest.
global_placement -incremental -density $place_density

# clock gates beside their registers
source $flow_dir/clock_gates.tcl

# scan chains
source $flow_dir/scan_enable.tcl
source $flow_dir/scan_chains.tcl

# spare cells
# They come after the stitching, which would otherwise take the spare flops into the chains.
source $flow_dir/spare_cells.tcl

# port buffers
# The buffers start at their ports and legalization moves them into the nearest rows, so they keep the
# sides of their pins.
buffer_ports -inputs -outputs

# The timing repair removes buffers, port buffers included, so the nets between the ports and their single
# buffers are kept as they are. A port that already drives a single buffer, one that the global placement's
# repair added, keeps it too.
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set cell [lindex [get_lib_cells -quiet */[[[[lindex [$net getITerms] 0] getInst] getMaster] getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
        $net setDoNotTouch 1
    }
}

# repair and legalization
# Cells are legalized before the timing repair, so that it sees their final places. The slice flops stay
# fixed until legalization is done, then they are freed to move within their regions.
estimate_parasitics -placement
repair_design
# Pin swaps are left out because they rebuild arithmetic cones, which the proof of the placed netlist against
# the RTL then takes over half an hour to settle; without them it takes seconds and setup still closes.
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
detailed_placement
foreach inst $slice_flops {
    $inst setPlacementStatus PLACED
}

# The inferred clock gates are fixed where the split put them. The tree builder moved a gate whose group holds
# a far register 145 um towards it, 174 um from the centre of its registers.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master && ![string match $unit_clock_gates [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage place
