set corners {slow fast}
set ::clock_tree_built 1
set previous cts
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

proc report_slack {title} {
    foreach corner $::corners {
        puts [format "%s, %s: setup %.3f ns (tns %.2f), hold %.3f ns (tns %.2f)" $title $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# The router stops with an error where the wires need more tracks than there are, and the stage ends
# there, ahead of detailed routing. Gcell edges over their adjusted capacity, which the report lists, are
# counted for the record, since the adjustment is a reserve for the detailed router.
proc route_globally {args} {
    set report $::build_dir/route_congestion.rpt
    file delete -force $report
    if {[catch {global_route -congestion_report_file $report {*}$args} message]} {
        puts "route: global routing overflows ($message), see $report"
        exit 1
    }
    set edges 0
    set tracks 0
    if {[file exists $report]} {
        set stream [open $report]
        foreach line [split [read $stream] \n] {
            if {[regexp {congestion:([0-9]+)} $line -> excess]} {
                incr edges
                incr tracks $excess
            }
        }
        close $stream
    }
    puts "route: $edges gcell edges over their adjusted capacity by $tracks tracks"
}

# global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
route_globally
estimate_parasitics -global_routing
report_slack "global route"

# repair on global routes
# Limits are repaired in any case, timing only where a corner misses its margin.
set timing_missed 0
foreach corner $corners {
    if {[sta::worst_slack -max -corner $corner] < $setup_margin_ns ||
        [sta::worst_slack -min -corner $corner] < $hold_margin_ns} {
        set timing_missed 1
    }
}
global_route -start_incremental
repair_design -slew_margin $electrical_margin_pct -cap_margin $electrical_margin_pct
if {$timing_missed} {
    repair_timing -setup -hold -setup_margin $setup_margin_ns -hold_margin $hold_margin_ns -skip_pin_swap
}
detailed_placement
route_globally -end_incremental
estimate_parasitics -global_routing
report_slack "repaired global route"

# antennas
repair_antennas $antenna_cell
check_placement

# detailed route
lassign $signal_layers bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route -output_drc $build_dir/route_drc.rpt {*}$route_options

# repair on extracted wires
# Detours through the memory channels make some nets far heavier than their global routes. The repair is
# made again on the extracted wires, and every net whose cells were added, moved or resized loses its wire
# and is routed anew.
extract_corners route
report_slack "detailed route"

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_design -slew_margin $electrical_margin_pct -cap_margin $electrical_margin_pct
repair_timing -setup -hold -setup_margin $setup_margin_ns -hold_margin $hold_margin_ns -skip_pin_swap
detailed_placement
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
route_globally -end_incremental
detailed_route -output_drc $build_dir/route_drc.rpt {*}$route_options
puts "route: [dict size $touched] nets routed again after the repair"

extract_corners route
report_slack "repaired detailed route"
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
puts "route: $violations router violations, $antennas antenna violations"

# fill
filler_placement $fill_cells
check_placement
global_connect

write_stage route
