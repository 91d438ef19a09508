module sample_capture
    import epinal_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        enable,

    input  logic [31:0] s_tdata,
    input  logic [3:0]  s_tuser,
    input  logic        s_tlast,
    input  logic        s_tvalid,
    output logic        s_tready,

    output logic        write_valid,
    output logic [2:0]  write_path,
    output logic [8:0]  write_address,
    output logic [63:0] write_data,

    output logic        window_close,
    output logic [53:0] window_base,
    output logic [5:0]  window_missing,
    output logic [53:0] path_address,
    output logic        bad_path,
    output logic        clock_request
);

    typedef enum logic [1:0] {
        HUNT,
        FIRST,
        SECOND
    } pair_state_t;

    // transfer
    logic       take;
    logic [2:0] path;
    logic       mark;

    assign take = s_tvalid && s_tready;
    assign path = s_tuser[2:0];
    assign mark = s_tuser[3];

    // per path state
    logic [31:0]  even_sample [PATHS];
    logic         odd_phase [PATHS];
    logic         slot_start [PATHS];
    logic [8:0]   slot_count [PATHS];
    logic [8:0]   next_address [PATHS];
    pair_state_t  pair_state [PATHS];
    logic         first_accepted [PATHS];
    logic [8:0]   pair_base [PATHS];

    // completed pair waiting for the close
    logic         complete [PATHS];
    logic         complete_accepted [PATHS];
    logic [8:0]   complete_base [PATHS];
    logic [5:0]   since_end [PATHS];

    // close
    logic all_complete;
    logic any_late;

    always_comb begin
        all_complete = 1'b1;
        any_late = 1'b0;
        for (int p = 0; p < PATHS; p++) begin
            all_complete = all_complete & complete[p];
            any_late = any_late | (complete[p] & complete_accepted[p] & (since_end[p] == 6'(CLOSE_SAMPLES)));
        end
    end

    assign window_close = enable && (all_complete || any_late);

    always_comb begin
        for (int p = 0; p < PATHS; p++) begin
            window_base[9*p+:9] = complete_base[p];
            window_missing[p] = !(complete[p] && complete_accepted[p]);
            path_address[9*p+:9] = next_address[p];
        end
    end

    // next state
    pair_state_t pair_state_next [PATHS];
    logic        complete_next [PATHS];
    logic        first_accepted_next [PATHS];
    logic [8:0]  pair_base_next [PATHS];
    logic        complete_accepted_next [PATHS];
    logic [8:0]  complete_base_next [PATHS];
    logic [5:0]  since_end_next [PATHS];
    logic        selected [PATHS];
    logic        slot_accepted [PATHS];

    always_comb begin
        for (int p = 0; p < PATHS; p++) begin
            selected[p] = take && (path == 3'(p));
            slot_accepted[p] = slot_count[p][0] && (slot_count[p] >= 9'(SLOT_MIN_SAMPLES - 1)) && (slot_count[p] <= 9'(SLOT_MAX_SAMPLES - 1));

            pair_state_next[p] = pair_state[p];
            complete_next[p] = complete[p];
            first_accepted_next[p] = first_accepted[p];
            pair_base_next[p] = pair_base[p];
            complete_accepted_next[p] = complete_accepted[p];
            complete_base_next[p] = complete_base[p];
            since_end_next[p] = since_end[p];

            // close and disable
            if (!enable) begin
                pair_state_next[p] = HUNT;
                complete_next[p] = 1'b0;
            end else if (window_close) begin
                complete_next[p] = 1'b0;
                if (window_missing[p] && pair_state[p] == SECOND) begin
                    pair_state_next[p] = HUNT;
                end
            end

            // pairing
            if (selected[p]) begin
                if (complete_next[p] && since_end_next[p] != 6'(CLOSE_SAMPLES)) begin
                    since_end_next[p] = since_end_next[p] + 1'b1;
                end
                if (slot_start[p] && mark && enable) begin
                    pair_state_next[p] = FIRST;
                    pair_base_next[p] = next_address[p];
                end
                if (s_tlast && pair_state_next[p] == FIRST) begin
                    pair_state_next[p] = SECOND;
                    first_accepted_next[p] = slot_accepted[p];
                    // a complete pair that was not accepted is dropped when a newer pair ends its first slot
                    if (!complete_accepted[p]) begin
                        complete_next[p] = 1'b0;
                    end
                end else if (s_tlast && pair_state_next[p] == SECOND) begin
                    pair_state_next[p] = HUNT;
                    complete_next[p] = 1'b1;
                    complete_accepted_next[p] = first_accepted[p] && slot_accepted[p];
                    complete_base_next[p] = pair_base[p];
                    since_end_next[p] = 6'd0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int p = 0; p < PATHS; p++) begin
                odd_phase[p] <= 1'b0;
                slot_start[p] <= 1'b0;
                slot_count[p] <= '0;
                next_address[p] <= '0;
                pair_state[p] <= HUNT;
                first_accepted[p] <= 1'b0;
                pair_base[p] <= '0;
                complete[p] <= 1'b0;
                complete_accepted[p] <= 1'b0;
                complete_base[p] <= '0;
                since_end[p] <= '0;
            end
        end else begin
            for (int p = 0; p < PATHS; p++) begin
                pair_state[p] <= pair_state_next[p];
                complete[p] <= complete_next[p];
                first_accepted[p] <= first_accepted_next[p];
                pair_base[p] <= pair_base_next[p];
                complete_accepted[p] <= complete_accepted_next[p];
                complete_base[p] <= complete_base_next[p];
                since_end[p] <= since_end_next[p];
                if (selected[p]) begin
                    slot_start[p] <= s_tlast;
                    odd_phase[p] <= !odd_phase[p] && !s_tlast;
                    if (s_tlast) begin
                        slot_count[p] <= '0;
                    end else if (slot_count[p] != '1) begin
                        slot_count[p] <= slot_count[p] + 1'b1;
                    end
                    if (odd_phase[p] || s_tlast) begin
                        next_address[p] <= next_address[p] + 1'b1;
                    end
                end
            end
        end
    end

    // even sample held until its odd partner arrives
    always_ff @(posedge clk) begin
        for (int p = 0; p < PATHS; p++) begin
            if (selected[p] && !odd_phase[p]) begin
                even_sample[p] <= s_tdata;
            end
        end
    end

    // write bus
    logic        held_odd;
    logic [31:0] held_sample;
    logic [8:0]  held_address;
    logic        word_ready;

    always_comb begin
        held_odd = 1'b0;
        held_sample = s_tdata;
        held_address = '0;
        for (int p = 0; p < PATHS; p++) begin
            if (path == 3'(p)) begin
                held_odd = odd_phase[p];
                held_sample = even_sample[p];
                held_address = next_address[p];
            end
        end
    end

    assign word_ready = take && (path < 3'(PATHS)) && (held_odd || s_tlast);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
            write_path <= '0;
            write_address <= '0;
            write_data <= '0;
        end else begin
            write_valid <= word_ready;
            if (word_ready) begin
                write_path <= path;
                write_address <= held_address;
                if (held_odd) begin
                    write_data <= {s_tdata, held_sample};
                end else begin
                    write_data <= {32'd0, s_tdata};
                end
            end
        end
    end

    // clock request
    // Pairing and writes move only on a transfer offered, a write in flight, a close, or the clear of a pairing
    // when the core is disabled; tvalid is taken before tready so that the first sample after reset is seen.
    logic pairing;

    always_comb begin
        pairing = 1'b0;
        for (int p = 0; p < PATHS; p++) begin
            pairing = pairing | complete[p] | (pair_state[p] != HUNT);
        end
    end

    assign clock_request = s_tvalid || write_valid || !s_tready || window_close || (!enable && pairing);

    // ready and bad path
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            s_tready <= 1'b0;
            bad_path <= 1'b0;
        end else begin
            s_tready <= 1'b1;
            if (take && path >= 3'(PATHS)) begin
                bad_path <= 1'b1;
            end
        end
    end

endmodule
