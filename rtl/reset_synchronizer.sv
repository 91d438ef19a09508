module reset_synchronizer (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic stage;
    logic released;

    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage <= 1'b0;
            released <= 1'b0;
        end else begin
            stage <= 1'b1;
            released <= stage;
        end
    end

    // scan test drives the resets straight from the pins
    assign reset_n_out = test_mode ? reset_n_in : released;

endmodule
