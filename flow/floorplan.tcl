set previous ""
source [file join [file dirname [info script]] setup.tcl]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# frozen cell area
# The outline follows the figure frozen with the RTL, and a netlist that has grown or shrunk from its own
# figure stops the flow here rather than silently filling the core to another share.
set scan_area_um2 [expr {[[[ord::get_db] findMaster $scan_master] getWidth] * [[[ord::get_db] findMaster $scan_master] getHeight] / double($dbu * $dbu)}]
set netlist_area_um2 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
        set netlist_area_um2 [expr {$netlist_area_um2 + $scan_area_um2}]
    } else {
        set netlist_area_um2 [expr {$netlist_area_um2 + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "netlist: %.0f um2 of cells with scan flops, its figure %.0f um2, outline sized for %.0f um2" \
    $netlist_area_um2 $cell_area_um2 $outline_cell_area_um2]
if {abs($netlist_area_um2 - $cell_area_um2) > $frozen_area_tolerance * $cell_area_um2} {
    error [format "the netlist's cell area %.0f um2 differs from the frozen %.0f um2 by more than %.0f%%" \
        $netlist_area_um2 $cell_area_um2 [expr {100.0 * $frozen_area_tolerance}]]
}

# outline
# The die is the notched rectangle and the core is the die inset by the margin, so both notches have the
# same size. The die height solves core area = (a H - 2m)(H - 2m) - n a H^2 for the wanted core area.
set sram_master_object [[ord::get_db] findMaster $sram_master]
set sram_width_um [expr {[$sram_master_object getWidth] / double($dbu)}]
set sram_height_um [expr {[$sram_master_object getHeight] / double($dbu)}]
set core_area_um2 [expr {($outline_cell_area_um2 + $sram_count * $sram_width_um * $sram_height_um) / $target_utilization}]

set notch_share [expr {$notch_width_fraction * $notch_height_fraction}]
set qa [expr {$aspect_ratio * (1.0 - $notch_share)}]
set qb [expr {-2.0 * $core_margin_um * ($aspect_ratio + 1.0)}]
set qc [expr {4.0 * $core_margin_um ** 2 - $core_area_um2}]
set die_height [expr {(-$qb + sqrt($qb ** 2 - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
set die_width [expr {$aspect_ratio * $die_height}]

set core_x0 [expr {ceil($core_margin_um / $site_width_um) * $site_width_um}]
set core_y0 [expr {ceil($core_margin_um / $row_height_um) * $row_height_um}]
set core_width [snap [expr {$die_width - 2.0 * $core_margin_um}] $site_width_um]
set core_height [snap [expr {$die_height - 2.0 * $core_margin_um}] $row_height_um]
set notch_width [snap [expr {$notch_width_fraction * $die_width}] $site_width_um]
set notch_height [snap [expr {$notch_height_fraction * $die_height}] $row_height_um]
set die_width [expr {$core_width + 2.0 * $core_x0}]
set die_height [expr {$core_height + 2.0 * $core_y0}]

set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 [expr {$notch_y - $core_y0}] \
    [expr {$notch_x - $core_x0}] [expr {$notch_y - $core_y0}] [expr {$notch_x - $core_x0}] $core_y1 $core_x0 $core_y1]

set notched_core_um2 [expr {$core_width * $core_height - $notch_width * $notch_height}]
puts [format "outline: die %.2f x %.2f um, notch %.2f x %.2f um, notched core %.0f um2, planned utilization %.4f" \
    $die_width $die_height $notch_width $notch_height $notched_core_um2 \
    [expr {($outline_cell_area_um2 + $sram_count * $sram_width_um * $sram_height_um) / $notched_core_um2}]]
puts [format "utilization: the netlist with scan flops fills %.4f of the frozen outline" \
    [expr {($netlist_area_um2 + $sram_count * $sram_width_um * $sram_height_um) / $notched_core_um2}]]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site

# tracks
foreach {layer pitch} $track_pitch {
    set offset {0.0 0.0}
    if {[dict exists $track_offset $layer]} {
        set offset [dict get $track_offset $layer]
    }
    make_tracks $layer -x_pitch [lindex $pitch 0] -y_pitch [lindex $pitch 1] \
        -x_offset [lindex $offset 0] -y_offset [lindex $offset 1]
}
if {[info exists ::env(TRACK_HOOK)]} {
    source $::env(TRACK_HOOK)
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# scan flops
# Every flop becomes the scan flop before the grid is built. The scan data and enable pins stay open until
# the chains are stitched after global placement. A flop whose inverted output is used gets an inverter.
set scan_master_object [[ord::get_db] findMaster $scan_master]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
set swapped 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $flop_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master_object $name]
    foreach pin {D CLK RESET_B Q} {
        if {[dict exists $nets $pin]} {
            [$scan_flop findITerm $pin] connect [dict get $nets $pin]
        }
    }
    if {[dict exists $nets Q_N]} {
        if {![dict exists $nets Q]} {
            set output [odb::dbNet_create $block "${name}_true"]
            [$scan_flop findITerm Q] connect $output
            dict set nets Q $output
        }
        set inverter [odb::dbInst_create $block $inverter_master "${name}_inverse"]
        [$inverter findITerm A] connect [dict get $nets Q]
        [$inverter findITerm Y] connect [dict get $nets Q_N]
    }
    incr swapped
}
puts "scan flops: $swapped flops swapped to $scan_master"

# memories
# Each sector's pair faces its pins into a shared channel: the branch 0 memory on top in N, the branch 1
# memory below it in FS. Pairs are stacked from the north edge down along the west edge.
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] ne $sram_master} {
        error "unexpected macro [$inst getName] of [$master getName]"
    }
    if {![regexp $sram_path_pattern [$inst getName] -> path]} {
        error "no path number in the memory name [$inst getName]"
    }
    dict set srams $path $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5}} {
    error "expected memories for paths 0 to 5, found [lsort [dict keys $srams]]"
}

