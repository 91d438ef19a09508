module correlator_array #(
    parameter int LANES = 12
) (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        sector_start,

    output logic        read_request,
    output logic [8:0]  read_offset,
    input  logic        read_accept,

    input  logic        sample_valid,
    input  logic [47:0] sample_branch0,
    input  logic [47:0] sample_branch1,

    output logic        correlation_valid,
    output logic [7:0]  correlation_delay,
    output logic [71:0] correlation_branch0,
    output logic [71:0] correlation_branch1,
    output logic        sector_done
);

    localparam int PASSES = (220 + LANES - 1) / LANES;
    localparam int PASS_WORDS = LANES + 40;
    localparam int LAST_PASS_DELAY = (PASSES - 1) * LANES;
    localparam int LAST_DELAY = PASSES * LANES - 1;
    // training sequence, bit k holds s(k)
    localparam logic [63:0] SEQUENCE = 64'b00011110001010101100110011111111011010010;

    logic busy;
    logic start_pending;
    logic start;
    logic final_output;

    // a start during the tail of the previous sector waits for it
    assign start = (sector_start || start_pending) && !busy;

    // read requests
    logic       requesting;
    logic [5:0] request_word;
    logic [7:0] pass_delay;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            requesting <= 1'b0;
            request_word <= '0;
            pass_delay <= '0;
            read_offset <= '0;
        end else if (!requesting) begin
            if (start) begin
                requesting <= 1'b1;
                request_word <= '0;
                pass_delay <= '0;
                read_offset <= 9'd8;
            end
        end else if (read_accept) begin
            if (request_word == 6'(PASS_WORDS - 1)) begin
                request_word <= '0;
                pass_delay <= pass_delay + 8'(LANES);
                read_offset <= {1'b0, pass_delay} + 9'(LANES + 8);
                if (pass_delay == 8'(LAST_PASS_DELAY)) begin
                    requesting <= 1'b0;
                end
            end else begin
                request_word <= request_word + 6'd1;
                read_offset <= read_offset + 9'd1;
            end
        end
    end

    assign read_request = requesting;

    // words in flight
    logic [3:0] outstanding;
    logic       load;

    assign load = sample_valid && (outstanding != 4'd0);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding + 4'(read_request && read_accept) - 4'(load);
        end
    end

    // broadcast registers
    logic [47:0] sample_register_0;
    logic [47:0] sample_register_1;

    always_ff @(posedge clk) begin
        if (load) begin
            sample_register_0 <= sample_branch0;
            sample_register_1 <= sample_branch1;
        end
    end

    logic       step;
    logic [5:0] load_word;
    logic [5:0] step_word;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            step <= 1'b0;
            load_word <= '0;
            step_word <= '0;
        end else begin
            step <= load;
            if (load) begin
                step_word <= load_word;
                load_word <= (load_word == 6'(PASS_WORDS - 1)) ? 6'd0 : load_word + 6'd1;
            end
        end
    end

    // reference code of a pass word
    function automatic logic [4:0] reference_code(input logic [5:0] index);
        logic       sequence_bit;
        logic [1:0] rotation;
        sequence_bit = SEQUENCE[index];
        rotation = index[1:0];
        reference_code[0] = (index <= 6'd40);
        reference_code[1] = (index == 6'd0);
        reference_code[2] = rotation[0];
        reference_code[3] = sequence_bit ^ rotation[1];
        reference_code[4] = sequence_bit ^ rotation[1] ^ rotation[0];
    endfunction

    logic [4:0] reference_source;

    assign reference_source = reference_code(load_word);

    // lanes
    logic [4:0]  reference_0 [LANES + 1];
    logic [4:0]  reference_1 [LANES + 1];
    logic [71:0] lane_correlation_0 [LANES];
    logic [71:0] lane_correlation_1 [LANES];

    assign reference_0[0] = reference_source;
    assign reference_1[0] = reference_source;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_branch0
        correlator_lane u_lane (
            .clk           (clk),
            .reset_n       (reset_n),
            .shift         (load),
            .step          (step),
            .sample        (sample_register_0),
            .reference_in  (reference_0[lane]),
            .reference_out (reference_0[lane + 1]),
            .correlation   (lane_correlation_0[lane])
        );
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_branch1
        correlator_lane u_lane (
            .clk           (clk),
            .reset_n       (reset_n),
            .shift         (load),
            .step          (step),
            .sample        (sample_register_1),
            .reference_in  (reference_1[lane]),
            .reference_out (reference_1[lane + 1]),
            .correlation   (lane_correlation_1[lane])
        );
    end

    // finished lanes are read at most every other cycle, so that the energy unit can share its squarers
    // between the two phases. a lane holds its sum for LANES words after it finishes. without stalls the
    // last lane is read in the cycle in which the next pass clears it, so a read must never wait longer.
    localparam int LANE_BITS = $clog2(LANES);

    logic                 finish_now;
    logic [4:0]           pending;
    logic                 read_now;
    logic [LANE_BITS-1:0] read_lane;
    logic [LANES-1:0]     read_select;

    assign finish_now = step && (step_word >= 6'd40);
    assign read_now = (finish_now || (pending != 5'd0)) && (read_select == '0);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pending <= '0;
            read_lane <= '0;
            read_select <= '0;
        end else begin
            pending <= pending + 5'(finish_now) - 5'(read_now);
            if (read_now) begin
                read_lane <= (read_lane == LANE_BITS'(LANES - 1)) ? '0 : read_lane + 1'b1;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                read_select[lane] <= read_now && (read_lane == LANE_BITS'(lane));
            end
        end
    end

    logic        reading;
    logic [71:0] selected_0;
    logic [71:0] selected_1;

    assign reading = |read_select;

    always_comb begin
        selected_0 = '0;
        selected_1 = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            selected_0 = selected_0 | (lane_correlation_0[lane] & {72{read_select[lane]}});
            selected_1 = selected_1 | (lane_correlation_1[lane] & {72{read_select[lane]}});
        end
    end

    // output in delay order
    logic [7:0] output_delay;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            correlation_valid <= 1'b0;
            correlation_delay <= '0;
            correlation_branch0 <= '0;
            correlation_branch1 <= '0;
            output_delay <= '0;
            final_output <= 1'b0;
            sector_done <= 1'b0;
        end else begin
            correlation_valid <= reading && (output_delay < 8'd220);
            final_output <= reading && (output_delay == 8'(LAST_DELAY));
            sector_done <= final_output;
            if (reading) begin
                correlation_delay <= output_delay;
                correlation_branch0 <= selected_0;
                correlation_branch1 <= selected_1;
                output_delay <= (output_delay == 8'(LAST_DELAY)) ? 8'd0 : output_delay + 8'd1;
            end
        end
    end

    // sector in process
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            start_pending <= 1'b0;
        end else begin
            start_pending <= (sector_start || start_pending) && busy;
            if (start) begin
                busy <= 1'b1;
            end else if (final_output) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
