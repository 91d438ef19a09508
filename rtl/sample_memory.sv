module sample_memory (
    input  logic        clk,
    input  logic        register_clock,
    input  logic        reset_n,
    input  logic        test_mode,
    output logic        clock_request,

    input  logic        write_valid,
    input  logic [8:0]  write_address,
    input  logic [63:0] write_data,

    input  logic        read_valid,
    input  logic [8:0]  read_address,
    output logic [47:0] read_data
);

    // staging registers
    logic        staged_write;
    logic        staged_read;
    logic        read_done;
    logic [8:0]  staged_address;
    logic [63:0] staged_data;

    always_ff @(posedge register_clock or negedge reset_n) begin
        if (!reset_n) begin
            staged_write <= 1'b0;
            staged_read <= 1'b0;
            read_done <= 1'b0;
        end else begin
            staged_write <= write_valid;
            staged_read <= read_valid & ~write_valid;
            read_done <= staged_read;
        end
    end

    // the channel's registers change only around an access
    assign clock_request = write_valid | read_valid | staged_write | staged_read | read_done;

    always_ff @(posedge register_clock) begin
        if (write_valid) begin
            staged_address <= write_address;
            staged_data <= write_data;
        end else if (read_valid) begin
            staged_address <= read_address;
        end
    end

    // macro
    logic        memory_enable;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] macro_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign memory_enable = (staged_write | staged_read) & ~test_mode;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (staged_write),
        .A_REN       (staged_read),
        .A_ADDR      (staged_address),
        .A_DIN       (staged_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // read registers under the pins, twelve upper bits of each component
    always_ff @(posedge register_clock) begin
        if (read_done) begin
            read_data[11:0] <= macro_data[15:4];
            read_data[23:12] <= macro_data[31:20];
            read_data[35:24] <= macro_data[47:36];
            read_data[47:36] <= macro_data[63:52];
        end
    end

endmodule
