set design epinal_abd

# outline
# The outline was sized at the RTL freeze from the cell area of that netlist with every flop counted as a
# scan flop, and stays as frozen. The netlist's own figure, counted the same way, is held apart: a netlist
# that moves from it by more than the tolerance stops the flow. Clock gating took out the multiplexers
# that held the enabled registers and so lowered the netlist's figure, not the outline.
set outline_cell_area_um2 990383
set cell_area_um2 895726
set frozen_area_tolerance 0.01
set target_utilization 0.53
set outline_tolerance 0.005
# placement, the tree and repair add about two points to the frozen netlist
set utilization_tolerance 0.04
set aspect_ratio 1.4
set notch_width_fraction 0.30
set notch_height_fraction 0.35
set core_margin_um 7.56

# rows and tracks
set site CoreSite
set row_height_um 3.78
set site_width_um 0.48
set track_pitch {
    Metal1 {0.48 0.42}
    Metal2 {0.48 0.42}
    Metal3 {0.48 0.42}
    Metal4 {0.48 0.42}
    Metal5 {0.48 0.42}
    TopMetal1 {2.28 2.28}
    TopMetal2 {4.00 4.00}
}
set track_offset {
    TopMetal1 {1.64 1.64}
    TopMetal2 {2.00 2.00}
}

# memories
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_count 6
set sram_path_pattern {u_memory_([0-9]+)}
set channel_um 130.0
set pair_gap_um 7.56
set macro_halo_x_um 10.0
set macro_halo_y_um 3.78
set mouth_depth_um 40.0
set mouth_reach_um 60.0

# cells under the memory pins
# Read registers stay within reach of their output pin across the row, in the rows nearest the pin edge,
# and the floorplan check holds their outlines to a distance from the pin.
set memory_pin_rows 4
set memory_pin_reach_um 4.8
set memory_tie_span_um 8.0
set read_register_distance_um 10.0

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set sample_pins {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid s_axis_tready}
set result_pins {m_axis_tdata[*] m_axis_tlast m_axis_tvalid m_axis_tready clk rst_n}
set apb_pins {apb_* pclk presetn}
set scan_pins {scan_in[*] scan_out[*] scan_en test_mode}
set notch_pin_inset_um 20.0
set notch_pin_pitch_tracks 4
# The router reads the edge of the notch as an obstruction, so notch pins keep the Metal2 and Metal3 spacing
# from it.
set notch_pin_offset_um 0.21

# layers
set signal_layers {Metal2 Metal5}
set routing_layers {Metal2 Metal3 Metal4 Metal5}
set clock_layers {Metal2 Metal5}
set top_signal_layer Metal5
set grid_layers {Metal1 Metal5 TopMetal1}

# wire estimates
# Resistance and capacitance per um of each layer, as the kit's flow fits them to its extraction, and the
# resistance of each via cut as the extraction and the sign-off take it. Estimates from the LEF's own values
# read 40% under the extracted capacitance of routed nets.
set layer_rc {
    Metal1 {8.54576e-3 1e-10}
    Metal2 {2.53519e-3 1.69121e-4}
    Metal3 {1.54329e-3 1.82832e-4}
    Metal4 {6.31424e-4 1.66454e-4}
    Metal5 {6.84051e-4 8.57431e-5}
}
set via_resistance {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}
# The sign-off times the slow corner with the maximum wire capacitance and the fast one with the minimum,
# as the nominal extraction scaled by these factors; every stage estimates and reads its extraction the same.
set corner_capacitance {slow 1.12 fast 0.88}

# power grid
set rail_width_um 0.44
set metal5_strap_width_um 2.0
set metal5_strap_pitch_um 52.92
set metal5_strap_offset_um 17.01
set topmetal1_strap_width_um 4.0
set topmetal1_strap_pitch_um 75.6
set topmetal1_strap_offset_um 20.0
set sram_strap_width_um 2.0
set sram_strap_pitch_um 30.0
set sram_strap_offset_um 5.0

