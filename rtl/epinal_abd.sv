module epinal_abd #(
    parameter int LANES = 10
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    input  logic [31:0] s_axis_tdata,
    input  logic [3:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    input  logic [2:0]  apb_pprot,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // chains are stitched after placement
    assign scan_out = 8'd0;

    // resets
    logic core_reset_n;
    logic apb_reset_n;

    reset_synchronizer u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    reset_synchronizer u_apb_reset (
        .clk         (pclk),
        .reset_n_in  (presetn),
        .test_mode   (test_mode),
        .reset_n_out (apb_reset_n)
    );

    // unit clock gates
    // Each unit's clock runs only while the unit has work, on requests computed from registers of the core
    // clock, and the capture's also from tvalid. Registers that load on an enable of their own sit behind a
    // second, inferred gate.
    logic capture_clock_request;
    logic sequencer_clock_request;
    logic results_clock_request;
    logic [5:0] memory_clock_request;
    logic detect_clock_enable;
    logic candidate_clock_enable;
    logic capture_clock;
    logic sequencer_clock;
    logic results_clock;
    logic [5:0] memory_clock;
    logic detect_clock;
    logic candidate_clock;

    clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (capture_clock_request),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    clock_gate u_gate_sequencer (
        .clk         (clk),
        .enable      (sequencer_clock_request),
        .test_enable (scan_en),
        .gated_clock (sequencer_clock)
    );

    clock_gate u_gate_results (
        .clk         (clk),
        .enable      (results_clock_request),
        .test_enable (scan_en),
        .gated_clock (results_clock)
    );

    clock_gate u_gate_memory_0 (
        .clk         (clk),
        .enable      (memory_clock_request[0]),
        .test_enable (scan_en),
        .gated_clock (memory_clock[0])
    );

    clock_gate u_gate_memory_1 (
        .clk         (clk),
        .enable      (memory_clock_request[1]),
        .test_enable (scan_en),
        .gated_clock (memory_clock[1])
    );

    clock_gate u_gate_memory_2 (
        .clk         (clk),
        .enable      (memory_clock_request[2]),
        .test_enable (scan_en),
        .gated_clock (memory_clock[2])
    );

    clock_gate u_gate_memory_3 (
        .clk         (clk),
        .enable      (memory_clock_request[3]),
        .test_enable (scan_en),
        .gated_clock (memory_clock[3])
    );

    clock_gate u_gate_memory_4 (
        .clk         (clk),
        .enable      (memory_clock_request[4]),
        .test_enable (scan_en),
        .gated_clock (memory_clock[4])
    );

    clock_gate u_gate_memory_5 (
        .clk         (clk),
        .enable      (memory_clock_request[5]),
        .test_enable (scan_en),
        .gated_clock (memory_clock[5])
    );

    clock_gate u_gate_detect (
        .clk         (clk),
        .enable      (detect_clock_enable),
        .test_enable (scan_en),
        .gated_clock (detect_clock)
    );

    clock_gate u_gate_candidate (
        .clk         (clk),
        .enable      (candidate_clock_enable),
        .test_enable (scan_en),
        .gated_clock (candidate_clock)
    );

    // configuration and status
    logic        config_valid;
    logic        config_enable;
    logic [17:0] config_color;
    logic [7:0]  config_threshold;
    logic [3:0]  config_limit;
    logic [2:0]  config_lock;
    logic        bad_path;
    logic        active_enable;
    logic        status_active_enable;
    logic [7:0]  status_overruns;
    logic [7:0]  status_truncations;
    logic [15:0] status_windows;
    // sector lock of the window in process, from the sequencer
    logic [2:0]  lock;

    apb_registers u_registers (
        .pclk                 (pclk),
        .apb_reset_n          (apb_reset_n),
        .clk                  (clk),
        .core_reset_n         (core_reset_n),
        .test_mode            (test_mode),
        .paddr                (apb_paddr),
        .psel                 (apb_psel),
        .penable              (apb_penable),
        .pwrite               (apb_pwrite),
        .pwdata               (apb_pwdata),
        .pstrb                (apb_pstrb),
        .pprot                (apb_pprot),
        .prdata               (apb_prdata),
        .pready               (apb_pready),
        .pslverr              (apb_pslverr),
        .config_valid         (config_valid),
        .config_enable        (config_enable),
        .config_color         (config_color),
        .config_threshold     (config_threshold),
        .config_limit         (config_limit),
        .config_lock          (config_lock),
        .status_bad_path      (bad_path),
        .status_active_enable (status_active_enable),
        .status_overruns      (status_overruns),
        .status_truncations   (status_truncations),
        .status_windows       (status_windows),
        .status_lock          (lock)
    );

    // capture
    logic        write_valid;
    logic [2:0]  write_path;
    logic [8:0]  write_address;
    logic [63:0] write_data;
    logic        window_close;
    logic [53:0] window_base;
    logic [5:0]  window_missing;
    logic [53:0] path_address;

    sample_capture u_capture (
        .clk            (capture_clock),
        .reset_n        (core_reset_n),
        .enable         (active_enable),
        .s_tdata        (s_axis_tdata),
        .s_tuser        (s_axis_tuser),
        .s_tlast        (s_axis_tlast),
        .s_tvalid       (s_axis_tvalid),
        .s_tready       (s_axis_tready),
        .write_valid    (write_valid),
        .write_path     (write_path),
        .write_address  (write_address),
        .write_data     (write_data),
        .window_close   (window_close),
        .window_base    (window_base),
        .window_missing (window_missing),
        .path_address   (path_address),
        .bad_path       (bad_path),
        .clock_request  (capture_clock_request)
    );

    // memories
    logic [5:0]   memory_read_valid;
    logic [53:0]  memory_read_address;
    logic [287:0] memory_read_data;

    sample_memory u_memory_0 (
        .clk            (clk),
        .register_clock (memory_clock[0]),
        .reset_n        (core_reset_n),
        .test_mode      (test_mode),
        .clock_request  (memory_clock_request[0]),
        .write_valid    (write_valid && write_path == 3'd0),
        .write_address  (write_address),
        .write_data     (write_data),
        .read_valid     (memory_read_valid[0]),
        .read_address   (memory_read_address[8:0]),
        .read_data      (memory_read_data[47:0])
    );

    sample_memory u_memory_1 (
        .clk            (clk),
        .register_clock (memory_clock[1]),
        .reset_n        (core_reset_n),
        .test_mode      (test_mode),
        .clock_request  (memory_clock_request[1]),
        .write_valid    (write_valid && write_path == 3'd1),
        .write_address  (write_address),
        .write_data     (write_data),
        .read_valid     (memory_read_valid[1]),
        .read_address   (memory_read_address[17:9]),
        .read_data      (memory_read_data[95:48])
    );

    sample_memory u_memory_2 (
        .clk            (clk),
        .register_clock (memory_clock[2]),
        .reset_n        (core_reset_n),
        .test_mode      (test_mode),
        .clock_request  (memory_clock_request[2]),
        .write_valid    (write_valid && write_path == 3'd2),
        .write_address  (write_address),
        .write_data     (write_data),
        .read_valid     (memory_read_valid[2]),
        .read_address   (memory_read_address[26:18]),
        .read_data      (memory_read_data[143:96])
    );

    sample_memory u_memory_3 (
        .clk            (clk),
        .register_clock (memory_clock[3]),
        .reset_n        (core_reset_n),
        .test_mode      (test_mode),
        .clock_request  (memory_clock_request[3]),
        .write_valid    (write_valid && write_path == 3'd3),
        .write_address  (write_address),
        .write_data     (write_data),
        .read_valid     (memory_read_valid[3]),
        .read_address   (memory_read_address[35:27]),
        .read_data      (memory_read_data[191:144])
    );

    sample_memory u_memory_4 (
        .clk            (clk),
        .register_clock (memory_clock[4]),
        .reset_n        (core_reset_n),
        .test_mode      (test_mode),
        .clock_request  (memory_clock_request[4]),
        .write_valid    (write_valid && write_path == 3'd4),
        .write_address  (write_address),
        .write_data     (write_data),
        .read_valid     (memory_read_valid[4]),
        .read_address   (memory_read_address[44:36]),
        .read_data      (memory_read_data[239:192])
    );

    sample_memory u_memory_5 (
        .clk            (clk),
        .register_clock (memory_clock[5]),
        .reset_n        (core_reset_n),
        .test_mode      (test_mode),
        .clock_request  (memory_clock_request[5]),
        .write_valid    (write_valid && write_path == 3'd5),
        .write_address  (write_address),
        .write_data     (write_data),
        .read_valid     (memory_read_valid[5]),
        .read_address   (memory_read_address[53:45]),
        .read_data      (memory_read_data[287:240])
    );

    // read path and broadcast
    logic        correlator_read_request;
    logic [8:0]  correlator_read_offset;
    logic        correlator_read_accept;
    logic        estimator_read_request;
    logic [8:0]  estimator_read_offset;
    logic        estimator_read_accept;
    logic        sample_valid;
    logic [47:0] sample_branch0;
    logic [47:0] sample_branch1;

    // detection
    logic        sector_start;
    logic        sector_done;
    logic        window_begin;
    logic        sector_begin;
    logic [1:0]  sector_index;
    logic [7:0]  threshold;
    logic        sector_finished;
    logic        rank_start;
    logic        rank_done;
    logic [3:0]  candidate_count;
    logic [3:0]  candidate_index;
    logic [1:0]  candidate_sector;
    logic [8:0]  candidate_hypothesis;
    logic [23:0] candidate_ratio;

    // candidates
    logic        candidate_start;
    logic [8:0]  candidate_hypothesis_out;
    logic [5:0]  candidate_color_code;
    logic        candidate_done;
    logic [7:0]  candidate_data;
    logic        candidate_parity_ok;
    logic [7:0]  candidate_quality;

    // results
    logic        result_push;
    logic        result_end;
    logic [1:0]  result_sector;
    logic [8:0]  result_hypothesis;
    logic [23:0] result_ratio;
    logic [7:0]  result_data;
    logic        result_parity_ok;
    logic [7:0]  result_quality;
    logic [5:0]  result_missing;
    logic        result_truncated;
    logic        result_overrun;
    logic [3:0]  result_reported;
    logic [3:0]  result_found;
    logic [15:0] result_window;
    logic        result_room;

    window_sequencer u_sequencer (
        .clk                      (sequencer_clock),
        .reset_n                  (core_reset_n),
        .window_close             (window_close),
        .window_base              (window_base),
        .window_missing           (window_missing),
        .path_address             (path_address),
        .write_valid              (write_valid),
        .write_path               (write_path),
        .memory_read_valid        (memory_read_valid),
        .memory_read_address      (memory_read_address),
        .memory_read_data         (memory_read_data),
        .config_valid             (config_valid),
        .config_enable            (config_enable),
        .config_color             (config_color),
        .config_threshold         (config_threshold),
        .config_limit             (config_limit),
        .config_lock              (config_lock),
        .active_enable            (active_enable),
        .correlator_read_request  (correlator_read_request),
        .correlator_read_offset   (correlator_read_offset),
        .correlator_read_accept   (correlator_read_accept),
        .estimator_read_request   (estimator_read_request),
        .estimator_read_offset    (estimator_read_offset),
        .estimator_read_accept    (estimator_read_accept),
        .sample_valid             (sample_valid),
        .sample_branch0           (sample_branch0),
        .sample_branch1           (sample_branch1),
        .sector_start             (sector_start),
        .sector_done              (sector_done),
        .window_begin             (window_begin),
        .sector_begin             (sector_begin),
        .sector_index             (sector_index),
        .threshold                (threshold),
        .lock                     (lock),
        .sector_finished          (sector_finished),
        .rank_start               (rank_start),
        .rank_done                (rank_done),
        .candidate_count          (candidate_count),
        .candidate_index          (candidate_index),
        .candidate_sector         (candidate_sector),
        .candidate_hypothesis     (candidate_hypothesis),
        .candidate_ratio          (candidate_ratio),
        .candidate_start          (candidate_start),
        .candidate_hypothesis_out (candidate_hypothesis_out),
        .candidate_color_code     (candidate_color_code),
        .candidate_done           (candidate_done),
        .candidate_data           (candidate_data),
        .candidate_parity_ok      (candidate_parity_ok),
        .candidate_quality        (candidate_quality),
        .detect_clock_enable      (detect_clock_enable),
        .candidate_clock_enable   (candidate_clock_enable),
        .clock_request            (sequencer_clock_request),
        .result_push              (result_push),
        .result_end               (result_end),
        .result_sector            (result_sector),
        .result_hypothesis        (result_hypothesis),
        .result_ratio             (result_ratio),
        .result_data              (result_data),
        .result_parity_ok         (result_parity_ok),
        .result_quality           (result_quality),
        .result_missing           (result_missing),
        .result_truncated         (result_truncated),
        .result_overrun           (result_overrun),
        .result_reported          (result_reported),
        .result_found             (result_found),
        .result_window            (result_window),
        .result_room              (result_room),
        .status_overruns          (status_overruns),
        .status_truncations       (status_truncations),
        .status_windows           (status_windows),
        .status_active_enable     (status_active_enable)
    );

    // correlation and detection, on the detect clock
    logic        correlation_valid;
    logic [7:0]  correlation_delay;
    logic [71:0] correlation_branch0;
    logic [71:0] correlation_branch1;
    logic        energy_valid;
    logic [7:0]  energy_delay;
    logic [31:0] energy_even;
    logic [31:0] energy_odd;

    correlator_array #(
        .LANES (LANES)
    ) u_correlator (
        .clk                 (detect_clock),
        .reset_n             (core_reset_n),
        .sector_start        (sector_start),
        .read_request        (correlator_read_request),
        .read_offset         (correlator_read_offset),
        .read_accept         (correlator_read_accept),
        .sample_valid        (sample_valid),
        .sample_branch0      (sample_branch0),
        .sample_branch1      (sample_branch1),
        .correlation_valid   (correlation_valid),
        .correlation_delay   (correlation_delay),
        .correlation_branch0 (correlation_branch0),
        .correlation_branch1 (correlation_branch1),
        .sector_done         (sector_done)
    );

    energy_unit u_energy (
        .clk                 (detect_clock),
        .reset_n             (core_reset_n),
        .correlation_valid   (correlation_valid),
        .correlation_delay   (correlation_delay),
        .correlation_branch0 (correlation_branch0),
        .correlation_branch1 (correlation_branch1),
        .energy_valid        (energy_valid),
        .energy_delay        (energy_delay),
        .energy_even         (energy_even),
        .energy_odd          (energy_odd)
    );

    peak_detector u_detector (
        .clk                  (detect_clock),
        .reset_n              (core_reset_n),
        .window_begin         (window_begin),
        .sector_begin         (sector_begin),
        .sector_index         (sector_index),
        .threshold            (threshold),
        .lock                 (lock),
        .energy_valid         (energy_valid),
        .energy_delay         (energy_delay),
        .energy_even          (energy_even),
        .energy_odd           (energy_odd),
        .sector_finished      (sector_finished),
        .rank_start           (rank_start),
        .rank_done            (rank_done),
        .candidate_count      (candidate_count),
        .candidate_index      (candidate_index),
        .candidate_sector     (candidate_sector),
        .candidate_hypothesis (candidate_hypothesis),
        .candidate_ratio      (candidate_ratio)
    );

    // candidate processing, on the candidate clock
    logic        coefficient_valid;
    logic [1:0]  coefficient_index;
    logic [8:0]  coefficient_value;
    logic        filter_valid;
    logic [10:0] filter_value;
    logic        soft_valid;
    logic [4:0]  soft_value;
    logic        quality_valid;
    logic [7:0]  quality;

    channel_estimator u_estimator (
        .clk                  (candidate_clock),
        .reset_n              (core_reset_n),
        .candidate_start      (candidate_start),
        .candidate_hypothesis (candidate_hypothesis_out),
        .read_request         (estimator_read_request),
        .read_offset          (estimator_read_offset),
        .read_accept          (estimator_read_accept),
        .sample_valid         (sample_valid),
        .sample_branch0       (sample_branch0),
        .sample_branch1       (sample_branch1),
        .coefficient_valid    (coefficient_valid),
        .coefficient_index    (coefficient_index),
        .coefficient_value    (coefficient_value),
        .filter_valid         (filter_valid),
        .filter_value         (filter_value)
    );

    trellis_equalizer u_equalizer (
        .clk               (candidate_clock),
        .reset_n           (core_reset_n),
        .coefficient_valid (coefficient_valid),
        .coefficient_index (coefficient_index),
        .coefficient_value (coefficient_value),
        .filter_valid      (filter_valid),
        .filter_value      (filter_value),
        .soft_valid        (soft_valid),
        .soft_value        (soft_value),
        .quality_valid     (quality_valid),
        .quality           (quality)
    );

    convolutional_decoder u_decoder (
        .clk                 (candidate_clock),
        .reset_n             (core_reset_n),
        .soft_valid          (soft_valid),
        .soft_value          (soft_value),
        .quality_valid       (quality_valid),
        .quality             (quality),
        .color_code          (candidate_color_code),
        .candidate_done      (candidate_done),
        .candidate_data      (candidate_data),
        .candidate_parity_ok (candidate_parity_ok),
        .candidate_quality   (candidate_quality)
    );

    // result stream
    result_stream u_results (
        .clk               (results_clock),
        .reset_n           (core_reset_n),
        .result_push       (result_push),
        .result_end        (result_end),
        .result_sector     (result_sector),
        .result_hypothesis (result_hypothesis),
        .result_ratio      (result_ratio),
        .result_data       (result_data),
        .result_parity_ok  (result_parity_ok),
        .result_quality    (result_quality),
        .result_missing    (result_missing),
        .result_truncated  (result_truncated),
        .result_overrun    (result_overrun),
        .result_reported   (result_reported),
        .result_found      (result_found),
        .result_window     (result_window),
        .result_room       (result_room),
        .clock_request     (results_clock_request),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready)
    );

endmodule
