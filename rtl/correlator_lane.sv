module correlator_lane (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        shift,
    input  logic        step,
    input  logic [47:0] sample,
    input  logic [4:0]  reference_in,
    output logic [4:0]  reference_out,

    output logic [71:0] correlation
);

    // reference code: valid, first term, swap, negate i, negate q
    logic [4:0] reference;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reference <= '0;
        end else if (shift) begin
            reference <= reference_in;
        end
    end

    assign reference_out = reference;

    logic active;
    logic first;
    logic swap;
    logic negate_i;
    logic negate_q;

    assign active = step & reference[0];
    assign first = reference[1];
    assign swap = reference[2];
    assign negate_i = reference[3];
    assign negate_q = reference[4];

    // sample times conj(r)
    logic [11:0] even_i_term;
    logic [11:0] even_q_term;
    logic [11:0] odd_i_term;
    logic [11:0] odd_q_term;

    assign even_i_term = swap ? sample[23:12] : sample[11:0];
    assign even_q_term = swap ? sample[11:0] : sample[23:12];
    assign odd_i_term = swap ? sample[47:36] : sample[35:24];
    assign odd_q_term = swap ? sample[35:24] : sample[47:36];

    function automatic logic [17:0] accumulate(
        input logic [17:0] total,
        input logic [11:0] term,
        input logic        negate,
        input logic        clear
    );
        logic [17:0] base;
        logic [17:0] addend;
        base = clear ? 18'd0 : total;
        addend = {{6{term[11]}}, term} ^ {18{negate}};
        accumulate = base + addend + {17'd0, negate};
    endfunction

    // accumulators
    logic [17:0] accumulator_even_i;
    logic [17:0] accumulator_even_q;
    logic [17:0] accumulator_odd_i;
    logic [17:0] accumulator_odd_q;

    always_ff @(posedge clk) begin
        if (active) begin
            accumulator_even_i <= accumulate(accumulator_even_i, even_i_term, negate_i, first);
            accumulator_even_q <= accumulate(accumulator_even_q, even_q_term, negate_q, first);
            accumulator_odd_i <= accumulate(accumulator_odd_i, odd_i_term, negate_i, first);
            accumulator_odd_q <= accumulate(accumulator_odd_q, odd_q_term, negate_q, first);
        end
    end

    assign correlation = {accumulator_odd_q, accumulator_odd_i, accumulator_even_q, accumulator_even_i};

endmodule
