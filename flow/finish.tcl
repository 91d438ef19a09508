set corners {slow fast}
set ::clock_tree_built 1
set previous route
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# final views
# The netlist leaves out the fill, which has no function and no ports.
check_placement
check_spare_cells finish
write_db $build_dir/finish.odb
write_def $build_dir/finish.def
write_verilog -remove_cells $fill_cells $build_dir/finish.v

# layout
set script_dir [file join $flow_dir .. scripts]
exec python3 [file join $script_dir merge_gds.py] $build_dir/finish.def $build_dir/$design.gds \
    --lef $::env(TECH_LEF) --lef $::env(CELL_LEF) --lef $::env(SRAM_LEF) \
    --layout $::env(CELL_GDS) --layout $::env(SRAM_GDS) \
    --map $::env(PLATFORM_DIR)/sg13g2.map --top $design >@ stdout 2>@ stderr
exec python3 [file join $script_dir layout_picture.py] $build_dir/finish.def $build_dir/finish.png >@ stdout 2>@ stderr

# parasitics
# The extraction serves this stage's own report. Sign-off extracts again with the same rules and scales the
# capacitance by its corners, and each corner here reads the same scaled copy.
extract_corners finish
report_design_area
foreach corner $corners {
    puts [format "finish, %s: setup %.3f ns (tns %.2f), hold %.3f ns (tns %.2f)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