# scan
set scan_master sg13g2_sdfrbpq_1
set flop_masters {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set scan_chains {
    clk {0 1 2 3 4 5 6}
    pclk {7}
}
set scan_channels {
    0 {0 1 2}
    1 {3 4 5}
    2 {6 7}
}
set synchronizer_first_stage {*.stage*}
# Buffers of the enable tree with the capacitance limits of their Liberty (pF), the share of the limit that
# a buffer's estimated load may take, the load of an enable pin (pF, the scan flop's, the larger of the two
# kinds) and the wire length of a group over its half perimeter.
set scan_enable_buffers {sg13g2_buf_1 0.3 sg13g2_buf_2 0.6 sg13g2_buf_4 1.2 sg13g2_buf_8 2.4}
set scan_enable_load_share 0.4
set scan_enable_pin_pf 0.0044
set scan_enable_route_factor 1.5

# clock gates
# An inferred gate whose registers spread wider than the span is split after global placement, and each
# gate stands within the reach (Manhattan) of the centre of the registers behind it. The unit gates of the
# RTL stand at the root of their units' trees.
set clock_gate_master sg13g2_slgcp_1
set clock_gate_span_um 100.0
set clock_gate_least_bits 3
set clock_gate_reach_um 100.0
set unit_clock_gates {u_gate_*}

# bit slices
# Registers that match a group are cut into registers by their trailing bit index. Registers with the same
# column key share a column, tiers are stacked from the top and columns run from west to east.
set slice_groups {
    correlator {
        pattern {u_correlator.*accumulator*}
        column_key {^(.*)\.[^.]+$}
        tier_key {branch[^0-9]*([0-9]+)}
        order natural
        column_pitch_um 80.0
        rows_per_bit 1
    }
    equalizer {
        pattern {u_equalizer.*metric*}
        column_key {([0-9]+)[^0-9]*$}
        tier_key {}
        order {0 8 1 9 2 10 3 11 4 12 5 13 6 14 7 15}
        column_pitch_um 40.0
        rows_per_bit 2
    }
}
set slice_region_margin_um 4.8
set slice_clearance_um 30.0

# placement
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set place_density 0.45

# spare cells
# Groups by unit, the most where the ECO of release 1.1 went. A group stands in two rows, and each cell is
# listed with the tie cell of its inputs, apart from a flop's RESET_B, which goes to tie_hi. No tie cell
# drives more than the fanout limit of 8.
set spare_units {
    u_registers 6
    u_sequencer 6
    u_detector 4
    u_estimator 3
    u_capture 3
    u_decoder 3
    u_results 3
    u_energy 2
    u_equalizer 2
    u_correlator 1
}
set spare_group {
    {
        tie_lo_0 sg13g2_tielo {}
        flop_0 sg13g2_sdfrbpq_1 tie_lo_0
        flop_1 sg13g2_sdfrbpq_1 tie_lo_0
        tie_hi sg13g2_tiehi {}
        leaf_0 sg13g2_inv_4 tie_hi
    }
    {
        tie_lo_1 sg13g2_tielo {}
        a22oi_0 sg13g2_a22oi_1 tie_lo_1
        a22oi_1 sg13g2_a22oi_1 tie_lo_1
        tie_lo_2 sg13g2_tielo {}
        nand2_0 sg13g2_nand2_1 tie_lo_2
        nand2_1 sg13g2_nand2_1 tie_lo_2
        nor2_0 sg13g2_nor2_1 tie_lo_2
        inv_0 sg13g2_inv_1 tie_lo_2
        buf_0 sg13g2_buf_2 tie_lo_2
    }
}
set spare_clearance_um 10.0

# clock tree
# Liberty's fanout limit of 8 binds the tree too. The memories need over 1 ns of input hold at the slow
# corner, so their clock pins run ahead of the registers beside them and hold repair keeps a margin.
set clock_fanout 8
set sram_clock_lead_ns 0.4
set sram_clock_buffer sg13g2_buf_4
set hold_margin_ns 0.1

# repair
# Routed loads at sign-off's slow corner come out up to 30% over the estimates on global routes, so the
# repairs keep that share of each slew and capacitance limit in hand, and some setup slack too.
set electrical_margin_pct 30
set setup_margin_ns 0.1

# routing
# Global routing keeps most of Metal2 and half of Metal3 free for the detailed router, which spends most of
# its time on the crowded lower layers. Decap cells break rule M1.b, so the rows are filled with plain fill.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
