module energy_unit (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        correlation_valid,
    input  logic [7:0]  correlation_delay,
    input  logic [71:0] correlation_branch0,
    input  logic [71:0] correlation_branch1,

    output logic        energy_valid,
    output logic [7:0]  energy_delay,
    output logic [31:0] energy_even,
    output logic [31:0] energy_odd
);

    // the correlator holds each delay for two cycles at least. the squarers take the even phase in the
    // first cycle and the odd phase in the second
    logic odd_turn;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            odd_turn <= 1'b0;
        end else begin
            odd_turn <= correlation_valid;
        end
    end

    logic [17:0] component [4];

    assign component[0] = odd_turn ? correlation_branch0[53:36] : correlation_branch0[17:0];
    assign component[1] = odd_turn ? correlation_branch0[71:54] : correlation_branch0[35:18];
    assign component[2] = odd_turn ? correlation_branch1[53:36] : correlation_branch1[17:0];
    assign component[3] = odd_turn ? correlation_branch1[71:54] : correlation_branch1[35:18];

    // control pipeline
    logic       product_valid;
    logic       product_odd;
    logic       group_valid;
    logic       group_odd;
    logic [7:0] product_delay;
    logic [7:0] group_delay;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            product_valid <= 1'b0;
            product_odd <= 1'b0;
            group_valid <= 1'b0;
            group_odd <= 1'b0;
            energy_valid <= 1'b0;
            product_delay <= '0;
            group_delay <= '0;
            energy_delay <= '0;
        end else begin
            product_valid <= correlation_valid || odd_turn;
            product_odd <= odd_turn;
            group_valid <= product_valid;
            group_odd <= product_odd;
            energy_valid <= group_valid && group_odd;
            if (correlation_valid) begin
                product_delay <= correlation_delay;
            end
            if (product_valid) begin
                group_delay <= product_delay;
            end
            if (group_valid && group_odd) begin
                energy_delay <= group_delay;
            end
        end
    end

    // partial squares, x = 512 a + b with a signed and b unsigned
    logic [16:0] high_square [4];
    logic [17:0] cross_product [4];
    logic [17:0] low_square [4];

    for (genvar index = 0; index < 4; index++) begin : square
        logic signed [8:0]  high;
        logic signed [9:0]  low;
        logic        [16:0] high_product;
        logic        [17:0] cross_term;
        logic        [17:0] low_product;

        assign high = component[index][17:9];
        assign low = {1'b0, component[index][8:0]};
        assign high_product = high * high;
        assign cross_term = high * low;
        assign low_product = component[index][8:0] * component[index][8:0];

        always_ff @(posedge clk) begin
            if (correlation_valid || odd_turn) begin
                high_square[index] <= high_product;
                cross_product[index] <= cross_term;
                low_square[index] <= low_product;
            end
        end
    end

    // group sums, modulo 2^35 like the total, which is below 2^35
    logic [16:0] high_total;
    logic [19:0] cross_total;
    logic [19:0] low_total;
    logic [16:0] high_sum;
    logic [19:0] cross_sum;
    logic [19:0] low_sum;

    always_comb begin
        high_total = '0;
        cross_total = '0;
        low_total = '0;
        for (int term = 0; term < 4; term++) begin
            high_total = high_total + high_square[term];
            cross_total = cross_total + {{2{cross_product[term][17]}}, cross_product[term]};
            low_total = low_total + {2'b00, low_square[term]};
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            high_sum <= high_total;
            cross_sum <= cross_total;
            low_sum <= low_total;
        end
    end

    // energy, three lsbs dropped
    logic [34:0] total;
    logic [31:0] energy;

    assign total = {high_sum, 18'd0} + {{5{cross_sum[19]}}, cross_sum, 10'd0} + {15'd0, low_sum};
    assign energy = 32'(total >> 3);

    // the even energy is written a cycle ahead of the odd one and the valid
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            energy_even <= '0;
            energy_odd <= '0;
        end else if (group_valid) begin
            if (group_odd) begin
                energy_odd <= energy;
            end else begin
                energy_even <= energy;
            end
        end
    end

endmodule