set channel_rows [expr {int(ceil($channel_um / $row_height_um))}]
set channel_height [expr {$channel_rows * $row_height_um}]
set stack_x $core_x0
set stack_x1 [expr {$stack_x + $sram_width_um}]
set cursor $core_y1
set channels {}
for {set sector 0} {$sector < 3} {incr sector} {
    set upper [dict get $srams [expr {2 * $sector}]]
    set lower [dict get $srams [expr {2 * $sector + 1}]]
    set upper_y [expr {$core_y0 + floor(($cursor - $sram_height_um - $core_y0) / $row_height_um) * $row_height_um}]
    set channel_y [expr {$upper_y - $channel_height}]
    set lower_y [expr {$channel_y - $sram_height_um}]
    if {$lower_y < $core_y0} {
        error "the memory stack does not fit the core height of $core_height um"
    }
    $upper setOrient R0
    $upper setLocation [expr {round($stack_x * $dbu)}] [expr {round($upper_y * $dbu)}]
    $upper setPlacementStatus FIRM
    $lower setOrient MX
    $lower setLocation [expr {round($stack_x * $dbu)}] [expr {round($lower_y * $dbu)}]
    $lower setPlacementStatus FIRM
    lappend channels [list $channel_y $upper_y]
    set cursor [expr {$lower_y - $pair_gap_um}]
}
puts [format "memories: stack from %.2f to %.2f um, %.2f um channels" $cursor $core_y1 $channel_height]

# channel fences
# Each channel is an exclusive region of the cells of its two memory wrappers, so that global placement
# keeps other logic out of it and leaves its tracks to the memory buses. The regions are dropped after
# placement, so that repair and hold cells can stand next to the pins.
set sector 0
foreach channel $channels {
    lassign $channel y0 y1
    set region [odb::dbRegion_create $block "channel_$sector"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($stack_x * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($stack_x1 + $macro_halo_x_um) * $dbu)}] [expr {round($y1 * $dbu)}]
    odb::dbGroup_create $region "channel_$sector"
    incr sector
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp "^$sram_path_pattern\\." [$inst getName] -> path]} {
        continue
    }
    [$block findGroup "channel_[expr {$path / 2}]"] addInst $inst
}

# keep-outs
cut_rows -halo_width_x $macro_halo_x_um -halo_width_y $macro_halo_y_um

# The strip between the west edge of the die and the stack is too narrow to carry the read buses that
# the router would otherwise run down it. It is closed beside each memory, and stays open beside the
# channels for the scan pins.
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    foreach layer $routing_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] 0 [$box yMin] [$box xMin] [$box yMax]
    }
}

