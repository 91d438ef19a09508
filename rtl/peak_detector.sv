module peak_detector (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        window_begin,
    input  logic        sector_begin,
    input  logic [1:0]  sector_index,
    input  logic [7:0]  threshold,
    input  logic [2:0]  lock,

    input  logic        energy_valid,
    input  logic [7:0]  energy_delay,
    input  logic [31:0] energy_even,
    input  logic [31:0] energy_odd,

    output logic        sector_finished,

    input  logic        rank_start,
    output logic        rank_done,
    output logic [3:0]  candidate_count,

    input  logic [3:0]  candidate_index,
    output logic [1:0]  candidate_sector,
    output logic [8:0]  candidate_hypothesis,
    output logic [23:0] candidate_ratio
);

    localparam int SLOTS = 12;

    // sector settings
    logic [1:0] sector;
    logic [7:0] factor;
    logic       locked;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sector <= '0;
            factor <= '0;
            locked <= 1'b0;
        end else if (sector_begin) begin
            sector <= sector_index;
            factor <= threshold;
            locked <= lock[(sector_index < 2'd3) ? sector_index : 2'd2];
        end
    end

    // block sums and noise floor
    logic        pair_valid;
    logic [7:0]  pair_delay;
    logic [32:0] pair_sum;
    logic        block_end;
    logic [36:0] block_sum;
    logic        minimum_valid;
    logic [36:0] minimum;
    logic [31:0] floor_value;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pair_valid <= 1'b0;
            block_end <= 1'b0;
        end else begin
            pair_valid <= energy_valid;
            block_end <= pair_valid && (pair_delay < 8'd208) && (pair_delay[3:0] == 4'd15);
        end
    end

    always_ff @(posedge clk) begin
        if (energy_valid) begin
            pair_delay <= energy_delay;
            pair_sum <= {1'b0, energy_even} + {1'b0, energy_odd};
        end
        if (pair_valid && (pair_delay < 8'd208)) begin
            block_sum <= ((pair_delay[3:0] == 4'd0) ? 37'd0 : block_sum) + {4'd0, pair_sum};
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            minimum_valid <= 1'b0;
            minimum <= '0;
        end else if (sector_begin) begin
            minimum_valid <= 1'b0;
        end else if (block_end && (!minimum_valid || (block_sum < minimum))) begin
            minimum_valid <= 1'b1;
            minimum <= block_sum;
        end
    end

    assign floor_value = minimum[36:5];

    // local peaks, one pair behind the input
    logic        current_valid;
    logic [7:0]  current_delay;
    logic [31:0] current_even;
    logic [31:0] current_odd;
    logic [31:0] previous_odd;
    logic        flush;
    logic        evaluate;
    logic [31:0] next_even;
    logic        even_peak;
    logic        odd_peak;

    assign evaluate = current_valid && (energy_valid || flush);
    assign next_even = flush ? 32'd0 : energy_even;
    assign even_peak = (current_even > previous_odd) && (current_even >= current_odd);
    assign odd_peak = (current_odd > current_even) && (current_odd >= next_even);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            current_valid <= 1'b0;
            previous_odd <= '0;
            flush <= 1'b0;
        end else begin
            flush <= energy_valid && (energy_delay == 8'd219);
            if (sector_begin) begin
                current_valid <= 1'b0;
                previous_odd <= '0;
            end else if (energy_valid) begin
                current_valid <= 1'b1;
                if (current_valid) begin
                    previous_odd <= current_odd;
                end
            end else if (flush) begin
                current_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (energy_valid) begin
            current_delay <= energy_delay;
            current_even <= energy_even;
            current_odd <= energy_odd;
        end
    end

    logic        peak_valid;
    logic [31:0] peak_energy;
    logic [8:0]  peak_hypothesis;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            peak_valid <= 1'b0;
        end else begin
            // a locked sector's peaks never enter its sorted list
            peak_valid <= evaluate && (even_peak || odd_peak) && !locked;
        end
    end

    always_ff @(posedge clk) begin
        if (evaluate) begin
            peak_energy <= even_peak ? current_even : current_odd;
            peak_hypothesis <= {current_delay, !even_peak};
        end
    end

    // sorted list of the sector
    logic [3:0]  entry_valid;
    logic [31:0] entry_energy [4];
    logic [8:0]  entry_hypothesis [4];
    logic [3:0]  greater;
    logic        retire;

    // equal energies stay ahead, since hypotheses arrive in ascending order
    always_comb begin
        for (int entry = 0; entry < 4; entry++) begin
            greater[entry] = !entry_valid[entry] || (peak_energy > entry_energy[entry]);
        end
    end

    logic [3:0]  inserted_valid;
    logic [31:0] inserted_energy [4];
    logic [8:0]  inserted_hypothesis [4];

    always_comb begin
        for (int entry = 0; entry < 4; entry++) begin
            inserted_valid[entry] = entry_valid[entry] || greater[entry];
            inserted_energy[entry] = greater[entry] ? peak_energy : entry_energy[entry];
            inserted_hypothesis[entry] = greater[entry] ? peak_hypothesis : entry_hypothesis[entry];
        end
        for (int entry = 1; entry < 4; entry++) begin
            if (greater[entry - 1]) begin
                inserted_valid[entry] = entry_valid[entry - 1];
                inserted_energy[entry] = entry_energy[entry - 1];
                inserted_hypothesis[entry] = entry_hypothesis[entry - 1];
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_valid <= '0;
        end else if (sector_begin) begin
            entry_valid <= '0;
        end else if (retire) begin
            entry_valid <= {1'b0, entry_valid[3:1]};
        end else if (peak_valid) begin
            entry_valid <= inserted_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (retire) begin
            for (int entry = 0; entry < 3; entry++) begin
                entry_energy[entry] <= entry_energy[entry + 1];
                entry_hypothesis[entry] <= entry_hypothesis[entry + 1];
            end
        end else if (peak_valid) begin
            for (int entry = 0; entry < 4; entry++) begin
                entry_energy[entry] <= inserted_energy[entry];
                entry_hypothesis[entry] <= inserted_hypothesis[entry];
            end
        end
    end

    // threshold product, ratio division
    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        MULTIPLY,
        TEST,
        DIVIDE,
        STORE,
        FINISH
    } state_t;

    state_t      state;
    logic [4:0]  count;
    logic [1:0]  entry_index;
    logic [39:0] product;
    logic [31:0] remainder;
    logic [23:0] dividend;
    logic [23:0] quotient;
    logic        passed;
    logic [32:0] trial;
    logic        store;
    logic        above_threshold;
    logic        saturated;

    // 256 E / F reaches 2^24 exactly when E >> 16 >= F, and a floor of zero falls under the same test
    assign above_threshold = {4'd0, entry_energy[0], 4'd0} > product;
    assign saturated = {16'd0, entry_energy[0][31:16]} >= floor_value;

    assign trial = {remainder, dividend[23]} - {1'b0, floor_value};
    assign retire = (state == STORE);
    assign store = retire && passed;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            count <= '0;
            entry_index <= '0;
            passed <= 1'b0;
            sector_finished <= 1'b0;
        end else begin
            sector_finished <= 1'b0;
            case (state)
                IDLE: begin
                    if (flush) begin
                        state <= DRAIN;
                        count <= 5'd1;
                    end
                end
                // the last peak goes into the list during the drain
                DRAIN: begin
                    count <= count - 5'd1;
                    if (count == 5'd0) begin
                        state <= MULTIPLY;
                        count <= 5'd7;
                    end
                end
                MULTIPLY: begin
                    count <= count - 5'd1;
                    if (count == 5'd0) begin
                        state <= TEST;
                        entry_index <= '0;
                    end
                end
                TEST: begin
                    passed <= entry_valid[0] && above_threshold;
                    if (!entry_valid[0] || !above_threshold || saturated) begin
                        state <= STORE;
                    end else begin
                        state <= DIVIDE;
                        count <= 5'd23;
                    end
                end
                DIVIDE: begin
                    count <= count - 5'd1;
                    if (count == 5'd0) begin
                        state <= STORE;
                    end
                end
                STORE: begin
                    entry_index <= entry_index + 2'd1;
                    state <= (entry_index == 2'd3) ? FINISH : TEST;
                end
                FINISH: begin
                    sector_finished <= 1'b1;
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (state)
            DRAIN: begin
                product <= '0;
            end
            MULTIPLY: begin
                product <= {product[38:0], 1'b0} + (factor[count[2:0]] ? {8'd0, floor_value} : 40'd0);
            end
            TEST: begin
                remainder <= {16'd0, entry_energy[0][31:16]};
                dividend <= {entry_energy[0][15:0], 8'd0};
                // a saturated ratio keeps the ones
                quotient <= '1;
            end
            DIVIDE: begin
                dividend <= {dividend[22:0], 1'b0};
                if (trial[32]) begin
                    remainder <= {remainder[30:0], dividend[23]};
                    quotient <= {quotient[22:0], 1'b0};
                end else begin
                    remainder <= trial[31:0];
                    quotient <= {quotient[22:0], 1'b1};
                end
            end
            default: begin
            end
        endcase
    end

    // candidates of the window, slot = 4 sector + list position
    logic [SLOTS-1:0] result_valid;
    logic [8:0]       result_hypothesis [SLOTS];
    logic [23:0]      result_ratio [SLOTS];
    logic [3:0]       store_slot;

    assign store_slot = {sector, entry_index};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            result_valid <= '0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                result_hypothesis[slot] <= '0;
                result_ratio[slot] <= '0;
            end
        end else if (window_begin) begin
            result_valid <= '0;
        end else if (store) begin
            result_valid[store_slot] <= 1'b1;
            result_hypothesis[store_slot] <= entry_hypothesis[0];
            result_ratio[store_slot] <= quotient;
        end
    end

    // ranking, each slot against all twelve
    logic        ranking;
    logic [3:0]  rank_slot;
    logic [3:0]  compare_slot;
    logic [3:0]  rank_position;
    logic [3:0]  order [SLOTS];
    logic [3:0]  read_slot;
    logic [3:0]  selected_slot;
    logic [3:0]  selected_read;
    logic [3:0]  compare_read;
    logic [34:0] selected_key;
    logic [34:0] compare_key;
    logic        ahead;
    logic [3:0]  position;

    // the larger key ranks first: higher ratio, then lower sector, then lower hypothesis
    function automatic logic [34:0] rank_key(
        input logic [1:0]  slot_sector,
        input logic [23:0] ratio,
        input logic [8:0]  hypothesis
    );
        rank_key = {ratio, ~slot_sector, ~hypothesis};
    endfunction

    assign read_slot = (candidate_index < 4'(SLOTS)) ? order[candidate_index] : 4'd0;
    assign selected_slot = ranking ? rank_slot : read_slot;
    // slots past 11 never occur, and the clamps only keep the reads in range
    assign selected_read = (selected_slot < 4'(SLOTS)) ? selected_slot : 4'(SLOTS - 1);
    assign compare_read = (compare_slot < 4'(SLOTS)) ? compare_slot : 4'(SLOTS - 1);
    assign selected_key = rank_key(selected_slot[3:2], result_ratio[selected_read], result_hypothesis[selected_read]);
    assign compare_key = rank_key(compare_slot[3:2], result_ratio[compare_read], result_hypothesis[compare_read]);
    assign ahead = result_valid[compare_read] && (compare_key > selected_key);
    assign position = rank_position + 4'(ahead);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ranking <= 1'b0;
            rank_slot <= '0;
            compare_slot <= '0;
            rank_position <= '0;
            rank_done <= 1'b0;
            candidate_count <= '0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                order[slot] <= '0;
            end
        end else begin
            rank_done <= 1'b0;
            if (!ranking) begin
                if (rank_start) begin
                    ranking <= 1'b1;
                    rank_slot <= '0;
                    compare_slot <= '0;
                    rank_position <= '0;
                    candidate_count <= '0;
                end
            end else begin
                if (compare_slot == 4'(SLOTS - 1)) begin
                    compare_slot <= '0;
                    rank_position <= '0;
                    if (rank_slot < 4'(SLOTS) && result_valid[rank_slot]) begin
                        order[position] <= rank_slot;
                        candidate_count <= candidate_count + 4'd1;
                    end
                    if (rank_slot == 4'(SLOTS - 1)) begin
                        ranking <= 1'b0;
                        rank_done <= 1'b1;
                    end else begin
                        rank_slot <= rank_slot + 4'd1;
                    end
                end else begin
                    compare_slot <= compare_slot + 4'd1;
                    rank_position <= position;
                end
            end
        end
    end

    assign candidate_sector = selected_slot[3:2];
    assign candidate_hypothesis = result_hypothesis[selected_read];
    assign candidate_ratio = result_ratio[selected_read];

endmodule
