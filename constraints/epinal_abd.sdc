# sign-off names its mode (func or shift), synthesis names its own (SDC_MODE=synthesis) and builds the
# functional logic, and the layout runs with neither
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}

# clocks
if {$mode eq "shift"} {
    set clk_period 40.0
    set pclk_period 40.0
} else {
    set clk_period 8.695
    set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test mode
if {$mode in {func synthesis}} {
    # functional mode runs with scan and the reset bypass off
    set_case_analysis 0 [get_ports test_mode]
    # functional mode never shifts the chains
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # shift mode bypasses the reset synchronizers and disables the SRAMs
    set_case_analysis 1 [get_ports test_mode]
    # shift mode holds every chain in shift
    set_case_analysis 1 [get_ports scan_en]
}

# port drive and load (10 fF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# sample stream
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max 3.5 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# result stream
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max 4.3 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs
set_input_delay {*}$core_clock -max 4.3 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan chains
# Chains 0 to 6 hold clk registers and chain 7 the pclk registers. The tester gets a quarter of the period at each end.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max [expr {0.25 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max [expr {0.25 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# scan enable and test mode reach registers of both clocks
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
# Synthesis takes these inputs on clk alone, since it gates no register whose reset the test mode reaches
# from two clocks, and holds both at 0 in any case.
if {$mode ne "synthesis"} {
    # the test inputs reach the pclk registers as well
    set_input_delay {*}$apb_clock -max [expr {0.25 * $pclk_period}] -add_delay $test_inputs
    set_input_delay {*}$apb_clock -min 0.0 -add_delay $test_inputs
}
if {$mode eq "flow"} {
    # Both test inputs are static in the two sign-off modes (case analysis above) and change only between
    # tester cycles at 25 MHz, so the flow leaves them to the slew and fanout repair, which builds their trees.
    set_false_path -from $test_inputs
}

# asynchronous resets
set crossing_bound 8.695
if {$mode eq "synthesis"} {
    # Synthesis gates no register whose reset passes an exception, so it takes the same bound as an input
    # delay of each reset's own clock.
    set_input_delay {*}$core_clock -max [expr {$clk_period - $crossing_bound}] [get_ports rst_n]
    set_input_delay {*}$apb_clock -max [expr {$pclk_period - $crossing_bound}] [get_ports presetn]
} else {
    # Both resets assert at any time and reach the synchronizers of their own domain, and in shift mode
    # every reset pin through the bypass, so each of these paths is bounded by one core period.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]
}
# an asynchronous reset has no hold check against the clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between clk and pclk
# The handshake levels pass two-stage synchronizers and the data they qualify is held stable, so each path is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