# Soft blockages at the east end of each channel keep the placer from filling the mouth that the
# memory buses leave through.
foreach channel $channels {
    lassign $channel y0 y1
    set mouth [odb::dbBlockage_create $block \
        [expr {round(($stack_x1 - $mouth_depth_um) * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($stack_x1 + $mouth_reach_um) * $dbu)}] [expr {round($y1 * $dbu)}]]
    $mouth setSoft
}

# The rows below the stack form a pocket whose wires can leave only to the east, past the mouth of the
# lowest channel, so nothing is placed there.
odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($stack_x1 * $dbu)}] [expr {round(($cursor + $pair_gap_um) * $dbu)}]

# sample pins on the notch
# Data goes along the notch floor and control up the notch wall, both starting near the inner corner. The
# pins stand off the notch edge by the layer spacing.
set pin_length 0.72
set floor_pitch [expr {$notch_pin_pitch_tracks * [lindex [dict get $track_pitch $pin_layer_vertical] 0]}]
set wall_pitch [expr {$notch_pin_pitch_tracks * [lindex [dict get $track_pitch $pin_layer_horizontal] 1]}]
set floor_x [snap [expr {$notch_x + $notch_pin_inset_um}] $floor_pitch]
for {set bit 0} {$bit < 32} {incr bit} {
    place_pin -pin_name "s_axis_tdata\[$bit\]" -layer $pin_layer_vertical -pin_size [list 0.2 $pin_length] \
        -location [list [expr {$floor_x + $bit * $floor_pitch}] [expr {$notch_y - $notch_pin_offset_um - $pin_length / 2}]]
}
set wall_y [snap [expr {$notch_y + $notch_pin_inset_um}] $wall_pitch]
set wall_pins {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser[0] s_axis_tuser[1] s_axis_tuser[2] s_axis_tuser[3]}
foreach pin $wall_pins {
    place_pin -pin_name $pin -layer $pin_layer_horizontal -pin_size [list $pin_length 0.2] \
        -location [list [expr {$notch_x - $notch_pin_offset_um - $pin_length / 2}] $wall_y]
    set wall_y [expr {$wall_y + $wall_pitch}]
}

# other pins
# The pins stand where release 1.0 froze them, so that a chip can take this block in place of an earlier
# release. Their places come from the table of release 1.1's abstract, which the notch pins above match.
set placed_pins {}
set table [open $flow_dir/pin_places.tsv]
foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[lindex $fields 0] eq "size"} {
        continue
    }
    lassign $fields name direction use layer x0 y0 x1 y1
    if {$use ne "SIGNAL" || [$block findBTerm $name] eq "NULL"} {
        continue
    }
    if {$name in $placed_pins} {
        error "pin table: $name has more than one shape"
    }
    lappend placed_pins $name
    if {[string match s_axis_* $name]} {
        continue
    }
    place_pin -pin_name $name -layer $layer -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
close $table
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
        error "pin table: no place for [$bterm getName]"
    }
}

# power grid
# Metal5 straps sit midway between two rails, so the via stacks of the rails pass beside them. Over a rail
# a strap cut that rail off from the TopMetal1 straps, and whole rows then hung on one distant via.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# The straps and the memory grid go first, and the rails join the TopMetal1 straps in a second pass. In one
# pass with the rails, Metal5 straps parallel to the rails leave the grid unable to close its channels.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid straps -layer Metal5 -width $metal5_strap_width_um \
    -pitch $metal5_strap_pitch_um -offset $metal5_strap_offset_um
add_pdn_stripe -grid straps -layer TopMetal1 -width $topmetal1_strap_width_um \
    -pitch $topmetal1_strap_pitch_um -offset $topmetal1_strap_offset_um -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# The memories' supply pins run upright on Metal4, so Metal5 straps across them make the connection.
define_pdn_grid -name memories -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $sram_strap_width_um \
    -pitch $sram_strap_pitch_um -offset $sram_strap_offset_um
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
pdngen

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $topmetal1_strap_width_um \
    -pitch $topmetal1_strap_pitch_um -offset $topmetal1_strap_offset_um -extend_to_boundary
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage floorplan
