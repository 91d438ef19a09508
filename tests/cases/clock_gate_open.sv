module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    // every unit clock gate open, as a reference for the gated RTL
    assign gated_clock = clk;

endmodule
