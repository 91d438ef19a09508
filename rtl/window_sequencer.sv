module window_sequencer
    import epinal_pkg::*;
(
    input  logic         clk,
    input  logic         reset_n,

    input  logic         window_close,
    input  logic [53:0]  window_base,
    input  logic [5:0]   window_missing,
    input  logic [53:0]  path_address,
    input  logic         write_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   write_path,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [5:0]   memory_read_valid,
    output logic [53:0]  memory_read_address,
    input  logic [287:0] memory_read_data,

    input  logic         config_valid,
    input  logic         config_enable,
    input  logic [17:0]  config_color,
    input  logic [7:0]   config_threshold,
    input  logic [3:0]   config_limit,
    input  logic [2:0]   config_lock,
    output logic         active_enable,

    input  logic         correlator_read_request,
    input  logic [8:0]   correlator_read_offset,
    output logic         correlator_read_accept,
    input  logic         estimator_read_request,
    input  logic [8:0]   estimator_read_offset,
    output logic         estimator_read_accept,
    output logic         sample_valid,
    output logic [47:0]  sample_branch0,
    output logic [47:0]  sample_branch1,

    output logic         sector_start,
    input  logic         sector_done,
    output logic         window_begin,
    output logic         sector_begin,
    output logic [1:0]   sector_index,
    output logic [7:0]   threshold,
    output logic [2:0]   lock,
    input  logic         sector_finished,
    output logic         rank_start,
    input  logic         rank_done,
    input  logic [3:0]   candidate_count,
    output logic [3:0]   candidate_index,
    input  logic [1:0]   candidate_sector,
    input  logic [8:0]   candidate_hypothesis,
    input  logic [23:0]  candidate_ratio,

    output logic         candidate_start,
    output logic [8:0]   candidate_hypothesis_out,
    output logic [5:0]   candidate_color_code,
    input  logic         candidate_done,
    input  logic [7:0]   candidate_data,
    input  logic         candidate_parity_ok,
    input  logic [7:0]   candidate_quality,

    output logic         detect_clock_enable,
    output logic         candidate_clock_enable,
    output logic         clock_request,

    output logic         result_push,
    output logic         result_end,
    output logic [1:0]   result_sector,
    output logic [8:0]   result_hypothesis,
    output logic [23:0]  result_ratio,
    output logic [7:0]   result_data,
    output logic         result_parity_ok,
    output logic [7:0]   result_quality,
    output logic [5:0]   result_missing,
    output logic         result_truncated,
    output logic         result_overrun,
    output logic [3:0]   result_reported,
    output logic [3:0]   result_found,
    output logic [15:0]  result_window,
    input  logic         result_room,

    output logic [7:0]   status_overruns,
    output logic [7:0]   status_truncations,
    output logic [15:0]  status_windows,
    output logic         status_active_enable
);

    typedef enum logic [3:0] {
        IDLE,
        PREPARE,
        SECTOR_SELECT,
        SECTOR_RUN,
        RANK,
        RANK_WAIT,
        CANDIDATE_DECIDE,
        CANDIDATE_RUN,
        END_WORD,
        DRAIN
    } state_t;

    state_t state;

    // configuration
    logic [17:0] received_color;
    logic [7:0]  received_threshold;
    logic [3:0]  received_limit;
    logic [2:0]  received_lock;

    // a set that changes the enable is taken at once, any other at the next close
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            received_color <= '0;
            received_threshold <= '0;
            received_limit <= '0;
            received_lock <= '0;
            active_enable <= 1'b0;
        end else begin
            if (config_valid) begin
                received_color <= config_color;
                received_threshold <= config_threshold;
                received_limit <= config_limit;
                received_lock <= config_lock;
            end
            if (config_valid && config_enable != active_enable) begin
                active_enable <= config_enable;
            end
        end
    end

    assign status_active_enable = active_enable;

    // window descriptor
    logic        window_accept;
    logic        window_overrun;
    logic [8:0]  base [PATHS];
    logic [5:0]  missing;
    logic [17:0] color;
    logic [3:0]  limit;
    logic [15:0] window_number;
    logic [15:0] window_count;

    assign window_accept = window_close && state == IDLE;
    assign window_overrun = window_close && state != IDLE;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int p = 0; p < PATHS; p++) begin
                base[p] <= '0;
            end
            missing <= '0;
            color <= '0;
            threshold <= '0;
            limit <= '0;
            lock <= '0;
            window_number <= '0;
            window_count <= '0;
        end else begin
            if (window_close) begin
                window_count <= window_count + 1'b1;
            end
            if (window_accept) begin
                for (int p = 0; p < PATHS; p++) begin
                    base[p] <= window_base[9*p+:9];
                end
                missing <= window_missing;
                color <= received_color;
                threshold <= received_threshold;
                limit <= received_limit;
                lock <= received_lock;
                window_number <= window_count;
            end
        end
    end

    assign status_windows = window_count;

    // truncation watch on the present paths
    logic truncation_near;
    logic truncation_seen;

    always_comb begin
        truncation_near = 1'b0;
        for (int p = 0; p < PATHS; p++) begin
            logic [8:0] written;
            written = path_address[9*p+:9] - base[p];
            if (!missing[p] && written >= 9'(TRUNCATION_WORDS)) begin
                truncation_near = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            truncation_seen <= 1'b0;
        end else if (window_accept) begin
            truncation_seen <= 1'b0;
        end else if (state != IDLE && truncation_near) begin
            truncation_seen <= 1'b1;
        end
    end

    // read path
    logic [1:0] sector;
    logic       candidate_phase;
    logic [8:0] read_base0;
    logic [8:0] read_base1;
    logic       read_stall;
    logic       read_request;
    logic [8:0] read_offset;
    logic       read_fire;
    logic [8:0] read_address0;
    logic [8:0] read_address1;

    // the write bus is seen one cycle before the macros take it
    assign read_stall = write_valid && write_path[2:1] == sector;
    assign correlator_read_accept = !read_stall;
    assign estimator_read_accept = !read_stall;

    assign read_request = candidate_phase ? estimator_read_request : correlator_read_request;
    assign read_offset = candidate_phase ? estimator_read_offset : correlator_read_offset;
    assign read_fire = read_request && !read_stall;
    assign read_address0 = read_base0 + read_offset;
    assign read_address1 = read_base1 + read_offset;

    always_comb begin
        for (int s = 0; s < SECTORS; s++) begin
            memory_read_valid[2*s] = read_fire && sector == 2'(s);
            memory_read_valid[2*s+1] = read_fire && sector == 2'(s);
            memory_read_address[18*s+:9] = read_address0;
            memory_read_address[18*s+9+:9] = read_address1;
        end
    end

    // reads in flight: staging, macro, read register
    logic [2:0] fire_delay;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fire_delay <= '0;
        end else begin
            fire_delay <= {fire_delay[1:0], read_fire};
        end
    end

    // sector multiplexer and broadcast register
    // the sector only changes once every read of a pass or candidate has returned
    logic [47:0] selected0;
    logic [47:0] selected1;

    always_comb begin
        case (sector)
            2'd1: begin
                selected0 = memory_read_data[2*48+:48];
                selected1 = memory_read_data[3*48+:48];
            end
            2'd2: begin
                selected0 = memory_read_data[4*48+:48];
                selected1 = memory_read_data[5*48+:48];
            end
            default: begin
                selected0 = memory_read_data[0+:48];
                selected1 = memory_read_data[48+:48];
            end
        endcase
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_valid <= 1'b0;
            sample_branch0 <= '0;
            sample_branch1 <= '0;
        end else begin
            sample_valid <= fire_delay[2];
            if (fire_delay[2]) begin
                sample_branch0 <= selected0;
                sample_branch1 <= selected1;
            end
        end
    end

    // window control
    logic       sector_present;
    logic       correlation_finished;
    logic       detection_finished;
    logic [3:0] limit_cap;
    logic [3:0] process_count;
    logic [3:0] found;
    logic [3:0] reported;
    logic       truncated;
    logic [7:0] overrun_pending;
    logic       overrun_dropping;
    logic [15:0] overrun_number;
    logic       overrun_pop;
    logic       overrun_store;
    logic [7:0] overrun_pending_next;
    logic [1:0] detect_hold;
    logic [1:0] candidate_hold;

    // sector 3 never occurs, and the clamps only keep the reads in range
    assign sector_present = !missing[2*sector < PATHS ? 2*sector : PATHS - 2] && !missing[2*sector+1 < PATHS ? 2*sector+1 : PATHS - 1];
    assign limit_cap = (limit > 4'(MAX_CANDIDATES)) ? 4'(MAX_CANDIDATES) : limit;
    assign sector_index = sector;

    logic [5:0] sector_color;

    always_comb begin
        case (candidate_sector)
            2'd1: sector_color = color[11:6];
            2'd2: sector_color = color[17:12];
            default: sector_color = color[5:0];
        endcase
    end

    // overrun words wait behind the window in process
    assign overrun_pop = state == DRAIN && overrun_pending != '0 && result_room;
    assign overrun_store = window_overrun && !overrun_dropping && (overrun_pending != 8'(MAX_OVERRUNS) || overrun_pop);
    assign overrun_pending_next = overrun_pending - {7'd0, overrun_pop} + {7'd0, overrun_store};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            overrun_pending <= '0;
            overrun_dropping <= 1'b0;
            overrun_number <= '0;
            status_overruns <= '0;
        end else begin
            overrun_pending <= overrun_pending_next;
            if (window_overrun) begin
                status_overruns <= status_overruns + 1'b1;
            end
            if (window_overrun && !overrun_store) begin
                overrun_dropping <= 1'b1;
            end else if (state == IDLE) begin
                overrun_dropping <= 1'b0;
            end
            if (window_accept) begin
                overrun_number <= window_count + 1'b1;
            end else if (overrun_pop) begin
                overrun_number <= overrun_number + 1'b1;
            end
        end
    end

    // clock request
    // Between windows the sequencer changes only on a close, a new configuration, a read still in flight, the
    // last result pulse, the overrun flag's clear or the unit enables' hold count.
    assign clock_request = state != IDLE || window_close || config_valid || read_fire || fire_delay != '0 ||
                           sample_valid || overrun_dropping || result_push || detect_hold != '0 ||
                           candidate_hold != '0;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            sector <= '0;
            candidate_phase <= 1'b0;
            read_base0 <= '0;
            read_base1 <= '0;
            window_begin <= 1'b0;
            sector_begin <= 1'b0;
            sector_start <= 1'b0;
            rank_start <= 1'b0;
            candidate_start <= 1'b0;
            correlation_finished <= 1'b0;
            detection_finished <= 1'b0;
            process_count <= '0;
            found <= '0;
            reported <= '0;
            truncated <= 1'b0;
            candidate_index <= '0;
            candidate_hypothesis_out <= '0;
            candidate_color_code <= '0;
            result_push <= 1'b0;
            result_end <= 1'b0;
            result_sector <= '0;
            result_hypothesis <= '0;
            result_ratio <= '0;
            result_data <= '0;
            result_parity_ok <= 1'b0;
            result_quality <= '0;
            result_missing <= '0;
            result_truncated <= 1'b0;
            result_overrun <= 1'b0;
            result_reported <= '0;
            result_found <= '0;
            result_window <= '0;
            status_truncations <= '0;
            detect_clock_enable <= 1'b0;
            candidate_clock_enable <= 1'b0;
            detect_hold <= '0;
            candidate_hold <= '0;
        end else begin
            window_begin <= 1'b0;
            sector_begin <= 1'b0;
            sector_start <= 1'b0;
            rank_start <= 1'b0;
            candidate_start <= 1'b0;
            result_push <= 1'b0;

            // clock enables stay up a few cycles after the last handshake
            if (detect_hold != '0) begin
                detect_hold <= detect_hold - 1'b1;
                if (detect_hold == 2'd1) begin
                    detect_clock_enable <= 1'b0;
                end
            end
            if (candidate_hold != '0) begin
                candidate_hold <= candidate_hold - 1'b1;
                if (candidate_hold == 2'd1) begin
                    candidate_clock_enable <= 1'b0;
                end
            end

            unique case (state)
                IDLE: begin
                    if (window_accept) begin
                        state <= PREPARE;
                        detect_clock_enable <= 1'b1;
                        detect_hold <= '0;
                        sector <= '0;
                        candidate_phase <= 1'b0;
                        found <= '0;
                        reported <= '0;
                        truncated <= 1'b0;
                        candidate_index <= '0;
                    end
                end

                PREPARE: begin
                    window_begin <= 1'b1;
                    state <= SECTOR_SELECT;
                end

                SECTOR_SELECT: begin
                    if (sector_present) begin
                        read_base0 <= base[2*sector < PATHS ? 2*sector : PATHS - 2];
                        read_base1 <= base[2*sector+1 < PATHS ? 2*sector+1 : PATHS - 1];
                        sector_begin <= 1'b1;
                        sector_start <= 1'b1;
                        correlation_finished <= 1'b0;
                        detection_finished <= 1'b0;
                        state <= SECTOR_RUN;
                    end else if (sector == 2'd2) begin
                        state <= RANK;
                    end else begin
                        sector <= sector + 1'b1;
                    end
                end

                SECTOR_RUN: begin
                    if (sector_done) begin
                        correlation_finished <= 1'b1;
                    end
                    if (sector_finished) begin
                        detection_finished <= 1'b1;
                    end
                    if ((correlation_finished || sector_done) && (detection_finished || sector_finished)) begin
                        if (sector == 2'd2) begin
                            state <= RANK;
                        end else begin
                            sector <= sector + 1'b1;
                            state <= SECTOR_SELECT;
                        end
                    end
                end

                RANK: begin
                    rank_start <= 1'b1;
                    state <= RANK_WAIT;
                end

                RANK_WAIT: begin
                    if (rank_done) begin
                        found <= candidate_count;
                        process_count <= (candidate_count < limit_cap) ? candidate_count : limit_cap;
                        candidate_phase <= 1'b1;
                        candidate_clock_enable <= 1'b1;
                        candidate_hold <= '0;
                        detect_hold <= 2'd3;
                        state <= CANDIDATE_DECIDE;
                    end
                end

                CANDIDATE_DECIDE: begin
                    if (candidate_index == process_count) begin
                        candidate_hold <= 2'd3;
                        state <= END_WORD;
                    end else if (truncation_seen || truncation_near) begin
                        truncated <= 1'b1;
                        candidate_hold <= 2'd3;
                        state <= END_WORD;
                    end else if (result_room) begin
                        sector <= candidate_sector;
                        read_base0 <= base[2*candidate_sector < PATHS ? 2*candidate_sector : PATHS - 2];
                        read_base1 <= base[2*candidate_sector+1 < PATHS ? 2*candidate_sector+1 : PATHS - 1];
                        candidate_hypothesis_out <= candidate_hypothesis;
                        candidate_color_code <= sector_color;
                        result_sector <= candidate_sector;
                        result_hypothesis <= candidate_hypothesis;
                        result_ratio <= candidate_ratio;
                        candidate_start <= 1'b1;
                        state <= CANDIDATE_RUN;
                    end
                end

                CANDIDATE_RUN: begin
                    if (candidate_done) begin
                        result_push <= 1'b1;
                        result_end <= 1'b0;
                        result_data <= candidate_data;
                        result_parity_ok <= candidate_parity_ok;
                        result_quality <= candidate_quality;
                        result_window <= window_number;
                        reported <= reported + 1'b1;
                        candidate_index <= candidate_index + 1'b1;
                        state <= CANDIDATE_DECIDE;
                    end
                end

                END_WORD: begin
                    if (result_room) begin
                        result_push <= 1'b1;
                        result_end <= 1'b1;
                        result_missing <= missing;
                        result_truncated <= truncated;
                        result_overrun <= 1'b0;
                        result_reported <= reported;
                        result_found <= found;
                        result_window <= window_number;
                        candidate_phase <= 1'b0;
                        if (truncated) begin
                            status_truncations <= status_truncations + 1'b1;
                        end
                        if (overrun_pending_next == '0) begin
                            state <= IDLE;
                        end else begin
                            state <= DRAIN;
                        end
                    end
                end

                DRAIN: begin
                    if (overrun_pop) begin
                        result_push <= 1'b1;
                        result_end <= 1'b1;
                        result_missing <= '0;
                        result_truncated <= 1'b0;
                        result_overrun <= 1'b1;
                        result_reported <= '0;
                        result_found <= '0;
                        result_window <= overrun_number;
                    end
                    if (overrun_pending_next == '0) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
